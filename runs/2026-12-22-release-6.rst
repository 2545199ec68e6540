Release 6: release 2.2 from a clean checkout
============================================

Commit 84ab236 was cloned fresh with an empty build folder. ``make views_commit`` built release 2.2 from the RTL (kit grading, synthesis, the whole layout flow to GDS, the views and the power step, 10 minutes), and the views it wrote were committed as 68ce07e (84ab236 is the same tree under an earlier message of one commit in its history, which was corrected before landing). ``make signoff SIGNOFF_ARGS=--record`` then ran the whole sign-off at four jobs on the same build and the project's own scripts on the final netlist and layout, the drop-in check included, in 97 minutes. Every check passed, the rebuilt check found the nine committed views equal to the ones just built, and the record was written, since release 2.2's figures moved on purpose::

   PASS  rebuilt      9 of 9 items passed, 4 s
   PASS  bench        16 of 16 items passed, 190 s
   PASS  equiv        6 of 6 items passed, 640 s
   PASS  coverage     3 of 3 items passed, 656 s
   PASS  power        4 of 4 items passed, 1140 s
   PASS  slack        70 of 70 items passed, 1272 s
   PASS  lvs          12 of 12 items passed, 1478 s
   PASS  ir           2 of 2 items passed, 1541 s
   PASS  clocks       24 of 24 items passed, 3591 s
   PASS  gatesim      24 of 24 items passed, 4464 s
   PASS  mutants      2 of 2 items passed, 4774 s
   PASS  drc          3 of 3 items passed, 5142 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hdr_merge: 30 passed; not applicable: lock, frozen, levels, record

The lock check has nothing to compare in a clone outside the project's folder. The record check is not applicable in a run that writes the record, and it compares in the ``--release`` run below. Unlike release 2.1's, this release was not signed off in the working checkout first, so no second full run holds the figures to an earlier one; the second clean clone below repeats the layout byte for byte instead.

Mutants: 27 of 30 and 16 of 20. Mutant 15 was set aside this time: its analysis took the course of release 2.0's run (the same first progress line at frame 36) and proved the property in 9.62 s, where every run of run mutants-1 was cut off at the limit. The RTL, the draw and the tool are the same, so the verdict follows something of the run's surroundings, such as its folders, and not the design, the period or the load.

