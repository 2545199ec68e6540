Spares 1: spare cells for metal-only fixes
==========================================

Release 1.1 adds spare cells, so that a logic fix found after tape-out can be made in the metal and via layers alone. The plan is in the specification's section Spare cells. A new layout stage between global placement and scan stitching places 67 banks of 28 cells, one in every 200 um square of the core that holds registers, at the register nearest the centre of that square's registers. Every register was then within 143.8 um of a bank, under the 150 um reach, so no bank was added for reach. The RTL, the constraints, the outline and every other layout setting are those of release 1.0.

The first spare build lost 59 of its 67 tie-high cells. Electrical repair before detailed placement had merged the spare flops' reset ties into the logic's tie nets, because only the gates and their ties were held from repair, and the flops' ties were left free with the flops (the tree builder stops on a held flop). Three spare ties also ended up holding a logic flop's reset. ``make spare_map`` now counts every bank and tie against the spare step's report, and it failed on that build ("469 spare ties were placed, 410 are in the final layout"). Every tie and tie net is now held from the start, and only the flops stay free until the tree is built. The fix also showed that a change to the held flags alone did not rerun the later stages, because each stage followed the DEF of the stage before it, and the DEF does not carry those flags. Each stage now follows the database. The build then held all 1,876 spares, and ``make spare_map`` passed.

The whole sign-off ran on a copy of that build (commit c66db6d plus the view commits, whose layout is byte for byte the same), with its own output folder and eight threads::

   PASS  equiv        6 of 6 items passed, 264 s
   PASS  slack        70 of 70 items passed, 402 s
   PASS  gatesim      24 of 24 items passed, 754 s
   PASS  ir           2 of 2 items passed, 892 s
   PASS  mutants      2 of 2 items passed, 1027 s
   PASS  rtl          7 of 7 items passed, 1063 s
   PASS  lvs          12 of 12 items passed, 1228 s
   PASS  drc          3 of 3 items passed, 4713 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS hdr_merge: 30 passed; not applicable: frozen, rebuilt, levels, faults

The rebuilt check had nothing to judge in this run, because the committed views and their entries came after it started. The DRC deck ran with its extra rules, and 0 markers.

Sign-off's equivalence, register, structure, LVS and antenna checks took the spares with no entry in its configuration: the unconnected diodes, the tied inputs and the open outputs passed as they are. The equivalence checker of ``make equiv`` proved the stitched netlist equal to the RTL and set the spare cells aside as cells that only load a net.

Record
------

The spares moved three of the recorded figures, so they were recorded again from the same build with ``--only size,placement,routing,constrained,power --record``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - spare build
     - change
     - cause
   * - ``cell_area_um2``
     - 969,000
     - 996,006
     - +2.8%
     - the spares' 25,407 um2, and 1,599 um2 more of tree and repair cells
   * - ``power_mw``
     - 13.368
     - 13.496
     - +0.95%
     - the tree and repair built anew, and the spares' leakage
   * - ``wire_length_um``
     - 3,276,160
     - 3,315,420
     - +1.2%
     - the spares' tie wires, and the logic's detours around the banks

Every other recorded figure stayed within its bound.

Before and after
----------------

