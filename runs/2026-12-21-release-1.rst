Release 1: release 1.0 from a clean checkout
============================================

Commit a93886b, tagged ``v1.0``, was cloned fresh with an empty build folder, and ``make signoff`` graded the kit, synthesized, laid the block out to GDS, ran the whole sign-off at four threads, and then the project's own scripts on the final netlist and layout. It took 80 minutes. Every check passed, and the record check found all 23 figures of ``runs/signoff.csv`` within their bounds::

   PASS  lvs          12 of 12 items passed, 1248 s
   PASS  gatesim      24 of 24 items passed, 3671 s
   PASS  mutants      2 of 2 items passed, 4135 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS hdr_merge: 30 passed; not applicable: frozen, rebuilt, levels, faults

All 124 figures of the run equal those of closure-1 but the bench's own run time, so the layout is the same, and the README's targets table holds for both runs.

``signoff run signoff/hdr_merge.toml --release`` then judged the same build, with its own output folder, in 38 minutes. It leaves out the DRC deck's extra rules for a block of over 10,000 cells, which the run above had included::

   PASS  drc          3 of 3 items passed, 1906 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          12 of 12 items passed, 2021 s
   PASS  gatesim      24 of 24 items passed, 2048 s
   PASS  mutants      2 of 2 items passed, 2280 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS hdr_merge: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both runs note what they did not check. The register check of the RTL against the netlist rests on 20,000 random cycles for 519 of its 20,906 compare points, among them the merge lanes' fallback and result registers ("not a full proof"), while the equivalence check proves the whole netlist. Density was not checked by sign-off, and the SRAMs are black boxes to DRC and LVS.

The project's own scripts, on the same build:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make scan_shift``
     - 6,237 scan flops in 8 chains, every chain shifted 1,690 bits with no error
   * - ``make four_state``
     - ``reset_pix``, ``reset_fabric`` and ``ahb`` pass on the routed netlist
   * - ``make power``
     - idle 2.122 mW against 18.053 mW at full load, 11.8%, limit 15%
   * - ``make trunk_layers``
     - 558 trunk nets on Metal4 and Metal5 under the 2W2S rule, nothing below Metal4 outside pin access
   * - ``make check_floorplan``
     - 69,636 items pass, one is open: the starting utilization of 51.01% against 53%, listed as pending

Views
-----

``make views``, ``make views_check`` and ``make views_compare`` ran on the same build afterwards.

``make views`` wrote the GDS, the LEF, timing views at all five corners (``hdr_merge_slow_1p08V_125C.lib``, ``hdr_merge_slow_1p08V_125C_aged.lib``, ``hdr_merge_typ_1p20V_25C.lib``, ``hdr_merge_fast_1p32V_m40C.lib``, ``hdr_merge_fast_1p32V_m40C_aged.lib``), the netlist, the SPEF, the func and shift SDC, the pin order (256 pins: 55 north, 85 south, 116 west) and both power reports. ``make views_check`` read each of them back once::

   PASS abstract in the placer
   PASS timing view slow_1p08V_125C in the timer
   PASS timing view slow_1p08V_125C_aged in the timer
   PASS timing view typ_1p20V_25C in the timer
   PASS timing view fast_1p32V_m40C in the timer
   PASS timing view fast_1p32V_m40C_aged in the timer
   PASS func constraints and parasitics on the netlist in the timer
   PASS shift constraints on the netlist in the timer
   PASS layout in KLayout
   PASS pin order against the abstract
   10 passed, 0 failed

The power reports were not read by any tool, and no parent floorplan or parent timing was built.

``make views_compare`` timed the block at each aged corner in OpenSTA as sign-off does and again with the aged libraries, and set the aged views against it. Values in ns, the worst port of each group by sign-off slack, the view read at the session's port transitions and 20 fF:

.. list-table::
   :header-rows: 1

   * - corner
     - arc
     - port
     - view
     - block, aged libraries, no derate
     - block, aged libraries, OCV
     - block, sign-off session
     - sign-off minus view
   * - ``slow_1p08V_125C_aged``
     - setup, readout input
     - ``rd_data[42]``
     - -0.733
     - -0.888
     - -0.738
     - -0.739
     - -0.006
   * - ``slow_1p08V_125C_aged``
     - clock to output, merged output
     - ``px_data[3]``
     - 3.887
     - 3.907
     - 4.102
     - 4.088
     - +0.201
   * - ``slow_1p08V_125C_aged``
     - hold, AHB input
     - ``hwrite``
     - 0.747
     - 0.682
     - 0.757
     - 0.753
     - +0.005
   * - ``fast_1p32V_m40C_aged``
     - setup, readout input
     - ``rd_data[42]``
     - -0.318
     - -0.384
     - -0.321
     - -0.321
     - -0.003
   * - ``fast_1p32V_m40C_aged``
     - clock to output, merged output
     - ``px_data[3]``
     - 1.629
     - 1.638
     - 1.720
     - 1.714
     - +0.085
   * - ``fast_1p32V_m40C_aged``
     - hold, AHB input
     - ``hwrite``
     - 0.325
     - 0.297
     - 0.330
     - 0.328
     - +0.003

View minus the block with the aged libraries, with OCV for checks and without for delays,
over every port of the group:

.. list-table::
   :header-rows: 1

   * - corner
     - arc
     - ports
     - least
     - most
   * - ``slow_1p08V_125C_aged``
     - setup, readout input
     - 55
     - +0.006
     - +0.007
   * - ``slow_1p08V_125C_aged``
     - clock to output, merged output
     - 85
     - -0.020
     - -0.014
   * - ``slow_1p08V_125C_aged``
     - hold, AHB input
     - 50
     - -0.012
     - +0.090
   * - ``fast_1p32V_m40C_aged``
     - setup, readout input
     - 55
     - +0.003
     - +0.004
   * - ``fast_1p32V_m40C_aged``
     - clock to output, merged output
     - 85
     - -0.009
     - -0.005
   * - ``fast_1p32V_m40C_aged``
     - hold, AHB input
     - 50
     - -0.006
     - +0.029

Worst slack of the whole block, setup and hold, with the aged derate and with the aged libraries:

.. list-table::
   :header-rows: 1

   * - corner
     - derate, setup
     - libraries, setup
     - derate, hold
     - libraries, hold
   * - ``slow_1p08V_125C_aged``
     - 0.653
     - 0.649
     - 0.318
     - 0.314
   * - ``fast_1p32V_m40C_aged``
     - 3.830
     - 3.828
     - 0.115
     - 0.113

The checks of the aged views agree with sign-off's session to within 6 ps at the worst ports. Over all AHB inputs the view's hold lies between 12 ps under and 90 ps over the block at the slow corner. The clock-to-output arcs leave the 5% OCV to the parent, which is most of the 0.201 ns at ``px_data[3]``, and read 14 to 20 ps under the block at the slow corner, an offset that was seen in views-1 too and has not been traced. The last table comes from the flow's own extraction, not sign-off's, which is why it reads 0.653 ns where sign-off reads 0.638 ns.

CI (``.ci/run`` in a clean clone with an empty ``HOME``) passed on a93886b in 499 seconds, 9 steps passed and none failed.

What stays open is the starting utilization, which the frozen outline holds at 51.01%, and the mutant score's margin, 27 of 30 against a bar of 85%. The kit's density rules were not checked by sign-off, and no fill is drawn.
