Views 1: timing views at the aged corners
=========================================

Sign-off times the aged corners on the fresh slow and fast libraries with a late cell derate of 1.113 (OCV 1.05 times aging 1.06). The timing views were written at the three library corners only, because views written with the aged derate loaded had the same delay tables as the fresh ones. A closer look showed that the model writer drops a derate on delays but keeps it on setup and hold checks. A slow view written with every derate unset starts the hold table of ``rd_valid`` at 0.735 ns in place of 0.856 ns, while its clock-to-output tables stay the same. In OpenSTA a ``-cell_delay`` derate multiplies every delay through a cell (combinational, clock to output, three-state, clear and preset) and leaves the timing checks and the transitions alone, so the aging belongs in the ``cell_rise`` and ``cell_fall`` tables.

The kit step now writes aged copies of the slow and fast cell and SRAM libraries, in which every ``cell_rise`` and ``cell_fall`` table is multiplied by 1.06 and nothing else changes. The aged view is written in a session that reads these copies for late timing and the fresh libraries for early timing, because sign-off ages late delays only. The constraints leave out the aged derate in that session, so nothing counts the aging twice.

Run views-1 ran ``make views``, ``make views_compare`` and ``make views_check`` on the routed block of the flow at commit 229814b. The build folder's block was remade from synthesis by the flow of this branch, whose changes to the constraints and the back end touch only the views, and the synthesized and routed netlists, the DEF and the SPEF came out byte for byte equal to the block that was there before.

Comparison with the block
-------------------------

``make views_compare`` times the routed block at each aged corner in OpenSTA, once as sign-off does (fresh libraries, func mode, the aged derate, the block's SPEF, propagated clocks) and once with the aged libraries in place of the aged derate, with and without the OCV. Each value is what a view holds for the port, that is setup and hold from the port's own arrival against the clock at its pin, and clock to output from the clock edge. The view is read at the port transitions of that session and at 20 fF. The port of each group with the least sign-off slack is shown, in ns:

.. list-table::
   :header-rows: 1

   * - corner
     - arc
     - view
     - block, aged libraries, no derate
     - block, aged libraries, OCV
     - block, sign-off session
     - sign-off minus view
   * - ``slow_1p08V_125C_aged``
     - setup, ``rd_valid``
     - -0.432
     - -0.565
     - -0.439
     - -0.440
     - -0.008
   * - ``slow_1p08V_125C_aged``
     - clock to output, ``px_sol``
     - 3.236
     - 3.256
     - 3.418
     - 3.408
     - +0.171
   * - ``slow_1p08V_125C_aged``
     - hold, ``haddr[8]``
     - 0.632
     - 0.560
     - 0.644
     - 0.640
     - +0.009
   * - ``fast_1p32V_m40C_aged``
     - setup, ``rd_valid``
     - -0.209
     - -0.266
     - -0.212
     - -0.213
     - -0.004
   * - ``fast_1p32V_m40C_aged``
     - clock to output, ``px_sol``
     - 1.348
     - 1.356
     - 1.424
     - 1.419
     - +0.072
   * - ``fast_1p32V_m40C_aged``
     - hold, ``haddr[8]``
     - 0.278
     - 0.248
     - 0.283
     - 0.282
     - +0.004

The checks in the view carry the OCV along with the aging, so they agree with sign-off to within 9 ps on these ports. Over every port of the group the setup arcs of the 55 readout inputs lie 2 to 7 ps above the block. The hold arcs of the 50 AHB inputs lie between 12 ps below and 76 ps above it (6 ps below and 23 ps above at the fast corner). The high ones are ``hwdata`` ports whose transition at the pin is 0.11 to 0.17 ns, where the view's tables are coarse. A view can therefore promise the parent up to 12 ps more hold slack than the block has.

The clock-to-output arcs carry the aging but not the OCV, which the view leaves to the parent. The 0.171 ns between sign-off and the view at the slow corner is mostly that 5% of the 3.4 ns path. On top of that every merged output reads 19 to 20 ps faster in the view than in the block (8 to 9 ps at the fast corner), the same on all 85 ports. We have not traced this offset. It is not the aging, since the fresh slow view reads 18 ps under the block timed on the fresh libraries without any derate in an extra session (3.049 against 3.067 ns at ``px_sol``).

The aged libraries give almost the same timing as the derate. Over the whole block in OpenSTA:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, aged derate
     - setup, aged libraries
     - hold, aged derate
     - hold, aged libraries
   * - ``slow_1p08V_125C_aged``
     - +0.767
     - +0.751
     - +0.310
     - +0.306
   * - ``fast_1p32V_m40C_aged``
     - +3.974
     - +3.971
     - +0.133
     - +0.132

The 16 ps at the slow corner come from the delay calculation. A derate multiplies each delay once it is computed, while the scaled tables go into the calculation, which then also gives slightly slower transitions (0.1693 to 0.1712 ns after the first flop of the worst path, in a report of that path from each session), and each stage after them is a little slower. On the worst path the copies are thus about 0.2% more pessimistic than sign-off.

What the parent had before
--------------------------

Until now the integration notes had the parent time the aged corners on the fresh views under its own aged derate, which scales their delays but not their checks. The same ports, read in the same way from this run's fresh and aged views, in ns (the clock-to-output figures times the parent's derate, 1.113 on the fresh view and 1.05 on the aged one):

