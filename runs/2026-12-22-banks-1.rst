Run banks-1: line buffers in 256x48 banks, mutant check and the ten-macro floorplan
==================================================================================

Release 3.0 replaces each 512x64 line buffer by two 256x48 banks, even columns in bank 0 and odd
columns in bank 1. The bank enables are the registered access enable and the column's lowest bit,
and the macro address is the column's upper eight bits. The read select is registered from the bank
enables on the sequencer's stage-2 clock and sits between the macros and the read register as an
AND-OR, so that a bank enabled out of turn corrupts the read at the ports instead of costing power
alone. No stage was added. The line buffers store 48 bits per beat, so the four padding bits per
sample are gone.

Function and mutants
--------------------

Sign-off's design and bench checks passed with all twelve runs on the new RTL (latency 11,
1000 beats per kcycle, rewrite 8,725 cycles). The mutant check ran twice, each with its own
output folder, ``signoff run signoff/hdr_merge.toml --only design,bench,coverage,mutants -j 4``,
side by side on the same RTL (commit 58e0a49).

.. list-table::
   :header-rows: 1

   * - run
     - overall (bar 26 of 30)
     - control (bar 14 of 20)
     - survivors
   * - 1
     - 27 of 30
     - 16 of 20
     - 10, 21, 23; 92, 99, 100, 104
   * - 2
     - 27 of 30
     - 16 of 20
     - 10, 21, 23; 92, 99, 100, 104

The draw and every verdict are equal in the two runs. Two drawn mutants fall on changed lines:

- mutant 9 (overall): bit 7 of the bank address inverted at ``u_lb_hg.u_bank_1.u_mem`` (line 23
  of the 256x48 wrapper). Set aside by sign-off's rule for one address bit inverted at every access.
- mutant 110 (control): ``column_1[0]`` stuck at 1 in the LG bank 1 enable. Caught by ``test=led``.

Every survivor is one that release 2.2's runs had, renumbered in the new draw: 10 is 2.2's 9
(``u_cfg.u_sync_reload`` never reset), 21 and 23 are 2.2's 20 and 22 (``u_solver.clock_enable``),
and 92, 99, 100 and 104 keep their numbers. Release 2.2's mutant 15, whose analysis time decided
the score in earlier runs, is not in this draw. Sign-off's report gives no analysis time for a
survivor, so the survivors' analysis times were not recorded. Coverage passed in both runs; the
line and branch percentages were not copied out of the report in this run.

Floorplan
---------

The first synthesis of 3.0 gave 55,592 cells, 791,617 um2 of cells (6,251 flops, 90,735 um2 more as scan flops)
and 983,882 um2 of macros. At 53% the floorplan's arithmetic gives a die of 2684.16 x 1345.68 um
(3,612,020 um2, within the specification's band of 3,590,000 to 3,625,000 um2) and 52.95% at the
start of placement. Channels: rd 556.6 um, px 556.6 um, east column 173.9 um each. The first
build set each pair's channel to exactly 120 um before the macros snapped to rows, and the check
failed at 119.4 um; the floorplan now leaves one more row.

The steps of CI passed on commit ff7a8b1's build: the floorplan check (69,995 passed, pair channels
123.1 um), equivalence of the stitched netlist to the RTL (EQUIVALENT, ten macros compared at their
pins), sign-off's early run on the stitched placement, scan shift through all eight chains (seven of
814 flops and one of 553), and all twelve bench runs in the four-state simulator.

What was not done in this run: the trial at global route, the tree stage's report of the ungated
tree, detailed routing, the GDS and sign-off in full. They are open in the README.
