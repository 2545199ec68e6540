Signoff 3: release 2.1 at 8.00 ns
=================================

The whole sign-off of release 2.1's layout, the build of commit ead87e1 (final DEF SHA-256 02ea9659..., the same file as run speed-2's a4). ``make views_commit`` wrote the views again and copied the small ones into ``views/``, ``signoff run signoff/hdr_merge.toml --record`` ran every check and renewed ``runs/signoff.csv``, and the project's own scripts ran on the final netlist and layout. ::

   SIGNOFF PASS hdr_merge: 31 passed; not applicable: frozen, levels, record
   N/A   record       21 figures were written to runs/signoff.csv, not compared

Every own script passed: the scan shift through all eight chains (813 or 814 flops on ``pix_clk``, 553 on ``hclk``, the chains of release 2.0), the four-state runs of both resets alone and the AHB run, the trunk-layer check (``TRUNK LAYERS PASS: 554 trunk nets on Metal4 and Metal5 under a rule of 2 times minimum width and spacing``), the spare map, the floorplan check (``utilization at the start of placement 53.00%``, ``136487 passed, 0 open, 0 failed``), idle power (``idle over full-load standard-cell power 12.9%, limit 15%``) and the drop-in check (``DROPIN PASS``, every ``pix_clk`` mean within 31 ps of release 2.0's, every ``hclk`` mean within 1 ps). ``make views_compare`` compared the new views at all five corners: the AHB inputs' hold is up to 17.1 ps optimistic (``hwdata[2]`` at ``slow_1p08V_125C``), inside the 18 ps that the integration notes ask the top level to add, and every other group at most 1.2 ps.

Setup and hold against release 2.0
----------------------------------

.. list-table:: Worst slack (ns), sign-off's extraction
   :header-rows: 1

   * - mode and corner
     - setup, 2.0 at 8.70 ns
     - setup, 2.1 at 8.00 ns
     - hold, 2.0
     - hold, 2.1
   * - ``func``, ``slow_1p08V_125C``
     - +1.109
     - +0.592
     - +0.359
     - +0.354
   * - ``func``, ``slow_1p08V_125C_aged``
     - +0.629
     - +0.124
     - +0.321
     - +0.313
   * - ``func``, ``typ_1p20V_25C``
     - +3.485
     - +2.768
     - +0.193
     - +0.189
   * - ``func``, ``fast_1p32V_m40C``
     - +3.903
     - +3.193
     - +0.086
     - +0.078
   * - ``func``, ``fast_1p32V_m40C_aged``
     - +3.861
     - +3.153
     - +0.071
     - +0.062
   * - ``shift``, ``slow_1p08V_125C``
     - +19.899
     - +20.139
     - +0.401
     - +0.441
   * - ``shift``, ``slow_1p08V_125C_aged``
     - +19.229
     - +19.489
     - +0.353
     - +0.385
   * - ``shift``, ``typ_1p20V_25C``
     - +23.644
     - +23.819
     - +0.228
     - +0.232
   * - ``shift``, ``fast_1p32V_m40C``
     - +25.737
     - +25.862
     - +0.125
     - +0.096
   * - ``shift``, ``fast_1p32V_m40C_aged``
     - +25.478
     - +25.603
     - +0.096
     - +0.066

The worst setup path is still an SRAM read into the weight filter (``u_wb_0.u_mem/A_DOUT[1]`` to ``u_wf.buffer_0[1]``), now with +0.124 ns at 8.00 ns where 2.0 had +0.629 at 8.70. With 2.0's tree it would have missed by 71 ps (run speed-1). The lanes have +0.312 ns and the fitter +0.344 ns, and at the other corners no setup endpoint is below +0.592 ns. Hold lost 9 ps at the aged fast corner, where the worst path is now a write input of ``u_wb_0`` (``g_lane[3].u_lane.weight_raw[1]`` to ``u_wb_0.u_mem/B_DIN[25]``, where 2.0 had a line-buffer address). Shift-mode hold lost 29 to 30 ps at the fast corners, on a scan path into ``u_cfg.reload_request`` (2.0: into ``u_wf.repeat_1[4]``), and it is +0.066 ns at worst. Why the repair left these two paths with less than 2.0's margin was not traced.

The other figures
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (signoff-2)
     - release 2.1 (signoff-3)
   * - ``pix_clk`` mean arrival (insertion delay), slow, slow aged, typical, fast, fast aged
     - 2.023, 2.080, 1.300, 0.877, 0.899 ns
     - 2.053, 2.111, 1.323, 0.896, 0.919 ns
   * - ``hclk`` mean arrival, the same corners
     - 1.189, 1.223, 0.761, 0.519, 0.533 ns
     - 1.189, 1.223, 0.761, 0.519, 0.533 ns
   * - largest register skew (sign-off's clock check)
     - 0.212 ns
     - 0.238 ns
   * - port skew, largest of both clocks
     - 0.149 ns
     - 0.153 ns
   * - largest clock slew at a register (``typ_1p20V_25C``, both clocks)
     - 140.8 ps
     - 135.8 ps
   * - global-route overflow
     - 0
     - 0
   * - routed wire length, vias
     - 3,303,136 um, 453,856
     - 3,372,553 um, 464,818
   * - cells synthesized (sign-off's count)
     - 55,289
     - 55,289
   * - cells placed and routed
     - 67,997, of which 1,932 spares
     - 67,848, of which 1,932 spares
   * - standard-cell area after routing
     - 999,709 um2
     - 997,290 um2
   * - starting utilization, after routing
     - 53.00%, 56.38%
     - 53.00%, 56.31%
   * - idle and full-load standard-cell power, ``make power`` (typical)
     - 2.268 and 18.424 mW, 12.3%
     - 2.599 and 20.089 mW, 12.9%
   * - sign-off's workload power, of which clock
     - 13.74 mW, 4.23 mW
     - 15.03 mW, 4.74 mW
   * - static IR drop, worst rail
     - 1.111 mV (0.093%), ``VDD``
     - 1.207 mV (0.101%), ``VDD``
   * - DRC markers (862 rules), LVS
     - 0, clean
     - 0, clean
   * - mutants, overall and control
     - 27 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - chains 0 to 6, chain 7
     - 813 or 814, 553
     - 813 or 814, 553

Where the figures went
----------------------

- The mean ``pix_clk`` arrival is 19 to 31 ps later than 2.0's. The tree over the registers is 2.0's, and the SRAM taps load the branch nets that they tap, some of which also feed root gates. ``hclk``'s tree did not change.
- Register skew rose by 26 ps and clock slew fell by 5 ps. The tree over the registers is 2.0's, so the taps and the repair at 8.00 ns are the only changes in the clock network, but which of them moved these two figures was not traced.
- 149 fewer cells: the layout has 258 fewer hold buffers (1,997 against 2,255), since with the SRAMs clocked 0.33 to 0.73 ns earlier their inputs need less delay for hold, while the repair at 8.00 ns added 288 setup buffers (5,804 against 5,516) and rebuilt some logic as 795 gates of its own in place of more synthesized ones, and the ten taps came in. The standard-cell area fell by 2,419 um2.
- Wire length and vias rose by 2.1% and 2.4%: the ten taps' trunk wires and the repair at 8.00 ns.
- Power rose with the clock. Full load rose by 9.0% and the workload's power by 9.4%, about the ratio of the periods (8.70 / 8.00 = 1.0875). Idle rose by 14.6%, more than the clock, since the SRAM clock taps and the tree above them run in idle too, and idle is now 12.9% of full load against the limit of 15%. The IR drop rose with the current, at the same buffer of the fitter's tree.
- The mutant check caught 26 of 30 in the overall draw. The RTL and the bench are 2.0's, and the difference is one mutant: mutant 15 (bit 4 of ``u_solver.step_next`` stuck at 1 where the step holds), which 2.0's run set aside after its analysis proved in 8.6 s that it changes only a RAM's idle pins. In this run that analysis reached its CPU limit of 13 s with no verdict (the proof engine at frame 14 and 6.9 s, where 2.0's proved at frame 39), so the mutant counted as a survivor. Three other jobs shared the machine at the time, but the clean release run (release-5) ended the same way on an otherwise quiet machine, so the load is not the cause. Why the analysis takes longer at 8.00 ns was not traced. The score is still over the bar of 85%, with one mutant to spare.

Not run here: a comparison of the GDS with 2.0's, and power and IR drop at 8.70 ns.