.. list-table::
   :header-rows: 1

   * - arc
     - fresh view
     - aged view
     - block, sign-off session
   * - setup, ``rd_valid``, slow aged
     - -0.479
     - -0.432
     - -0.440
   * - clock to output, ``px_sol``, slow aged
     - 3.394
     - 3.398
     - 3.408
   * - hold, ``haddr[8]``, slow aged
     - 0.559
     - 0.632
     - 0.640
   * - setup, ``rd_valid``, fast aged
     - -0.229
     - -0.209
     - -0.213
   * - clock to output, ``px_sol``, fast aged
     - 1.416
     - 1.415
     - 1.419
   * - hold, ``haddr[8]``, fast aged
     - 0.248
     - 0.278
     - 0.282

The fresh views were 39 and 16 ps optimistic on setup and 81 and 34 ps optimistic on hold at these ports, because the aging of the capture clock never reached their checks. The aged views must be derated by the parent's OCV only, since the aging is in them.

Read-back
---------

``make views_check`` read every view once::

   PASS abstract in the placer
   PASS timing view slow_1p08V_125C in the timer
   PASS timing view slow_1p08V_125C_aged in the timer
   PASS timing view typ_1p20V_25C in the timer
   PASS timing view fast_1p32V_m40C in the timer
   PASS timing view fast_1p32V_m40C_aged in the timer
   PASS func constraints and parasitics on the netlist in the timer
   PASS shift constraints on the netlist in the timer
        layout: top hdr_merge, 2742.72 x 1375.92 um, 111 SRAM cells below it, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist among them
   PASS layout in KLayout
   PASS pin order against the abstract
   10 passed, 0 failed

OpenROAD read the kit's LEF files and the abstract, and holds the block as a BLOCK of 2742.72 x 1375.92 um with 258 pins. OpenSTA read each timing view under a top that instantiates the block on the abstract's pins, found the same pins in the view as in the LEF, and timed a setup and a hold check at ``rd_valid`` and a path from ``pix_clk`` to ``px_valid`` through it. It read each SDC file on the routed netlist with the typical libraries, and the SPEF with the func one, with no warning or error. KLayout found ``hdr_merge`` as the only top cell of the GDS, 111 cells named ``RM_IHPSG13_*`` below it, and all three SRAM macros placed in it. Every pin of the pin order file is a signal pin of the LEF, on the same layer and inside its shape, and the other way round.

The power reports were not read by any tool, since they are text for the reader, and the views' port budgets are the parent's to check. Nothing placed the block in a parent floorplan or routed to it, and no parent was timed with the views.