.. list-table:: Figures against release 2.1 (run signoff-3)
   :header-rows: 1

   * - figure
     - 2.1
     - 2.2
     - where it went
   * - setup, func ``slow_1p08V_125C_aged``
     - +0.124 ns
     - +0.163 ns
     - ``u_wb_0`` read to ``u_wf.buffer_0[1]`` in both; the macro's clock now comes through its gate at the tap point
   * - setup, func ``slow_1p08V_125C`` / ``typ`` / ``fast`` / ``fast_aged``
     - +0.592 / +2.768 / +3.193 / +3.153 ns
     - +0.632 / +2.721 / +3.156 / +3.119 ns
     - 
   * - hold, func (worst corner)
     - +0.062 ns
     - +0.080 ns (``fast_1p32V_m40C_aged``, ``u_fitter.write_data[0][32]`` to ``u_fb_lg`` ``A_DIN[32]``)
     - the SRAM inputs see other clock arrivals, and hold repair added 77 buffers
   * - hold, func ``slow`` / ``slow_aged`` / ``typ`` / ``fast``
     - +0.354 / +0.313 / +0.189 / +0.078 ns
     - +0.341 / +0.318 / +0.193 / +0.100 ns
     - 
   * - hold, shift (worst corner)
     - +0.066 ns
     - +0.081 ns (``fast_1p32V_m40C_aged``)
     - 
   * - mean arrival ``pix_clk`` / ``hclk``, ``slow_1p08V_125C_aged``
     - 2.111 / 1.223 ns
     - 2.128 / 1.221 ns
     - tree buffers sized down (run power-4); 8 to 17 ps later than 2.1 at every corner, 27 to 48 ps later than 2.0
   * - register clock skew / clock slew / port skew
     - 0.238 ns / 136 ps / 0.153 ns
     - 0.314 ns / 141 ps / 0.138 ns
     - the smaller buffers slow some branches more than others
   * - full load, ``make power``
     - 29.343 mW (20.089 cells, 9.255 SRAMs)
     - 29.098 mW (19.843 cells, 9.255 SRAMs)
     - SRAM taps stopped with their macros, smaller tree buffers
   * - idle, ``make power``
     - 2.599 mW cells, SRAMs 0.002
     - 2.293 mW cells, SRAMs 0.002
     - as above; 11.6% of full load
   * - ``power_mw``, sign-off, full-load window
     - 29.14 mW
     - 28.92 mW
     - 
   * - IR drop, full-load window, VDD / VSS
     - 0.080% (0.963 mV) / 0.064%
     - 0.078% (0.937 mV) / 0.063% (0.759 mV)
     - 
   * - cells synthesized / placed and routed
     - 55,289 / 67,848
     - 55,289 / 68,026
     - 77 more hold buffers and the repair around the moved gates
   * - standard-cell area / starting utilization
     - 997,290 um2 / 53.00%
     - 998,838 um2 / 53.00%
     - 
   * - wire length / vias
     - 3,372,550 um / -
     - 3,384,789 um / 466,200
     - the gates' enables run to the tap points
   * - trunk nets, DRC, LVS
     - 554, 0 markers, clean
     - 554, 0 markers (862 rules), clean
     - 
   * - scan chains
     - 813 or 814 on ``pix_clk``, 553 on ``hclk``
     - the same
     - placement unchanged
   * - mutants / coverage
     - 26 of 30, 16 of 20 / lines and branches as 2.0
     - 27 of 30, 16 of 20 / lines 99.47%, branches 99.07%
     - mutant 15 set aside again, as in 2.0

.. list-table:: Power by group, ``make power_breakdown`` on the same layout (build p8), mW, release 2.1 (run power-1) in brackets
   :header-rows: 1

   * - group
     - full load
     - idle
   * - SRAMs
     - 9.255 (9.255)
     - 0.002 (0.002)
   * - registers behind a clock gate
     - 8.811 (8.818)
     - 0.028 (0.028)
   * - combinational logic
     - 3.080 (3.087)
     - 0.006 (0.006)
   * - clock: buffers below the gates
     - 2.485 (2.507)
     - 0.010 (0.012)
   * - clock: register-level gates
     - 1.450 (1.452)
     - 0.010 (0.010)
   * - clock: ungated tree buffers
     - 1.242 (1.319)
     - 1.242 (1.319)
   * - repair buffers
     - 1.158 (1.160)
     - 0.002 (0.002)
   * - registers on the ungated tree
     - 1.003 (1.003)
     - 0.931 (0.931)
   * - hold buffers
     - 0.298 (0.248)
     - 0.000 (0.000)
   * - clock: SRAM taps, now behind the SRAM gates
     - 0.063 (0.227)
     - 0.000 (0.227)
   * - clock: root, unit and SRAM gates
     - 0.090 (0.087)
     - 0.062 (0.062)
   * - other buffers, spares, fill
     - 0.164 (0.181)
     - 0.002 (0.001)

The taps' share went almost entirely, the ungated tree lost 77 uW to the smaller buffers, and the hold buffers gained 50 uW at full load.

