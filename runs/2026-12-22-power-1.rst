Power 1: where release 2.1's power goes
=======================================

Release 2.1 raised the block's power with the clock: 20.09 mW of standard cells at full load and 2.60 mW in idle (run signoff-3), against 18.42 and 2.27 mW for release 2.0 at 8.70 ns. The chip's thermal budget was set with the 115 MHz part and counts the SRAMs, so release 2.2 aims at 26.9 mW in all at full load and 2.27 mW of cells in idle. Before any change we broke 2.1's power down on its own final netlist and parasitics (commit e109310, DEF SHA-256 02ea9659...), with the two windows that ``make power`` leaves: the workload run's full-load window (9,472 to 58,624 ns) and the blanking run's idle window (128,788 to 288,792 ns), at ``typ_1p20V_25C`` in func mode.

``make power_breakdown`` times every instance over each window (``scripts/power_breakdown.tcl``, the same reading of netlist, SPEF, constraints and activity as ``scripts/power.tcl``) and ``scripts/power_breakdown.py`` sorts the instances. It traces the clock network from ``pix_clk`` and ``hclk`` through buffers and clock gates, so each clock cell falls in one part of the tree, and gives every other cell the unit of the nearest register or macro that it feeds. The timer's own groups (9.82 mW sequential, 4.68 combinational, 5.59 clock and 9.25 macros at full load) add up to the same 29.34 mW.

Full load
---------

.. list-table:: Full-load window, 29.34 mW in all
   :header-rows: 1

   * - group
     - cells
     - mW
     - share
   * - macros (SRAMs)
     - 8
     - 9.255
     - 31.5%
   * - registers behind a clock gate
     - 6,060
     - 8.818
     - 30.0%
   * - combinational logic
     - 46,389
     - 3.087
     - 10.5%
   * - clock: buffers below the gates
     - 674
     - 2.507
     - 8.5%
   * - clock: register-level gates (synthesis)
     - 822
     - 1.452
     - 4.9%
   * - clock: ungated tree buffers
     - 73
     - 1.319
     - 4.5%
   * - repair buffers (``rebuffer*``)
     - 5,804
     - 1.160
     - 4.0%
   * - registers on the ungated tree
     - 187
     - 1.003
     - 3.4%
   * - hold buffers (``hold*``)
     - 1,997
     - 0.248
     - 0.8%
   * - clock: SRAM taps
     - 10
     - 0.227
     - 0.8%
   * - other buffers (ports, fan-out, slew)
     - 1,390
     - 0.180
     - 0.6%
   * - clock: root and unit gates
     - 24
     - 0.061
     - 0.2%
   * - clock: SRAM gates
     - 10
     - 0.027
     - 0.1%

The registers and the clock network take 15.35 mW, 76% of the standard cells. A register behind a gate takes 1.46 uW on average, against 5.3 uW for one clocked in every cycle, so the gates already stop about three quarters of the register clock edges at full load. The energy of a clocked ``sg13g2_sdfrbpq_1`` is almost flat in the clock slew (the table moves by 1% from 19 to 330 ps), so no tree change makes a register edge cheaper. The two line buffers take 3.69 mW each, 80% of the SRAM power, since each is written on one read of a row and read on another.

By unit, the fitter takes 4.50 mW (3.44 of it clock and registers), the sequencer 3.21 (2.72), each merge lane 2.13 to 2.17 (1.48 to 1.53), the clock network shared between units 1.84 and the weight filter 0.55. The twenty instances with the most power are the eight SRAMs (3.69, 3.69, 0.68, 0.68, 0.25, 0.25, 0.01 and 0 mW) and twelve ungated tree buffers, ten of them ``sg13g2_buf_16`` of 40 to 71 uW (``clkbuf_leaf_1_pix_clk`` 71.1, ``clkbuf_leaf_3_pix_clk`` 68.6, ``clkbuf_leaf_13_pix_clk`` 66.5, ``clkbuf_leaf_9_pix_clk`` 65.0 uW). The nets with the most switching power are the ungated tree's own (``clknet_leaf_1_pix_clk`` 52 uW with 0.207 pF of wire and 0.075 pF of pins, ``clknet_leaf_3_pix_clk`` 50, ``clknet_leaf_13_pix_clk`` 47, ``clknet_leaf_9_pix_clk`` 46, ``clknet_0_pix_clk`` 38 uW) and three SRAM tap nets of 21 to 29 uW.

The wire capacitance of the clock nets costs 1.79 mW at full load: 0.87 mW on the 18.4 pF below the gates, 0.59 mW on the 3.5 pF of the ungated tree (its trunk nets at twice the width and spacing on Metal4 and Metal5 among them), 0.20 mW on the 5.1 pF behind the register-level gates and 0.12 mW on the 0.69 pF of the SRAM taps. The ungated tree's wire is 2.0% of the block's power at full load and 22.6% of it in idle. The repair buffers take 4.0% at full load and the hold buffers 0.8%, and neither takes anything in idle.

Idle
----

.. list-table:: Idle window, 2.60 mW in all
   :header-rows: 1

   * - group
     - mW
     - share
   * - clock: ungated tree buffers
     - 1.319
     - 50.7%
   * - registers on the ungated tree
     - 0.931
     - 35.8%
   * - clock: SRAM taps
     - 0.227
     - 8.7%
   * - clock: root and unit gates
     - 0.044
     - 1.7%
   * - registers behind a gate (leakage and a few edges)
     - 0.028
     - 1.1%
   * - clock: SRAM gates
     - 0.019
     - 0.7%
   * - everything else
     - 0.034
     - 1.3%

