Signoff 1: make signoff from a clean checkout
=============================================

``make signoff`` was run in a fresh clone of commit 229814b with an empty build folder. It graded the kit, synthesized, laid the block out to GDS, ran the whole sign-off with four cores, and then the project's own scripts on the final netlist and layout. It took 75 minutes, 68 of them in sign-off, where the DRC deck with its extra rules ran for 68 minutes.

The layout came out identical to route-3: 76,233 placed cells, the same timing in the flow's report, and sign-off's ``record`` check found all 23 figures equal to those that route-3 wrote into ``runs/signoff.csv``::

   PASS  drc          3 of 3 items passed, 4075 s
   PASS  mutants      2 of 2 items passed, 4133 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS hdr_merge: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The clone had no specification lock beside it, so the lock check had nothing to compare. In the project checkout of the same limits, ``signoff run --only lock`` passed (2 of 2 items).

The bench of this commit includes the new solver case. Coverage was 99.47% of lines and 99.06% of branches, and mutants 27 of 30 overall (90%) and 16 of 20 in control logic (80%).

The project's own scripts all passed:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make scan_shift``
     - 6,237 scan flops in 8 chains, every chain shifted 1,690 bits with no error
   * - ``make four_state``
     - ``reset_pix``, ``reset_fabric`` and ``ahb`` pass on the routed netlist, no control output unknown after reset
   * - ``make power``
     - idle over full-load standard-cell power 12.2%, limit 15%
   * - ``make trunk_layers``
     - 264 trunk nets on Metal4 and Metal5 under the 2W2S rule, nothing below Metal4 outside pin access

Two items of the project's own stay open, as the pending list says: the placed size of 76,233 cells against the plan's 33,000, and synthesis that infers almost no register-level clock gates. Density rules were not checked.
