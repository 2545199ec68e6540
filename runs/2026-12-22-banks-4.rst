Run banks-4: first full pass with every input's port buffer held
================================================================

Build of commit 658073d in a clean clone. The one change from banks-3: the tree stage holds every
input's port buffer, because in banks-3 the repair stage after the tree had swapped eight ``hwdata``
port buffers for rebuffers 306 to 781 um inside the block, and the views still read ``hwdata[2]``'s
hold 10.9 ps optimistic. Synthesis, the floorplan, placement and the tree stage's result are those of
banks-3, whose tree figures stand for this run as well.

What the change gave
--------------------

Every switching input now drives a buffer beside its pin in the final layout. Hold repair put its
delay cells behind the held buffer, or on three pins (``pix_rst_n``, ``rd_data[34]`` and
``rd_data[36]``) in front of it, 13 to 20 um from the pin. ``test_mode`` is held constant in each
mode and gets no port buffer, as before. ``make views_compare`` at all five corners now finds the
AHB inputs' hold at most 0.2 ps pessimistic (``haddr[9]``) where it was 10.9 ps optimistic, and
every port group of every corner within 1.0 ps of the block (``hresp`` hold at ``slow_1p08V_125C``).

.. list-table::
   :header-rows: 1

   * - figure
     - banks-4
     - banks-3
   * - setup / hold at global route, ``slow_1p08V_125C_aged``
     - +0.220 / +0.316 ns
     - +0.232 / +0.331 ns
   * - hold at global route, ``fast_1p32V_m40C_aged``
     - +0.148 ns
     - +0.149 ns
   * - flow's final timing, setup and hold, slow aged; hold, fast aged
     - +0.244, +0.312; +0.111 ns
     - +0.260, +0.347; +0.118 ns
   * - cells placed, cell area
     - 69,093, 1,010,726 um2
     - 69,069, 1,008,654 um2
   * - views against the block, AHB input hold
     - 0.2 ps pessimistic
     - 10.9 ps optimistic
   * - full load, ``make power`` at 8.00 ns (cells, SRAMs)
     - 24.992 mW (20.062, 4.930)
     - 24.951 mW (20.020, 4.930)
   * - idle cells, ``make power`` at 8.00 ns
     - 2.273 mW
     - 2.263 mW
   * - full load and idle at 8.70 ns
     - 23.006 mW, 2.115 mW
     - 22.967 mW, 2.105 mW

Idle misses the target of 2.27 mW by 3 uW, where banks-3 met it by 7 uW. ``make power_breakdown`` on
both layouts puts the whole difference in the ungated tree's switching power (0.787 against
0.777 mW), with the same 89 cells in both: the ungated clock nets were routed differently once the
port buffers and the hold cells behind them stood elsewhere. The ungated tree's largest loads are a
few top-level nets that cross the die (``clkbuf_leaf_7_pix_clk``, ``clkbuf_leaf_6_pix_clk`` and
``clkbuf_leaf_0_pix_clk`` take 72 to 79 uW each in idle), so the margin on idle has to come from the
tree's shape, which is left to the closure job with the cause of the deeper tree. The miss stands in
the pending list.

Sign-off
--------