Setup slack histogram at ``slow_1p08V_125C_aged`` (``make timing_classes`` on sign-off's parasitics of the same layout, build p8, lower edge of each 0.1 ns bin), with release 2.1's in brackets: 13 (24) endpoints in 0.1 to 0.2 ns, 25 (8) in 0.2 to 0.3, 99 (36), 148 (115), 61 (68), 78 (74), 44 (116), 82 (84), 105 (98), 88 (106) and 84 (100) in the bins up to 1.2 ns, and 13,599 (13,597) above. No endpoint is below +0.1 ns.

The project's own scripts, on the final netlist and layout in the same build:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make scan_shift``
     - 6,247 scan flops in 8 chains (813 or 814 on ``pix_clk``, 553 on ``hclk``), every chain shifted 1,692 bits with no error; 138 spare flops in no chain
   * - ``make four_state``
     - ``reset_pix``, ``reset_fabric`` and ``ahb`` pass on the routed netlist
   * - ``make power`` (in ``make views``)
     - idle 2.293 mW against 19.843 mW at full load, 11.6%, limit 15%; 29.098 mW in all at full load
   * - ``make trunk_layers``
     - 554 trunk nets on Metal4 and Metal5 under the 2W2S rule, nothing below Metal4 outside pin access
   * - ``make spare_map``
     - 69 banks, worst register 140.9 um from a bank; four entries of the map moved by 1 um, and the map is committed again
   * - ``make check_floorplan`` on the final layout
     - 53.00% at the start of placement, within 0.16 point of 53%, 136,665 items pass, none open
   * - ``make dropin_check``
     - pins, outline and scan ports equal to releases 2.0's and 2.1's; ``pix_clk`` 27.1 to 48.0 ps after 2.0's mean and 7.8 to 17.4 ps after 2.1's, ``hclk`` 1.3 to 2.2 ps before both; ``DROPIN PASS`` against each
   * - ``make views_compare`` (a copy of the same build)
     - AHB inputs' hold up to 13.2 ps optimistic (``hwdata[2]``, ``slow_1p08V_125C``), every other group at most 1.2 ps, at all five corners

The 115 MHz grade (run grade-115-2, on build p8, whose DEF is this release's byte for byte): sign-off's timing group at ``PIX_PERIOD_NS=8.70`` passed every slack, electrical and clock item, setup +0.863 ns and hold +0.080 ns, and its constraint check failed only on the period against the 8.00 ns limit (``fail period/func: pix_clk: 8.7 ns (at most 8)``); all twelve bench runs pass on the final netlist at 8.70 ns; ``make power`` at 8.70 ns gives 26.780 mW in all at full load (18.270 cells, 8.511 SRAMs) and 2.131 mW of cells in idle, 11.7%.

``signoff run signoff/hdr_merge.toml --release`` judged the same build, with the clone moved to commit 105f873, which adds the written record and changes no input of the build, in its own output folder at four jobs. It took 41 minutes. It leaves out the DRC deck's extra rules for a block of over 10,000 cells, which the run above had included, and the record check found all 23 figures of ``runs/signoff.csv`` within their bounds::

   PASS  rebuilt      9 of 9 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 264 s
   PASS  slack        70 of 70 items passed, 1008 s
   PASS  drc          3 of 3 items passed, 2089 s
   PASS  gatesim      24 of 24 items passed, 2139 s
   PASS  mutants      2 of 2 items passed, 2406 s
   PASS  faults       4 of 4 items passed, 53 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS hdr_merge: 31 passed; not applicable: lock, frozen, levels

Its mutant check gave 26 of 30 and 16 of 20: in this run's folder mutant 15's analysis was cut off again, on the same build an hour after the first run had proved it.

CI (``.ci/run`` in another clean clone, of commit 6e9972a, with an empty ``HOME``) passed 9 steps of 9 in 635 s.

Hashes
------

Release 2.2's final DEF and GDS, which go to every mask and which the fix stage takes as its base::

   aa3003106b8df3b07d5518ea58852761c7e39d989f1326c57fb3304055b2c45f  build/hdr_merge/final/hdr_merge.def
   902fbbc181bd63a10cad57279af25b45321590644caf97152c8ce170bfc928d3  build/hdr_merge/final/hdr_merge.gds

A second clean clone of commit 68ce07e, at another path with its own empty build folder, ran ``make gds`` and gave both files again byte for byte, as did builds p8 and the copy used for the views comparison. ``make fix`` on a checkout of this release with this record therefore starts from the released database exactly (run fix-4).

Not checked
-----------

The density rules were not run, since no fill is drawn. ``signoff --release`` leaves out the DRC deck's extra rules for a block of this size, and the ``make signoff`` run above included them. The slack histogram and the views comparison were read on copies of the build, not on the release build itself.
