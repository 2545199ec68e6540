Speed 1: release 2.0's layout at 8.00 ns, and the plan for the 125 MHz grade
============================================================================

The 125 MHz grade runs ``pix_clk`` at 8.00 ns, 0.70 ns shorter than release 2.0's 8.70 ns. Before any change we timed release 2.0's final database as it is (commit 8d69f25, DEF SHA-256 770d26ff...) with the constraints at 8.00 ns, and synthesized ``rtl/`` at 8.00 ns. Sign-off's timing group (``signoff run --only timing``, with its own extraction) timed both modes at all five corners. ``scripts/timing_classes.tcl`` (``make timing_classes``) read sign-off's parasitics of each corner and sorted every setup endpoint into classes, gave a histogram of setup slack and the clock arrivals at each SRAM and at the registers around it. The budgets move only where they count in ``pix_clk`` time: the readout inputs keep 3.5 ns and the merged outputs 3.9 ns, so the block's own share shrinks by 0.70 ns to 4.24 and 3.84 ns after uncertainty, the functional-mode scan ports keep 25% of the shorter period, the crossings are bounded at 8.00 ns, and the AHB-Lite budgets stay on ``hclk``.

Sign-off's verdict was one miss, setup at ``slow_1p08V_125C_aged``::

   FAIL  slack        69 of 70 items passed, 373 s
         fail setup/func/slow_1p08V_125C_aged: -0.071315 ns (at least 0), u_wb_0.u_mem/A_DOUT[1] to
         u_wf.buffer_0[1]$_DFF_P_/D; 15 of 13806 endpoints miss, by 0.6576 ns in all
   PASS  electrical   31 of 31 items passed, 370 s

.. list-table:: Release 2.0's layout at 8.00 ns, worst slack by mode and corner (ns)
   :header-rows: 1

   * - corner
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - ``slow_1p08V_125C``
     - +0.409
     - +0.359
     - +19.899
     - +0.401
   * - ``slow_1p08V_125C_aged``
     - -0.071
     - +0.321
     - +19.229
     - +0.353
   * - ``typ_1p20V_25C``
     - +2.785
     - +0.193
     - +23.644
     - +0.228
   * - ``fast_1p32V_m40C``
     - +3.203
     - +0.086
     - +25.737
     - +0.125
   * - ``fast_1p32V_m40C_aged``
     - +3.161
     - +0.071
     - +25.478
     - +0.096

Hold and shift mode do not depend on the pixel period and are as in run signoff-2.

Classes at the aged slow corner
-------------------------------

Every setup endpoint at ``slow_1p08V_125C_aged`` (14,426 with the ports and recovery checks), by the class of its worst path. Only ``u_wb_0``'s reads fail. The next reads in line are ``u_wb_1`` at +0.040 ns and the fitter banks at +0.114 ns, and the lanes' worst register path has +0.032 ns.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - failing
     - worst slack (ns)
     - worst path
   * - SRAM read ``u_wb_0``
     - 32
     - 15
     - -0.071
     - ``u_wb_0.u_mem/A_DOUT[1]`` to ``u_wf.buffer_0[1]``
   * - SRAM read ``u_wb_1``
     - 32
     - 0
     - +0.040
     - ``u_wb_1.u_mem/A_DOUT[0]`` to ``u_wf.buffer_1[0]``
   * - SRAM read ``u_fb_ov``, ``u_fb_lg``
     - 64, 64
     - 0
     - +0.114, +0.125
     - ``A_DOUT`` to ``u_fitter.read_data``
   * - SRAM read ``u_lb_hg``, ``u_lb_lg``
     - 48, 48
     - 0
     - +0.138, +0.263
     - ``A_DOUT`` to ``u_seq.beat_hg_raw``, ``beat_lg_raw``
   * - SRAM read ``u_rt_1``, ``u_rt_0``
     - 32, 32
     - 0
     - +1.331, +1.432
     - ``A_DOUT`` to ``u_solver.table_data``
   * - SRAM inputs (eight macros)
     - 462
     - 0
     - +4.809
     - ``u_wf.stage_valid[5]`` to ``u_wb_0.u_mem/A_MEN``
   * - merge lanes
     - 4,108
     - 0
     - +0.032
     - ``g_lane[3].u_lane.scaled_lg_5[10]`` to ``fallback_6``
   * - ratio fitter
     - 2,714
     - 0
     - +0.114
     - ``u_fitter.lg_at7[0][3]`` to ``product[0][1][0][23]``
   * - ratio solver
     - 1,210
     - 0
     - +0.530
     - ``u_solver.g_ratio[0].divisor[0]`` to ``remainder[58]``
   * - ratio fetch, weight filter, sequencer
     - 705, 243, 903
     - 0
     - +0.686, +0.659, +1.310
     -
   * - root gate enables
     - 6
     - 0
     - +5.127
     - ``u_seq.lane_clock_enable`` to ``u_lane_gate``
   * - SRAM gate enables, register gate enables
     - 10, 837
     - 0
     - +4.582, +1.130
     -
   * - reset recovery
     - 485
     - 0
     - +0.646
     - ``u_pix_reset.sync`` to ``g_lane[0].u_lane.stage_valid[7]``
   * - crossings, bound 8.00 ns
     - 478 and 47
     - 0
     - +6.590 (``hclk`` to ``pix_clk``), +6.984
     - ``u_regs.registers[79]`` to ``u_cfg.shadow[79]``
   * - ports ``rd_*`` (3.5 ns in)
     - 55
     - 0
     - +2.615
     - ``rd_data[41]``
   * - ports ``px_*`` (3.9 ns out)
     - 85
     - 0
     - +1.935
     - ``px_data[18]``
   * - ports ``scan_in``, ``scan_out`` (25%)
     - 8, 8
     - 0
     - +3.944, +3.764
     -
   * - AHB-Lite ports and ``pix_rst_n``
     - 547
     - 0
     - +3.726 (``hrdata[31]``), +4.128
     -

