Run banks-5: the four RTL fixes with the solver's state held in a register
==========================================================================

First full pass of release 3.0 on the RTL with the four fixes of the reload after ``pix_rst_n``,
the fit decision at ``rd_sof``, the late-gain flag at a table swap and the asynchronous assertion
of ``hresetn`` (commits 6ce85cc to 6b9e757, with the bench of commits 900efce to 40a233a). A
metal-only fix was not an option: all four change the next state of existing registers, which the
fix stage cannot patch (the specification's Spare cells section). The layout flow, the floorplan
and the outline are banks-4's.

The layout was good. The CI step that proves the stitched netlist equal to the RTL was not, and
the run stopped there.

.. list-table::
   :header-rows: 1

   * - figure
     - banks-5
     - banks-4
   * - synthesized cells
     - 55,640
     - 55,582
   * - setup / hold at global route, ``slow_1p08V_125C_aged``
     - +0.349 / +0.300 ns
     - +0.220 / +0.316 ns
   * - hold at global route, ``fast_1p32V_m40C_aged``
     - +0.120 ns
     - +0.148 ns
   * - flow's final timing, setup and hold, slow aged; hold, fast aged
     - +0.333, +0.336; +0.149 ns
     - +0.244, +0.312; +0.111 ns
   * - ``pix_clk`` ungated tree at global route
     - 68 cells, 4 to 9 levels, mean arrival 2.422 ns (slow aged)
     - 79 cells, 9 to 11 levels
   * - cells placed and routed, utilization
     - 68,733, 56.41%
     - 69,093, 56.59%
   * - ``make power``: full load, cells in all; idle cells over the whole blanking
     - 24.928 mW, 19.998 mW; 3.883 mW (19.4%)
     - 24.992 mW, 20.062 mW; 3.886 mW (19.4%, run power-5)

Sign-off in full was started on this build and stopped once the equivalence result below was
known. The 17 checks that had finished passed, among them ``crossings`` with the new
``gated_by`` entry, ``equiv`` (final netlist against the synthesized one), ``slack`` (70 of 70)
and ``electrical``. DRC, LVS, ``rtl``, ``gatesim``, ``power``, ``ir`` and the rest did not run.

Equivalence of the stitched netlist
-----------------------------------

``make check`` passed every step but ``equiv``::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted 49 compare points are not decided: _3317_[0]@1, ...
   diagnosis: not decided (budget-exhausted): _3163_[19]:data (2415 gates over 33 inputs and registers), ...

Release 3.0's unfixed RTL proved in about a minute on this machine. To find the change that made
the difference, we built copies of the RTL with one fix taken back each, and ran the same job
with a shorter budget:

.. list-table::
   :header-rows: 1

   * - RTL
     - equivalence
   * - all four fixes (this run)
     - undecided after 900 s, and still searching after 1,080 s of a 3,600 s budget (stopped)
   * - fixes 1, 3 and 4, the fitter as before
     - proved
   * - the fitter's register of the solver state without its enable (two plain flops)
     - undecided after 400 s
   * - the fitter's decision also needing no table waiting for a swap, with no new register
     - proved, in about a minute

The fit decision therefore moved to the last form in commit c74bcf1. It reads ``table_ready`` at
the decision, two edges after the swap. A table that is ready then was set by a solve that ended
after the swap's edge, which is exactly the case that had to stay unfitted, and a frame whose
``rd_sof`` swapped a table finds the flag clear again. Every case that we worked through gives the
same outcome at the ports as the register, and all twelve bench runs pass, the solver run's sweep
of frame starts from 4 cycles before a solve's end to its end among them. The layout of this run
was not used further, and run banks-6 is the full pass on commit c74bcf1.
