Signoff 2: whole sign-off of release 2.0's layout
=================================================

Release 2.0 is the whole flow on ``rtl/`` (release 1.2's RTL) at the outline of run outline-1. The run is ``make views_commit`` and then ``signoff run signoff/hdr_merge.toml --record`` on the build of commit 398cd4c, whose flow inputs are those of every later commit up to the release, followed by the project's own scripts on the final netlist and layout. Sign-off ran with four jobs and took 82 minutes, most of it in the DRC deck's extra rules::

   PASS  equiv        6 of 6 items passed, 217 s
   PASS  crossings    8 of 8 items passed, 152 s
   PASS  slack        70 of 70 items passed, 2393 s
   PASS  clocks       24 of 24 items passed, 3268 s
   PASS  gatesim      24 of 24 items passed, 4303 s
   PASS  drc          3 of 3 items passed, 4886 s
   PASS  mutants      2 of 2 items passed, 4939 s
   PASS  faults       4 of 4 items passed, 77 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hdr_merge: 31 passed; not applicable: frozen, levels, record

The configuration has no ``[frozen]`` section now, so that check had nothing to judge, and the crossing entry of the status snapshot names ``u_cfg.status_hold`` and ``u_cfg.status_copy`` alone, which the crossing check passed. The project's own scripts passed on the final netlist and layout: scan shift through all eight chains, the three four-state runs, the trunk-layer check (546 trunk nets), the spare map and the floorplan check (53.00% at the start of placement, 136,636 items passed, 0 open).

Before and after
----------------

Release 1.2 is run fix-1, whose sign-off figures release-3 repeated. Setup and hold, worst slack in ns, from sign-off at each mode and corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, 1.2
     - setup, 2.0
     - hold, 1.2
     - hold, 2.0
   * - ``func``, ``slow_1p08V_125C``
     - +1.169
     - +1.109
     - +0.391
     - +0.359
   * - ``func``, ``slow_1p08V_125C_aged``
     - +0.674
     - +0.629
     - +0.318
     - +0.321
   * - ``func``, ``typ_1p20V_25C``
     - +3.419
     - +3.485
     - +0.219
     - +0.193
   * - ``func``, ``fast_1p32V_m40C``
     - +3.846
     - +3.903
     - +0.100
     - +0.086
   * - ``func``, ``fast_1p32V_m40C_aged``
     - +3.803
     - +3.861
     - +0.072
     - +0.071
   * - ``shift``, ``slow_1p08V_125C``
     - +19.898
     - +19.899
     - +0.415
     - +0.401
   * - ``shift``, ``slow_1p08V_125C_aged``
     - +19.189
     - +19.229
     - +0.322
     - +0.353
   * - ``shift``, ``typ_1p20V_25C``
     - +23.646
     - +23.644
     - +0.219
     - +0.228
   * - ``shift``, ``fast_1p32V_m40C``
     - +25.740
     - +25.737
     - +0.110
     - +0.125
   * - ``shift``, ``fast_1p32V_m40C_aged``
     - +25.463
     - +25.478
     - +0.075
     - +0.096

The other figures. Clock arrivals are sign-off's mean arrival at the registers, and port skew the spread over the registers that face a clock's ports.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (fix-1)
     - release 2.0 (signoff-2)
   * - ``pix_clk`` mean arrival, ``slow_1p08V_125C_aged``
     - 2.553 ns
     - 2.080 ns
   * - ``hclk`` mean arrival, ``slow_1p08V_125C_aged``
     - 1.172 ns
     - 1.223 ns
   * - ``pix_clk`` port skew, ``slow_1p08V_125C_aged``, func and shift
     - 0.068 and 0.413 ns
     - 0.088 and 0.100 ns
   * - ``hclk`` port skew, ``slow_1p08V_125C_aged``
     - 0.282 ns
     - 0.149 ns
   * - largest register skew (sign-off's clock check)
     - 0.518 ns
     - 0.212 ns
   * - largest clock slew at a register (``typ_1p20V_25C``)
     - 136.0 ps
     - 140.8 ps
   * - ``pix_clk`` and ``hclk`` tree buffers
     - 605 and 93
     - 654 and 95
   * - global-route overflow
     - 0
     - 0
   * - routed wire length, vias
     - 3,324,933 um, 459,274
     - 3,303,136 um, 453,856
   * - cells synthesized (sign-off's count)
     - 55,289
     - 55,289
   * - cells placed and routed
     - 67,834, of which 1,876 spares (37 used)
     - 67,997, of which 1,932 spares (none used)
   * - spare banks, their area, worst register distance (routed)
     - 67, 25,407 um2, 144.7 um
     - 69, 26,165 um2, 140.9 um
   * - standard-cell area after routing
     - 996,006 um2
     - 999,709 um2
   * - die
     - 2742.72 x 1375.92 um, 3,773,763 um2
     - 2694.24 x 1349.46 um, 3,635,769 um2
   * - core
     - 2722.56 x 1353.24 um, 3,684,277 um2
     - 2674.08 x 1326.78 um, 3,547,916 um2
   * - starting utilization
     - 51.01%
     - 53.00%
   * - utilization after routing (sign-off)
     - 54.19%
     - 56.38%
   * - idle and full-load standard-cell power, ``make power`` (typical)
     - 2.211 and 18.247 mW, 12.1%
     - 2.268 and 18.424 mW, 12.3%
   * - sign-off's workload power, of which clock
     - 13.58 mW, 4.09 mW
     - 13.74 mW, 4.23 mW
   * - static IR drop, worst rail
     - 0.594 mV (0.050%), ``VSS``
     - 1.111 mV (0.093%), ``VDD``
   * - DRC markers (862 rules), LVS
     - 0, clean
     - 0, clean
   * - chains 0 to 6, chain 7
     - 812 (813 on chain 6), 552
     - 813 or 814, 553

Where the figures went
----------------------

Setup at the aged slow corner lost 45 ps. The worst path is still an SRAM read into the weight filter (``u_wb_0.u_mem/A_DOUT[1]`` to ``u_wf.buffer_0[1]``, where 1.2 had the same path on ``u_wb_1``), whose margin follows the clock arrival at the macro against the register's. Hold at the aged fast corner is 1 ps lower, on a line-buffer address (``u_seq.column_1[6]`` to ``u_lb_hg.u_mem/A_ADDR[6]``, where 1.2 had ``u_lb_lg``). Shift-mode hold rose by 21 ps at the aged fast corner, because no scan path now runs through a spare clock gate.

The clock tree is new, and the ``pix_clk`` registers now see the clock 0.47 ns earlier at the aged slow corner. Counting the buffers between the port and each scan flop in the two routed netlists, most ``pix_clk`` registers behind a root gate and a register-level gate pass 6 buffers in 2.0 (3,989 of them) where 1.2 had 8 (3,017) or 9 (986). The builder made two fewer levels on the new placement. Why it did so was not traced further. Registers that see the clock earlier give the merged outputs more setup and take it from the readout inputs, and both kept their margins. The largest register skew halved, from 0.518 ns to 0.212 ns, and the ``hclk`` port skew from 0.282 ns to 0.149 ns, because release 1.2's late copy of the new bit on a spare gate (``spare_b33_flop_0``) is now a register of the tree. The shift-mode port skew of ``pix_clk`` fell from 0.413 ns to 0.100 ns for the same reason (``spare_b45_flop_0``). The largest clock slew at a register rose by 4.8 ps, to 140.8 ps at ``u_cfg.shadow[443]`` (bar 150 ps).

The die and core are 3.66% and 3.70% smaller, and the standard cells fill 53.00% of the core at the start of placement and 56.38% after routing. The routed wire is 0.7% shorter and the vias 1.2% fewer. Of the 163 more cells, 51 are clock buffers and 56 the two more spare banks, and the rest are repair and hold buffers. Power rose by 1.2% in sign-off's workload, of which 0.14 mW is the larger ``pix_clk`` tree, and idle power by 0.057 mW, so idle is 12.3% of full load. The static drop nearly doubled and is still 3% of its limit. Its worst point is the root buffer of one gated clock (``clkbuf_0__000479_``), as in release 1.2, but on ``VDD`` now, where it was on ``VSS``. The shorter core holds one ``VDD`` strap fewer on TopMetal2 (17 supply pins against 18, with 18 for ``VSS`` in both), which fits that move. The drop was not traced further than this.

Every chain is one or two flops longer, since the ten flops of the late-gain flag are now in the chains and the stitching starts again from the new placement. The spare step placed 68 banks on the grid and one for reach.

Record
------

The run wrote its figures into ``runs/signoff.csv`` with ``--record``. Against release 1.2's record the figures that moved are ``die_area_um2`` (3.77376 to 3.63577 million um2) and ``core_area_um2`` (3.68428 to 3.54792 million), past the record check's 2% as planned, ``cell_area_um2`` (996,006 to 999,709), ``wire_length_um`` (3.32493 to 3.30314 million), ``power_mw`` (13.58 to 13.74), ``timed_endpoints`` (28,011 to 28,027, the ten new scan flops' pins that release 1.2 left on spares), ``setup_slack_ns`` (0.674 to 0.629) and ``hold_slack_ns`` (0.0719 to 0.0706). The release run holds a clean build to these.

Not checked
-----------

``make views_compare`` ran at the two aged corners only, where release 1.1's table covers all five. No fill is drawn, so the kit's density rules were not run on this layout, as for every earlier release.
