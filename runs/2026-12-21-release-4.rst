Release 4: release 2.0 from a clean checkout
============================================

Commit 8d69f25, tagged ``v2.0``, was cloned fresh with an empty build folder, and ``make signoff`` built release 2.0 the way the README describes: it graded the kit, synthesized ``rtl/``, ran the whole layout flow to GDS at the frozen outline (3 minutes), wrote the views and ran the power step (4 minutes), ran the whole sign-off at four jobs (78 minutes, most of it in the DRC deck's extra rules), and then the project's own scripts on the final netlist and layout. It took 87 minutes in all, and nothing in it went through the fix stage. Every check passed, the rebuilt check found the nine committed views equal to the ones just built, and the record check found all 23 figures of ``runs/signoff.csv`` within their bounds::

   PASS  rebuilt      9 of 9 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  bench        16 of 16 items passed, 279 s
   PASS  crossings    8 of 8 items passed, 622 s
   PASS  slack        70 of 70 items passed, 911 s
   PASS  lvs          12 of 12 items passed, 1809 s
   PASS  ir           2 of 2 items passed, 2689 s
   PASS  clocks       24 of 24 items passed, 3524 s
   PASS  gatesim      24 of 24 items passed, 4302 s
   PASS  drc          3 of 3 items passed, 4656 s
   PASS  mutants      2 of 2 items passed, 4677 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  faults       4 of 4 items passed, 51 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS hdr_merge: 31 passed; not applicable: lock, frozen, levels

The lock check has nothing to compare in a clone outside the project's own folder, so it is not applicable there. ``signoff lock`` passed in the project's checkout on the same commit. The configuration freezes nothing, since 2.0 is an all-layer revision. Every figure of the run's report equals the one of run signoff-2, so that record's before-and-after tables against release 1.2 hold for this release. The clean checkout was left unchanged by the build: the spare map that it writes again equals the committed one.

``signoff run signoff/hdr_merge.toml --release`` judged the same build with its own output folder, at four jobs. It took 37 minutes. It leaves out the DRC deck's extra rules for a block of over 10,000 cells, which the run above had included::

   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 241 s
   PASS  slack        70 of 70 items passed, 710 s
   PASS  gatesim      24 of 24 items passed, 1866 s
   PASS  drc          3 of 3 items passed, 2029 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 2166 s
   PASS  faults       4 of 4 items passed, 63 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS hdr_merge: 31 passed; not applicable: lock, frozen, levels

The project's own scripts, on the final netlist and layout in the same build:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make scan_shift``
     - 6,247 scan flops in 8 chains (813 or 814 on ``pix_clk``, 553 on ``hclk``), every chain shifted 1,692 bits with no error, 138 spare flops in no chain
   * - ``make four_state``
     - ``reset_pix``, ``reset_fabric`` and ``ahb`` pass on the routed netlist
   * - ``make power`` (in ``make views``)
     - idle 2.268 mW against 18.424 mW at full load, 12.3%, limit 15%
   * - ``make trunk_layers``
     - 546 trunk nets on Metal4 and Metal5 under the 2W2S rule, nothing below Metal4 outside pin access
   * - ``make spare_map``
     - 69 banks, the committed map unchanged
   * - ``make check_floorplan`` on the final layout
     - 53.00% at the start of placement, within 0.16 point of 53%, 136,636 items pass, none open

CI (``.ci/run`` in a second clean clone of commit 8d69f25 with an empty ``HOME``) passed 9 steps of 9 in 544 s: the model's self-checks, the kit-grading test, sign-off's lock, design, bench, coverage and mutant checks, the bench in the four-state simulator, the flow through the stitched placement, the floorplan check and scan shift on that placement, equivalence of the stitched netlist with the RTL, and the early sign-off on the stitched DEF.

Hashes
------

Release 2.0's final DEF and GDS, which go to every mask and which the fix stage takes as its base::

   770d26ffad45a75deb0855a0fd8a746b06fa472f18a74e9e5018807ccb80238c  build/hdr_merge/final/hdr_merge.def
   4cb1237f674f000f9a8a8f547910e8af7c42197c94fc2cb6a875bb9a81f6c0c1  build/hdr_merge/final/hdr_merge.gds

A second clean clone of the same commit, at another path with its own empty build folder, ran ``make gds`` and gave both files again byte for byte, as did the build of run signoff-2 (commit 398cd4c, whose flow inputs are the release's) and a clean clone of commit 14c965e. ``make fix`` on a checkout of ``v2.0`` with this record therefore starts from the released database exactly, on this machine and with the tool versions in the tools' notes.

Not checked
-----------

The density rules were not run, since no fill is drawn. ``signoff --release`` leaves out the DRC deck's extra rules for a block of this size, and the ``make signoff`` run above included them. The views were compared in a parent at the two aged corners only (run signoff-2).
