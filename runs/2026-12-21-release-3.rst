Release 3: release 1.2 from a clean checkout
============================================

Commit 2bad7b4, tagged ``v1.2``, was cloned fresh with an empty build folder, and ``make signoff`` built release 1.2 the way the README describes: it graded the kit, reversed ``eco/late_gain.patch`` onto a copy of ``rtl/``, rebuilt release 1.1's layout to GDS with the unchanged flow, held that layout's DEF and GDS to the release-2 record, synthesized the new RTL with the release's synthesis script, derived the logic patch, mapped it onto the spares and routed it, wrote the views from the fix's layout, ran the whole sign-off at four threads, and then the project's own scripts on the fix's netlist and layout. It took 100 minutes, 86 of them in sign-off. Every check passed, the rebuilt check found the nine committed views equal to the ones just built, and the record check found all 23 figures of ``runs/signoff.csv`` within their bounds::

   PASS  rebuilt      9 of 9 items passed, 3 s
   PASS  bench        16 of 16 items passed, 75 s
   PASS  coverage     3 of 3 items passed, 301 s
   PASS  frozen       9 of 9 items passed, 436 s
   PASS  equiv        6 of 6 items passed, 637 s
   PASS  slack        70 of 70 items passed, 1021 s
   PASS  lvs          12 of 12 items passed, 1297 s
   PASS  rtl          7 of 7 items passed, 1567 s
   PASS  clocks       24 of 24 items passed, 2800 s
   PASS  gatesim      24 of 24 items passed, 3619 s
   PASS  mutants      2 of 2 items passed, 4083 s
   PASS  drc          3 of 3 items passed, 5181 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  faults       4 of 4 items passed, 68 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS hdr_merge: 32 passed; not applicable: lock, levels

The lock check has nothing to compare in a clone outside the project's own folder, so it is not applicable there. ``signoff lock`` passed in the project's checkout on the same commit. Every figure of the run equals the one of run fix-1 (the 21 figures of the record, and the worst setup and hold slack of each mode and corner as fix-1's record gives them), and the fix's DEF and GDS have fix-1's hashes, so the layout is the one that fix-1 signed off, and fix-1's before-and-after tables hold for this release. The clean checkout was left unchanged by the build: the spare map and the patch and mask reports that it writes again equal the committed ones.

``signoff run signoff/hdr_merge.toml --release`` judged the same build with its own output folder, at four threads. It took 37 minutes. It leaves out the DRC deck's extra rules for a block of over 10,000 cells, which the run above had included::

   PASS  frozen       9 of 9 items passed, 353 s
   PASS  slack        70 of 70 items passed, 816 s
   PASS  equiv        6 of 6 items passed, 1181 s
   PASS  gatesim      24 of 24 items passed, 1848 s
   PASS  drc          3 of 3 items passed, 1973 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 2126 s
   PASS  faults       4 of 4 items passed, 65 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS hdr_merge: 32 passed; not applicable: lock, levels

The project's own scripts, on the fix's netlist and layout in the same build:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make scan_shift``
     - 6,237 scan flops in 8 chains, the chain table of release 1.1, every chain shifted 1,690 bits with no error, 134 spare flops in no chain (ten of them used by the fix)
   * - ``make four_state``
     - ``reset_pix``, ``reset_fabric`` and ``ahb`` pass on the routed netlist
   * - ``make power`` (in ``make views``)
     - idle 2.211 mW against 18.247 mW at full load, 12.1%, limit 15%
   * - ``make trunk_layers``
     - 492 trunk nets on Metal4 and Metal5 under the 2W2S rule, nothing below Metal4 outside pin access
   * - ``make spare_map``
     - 67 banks, the 37 used spares shown and out of the free list, the committed map unchanged
   * - ``make check_floorplan``
     - 136,564 items pass, one is open: the starting utilization of 51.01% against 53%, listed as pending
   * - ``make masks``
     - 9 of 38 layers changed (Metal1 to Metal5, Via1 to Via4), the committed list unchanged

CI (``.ci/run`` in a second clean clone of commit 2bad7b4 with an empty ``HOME``) passed 10 steps of 10 in 776 s, among them the fix stage, the floorplan check, scan shift and both equivalence steps.

Hashes
------

The base, release 1.1's layout rebuilt from the tree, in this build and in CI's clone, equal to the release-2 record::

   e01d438be9d32d5ec72ced6821abf50fbd80fc83c7c596280e93d6c0ee929332  final/hdr_merge.def
   027e998319deff8f100ad821b512d3f1201bca0250f3e3d53ab32f2f888b83cc  final/hdr_merge.gds

Release 1.2, the fix's DEF and GDS, that go to the metal masks::

   847d282724ba810f47bc087fcf82510db17371e9fe0ea184c598da03b2e09c3d  eco/hdr_merge.def
   a7659bde27277ed597c16957287954945983c2819fc4fac940a65d6dc577adbf  eco/hdr_merge.gds

CI's clean clone of the same commit, at another path and with its own empty build folder, gave both pairs again byte for byte, and so did the build of run fix-1 (the tree of commit 2ae1a89). ``make fix`` on a checkout of ``v1.2`` therefore rebuilds the released database exactly, on this machine and with the tool versions in the tools' notes.

The patch and the masks
-----------------------

The patch report (``eco/patch_report.rst``) and the changed-mask list (``eco/masks.rst``) are those of run fix-1: 20 gates and 10 flops on 37 spares in 8 banks, 7 of them spare clock gates on leaf nets with a free load, 94 fix nets and 5 other nets routed again, and these masks changed::

   Metal1 141.5 um2, Via1 7.3, Metal2 399.7, Via2 15.8, Metal3 911.4, Via3 6.3, Metal4 980.4, Via4 5.1, Metal5 828.8

Every layer below Metal1, and TopVia1, TopMetal1, TopVia2 and TopMetal2, equals release 1.1's.

Before and after
----------------

The figures of release 1.1 (run release-2) against those of release 1.2 (run fix-1, equal in this run) are in the record of run fix-1, with a line for each figure that moved. In short: func setup is unchanged to within 6 ps at every corner (worst +0.674 ns), func hold unchanged but typical (+0.224 to +0.219 ns), shift hold lost up to 65 ps on one scan path (worst +0.075 ns at ``fast_1p32V_m40C_aged``), sign-off's workload power went from 13.50 to 13.58 mW, the static IR drop from 0.046% to 0.050%, the synthesized cells from 55,322 to 55,289 (the new RTL synthesized anew), and the routed cells stayed at 67,834.

The flow from the RTL
---------------------

``make next_gds``, the whole flow on the new RTL for a later base-layer revision, ran once in CI's clone after CI, to GDS in 2 minutes 31 seconds, with 0 router violations and 0 antenna violations, and the flow's own timing read +0.527 ns of setup and +0.109 ns of hold at the aged corners. Sign-off was not run on it, and that layout is not release 1.2.

Not checked: density (no fill is drawn), a rebuild on another machine, and the faults of the fix's flops, clock gates and the gates whose paths end only at those flops, which scan does not test. The SRAMs are black boxes to DRC and LVS.
