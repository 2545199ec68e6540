Fix 1: the late-gain flag as a metal-only fix on release 1.1
=============================================================

Release 1.2 adds ``STICKY[5]`` (``GAINS_LATE``), set when the lanes load a gain set that does not hold the zone's entries, and makes it with the spares of release 1.1's layout. The RTL change is in ``rtl/`` and, as its difference against release 1.1, in ``eco/late_gain.patch``. ``make fix`` reverses that patch onto a copy of ``rtl/``, rebuilds release 1.1 with the unchanged flow, holds the result to the release-2 record, synthesizes the new RTL, derives the logic patch and applies it to the routed database. The whole sign-off then ran on that build (the tree of commit 2ae1a89, whose later commits change only the CI steps and documents) with its own output folder and four threads, and recorded its figures::

   PASS  frozen       9 of 9 items passed, 457 s
   PASS  slack        70 of 70 items passed, 813 s
   PASS  equiv        6 of 6 items passed, 829 s
   PASS  lvs          12 of 12 items passed, 1311 s
   PASS  rtl          7 of 7 items passed, 2500 s
   PASS  clocks       24 of 24 items passed, 3709 s
   PASS  gatesim      24 of 24 items passed, 3905 s
   PASS  drc          3 of 3 items passed, 4239 s
   PASS  mutants      2 of 2 items passed, 4335 s
   PASS  faults       4 of 4 items passed, 65 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hdr_merge: 32 passed; not applicable: levels, record

Base
----

The rebuilt base gave the release-2 hashes, in this build, in a clean clone of the working tree, and in CI's clean clone::

   e01d438be9d32d5ec72ced6821abf50fbd80fc83c7c596280e93d6c0ee929332  hdr_merge.def
   027e998319deff8f100ad821b512d3f1201bca0250f3e3d53ab32f2f888b83cc  hdr_merge.gds
   base equals release 1.1

``make base_check`` failed on a copy of the record with one digit of the DEF hash changed and on a record with no hashes.

Function
--------

The first RTL set the row set's valid flag clear at the edge after the row state moved on, two edges before the row's own last OV beat reached the lanes. The bench's dense frame of one-beat reads, legal at 6 cycles, then set the bit on every row, though every pixel was right. The row change now clears the flags at p + 4, once that beat has loaded, and a second entry landing at p + 5 to p + 7, which belongs to a fetch started before the row change, leaves the row flag clear. That took five more flops (``u_fetch.row_moved_delay``), ten new registers in all. The specification states both edges.

The bench keeps its twelve runs. ``order`` has legal frames at 5 and 6 cycles with OV reads of one and two beats and an OV-only row, and rule-breaking rows at 3 and 4 cycles after a row of one beat per read. ``reset_pix`` and ``config`` add a late row before a pixel reset and one at a table swap, and every run reads ``STICKY``. The four project faults each failed a run in sign-off's faults check:

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
   * - the late-gain event never reaches ``STICKY[5]``
     - ``reset_pix``: ``STICKY`` reads 0x00, expected 0x20
   * - an update with ``UPDATE[1]`` leaves ``STICKY[5]``
     - ``order``: reads 0x20, expected 0x00
   * - the repeat fetch clears the row flag
     - ``order``: reads 0x28, expected 0x08 (the OV-only row at 6 cycles)
   * - a fetch started before a row change marks the set valid
     - ``order``: reads 0x00, expected 0x20

Mutants caught 27 of 30 and 16 of 20 in control logic, as before, with the same seven survivors. Coverage is 99.5% of lines and 99.1% of branches.

Patch
-----