Release 1.0 figures are those of run release-1. The timing figures are sign-off's worst slack over every check of each mode and corner, read from its timing reports.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - spare build
   * - cells, routed (fill and SRAMs left out)
     - 65,888
     - 67,834, of which 1,876 spares
   * - cells, synthesized (sign-off's count)
     - 55,322
     - 55,322
   * - spare cells by kind
     - none
     - 134 inverters, 134 buffers, 134 NAND, 134 NOR, 67 AND, 67 OR, 67 XOR, 67 XNOR, 67 mux, 67 AOI, 67 OAI, 134 flops, 67 clock gates, 67 clock buffers, 134 diodes, 469 ties
   * - spare area
     - none
     - 25,407 um2 (flops 8,510, ties 3,404, clock gates 2,067, the rest 11,426)
   * - starting utilization (pending row)
     - 51.01%
     - 51.01%, and the spares add 0.69% of the core after global placement
   * - routed utilization
     - 53.46%
     - 54.19%
   * - idle power, ``make power`` (standard cells, typical)
     - 2.122 mW
     - 2.127 mW
   * - full-load power, ``make power``
     - 18.053 mW
     - 18.162 mW
   * - idle over full load (limit 15%)
     - 11.8%
     - 11.7%
   * - sign-off's workload power
     - 13.37 mW
     - 13.50 mW
   * - static IR drop, worst rail
     - 0.665 mV (0.055%)
     - 0.554 mV (0.046%)
   * - trunk nets on Metal4 and Metal5 under the 2W2S rule
     - 558
     - 492
   * - worst register to its nearest bank
     - none
     - 143.8 um at global placement, 144.7 um routed

Worst slack in ns, func and shift, and the change:

.. list-table::
   :header-rows: 1

   * - corner
     - setup func
     - setup shift
     - hold func
     - hold shift
   * - ``slow_1p08V_125C``
     - +1.120 to +1.169
     - +21.482 to +19.905
     - +0.410 to +0.391
     - +0.440 to +0.440
   * - ``slow_1p08V_125C_aged``
     - +0.638 to +0.674
     - +20.901 to +19.191
     - +0.343 to +0.318
     - +0.378 to +0.387
   * - ``typ_1p20V_25C``
     - +3.489 to +3.419
     - +24.571 to +23.648
     - +0.237 to +0.224
     - +0.251 to +0.239
   * - ``fast_1p32V_m40C``
     - +3.890 to +3.842
     - +26.315 to +25.744
     - +0.096 to +0.100
     - +0.112 to +0.121
   * - ``fast_1p32V_m40C_aged``
     - +3.853 to +3.809
     - +26.081 to +25.459
     - +0.070 to +0.072
     - +0.081 to +0.101

The two margins that bind the block grew: setup at the aged slow corner (+36 ps) and hold at the aged fast corner (+2 ps). Where a margin shrank, it went to the new tree and repair, which were built again around the banks, and the worst path moved:

- Setup at the typical and fast corners in func (-45 to -70 ps) is the merged output's clock to output. The worst path moved from ``px_data[3]`` to ``px_data[10]``, both launched by lane 0's output register.
- Hold at the slow and typical corners in func (-13 to -25 ps) is an SRAM data input. It moved from ``u_rt_0`` to ``u_rt_1`` and ``u_fb_ov`` at the slow corners, and from the line buffer's address to ``u_rt_0`` at the typical one. These are the inputs that the flow pads for the fast corners, and the slow corners keep over 0.3 ns.
- Setup in shift (-0.6 to -1.7 ns, of about 20 ns) is the recovery of the ``pix_rst_n`` port, which the shift mode budgets at 25% of its 40 ns period. It moved from ``u_seq.lb_lg_write`` to ``u_solver.rt_0_write``, further along the reset tree that repair buffered anew.
- Hold at the typical corner in shift (-12 ps) moved from an AHB input to a scan path in the fitter.

The clock tree was built anew as well, with 698 buffers in place of 779. ``pix_clk`` now arrives at its registers 2.552 ns after the port on average at ``slow_1p08V_125C_aged`` (2.207 ns in release 1.0), and ``hclk`` at 1.171 ns (1.320 ns). The largest skew is 0.249 ns (0.246), the largest clock slew 136 ps (133) and the largest port skew 0.144 ns, all within their bars. The later ``pix_clk`` arrival costs the merged outputs their setup at the typical and fast corners above, and the integration notes give the new arrivals for the top level.

The worst setup path is still an SRAM read, now ``u_wb_1``'s ``A_DOUT[4]`` into the weight filter in place of ``u_wb_0``'s ``A_DOUT[22]``, so the spares did not move the first margin for a later speed grade, but for the bit and macro that carry it.

Scan, spares and views
----------------------

- ``make check_floorplan``: 69,639 items passed, one open (the starting utilization). It reports 1,876 spares of 25,407 um2, and 134 spare flops and 67 spare clock gates outside the scan rules.
- ``make scan_shift`` on the routed netlist: 6,237 scan flops in eight chains (812 x 6, 813 and 552), every one shifted 1,690 bits with no error, and 134 spare flops in no chain.
- ``make four_state``: ``reset_pix``, ``reset_fabric`` and ``ahb`` pass on the routed netlist.
- ``make trunk_layers``: 492 trunk nets, 99.8% of their length on Metal4 and Metal5, none below outside pin access.
- ``make spare_map``: 67 banks of 28 cells, worst register 144.7 um from a bank's centre. Of the clock nets below a unit's root gate or on an ungated tree, 33 have a free load and 47 are full. Nineteen banks have no net with a free load of their main root within reach (mostly the fitter's), so a fix there splits a full net, and at three banks the root (the configuration shadow, the ratio fetch) has only trunk nets, so a fix takes the ungated tree with the root gate's enable.
- ``make equiv`` and ``make early`` passed on the stitched placement.
- The views were written again from this layout. ``make views_compare`` gave at most 11.7 ps of optimism on AHB input hold at the aged slow corner and 12.0 ps at the aged fast one, inside the 18 ps that the integration notes ask for, and the merged outputs were 0.6 to 17.7 ps pessimistic.

Not run here: the kit's density deck (no fill is drawn), and any fix that uses the spares. The spare clock gate's delay in the specification (about 0.09 ns at the fast corners) comes from the cell library at 4 fF, not from a routed fix.
