Closure 1: register-level clock gating throughout
=================================================

Synthesis of the whole block had gated almost no register bits, 34 of them behind 7 gates (its own report is quoted in the tools notes), while a merge lane synthesized alone with its inputs timed got 88 gates for 507 bits. The trial-1 record had suggested that a missed timing estimate keeps the gates out, so diagnostic syntheses of commit a61796c were run with one setting changed at a time (outside the repository, four threads each):

.. list-table::
   :header-rows: 1

   * - change
     - estimate at 8.70 ns
     - gates, gated bits
     - cells (synthesis's count)
   * - none
     - missed by 0.02 ns
     - 7, 34
     - 65,133
   * - timing estimate without the aged stretch
     - met by 0.17 ns
     - 7, 34
     - 63,559
   * - registers free to be merged or dropped
     - missed by 0.02 ns
     - 7, 34
     - 63,092
   * - clock gates of the RTL made wires
     - missed by 0.02 ns
     - 7, 34
     - 65,859
   * - no hold exception on ``pix_rst_n``
     - missed by 0.02 ns
     - 7, 34
     - 65,133
   * - the bound on ``pix_rst_n`` given with ``-to`` the synchronizer flops
     - missed by 0.02 ns
     - 7, 34
     - 65,133
   * - the bound on ``pix_rst_n`` without ``-ignore_clock_latency``
     - missed by 0.02 ns
     - 7, 34
     - 65,133
   * - no bound on ``pix_rst_n``
     - missed by 0.02 ns
     - 822, 4,700
     - 55,330

So the missed estimate was not the cause. Any exception that starts at the ``pix_rst_n`` port stopped gating. Synthesis's timer carries the port through the clear pin of every register behind the pixel reset, so each enable that such a register drives lies on an excepted path and keeps its multiplexer (sign-off's timer does not propagate through clear pins, which is why its timing never showed this). Synthesis now reads the constraints without that bound, and layout and sign-off keep it. Gates use ``sg13g2_slgcp_1``, whose test enable the scan swap ties to ``scan_en``: "846 clock gates on scan_en, 10 SRAM gates left shut".

The layout of the gated netlist needed two more changes. With 558 trunk nets in place of 264, the tree builder left a ``sg13g2_buf_1`` on a 330 um ``hclk`` trunk net, whose slew was 0.45 ns once the 2W2S rule widened the wire, so buffers that drive a trunk net are now at least ``sg13g2_buf_4`` (93 raised). Sign-off's extraction at the slow corners (1.12 times nominal capacitance) then read three pins up to 2.8 ps over the 0.8 ns data slew limit (``rebuffer8243/A`` 0.8028 ns), so electrical repair keeps 10% of slew and capacitance in hand.

