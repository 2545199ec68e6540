Speed 2: closing 8.00 ns in the clock tree and placement
========================================================

Run speed-1 left one class short at 8.00 ns, the SRAM reads, by 71 ps on ``u_wb_0``, with a thin band of lane and fitter paths within 0.3 ns. Its plan was to keep release 2.0's netlist, give every SRAM a clock lead in the tree, and let the layout's repair close the rest from the tree on. Five builds on the same netlist (release 2.0's, synthesized at 8.70 ns) took it there. Each was judged at global route with the flow's own timing at ``slow_1p08V_125C_aged``, and the last two by sign-off's timing group too (``signoff run --only timing``, sign-off's own extraction).

.. list-table::
   :header-rows: 1

   * - build
     - change
     - setup at global route
     - overflow
     - result
   * - a0
     - release 2.0's flow with the constraints at 8.00 ns from the floorplan on
     - -0.022 ns (``u_wb_0.u_mem`` to ``u_wf.buffer_0[12]``)
     - 1 track
     - not routed
   * - a1
     - SRAM clock taps in the tree stage; Metal2 adjustment 0.20
     - +0.302 ns
     - 0 (2 at Metal2 0.30)
     - routed; sign-off setup +0.153 ns, but ``pix_clk`` mean arrival 2.424 ns against 2.080
   * - a2
     - placement at 2.0's target of 8.70 ns
     - +0.139 ns
     - 0
     - routed, flow's setup +0.056 ns; tree still 10 levels
   * - a3
     - the tree builder at 8.70 ns too
     - +0.178 ns
     - 1 track
     - not routed
   * - a4
     - Metal4 and Metal5 adjustment 0.10, Metal2 back to 0.30
     - +0.177 ns
     - 0
     - routed, 0 router violations; sign-off setup +0.124 ns, hold +0.062 ns, mean arrival 2.111 ns

SRAM clocks (a1)
----------------

The tree stage now gives each SRAM's clock gates their clock from higher up the ungated tree, so that the macro's clock arrives 0.40 ns ahead of the mean arrival at the registers that capture its read data. A first try in a scratch stage moved each gate onto an ancestor net directly. The long wire to the gate then loaded the ancestor, whose whole subtree came out up to 0.5 ns later, and hold at the tree stage fell to -1.9 ns on the registers below. So each gate now gets a buffer of its own (``sram_clock_tap_N``, ``sg13g2_buf_8``), placed at the ancestor net's load nearest the gate, and the branch sees one small load. The stage tries the ancestors from the latest up and keeps the first that gives the lead, and removes buffers left without a load. Its report (``cts/reports/sram_clocks.rpt``) gives each gate's clock before and after, at the tree stage's estimate (a4)::

   gate                          capture   wanted   before    after  tap
   u_fb_lg.u_clock_gate.u_cell     2.121    1.721    1.902    1.667  clknet_leaf_3_pix_clk
   u_lb_lg.u_clock_gate.u_cell     2.146    1.746    1.958    1.518  clknet_leaf_1_pix_clk
   u_wb_0.u_read_gate.u_cell       2.149    1.749    1.940    1.738  clknet_leaf_2_pix_clk
   u_wb_1.u_read_gate.u_cell       2.197    1.797    1.966    1.699  clknet_leaf_3_pix_clk

The first global route of a1 overflowed by 2 tracks in the 40 um strip east of ``u_fb_lg``, where the repair for 8.00 ns put more buffers into the fitter around the macro. Metal2's adjustment went from 0.30 to 0.20, and the route had no overflow. Sign-off's timing passed every slack item (worst setup +0.153 ns, on a lane path).

The mean arrival (a1, a2, a3)
-----------------------------

