Run banks-6: release 3.0 with the four RTL fixes
================================================

Full pass of release 3.0 on commit c74bcf1: the RTL of banks-5 with the fit decision taken from the
table-ready flag instead of a register of the solver's state (see run banks-5), the bench of
commits 900efce to 40a233a, and banks-4's flow, floorplan and outline. The flow ran from synthesis
to the GDS in the working build, and ``make signoff SIGNOFF_ARGS=--record`` then rebuilt it in clean
clones. All twelve bench runs pass on the RTL, and the four runs with new checks (``reset_pix``,
``solver``, ``config`` and ``reset_fabric``) fail on the RTL of commit 58e0a49 with the messages
that ``tests/README.rst`` lists.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - banks-6
     - banks-4
   * - synthesized cells (sign-off's count), registers
     - 55,414, 6,252
     - 55,582, 6,251
   * - setup / hold at global route, ``slow_1p08V_125C_aged``
     - +0.234 / +0.317 ns
     - +0.220 / +0.316 ns
   * - hold at global route, ``fast_1p32V_m40C_aged``
     - +0.147 ns
     - +0.148 ns
   * - ``pix_clk`` ungated tree at global route
     - 64 cells, 3 to 8 levels, 22,690 um
     - 79 cells, 9 to 11 levels
   * - cells placed and routed, cell area
     - 68,524, 1,003,810 um2
     - 69,093, 1,010,726 um2
   * - sign-off setup / hold (worst mode and corner)
     - +0.219 / +0.074 ns
     - +0.198 / +0.049 ns
   * - ``pix_clk`` mean arrival, register skew (slow aged)
     - 2.464 ns, 0.329 ns
     - 2.618 ns, 0.369 ns
   * - ``make power``: full load in all (cells); idle cells over the whole blanking
     - 24.975 mW (20.045); 3.889 mW, 19.4%
     - 24.992 mW (20.062); 3.886 mW, 19.4% (run power-5)
   * - sign-off ``power_mw``, IR drop (worst rail)
     - 24.736 mW, 0.084%
     - 24.75 mW, 0.081%
   * - trunk nets, spare banks, worst register to a bank (routed)
     - 546, 70, 164.2 um
     - 561, 69, 136.0 um

The tree came out shallower on this placement, without any change to the tree stage: the tree
builder's top levels no longer run through the chains of single-fanout buffers that banks-4 had.
Why the builder branched differently was not traced. The worst setup path is in the fitter
(``u_fitter.first_at[8]`` to an accumulator bit, +0.219 ns), and the worst hold path a scan input
of ``u_solver`` at the aged fast corner (+0.074 ns). At 8.70 ns sign-off's timing group gave setup
+0.919 ns and hold +0.074 ns, and every item but the period passed. All twelve bench runs pass on
the final netlist at 8.70 ns, and ``make power`` there gives 22.991 mW at full load and 3.601 mW of
cells in idle.

The spare step placed 70 banks with every register within 147.5 um, and in the routed layout the
worst register is 164.2 um from a bank's centre, since detailed placement and repair moved
registers after the spare step. That stands in the pending list as ``spare_reach``.

Sign-off
--------

The first ``make signoff SIGNOFF_ARGS=--record``, in a clean clone of commit 822f7b0, rebuilt the
layout with the same final DEF and GDS as the working build (SHA-256 1acb6912...274be4 and
af56dcf8...a5db0b) and passed 29 checks, but the fault check failed::

   ERROR faults       2 of 4 items passed, 56 s
           error gains_late_stale_fetch: patch exited with 1: 1 out of 1 hunk FAILED
           error gains_late_repeat_fetch: patch exited with 1: 1 out of 1 hunk FAILED

Both patches of ``tests/faults/`` changed the line of ``sets_stale``, which the table-swap fix
rewrote. They were rewritten against the new line with the same faults (commit 87d177a), and on a
copy of the RTL each still fails bench runs: the repeat fetch ``order``, ``solver`` and ``config``,
the stale fetch ``order``. The second run, in a clean clone of commit 87d177a, gave:

::

   PASS  gatesim      24 of 24 items passed, 2866 s
   PASS  drc          3 of 3 items passed, 3043 s
   PASS  mutants      2 of 2 items passed, 3056 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 48 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hdr_merge: 30 passed; not applicable: lock, frozen, levels, record

with the same final DEF and GDS again. The lock check is not applicable in a clone outside the
project's folder, and the record check because this run wrote the record. The project's own
scripts that ``make signoff`` runs on the final netlist and layout all passed: the scan shift
through the eight chains (2,573 cycles at 40 ns), the three four-state runs, the trunk layers (546
trunk nets), the spare map and the floorplan check (137,449 passed, 0 open, 0 failed). ``signoff run --only lock``
in the project's folder, on commit 9dd61c2, passed 3 of 3 items.

Equivalence, mutants and coverage
---------------------------------

``make check`` in a clean clone of commit c74bcf1 passed all nine steps in 357 s, the stitched
netlist proved equal to the RTL among them. Sign-off's mutant check gave 27 of 30 and 17 of 20:
the survivors are 10, 21 and 23 of the overall draw and 92, 99 and 100 of the control draw, as in
banks-4, and mutant 104 (``u_fitter.banks_clear``) was proved equivalent. Coverage rose to 99.65% of
lines and 99.26% of branches.

Views
-----

``make views_compare`` finds every port group at every corner at most 1.1 ps optimistic
(``rd_eol`` setup at ``slow_1p08V_125C``), and the AHB inputs up to 14.4 ps pessimistic
(``hwdata[10]`` hold at ``slow_1p08V_125C``), against banks-4's 1.0 ps both ways. The pessimism is
on the safe side for a top level and was not traced. ``make views_check`` passed 10 of 10. The pin
order file is unchanged from banks-4.