``scripts/eco_patch.py`` found ten new registers and one changed output, ``hrdata[5]``, by random simulation and ABC proofs over both netlists, with ``scan_en`` and ``test_mode`` at 0. Random simulation alone saw no change on ``hrdata[5]``, whose new term sits behind the 10-bit address decode, and the proof found it. The cones were cut at 15 nets of the base (among them the ``STICKY`` word's decode, ``u_cfg.capture_done``, and the enables of ``u_cfg.u_hold_gate`` and ``u_cfg.u_copy_gate``), and the new ``hrdata[5]`` is the old one ORed with one term. Mapped onto the spare masters, the patch is 20 gates (6 NOR2, 4 NAND2, 3 AND2, 3 OAI21, 2 OR2, 1 AOI21, 1 inverter) and 10 flops, and the script proved the patched base equal to the new netlist at all 20,928 compare points.

``flow/eco.tcl`` gave them 37 spares in 8 banks (b10, b23, b29, b33, b44, b45, b46, b47), 7 of them clock gates on leaf nets of ``pix_clk`` and ``hclk`` with a free load, so no net was split. The hold flop's gate takes ``u_cfg.u_hold_gate``'s enable and the copy's gate ``u_cfg.u_copy_gate``'s, and the sticky flop's reset is a buffered copy of the synchronized pixel reset. 123 pins moved, and the router routed 94 fix nets again with 0 violations and 0 antenna violations, so no diode was needed. It also moved 5 other nets, each within 1.3 um of a fix net. The patch report is ``eco/patch_report.rst``. Sign-off's frozen check found no change of placement, base layers, pins, pin order, outline or the top metals (cells added, removed, resized and moved 0, nets rerouted 99). ``make masks`` found 9 of 38 layers changed, all metal and via (``eco/masks.rst``)::

   Metal1 141.5 um2, Via1 7.3, Metal2 399.7, Via2 15.8, Metal3 911.4, Via3 6.3, Metal4 980.4, Via4 5.1, Metal5 828.8

The fix's DEF and GDS, and the same from CI's clean clone of commit 2ae1a89::

   847d282724ba810f47bc087fcf82510db17371e9fe0ea184c598da03b2e09c3d  eco/hdr_merge.def
   a7659bde27277ed597c16957287954945983c2819fc4fac940a65d6dc577adbf  eco/hdr_merge.gds

Own scripts
-----------

On the fix's netlist and layout: scan shift passed on all 8 chains (1,690 bits each, 6,237 logic flops, 134 spare flops in none), the four-state runs passed, the trunk-layer check passed on 492 nets, ``make power`` gave 12.1%, the spare map passed with the 37 used spares listed apart, and the floorplan check passed 136,564 items with the one open item (utilization). It now follows the chains through the repair step's hold delay cells, so it reads a routed DEF.

The equivalence checker proved the new RTL's synthesized netlist equal to the RTL in 20 s. On the fix's routed netlist it gave no answer after 900 s (CI on commit 2ae1a89, whose other eight steps passed in 29 minutes) and 1,500 s (with the new synthesis as hints), with 1,029 points undecided, every ``hrdata`` bit among them, and on release 1.1's routed netlist against release 1.1's RTL likewise after 1,500 s (171 points). A copy of the fix's netlist with the clock tree's buffers taken out was not decided faster. CI therefore proves the synthesized netlist with it and the routed one with sign-off's equivalence check against that netlist (41 s).

Before and after
----------------

Release 1.1 figures are those of run release-2. The timing figures are sign-off's worst slack over every check of each mode and corner, read from its timing reports.

.. list-table::
   :header-rows: 1

   * - corner
     - setup func
     - setup shift
     - hold func
     - hold shift
   * - ``slow_1p08V_125C``
     - +1.169 to +1.169
     - +19.905 to +19.898
     - +0.391 to +0.391
     - +0.440 to +0.415
   * - ``slow_1p08V_125C_aged``
     - +0.674 to +0.674
     - +19.191 to +19.189
     - +0.318 to +0.318
     - +0.387 to +0.322
   * - ``typ_1p20V_25C``
     - +3.419 to +3.419
     - +23.648 to +23.646
     - +0.224 to +0.219
     - +0.239 to +0.219
   * - ``fast_1p32V_m40C``
     - +3.842 to +3.846
     - +25.744 to +25.740
     - +0.100 to +0.100
     - +0.121 to +0.110
   * - ``fast_1p32V_m40C_aged``
     - +3.809 to +3.803
     - +25.459 to +25.463
     - +0.072 to +0.072
     - +0.101 to +0.075

TNS is 0 everywhere. Every shift hold margin and the typical func hold margin moved to one path, the scan path from ``u_seq.beat_lg_written`` into ``u_fetch.root_enable``. That register sits on ``clknet_leaf_33_pix_clk``, whose ``buf_4`` took three of the fix's clock gates and now drives 8 loads, 122 fF with a 0.21 ns edge, so the capture clock comes later (3.0 ns at ``slow_1p08V_125C_aged``). The setup changes of 4 to 7 ps are on the same merged-output and recovery paths as before.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - cells, routed
     - 67,834, of which 1,876 spares
     - 67,834, of which 37 spares are used
   * - cells, synthesized (sign-off's count, of the new RTL for 1.2)
     - 55,322
     - 55,289
   * - idle power, ``make power`` (standard cells, typical)
     - 2.127 mW
     - 2.211 mW
   * - full-load power, ``make power``
     - 18.162 mW
     - 18.247 mW
   * - idle over full load (limit 15%)
     - 11.7%
     - 12.1%
   * - sign-off's workload power
     - 13.50 mW
     - 13.58 mW
   * - static IR drop, worst rail
     - 0.554 mV (0.046%)
     - 0.594 mV (0.050%)
   * - largest clock skew over all registers
     - 0.249 ns
     - 0.518 ns
   * - ``hclk`` port skew, ``slow_1p08V_125C_aged``
     - 0.100 ns
     - 0.282 ns

Idle power rose by 0.084 mW because eight of the ten new flops and their five clock gates run on every edge, with their gates' enables tied high, and a blanking run keeps both clocks running. The skews rose because the new flops see the clock through a spare clock gate below a leaf net: the fabric copy of the bit (``spare_b33_flop_0``) feeds ``hrdata[5]`` 0.28 ns after the ``hclk`` tree's mean, and a delay flop of the fetch 0.41 ns after ``pix_clk``'s in the shift mode. Both are within the clock check's bounds, and the integration notes give the new figures.

Record
------

The run recorded its figures into ``runs/signoff.csv``. Against release 1.1's record the figures that moved are ``synth_cells`` (55,322 to 55,289, the new RTL synthesized anew), ``power_mw`` (13.50 to 13.58, the new flops and gates), ``wire_length_um`` (3.3154 to 3.3249 million, the fix nets), ``timed_endpoints`` (27,971 to 28,011) and ``excepted_endpoints`` (2,102 to 2,106, the new flops' pins), and the two slacks (``setup_slack_ns`` 0.706 to 0.674, ``hold_slack_ns`` 0.054 to 0.072). The slacks in release 1.1's record came from a partial run, and release-2's whole run read 0.674 and 0.072 already. All of these lie within the record check's bounds of the old figures but ``excepted_endpoints``, which the check holds exactly, so a clean ``make signoff`` needs the new record.

Not checked
-----------

The fix's flops, clock gates and the gates whose paths end at those flops are outside the scan chains, so their faults are not tested by scan. The patch was timed by sign-off at every corner, and the fix stage itself looked at the two corners of the flow. The all-layer flow of the new RTL (``make next_gds``) was not run for this record.