Run closure-1 is ``make signoff`` in a fresh clone of commit a7e9c15 with an empty build folder, at four threads.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1 (229814b)
     - closure-1 (a7e9c15)
   * - register bits gated by synthesis, gates
     - 34, 7
     - 4,700, 822
   * - clock gates in all (RTL and synthesis)
     - 41
     - 856
   * - synthesized cells (sign-off's count)
     - 65,125
     - 55,322
   * - routed cells
     - 76,233
     - 65,888
   * - utilization at the start of placement, routed
     - 52.92%, 55.35%
     - 51.01%, 53.46%
   * - standard-cell power, idle and full load (``make power``, typical)
     - 2.356 and 19.368 mW, 12.2%
     - 2.122 and 18.053 mW, 11.8%
   * - trunk nets
     - 264
     - 558
   * - clock insertion delay and skew (``slow_1p08V_125C_aged``)
     - 1.91 and 0.154 ns
     - 2.21 and 0.246 ns
   * - workload power in sign-off
     - 18.58 mW
     - 13.37 mW
   * - static IR drop
     - 0.09%
     - 0.055% (0.67 mV)

Sign-off
--------

Every check passed but ``record``, whose figures had been written by route-3 before the gating::

   PASS  lvs          12 of 12 items passed, 2342 s
   PASS  drc          3 of 3 items passed, 3835 s
   PASS  mutants      2 of 2 items passed, 3954 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       18 of 23 items passed, 0 s
           fail cell_area_um2: 9.69e+05, recorded as 1.0385e+06 (within 2.08e+04)
           fail power_mw: 13.368, recorded as 18.578 (within 0.372)
           fail synth_cells: 55322, recorded as 65125 (within 1.3e+03)
           fail timed_endpoints: 27971, recorded as 26345 (within 527)
           fail wire_length_um: 3.2762e+06, recorded as 3.5403e+06 (within 7.08e+04)
   SIGNOFF FAIL hdr_merge (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The new goal on the die area, the outline frozen at RTL freeze, passed with the other five. ``make signoff`` stops at a failed verdict, so the project's own scripts were run by hand on the same build afterwards, and sign-off's size, placement, routing, constrained and power checks were run again on it with ``--record`` to write the new figures into ``runs/signoff.csv``. Both are below. The floorplan check, which ``make check`` runs, passes with one item open, the starting utilization of 51.01%, which the pending list carries.

Setup and hold, worst slack in ns, TNS 0 everywhere:

.. list-table::
   :header-rows: 1

   * - corner
     - setup func
     - setup shift
     - hold func
     - hold shift
   * - ``slow_1p08V_125C``
     - +1.120
     - +21.482
     - +0.410
     - +0.440
   * - ``slow_1p08V_125C_aged``
     - +0.638
     - +20.901
     - +0.343
     - +0.378
   * - ``typ_1p20V_25C``
     - +3.489
     - +24.571
     - +0.237
     - +0.251
   * - ``fast_1p32V_m40C``
     - +3.890
     - +26.315
     - +0.096
     - +0.112
   * - ``fast_1p32V_m40C_aged``
     - +3.853
     - +26.081
     - +0.070
     - +0.081

Worst paths
-----------

The paths below were timed again in OpenSTA on the routed netlist with sign-off's extracted parasitics of the corner and the func or shift constraints, with input pins shown, and give sign-off's slacks to the picosecond. Logic is the sum of the cell arcs from the launching clock pin, and wire the sum of the net arcs.

Setup at ``slow_1p08V_125C_aged`` (func). The five worst endpoints all read ``u_wb_0`` into the weight filter, so the worst path of each of the three worst start and end pairs is shown:

.. list-table::
   :header-rows: 1

   * - slack
     - start, end
     - logic, wire
     - limited by
     - next
   * - +0.638
     - ``u_wb_0.u_mem`` read, ``u_wf.buffer_0[22]``
     - 7.340 ns (the SRAM's read), under 1 ps
     - SRAM read: the macro's clock comes through its access gate at 2.252 ns, 0.284 ns after the capturing flop's (1.968 ns)
     - clock the weight buffers from an earlier tap of the tree, or the capturing flops from a later one
   * - +0.737
     - ``u_fb_lg.u_mem`` read, ``u_fitter.read_data[0][21]``
     - 7.194 ns (the SRAM's read), under 1 ps
     - SRAM read, with the macro clocked behind its own access gate, later than the capturing flop
     - as above, for the fitter banks
   * - +0.771
     - ``g_lane[1].u_lane.scaled_ov_5[0]``, ``g_lane[1].u_lane.fallback_6``
     - 7.118 ns in 38 cells, 0.029 ns
     - lane multiplier and comparator: the scaled OV against the noise threshold of stage 6; the launching flop is clocked 0.43 ns after the capturing one, through a deeper gated branch
     - balance the gated branches of the lanes against their ungated neighbours, or split the threshold compare across stages 5 and 6

Hold at ``fast_1p32V_m40C_aged``:

.. list-table::
   :header-rows: 1

   * - mode
     - slack
     - start, end
     - logic, wire
     - limited by
     - next
   * - func
     - +0.070
     - ``u_solver.rt_0_write_data[3]``, ``u_rt_0`` ``A_DIN[3]``
     - 0.448 ns in six hold cells, 0.048 ns
     - SRAM input hold of 0.323 ns, with the macro clocked 0.100 ns after the launching flop
     - nothing needed at +70 ps; a hold cell less would reach 0
   * - func
     - +0.078
     - ``u_seq.column_1[3]``, ``u_lb_hg`` address
     - 0.515 ns in five cells, 0.023 ns
     - SRAM address hold of 0.322 ns, macro clocked 0.173 ns late
     - as above
   * - func
     - +0.081
     - ``u_seq.beat_row_second``, ``u_wf.repeat_1[4]``
     - 0.191 ns in one cell, 0.005 ns
     - skew: the capturing flop sits behind a gate and is clocked 0.213 ns after the launching one
     - balance gated and ungated branches of the tree
   * - shift
     - +0.081
     - ``u_seq.beat_row_second``, ``u_wf.repeat_1[4]``
     - as in func
     - as in func
     - as in func
   * - shift
     - +0.091
     - ``u_solver.rt_1_address[4]``, ``u_solver.table_data_1[30]``
     - 0.242 ns in two cells, 0.005 ns
     - skew of 0.240 ns between the solver's gated branches
     - as above
   * - shift
     - +0.097
     - ``u_seq.beat_lg_written``, ``u_fetch.root_enable``
     - 0.253 ns in two cells, 0.002 ns
     - skew of 0.269 ns from the sequencer's gated branch to the fetch unit's root enable on the trunk
     - as above

The unit picture (``runs/hdr_merge_units.png``, made by ``flow/picture_units.tcl`` from the placed DEF of this run) colours registers by their unit's name and gives unnamed logic the unit of most of its neighbours. The lanes fill the west half between the line and weight buffers, the fetch unit sits under the line buffers, and the fitter and solver sit against the east column of banks, as planned. The register interface and configuration transfer, which the plan put in the west beside the AHB port, were placed in the middle, between the lanes and the fitter, because the configuration fans out to every lane and to the fitter. Their ``hclk`` tree therefore runs about 1.1 mm east from the port. A region that holds them in the west is the next thing to try, once the configuration copies in the lanes carry the fan-out.

The project's own scripts on the final netlist and layout of this build:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make scan_shift``
     - 6,237 scan flops in 8 chains, every chain shifted 1,690 bits with no error
   * - ``make four_state``
     - ``reset_pix``, ``reset_fabric`` and ``ahb`` pass on the routed netlist, no control output unknown after reset
   * - ``make power``
     - idle 2.122 mW against 18.053 mW of standard-cell power at full load, 11.8%, limit 15%
   * - ``make trunk_layers``
     - 558 trunk nets on Metal4 and Metal5 under the 2W2S rule, nothing below Metal4 outside pin access
   * - ``make check_floorplan``
     - every item passes but the starting utilization, 51.01% against 53%, which is open

Mutants stayed at 27 of 30 overall (90%) and 16 of 20 in control logic (80%), with the same survivors as in signoff-1. The idle-window check of the root gates, added to the bench since, catches survivor 22 (the solver's root gate held open) in the project's own four-state runs, but sign-off refuses a bench that reaches inside the design, so it does not count there. The kit's density rules were not checked by sign-off. The kit's density deck was run by hand on a GDS of the same layout, built in the project checkout from a DEF identical to this run's (run density-1), and every metal layer is under its minimum without the chip's fill, as the integration notes list.