The slack histogram (lower edge of each 0.1 ns bin) shows how thin the top of the distribution is: 15 endpoints below 0, 50 in 0.0 to 0.1 ns, 113 in 0.1 to 0.2 ns, 145 in 0.2 to 0.3 ns, 24 in 0.3 to 0.4 ns, 460 more up to 1.2 ns, and 13,401 above. At the other corners no setup endpoint is below +0.409 ns.

The SRAM clocks
---------------

The tree builder hangs each SRAM's clock gate at the deepest level of the ungated tree and balances the macro's clock pin against the registers. So the macros are clocked only 0.14 to 0.25 ns ahead of the registers that capture their read data, while their inputs have over 4.8 ns to spare. Late arrivals at ``slow_1p08V_125C_aged`` (ns):

.. list-table::
   :header-rows: 1

   * - macro
     - clock pin
     - capture registers, min / mean / max
     - launch registers, min / mean / max
   * - ``u_wb_0``
     - 2.092
     - 2.168 / 2.233 / 2.300
     - 2.208 / 2.227 / 2.289
   * - ``u_wb_1``
     - 2.084
     - 2.288 / 2.331 / 2.337
     - 2.208 / 2.227 / 2.289
   * - ``u_fb_lg``, ``u_fb_ov``
     - 2.058, 2.048
     - 2.183 / 2.212 / 2.320, 2.168 / 2.227 / 2.320
     - 2.174 / 2.251 / 2.357, 2.185 / 2.265 / 2.357
   * - ``u_lb_hg``, ``u_lb_lg``
     - 2.113, 2.044
     - 2.199 / 2.323 / 2.360, 2.264 / 2.272 / 2.281
     - 2.211 / 2.233 / 2.283, 2.211 / 2.233 / 2.252
   * - ``u_rt_0``, ``u_rt_1``
     - 2.141, 2.191
     - 2.293 / 2.296 / 2.298, 2.304 / 2.308 / 2.311
     - 2.289 / 2.324 / 2.352, 2.229 / 2.323 / 2.352

The write clocks of the weight buffers (``B_CLK``) arrive at 2.098 and 2.187 ns. The registers under each root gate and on the trunk arrive at means between 2.246 and 2.305 ns, with the lanes at 2.264 (2,056 registers, 2.165 to 2.349) and the ungated sequencer registers that feed them at 2.256. So the lanes' gated branch is balanced against its ungated neighbours to 8 ps in the mean, and the lanes' worst path (+0.032 ns) is logic, not skew.

Synthesis at 8.00 ns
--------------------

Synthesis of ``rtl/`` at 8.00 ns gave 57,442 cells and 1,815,363 um2 (macros included), against 55,297 cells and 1,789,596 um2 at 8.70 ns, so the cell area grew by 25,768 um2 or 3.3%. In release 2.0's frozen core the floorplan log then reads 53.73% at the start of placement, 0.73 point over the target, where the floorplan check allows 0.16 point (about 5,700 um2). Synthesis estimated its own worst path, an SRAM read into ``u_seq.beat_lg_raw``, 0.02 ns short at both periods, which no synthesis can mend. So synthesis keeps release 2.0's target of 8.70 ns in the constraints' synthesis branch, and the netlist is release 2.0's, byte for byte (SHA-256 a1adc37f...).

The plan
--------

The gap is one class, the SRAM reads, which the clock tree decides, and a thin band of logic paths within 0.3 ns that the layout's repair can close.

1. Synthesis keeps 8.70 ns, so the starting utilization stays release 2.0's 53.00%.
2. The clock tree is designed for the SRAMs: each SRAM's clock gates move up the ungated tree until the macro's clock arrives a set lead (0.40 ns) ahead of the mean arrival at its read-data registers, and the flow reports each gate's arrival before and after. The inputs lose the lead out of over 4.8 ns, and their hold at the fast corners gains it.
3. Layout repairs at 8.00 ns from the tree on, which covers the lanes, the fitter and the reads that the lead leaves short.
4. No RTL change is planned. One would need a path from this job's reports that the tree and repair cannot close.
5. The tree's depth is traced before the tree changes (run trace-1), and the mean arrivals are held to release 2.0's within 50 ps by a script that the release run calls.

Not run here: the bench at 8.00 ns (the netlist is unchanged, and sign-off's bench of the release run covers it), power and the decks.
