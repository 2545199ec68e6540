Release 2: release 1.1 from a clean checkout
============================================

Commit 0af13e6, tagged ``v1.1``, was cloned fresh with an empty build folder, and ``make signoff`` graded the kit, synthesized, laid the block out to GDS, wrote the views, ran the whole sign-off at four threads, and then the project's own scripts on the final netlist and layout. It took 74 minutes. Every check passed. The rebuilt check found the nine committed views equal to the ones just built, and the record check found all 23 figures of ``runs/signoff.csv`` within their bounds::

   PASS  rebuilt      9 of 9 items passed, 3 s
   PASS  slack        70 of 70 items passed, 920 s
   PASS  lvs          12 of 12 items passed, 1156 s
   PASS  gatesim      24 of 24 items passed, 3798 s
   PASS  drc          3 of 3 items passed, 4052 s
   PASS  mutants      2 of 2 items passed, 4063 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS hdr_merge: 30 passed; not applicable: lock, frozen, levels, faults

The lock check has nothing to compare in a clone outside the project's own folder, so it is not applicable here. ``signoff lock`` passed in the project's checkout on the same commit. All 124 figures of the run equal those of run spares-1 but the bench's run time, so the layout is the one that spares-1 signed off, and the README's targets hold for both runs.

``signoff run signoff/hdr_merge.toml --release`` judged the same build, with its own output folder, in 33 minutes. It leaves out the DRC deck's extra rules for a block of over 10,000 cells, which the run above had included::

   PASS  drc          3 of 3 items passed, 1771 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1948 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS hdr_merge: 30 passed; not applicable: lock, frozen, levels, faults

The project's own scripts, on the same build:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make scan_shift``
     - 6,237 scan flops in 8 chains, every chain shifted 1,690 bits with no error, 134 spare flops in no chain
   * - ``make four_state``
     - ``reset_pix``, ``reset_fabric`` and ``ahb`` pass on the routed netlist
   * - ``make power`` (in ``make views``)
     - idle 2.127 mW against 18.162 mW at full load, 11.7%, limit 15%
   * - ``make trunk_layers``
     - 492 trunk nets on Metal4 and Metal5 under the 2W2S rule, nothing below Metal4 outside pin access
   * - ``make spare_map``
     - 67 banks as the spare step placed them, the committed map unchanged
   * - ``make check_floorplan`` (run after)
     - 69,639 items pass, one is open: the starting utilization of 51.01% against 53%, listed as pending

CI (``.ci/run`` in a clean clone with an empty ``HOME``) passed on the release commit in 521 s, 9 steps of 9.

The database that goes to masks
-------------------------------

A later metal-only fix must start from the layout that went to masks, which is too large to commit. These are its final DEF and GDS::

   e01d438be9d32d5ec72ced6821abf50fbd80fc83c7c596280e93d6c0ee929332  build/hdr_merge/final/hdr_merge.def
   027e998319deff8f100ad821b512d3f1201bca0250f3e3d53ab32f2f888b83cc  build/hdr_merge/final/hdr_merge.gds

A second clean clone of the same commit, at another path and with its own empty build folder, ran ``make gds`` at the pinned thread count (four threads for every layout stage) in 2 minutes 48 seconds, and gave both files again byte for byte. The build of run spares-1, made from the project's checkout, has the same two hashes. ``make gds`` on a checkout of ``v1.1`` therefore rebuilds the released database exactly, on this machine and with the tool versions in the tools' notes.

Views
-----

``make views_compare`` ran afterwards at all five corners on the build of the project's checkout, whose DEF has the hash above, with each view in a parent against the block. The views give a parent at most 12.1 ps of optimism on the AHB inputs' hold (``hwdata[7]`` at ``fast_1p32V_m40C``) and at most 1.8 ps on every other port group and check, and the integration notes' table now holds these figures beside those of release 1.0. The 18 ps of hold margin that the notes ask for on the AHB inputs covers both.

Not checked: density (no fill is drawn), a rebuild on another machine, and any fix that uses the spares. The SRAMs are black boxes to DRC and LVS.