``make views_commit`` in the clone, then ``signoff run signoff/hdr_merge.toml --out
build/signoff/hdr_merge -j 4 --record``, which wrote the record of release 3.0's figures
(``runs/signoff.csv``, in place of release 2.2's) from this run, 60 minutes on a loaded machine::

    PASS  slack        70 of 70 items passed, 782 s
    PASS  lvs          13 of 13 items passed, 1068 s
    PASS  power        4 of 4 items passed, 2194 s
    PASS  clocks       24 of 24 items passed, 2475 s
    PASS  mutants      2 of 2 items passed, 3461 s
    PASS  drc          3 of 3 items passed, 3586 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hdr_merge: 30 passed; not applicable: lock, frozen, levels, record

The lock check does not apply in a clone outside the project's folder, and it passed on the same
files in the project (``signoff run ... --only lock``). Every other check passed.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - banks-4
     - banks-3
     - 2.2 (release-6)
   * - setup, func, ``slow_1p08V_125C_aged``
     - +0.198 ns (``g_lane[3]``'s OV scaling)
     - +0.239 ns
     - +0.163 ns
   * - hold, func, ``fast_1p32V_m40C_aged``
     - +0.049 ns (``u_rt_0``'s write data)
     - +0.052 ns
     - +0.080 ns
   * - hold, shift
     - +0.090 ns
     - +0.088 ns
     - +0.081 ns
   * - register skew, ``slow_1p08V_125C_aged``
     - 0.369 ns
     - 0.394 ns
     - 0.314 ns
   * - ``pix_clk`` / ``hclk`` mean arrival, ``slow_1p08V_125C_aged``
     - 2.618 / 1.204 ns
     - 2.623 / 1.195 ns
     - 2.128 / 1.221 ns
   * - clock slew at a register (typical)
     - 141 ps
     - 141 ps
     - 141 ps
   * - port skew, func, slow aged (``pix_clk``, ``hclk``)
     - 0.141, 0.230 ns
     - 0.148, 0.204 ns
     - 0.138 ns
   * - power on the full-load window
     - 24.75 mW
     - 24.72 mW
     - 28.92 mW
   * - IR drop, ``VDD`` / ``VSS``
     - 0.081% (0.966 mV) / 0.063%
     - 0.069% / 0.059%
     - 0.078% / 0.063%
   * - coverage, lines and branches
     - 99.47%, 99.07%
     - 99.47%, 99.07%
     - 99.47%, 99.07%
   * - mutants, overall and control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - wire length
     - 3.450 m
     - 3.452 m
     - 3.385 m

The register skew comes from the same two registers as in banks-3 (2.423 ns at
``u_fetch.row_prefix[2]``, 2.792 ns at ``u_cfg.u_sync_req.meta``), since the tree is the same. The
mutant check had the seven survivors of banks-1 and banks-3, with two mutants set aside by rule
this time where banks-3 proved one of them equivalent.

The project's own scripts on this layout all passed: scan shift through the eight chains, the
four-state runs, the trunk layers (561 trunk nets), the spare map (worst register 136.0 um from a
bank), the floorplan check (138,206 passed, 0 failed), ``make views_check`` (10 passed) and
``make views_compare``. ``make timing_classes`` on sign-off's parasitics finds no failing endpoint at
any corner, at 8.00 ns (worst +0.198 ns) or 8.70 ns (worst +0.898 ns); the four banks' reads have
+1.23 to +1.52 ns at 8.00 ns and the aged slow corner. The final DEF and GDS have SHA-256
6a01f8e7...853ee23 and 0f6790a2...4bc07db.

The same layout at 8.70 ns (``PIX_PERIOD_NS=8.70``): sign-off's timing group with its own output
gave setup +0.898 ns and hold +0.049 ns, and every slack, electrical and clock item passed; its
constraint check failed only on the period against the 8.00 ns limit, as in runs grade-115-2 and
banks-3. All twelve bench runs pass on the final netlist at 8.70 ns, and ``make power`` there gives
23.006 mW at full load and 2.115 mW of cells in idle.

Deeper ``pix_clk`` tree
-----------------------

Counting the cells from the port to each register's clock pin (3.0's final layout, 2.2 rebuilt to global route, where its tree is complete) shows every
register exactly two levels deeper than in 2.2: 674, 4,530 and 494 registers at 9, 10 and 11 cells
in 3.0, against 398, 4,744 and 552 at 7, 8 and 9 in 2.2. The difference is at the top of the tree.
In 2.2 the root buffer at the port drives ``clkbuf_leaf_0_pix_clk`` at (1392, 812) um, which already
fans out to three branches, and the next level fans out to eight. In 3.0 the root (a ``buf_4`` at the
port) drives a single ``clkbuf_1_0__f_pix_clk`` at (900, 589), which drives a single
``clkbuf_leaf_0_pix_clk`` at (1683, 880), and most branches below that again start with a buffer of
fanout one (``clkbuf_2_0__f``, ``clkbuf_2_2__f``, ``clkbuf_2_3_0``, ``clkbuf_2_4__f``). The tree
builder's top levels thus degenerated into chains of single buffers on this placement, which adds
the two levels, about 0.5 ns of insertion delay and part of the ungated tree's idle power. Why the
builder's branching came out so on 3.0's sinks was not traced in this run. A trunk laid out by hand
for the outline (its own branch points, then the tree builder below them) is the next thing to try.

``make signoff`` from a second clean clone of commit 1191e7d, which holds the record, rebuilt the
layout with the same final DEF and GDS (the SHA-256 above), wrote the views, and gave::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS hdr_merge: 31 passed; not applicable: lock, frozen, levels

with the mutant check at 27 of 30 and 16 of 20 (one mutant proved equivalent and one set aside),
and then the scan shift, four-state runs, trunk layers, spare map and floorplan check all passed.

Not done in this run: the release run (``--release``) and a release record.
