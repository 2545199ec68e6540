Release 5: release 2.1 from a clean checkout
============================================

Commit bbc78cb, tagged ``v2.1`` in the working checkout, was cloned fresh with an empty build folder, and ``make signoff`` built release 2.1 the way the README describes: it graded the kit, synthesized ``rtl/``, ran the whole layout flow to GDS, wrote the views and ran the power step, ran the whole sign-off at four jobs, and then the project's own scripts on the final netlist and layout, the drop-in check included. It took 92 minutes in all. Every check passed, the rebuilt check found the nine committed views equal to the ones just built, and the record check found all 23 figures of ``runs/signoff.csv`` within their bounds::

   PASS  rebuilt      9 of 9 items passed, 6 s
   PASS  crossings    8 of 8 items passed, 204 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  bench        16 of 16 items passed, 669 s
   PASS  slack        70 of 70 items passed, 809 s
   PASS  lvs          12 of 12 items passed, 1504 s
   PASS  clocks       24 of 24 items passed, 1726 s
   PASS  ir           2 of 2 items passed, 1790 s
   PASS  gatesim      24 of 24 items passed, 4231 s
   PASS  mutants      2 of 2 items passed, 4541 s
   PASS  drc          3 of 3 items passed, 4691 s
   PASS  faults       4 of 4 items passed, 68 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS hdr_merge: 31 passed; not applicable: lock, frozen, levels

The lock check has nothing to compare in a clone outside the project's own folder, so it is not applicable there, and it passed in the project's checkout in run signoff-3. Every figure of the run's report equals run signoff-3's but the RTL simulation's time, so that record's tables against release 2.0 hold for this release. The mutant check gave 26 of 30 and 16 of 20 again, with mutant 15's analysis at sign-off's CPU limit on a machine that ran nothing else at the time (run signoff-3 gives the mutant). The clean checkout was left unchanged by the build, the spare map that it writes again included.

``signoff run signoff/hdr_merge.toml --release`` judged the same build with its own output folder, at four jobs. It took 40 minutes. It leaves out the DRC deck's extra rules for a block of over 10,000 cells, which the run above had included, and its mutant check gave 26 of 30 and 16 of 20 as well::

   PASS  rebuilt      9 of 9 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  slack        70 of 70 items passed, 859 s
   PASS  drc          3 of 3 items passed, 1837 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  gatesim      24 of 24 items passed, 2059 s
   PASS  mutants      2 of 2 items passed, 2326 s
   PASS  faults       4 of 4 items passed, 70 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS hdr_merge: 31 passed; not applicable: lock, frozen, levels

The project's own scripts, on the final netlist and layout in the same build:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make scan_shift``
     - 6,247 scan flops in 8 chains (813 or 814 on ``pix_clk``, 553 on ``hclk``), every chain shifted 1,692 bits with no error
   * - ``make four_state``
     - ``reset_pix``, ``reset_fabric`` and ``ahb`` pass on the routed netlist
   * - ``make power`` (in ``make views``)
     - idle 2.599 mW against 20.089 mW at full load, 12.9%, limit 15%
   * - ``make trunk_layers``
     - 554 trunk nets on Metal4 and Metal5 under the 2W2S rule, nothing below Metal4 outside pin access
   * - ``make spare_map``
     - 69 banks, the committed map unchanged
   * - ``make check_floorplan`` on the final layout
     - 53.00% at the start of placement, within 0.16 point of 53%, 136,487 items pass, none open
   * - ``make dropin_check``
     - pins, outline and scan ports equal to release 2.0's, ``pix_clk`` mean arrival 19 to 31 ps later at every corner and ``hclk`` within 1 ps, ``DROPIN PASS``

CI (``.ci/run`` in another clean clone of commit bbc78cb with an empty ``HOME``) passed 9 steps of 9 in 580 s.

Hashes
------

Release 2.1's final DEF and GDS, which go to every mask and which the fix stage takes as its base::

   02ea9659b9943780cbbd5dd7ba7bce93ad9883e9e547a21215292f1fabdab3b8  build/hdr_merge/final/hdr_merge.def
   aee0caa833070bbf118a151ad1ae44e883c7e1a5a94a9dcdd21668e72737f47a  build/hdr_merge/final/hdr_merge.gds

A second clean clone of the same commit, at another path with its own empty build folder, ran ``make gds`` (3 minutes 42 seconds) and gave both files again byte for byte, as did the build of run signoff-3 (commit ead87e1, whose flow inputs are the release's). ``make fix`` on a checkout of ``v2.1`` with this record therefore starts from the released database exactly, on this machine and with the tool versions in the tools' notes.

Not checked
-----------

The density rules were not run, since no fill is drawn. ``signoff --release`` leaves out the DRC deck's extra rules for a block of this size, and the ``make signoff`` run above included them.