a1's tree came out one buffer level deeper in front of the root gates than release 2.0's (3 to 5 buffers against 2 to 4), and the mean clock arrival at the registers rose from 2.080 to 2.424 ns at the aged slow corner, against a tolerance of 50 ps for the drop-in. Placement at 8.00 ns had moved the units (run trace-1 shows that the depth follows the placement). So the placement stages now read the constraints at release 2.0's target, like synthesis (``SDC_PLACEMENT``), and a2's detailed placement was release 2.0's byte for byte. Its tree still had 10 levels (2.002 to 2.346 ns at the tree stage's estimate), because the tree builder weighs the data paths too. In a3 the tree stage builds the tree against 8.70 ns and switches to 8.00 ns before the SRAM taps, and the tree was release 2.0's exactly (9 levels, 1.902 to 2.220 ns, the same figures as 2.0's log).

Routing (a3, a4)
----------------

a3's global route overflowed by one track at the north-west corner of ``u_fb_ov``. A fresh global route of its repaired placement showed where: one edge on Metal4 and three on Metal5, the trunk layers, where the taps of ``u_lb_lg`` and ``u_wb_1`` run north and south past the east column beside the fitter's nets. The trunk's wires are twice the minimum width and spacing. With Metal4 and Metal5 giving up 0.10 instead of 0.15, the same route had no overflow, with Metal2 at 0.30 or at 0.20, so Metal2 went back to 2.0's 0.30. a4 routed with no violation in 2.5 minutes to GDS.

a4 against release 2.0
----------------------

Sign-off's timing group on a4 (all 70 slack items and every electrical, clock and constraint item passed)::

   figures: period_ns=8 setup_slack_ns=0.12398 hold_slack_ns=0.062279 timed_endpoints=28027

.. list-table:: Worst slack (ns), func mode, sign-off's extraction
   :header-rows: 1

   * - corner
     - 2.0 at 8.00 ns (speed-1), setup
     - a4, setup
     - 2.0, hold
     - a4, hold
   * - ``slow_1p08V_125C``
     - +0.409
     - +0.592
     - +0.359
     - +0.354
   * - ``slow_1p08V_125C_aged``
     - -0.071
     - +0.124
     - +0.321
     - +0.313
   * - ``typ_1p20V_25C``
     - +2.785
     - +2.768
     - +0.193
     - +0.189
   * - ``fast_1p32V_m40C``
     - +3.203
     - +3.193
     - +0.086
     - +0.078
   * - ``fast_1p32V_m40C_aged``
     - +3.161
     - +3.153
     - +0.071
     - +0.062

By class at the aged slow corner (``make timing_classes`` on a4's parasitics), the reads have +0.124 (``u_wb_0``) to +1.708 ns, the lanes +0.312, the fitter +0.344, and every SRAM input over 4.8 ns. Each SRAM's clock pin now arrives before the earliest of its capture registers, 0.33 to 0.73 ns ahead of their mean (``u_wb_0`` 1.914 against 2.249 ns, the least, since the extracted wires of its tap are slower than the tree stage's estimate). The mean ``pix_clk`` arrival at the registers is 19 to 31 ps later than release 2.0's at every corner (2.111 against 2.080 ns at the aged slow corner, 0.919 against 0.899 at the aged fast corner), and ``hclk``'s is unchanged within 1 ps. The lanes' registers arrive at 2.279 ns mean and the ungated sequencer registers that feed them at 2.321, within 42 ps.

The drop-in check (``make dropin_check``, ``scripts/dropin_check.py``) was seen to fail once on each kind of bad input, on copies of release 2.0's views: a LEF with ``rd_valid`` moved by one track (``PIN rd_valid: RECT ... in 2.0, ... now``), a LEF with another height (``OUTLINE SIZE: 2694.24 BY 1349.46 in 2.0, 2694.24 BY 1353.24 now``), a LEF without ``scan_en`` (``SCAN PORT scan_en: missing``) and arrivals with one ``pix_clk`` figure 0.06 ns off (``ARRIVAL pix_clk fast_1p32V_m40C: 0.9370 ns now, 0.8770 ns in 2.0, 0.0600 ns apart, more than 0.050 ns``), each ending ``DROPIN FAIL`` with exit 1. On release 2.0 against itself it passed.

Not run here: the whole sign-off of a4 (run signoff-3 follows), the bench on a4's netlist, power and the decks.