In idle the gates stop everything below them, and what is left is the ungated tree, its 187 registers (5.3 uW each on ``pix_clk`` and 2.2 uW on ``hclk``) and the SRAM taps. The twenty instances with the most power in idle are eighteen ungated tree buffers and the taps of ``u_wb_1`` and ``u_lb_lg`` (``sram_clock_tap_7`` 39 uW, ``sram_clock_tap_8`` and ``_5`` 31 uW), and the twenty nets with the most switching power are the same tree's nets and tap nets. By unit, 1.06 mW is clock shared between units, 0.57 mW the sequencer's ungated registers and their leaves, and 0.21, 0.18, 0.14 and 0.14 mW the configuration transfer, the solver, the fitter and the ratio fetch.

Levers
------

.. list-table::
   :header-rows: 1

   * - share
     - lever
     - expected
   * - SRAM taps, 0.23 mW in idle and at full load
     - the SRAM gates move up to the tap point, so the tap buffer and its long wire stop with the macro (run power-3)
     - idle -0.2 mW, full load -0.1 mW
   * - ungated tree buffers, 1.32 mW in idle
     - buffers larger than their nets need sized down within the drop-in's arrival tolerance (run power-4)
     - a tenth of that share
   * - combinational logic and repair buffers, 4.25 mW at full load
     - power recovery on cells with slack (run power-2)
     - a few percent of that share
   * - registers behind gates, 8.82 mW at full load
     - more register enables, the RTL's own
     - not open: the mutant bar holds RTL changes back (run mutants-1)
   * - line buffers, 7.39 mW at full load
     - accesses only where the data is used, data pins held between accesses
     - RTL, not open; no SRAM access is unused in the workload
   * - ungated registers, 0.93 mW in idle
     - none in the layout: the plan puts them on the ungated tree
     - none

The full-load target asks for 2.44 mW less, 12% of the standard cells with the SRAMs unchanged, and the physical levers reach perhaps a tenth of that. The idle target asks for 0.33 mW less, which the taps and the ungated tree may just reach.

Figures before any change
-------------------------

Setup slack histogram of release 2.1 at ``slow_1p08V_125C_aged`` (``make timing_classes`` on run signoff-3's parasitics, lower edge of each 0.1 ns bin): 24 endpoints in 0.1 to 0.2 ns, 8 in 0.2 to 0.3, 36 in 0.3 to 0.4, 115 in 0.4 to 0.5, 68, 74, 116, 84, 98, 106 and 100 in the bins up to 1.2 ns, and 13,597 above.

The flow's mean clock arrival at the registers, now reported by the tree stage and global route (``arrivals.rpt``), on a rebuild of release 2.1 that gave its DEF and GDS byte for byte (build p1):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - tree stage (ns)
     - global route (ns)
     - sign-off, run signoff-3 (ns)
   * - ``pix_clk``
     - ``slow_1p08V_125C_aged``
     - 2.0053
     - 2.0070
     - 2.1106
   * - ``pix_clk``
     - ``fast_1p32V_m40C_aged``
     - 0.9322
     - 0.8837
     - 0.9187
   * - ``hclk``
     - ``slow_1p08V_125C_aged``
     - 1.1699
     - 1.1748
     - 1.2228
   * - ``hclk``
     - ``fast_1p32V_m40C_aged``
     - 0.5399
     - 0.5144
     - 0.5327

Each attempt is held to these: it is routed only if no mean moves by more than 50 ps from 2.1's at the tree stage and global route, and sign-off's figures are then held to 2.0's and 2.1's by ``make dropin_check``.

Sign-off's power window
-----------------------

Sign-off's power and static IR drop counted the whole workload run, 606.7 us with the AHB programming, the blanking after the frame and the ratio solver's run, so 2.1's recorded 15.03 mW and 0.101% were averages. ``[power]`` now sets the window to the bench's own full-load figures, ``load_start_ns`` to ``load_end_ns``, and the record was renewed on 2.1's build (``signoff run --only power,ir --record``, its own ``--out``)::

   PASS  power        4 of 4 items passed, 298 s
         note: activity is counted from 9472 to 58624 ns of the run's 606727
   PASS  ir           2 of 2 items passed, 519 s
   N/A   record       1 figures were written to runs/signoff.csv, not compared
   figures: power_mw=29.143

.. list-table::
   :header-rows: 1

   * - figure
     - whole run (signoff-3)
     - full-load window
   * - ``power_mw``
     - 15.03
     - 29.14
   * - IR drop, VDD
     - 0.101% (1.21 mV at ``clkbuf_0__000479_``, 1849.2, 785.7 um)
     - 0.080% (0.963 mV at ``clkbuf_0_pix_clk``, 13.4, 460.7 um)
   * - IR drop, VSS
     - 0.066% (0.789 mV)
     - 0.064% (0.771 mV)

The drop at full load is lower than the whole run's, not higher. The whole run's worst point is the first buffer below the fitter's root gate, beside the ratio solver, and the solver runs after the frame: it takes 0.90 mW averaged over the whole run and 0.10 mW in the full-load window (``power/instances.tsv`` of both runs). In the window the worst point is the clock root at the west edge. A frame that starts while the solver still runs would add the solver's current to the full-load figure, and no bench run measures that case.

Not run here: any breakdown at the slow corner, and sign-off's power check on the breakdown's own figures (sign-off reads its own simulation, 29.14 mW against ``make power``'s 29.34 mW).
