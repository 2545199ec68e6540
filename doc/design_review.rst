Design review record
====================

The plan was reviewed by readers who had only the requirements and the plan, each looking for one kind of fault. A second review read the plan and the requirements again and added five cases. A third review, of the spare-cell revision for release 1.1, read the requirements, the plan, release 1.0's documents and the planned spare-cell job, and ran nothing. A fourth, of the metal-only fix for release 1.2, read the requirements, the plan, release 1.1's documents, RTL and sign-off configuration and the planned fix, and ran nothing. A fifth, of the base-layer revision for release 2.0, read the requirements, the plan, release 1.2's documents, Makefile and sign-off configuration, the locked limits with the new outline band and the planned job, and ran nothing but a patch tool on a scratch file. The reviews of the 125 MHz grade, of release 2.2's power recovery and of release 3.0's line buffers in banks say at the head of their own sections what they read, and the last of them ran nothing but a decode of the locked cases' stimulus. Every case below held for the plan or the revision and has been fixed in it. The last column names the bench run (``tb/hdr_merge_tb.sv``, by its ``+test`` name) or the flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The readout port flops sat behind a root clock gate whose enable is loaded a cycle early, so the first beat after an idle cycle was never sampled while the ungated markers counted it.
     - serious
     - Port flops on the ungated trunk; root enables come from the registered ``rd_valid``.
     - ``order`` (idle cycles inside reads, a read straight after blanking), every beat checked
   * - 2
     - Dark rows above a highlight pulled the filtered weight below 128 on a pixel with HG saturated (28% low), and below 255 with LG saturated.
     - serious
     - After the filter, the weight is at least 128 with HG saturated and 255 with LG saturated.
     - ``led`` (bright horizontal edge for HG and for LG)
   * - 3
     - The disagreement test was taken on the pair of the raw weight while the blend used the filtered weight, so an LG and OV pair that disagreed was blended.
     - serious
     - Both tests are computed, and a failure of either gives OV alone (second review, case 1).
     - ``led`` (raw and filtered weights in different segments)
   * - 4
     - Keeping a whole table entry, or only the OV-to-HG product, froze the LG-to-HG gain in a night zone or left a step at the LG and OV seam.
     - serious
     - The table stores the OV-to-LG ratio and the LG-to-HG gain, each kept or updated on its own; the fetch forms the OV-to-HG gain.
     - ``fit`` (OV below its floor in one zone while LG-to-HG drifts)
   * - 5
     - ``hresetn`` during an update in flight cleared the fields while the pixel side still captured them.
     - serious
     - ``req`` clears at once, the fields two ``hclk`` cycles later; the shadow is captured only between frames.
     - ``ahb`` (``hresetn`` pulsed while ``req`` is high near the capture)
   * - 6
     - A two-flop synchronizer on ``hresetn`` kept the slave in reset for the first address phase, and the first write was lost with OKAY.
     - serious
     - ``hresetn`` resets the ``hclk`` domain directly; recovery and removal are timed.
     - ``ahb`` (write and read in the first cycle after ``hresetn``)
   * - 7
     - The shadow captured at ``rd_sof`` was late for the first beats of row 0.
     - serious
     - Capture only between frames, or before the first frame after reset.
     - ``config`` (update between frames, row 0 checked)
   * - 8
     - The last LG write and the first OV read of back-to-back reads met on ``u_lb_lg`` in one cycle.
     - serious
     - Raw codes are written at the same stage as the OV read; black levels are subtracted in the lanes.
     - ``workload`` (reads back to back)
   * - 9
     - The east column of macros, with halos and channels added up, needed more height than the first outline gave.
     - serious
     - The minimum core (about 2240 x 1180 um) is stated and checked against the measured area before the outline is frozen.
     - first floorplan, floorplan check in CI
   * - 10
     - A bit-serial divider over 64-bit sums needed about 34,800 cycles for the table, over the 23,040 allowed.
     - serious
     - Normalize and iterate over 16 quotient bits and a guard bit, about 11,000 cycles.
     - ``workload`` (``FIGURE ratio_rewrite_cycles``)
   * - 11
     - The solver started reading the banks at ``rd_eof`` while the last segment was still being flushed.
     - serious
     - The solver starts on the fitter's last-flush-done.
     - ``fit`` (last segment ends on the ``rd_eof`` beat)
   * - 12
     - A frame with no ``rd_eof`` led to a swap onto an invalid table, and a late solve was overwritten by a solve of cleared banks.
     - serious
     - A table-ready flag set by the solver and cleared by the swap; no solve after a frame that was not fitted.
     - ``solver`` (missing ``rd_eof``, blanking too short)
   * - 13
     - An ERROR response was given in one cycle.
     - minor
     - One wait state with ``hresp`` high, then ``hreadyout`` and ``hresp`` high.
     - ``ahb`` (protocol checker)
   * - 14
     - A configuration write directly after the ``UPDATE`` write was accepted.
     - minor
     - The ERROR decision is taken in the data phase.
     - ``ahb``
   * - 15
     - Weight code 255 gave 127/128 of OV.
     - minor
     - Code 255 is OV alone exactly.
     - ``led``
   * - 16
     - A run-ahead fetch for the next row's zone 0 read the table before the swap or read the wrong zone row.
     - minor
     - A row's first zone is fetched during its HG or LG read; fetches run ahead only within a row.
     - ``config``, ``workload`` (gains change between frames, zone 0 of row 0 checked)
   * - 17
     - A 4-beat remainder zone started a flush inside the previous one.
     - minor
     - Flush interlock; a segment that ends during a flush is not fitted and sets a sticky bit.
     - ``config`` (remainder zone, ``SEGMENT_DROPPED``)
   * - 18
     - A zero or tiny square sum reached the divider, and one extreme pair gave a ratio of 1024.
     - minor
     - A ratio whose square sum is at or below max(floor, 1) is kept; the quotient saturates before the clamp.
     - ``fit`` (empty zone, single-pair zone)
   * - 19
     - A pixel reset alone dropped the configuration silently.
     - minor
     - The pixel side requests a reload after reset, and a status bit records it.
     - ``reset_pix``
   * - 20
     - Clipping negative black-subtracted values at 0 raised the dark level.
     - minor
     - Signed values through the merge, clamped at the output.
     - ``dark``
   * - 21
     - The ``hclk`` chain cannot be as long as the ``pix_clk`` chains.
     - minor
     - Chains 0 to 6 are balanced; chain 7 may be shorter.
     - scan stitch report, scan shift simulation
   * - 22
     - ``scan_en`` on the SRAM clock gates clocked the macros with random enables during shift.
     - minor
     - SRAM gate test enables tied low, functional enables held off in ``test_mode``.
     - scan shift simulation
   * - 23
     - ``px_valid`` could stick high if the lanes' gate closed before the pipeline drained.
     - minor
     - The valid and marker pipeline runs ungated.
     - ``blanking`` (``px_valid`` falls after the last beat)
   * - 24
     - Scan replacement adds about 2.7 points of utilization after the core was sized.
     - minor
     - 53% is taken at the start of placement with scan flops in.
     - floorplan check in CI
   * - 25
     - SRAM input hold at slow is 1.0 to 1.38 ns at real clock slews.
     - minor
     - About 1.3 ns of delay planned on each SRAM input; bit masks tied.
     - hold at both slow corners (first routed run)
   * - 26
     - Soft blockages across the pin channels pushed SRAM output registers up to 810 um away.
     - minor
     - Blockages only in halos and in channels that no pin edge faces; interface registers placed by region.
     - placed picture, electrical check on ``A_DOUT`` nets
   * - 27
     - The stage budget was worked out with plain flops.
     - minor
     - 6.7 ns with scan flops; inter-unit paths register to register with logic aimed at 6.0 ns.
     - placed timing at ``slow_1p08V_125C_aged``
   * - 28
     - SRAM read access figures were low.
     - minor
     - 7.14 to 7.64 ns under the aged derate; outputs registered within 100 um.
     - placed timing on the read paths
   * - 29
     - Grading to 0.8 ns would relax the SRAMs' 0.5952 ns pin limits.
     - minor
     - The graded limit is the smaller of the kit's value and 0.8 ns (0.4 ns on clocks).
     - kit-grading test, seen to fail on a loosened copy
   * - 30
     - The kit ships SRAM fast views at ``fast_1p32V_m55C`` only.
     - minor
     - Those views serve both fast corners.
     - corner list of the sign-off configuration

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - An LED pulse seen only by OV (HG 100, scaled LG 100, scaled OV 8000) was merged as 100, because only the test of the blended pair was used and a filter below two dark rows kept the weight in the HG and LG segment.
     - serious
     - Either failing test gives OV alone, a test whose pair holds a saturated capture is ignored, and the LG-OV test has its own threshold registers.
     - ``led`` (OV-only pulse)
   * - S2
     - Lamp pixels whose LG missed the pulse entered the OV-to-LG fit and pulled a zone's ratio from 4 to about 1.
     - serious
     - A pixel enters a fit only within a band around the nominal gain (``FIT_BAND``), using the nominal registers, not the table.
     - ``fit`` (lamp over part of a zone)
   * - S3
     - With ``hrdata`` loaded from flops, a read directly after a write returned the old value, and a status read after ``UPDATE`` showed not busy.
     - serious
     - ``hrdata`` is selected from the register flops by the registered address in the data phase.
     - ``ahb`` (read after write, status after ``UPDATE``)
   * - S4
     - The delayed configuration clear after a short ``hresetn`` erased the first write, which had been answered OKAY.
     - serious
     - A transfer whose data phase falls in the clear window is held with wait states until it ends; the delay is bypassed in ``test_mode``.
     - ``ahb`` (write in the first cycle after ``hresetn``, read back)
   * - S5
     - A pixel reset reloaded a half-written configuration, and the reload could refuse a write with ERROR although software had started no update.
     - serious
     - A dirty flag defers the reload until ``UPDATE``; nothing is merged until the shadow is loaded; a write that meets a reload waits instead of failing.
     - ``reset_pix`` (reset during a half-written configuration)

Spare-cell revision
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A spare scan flop with its clock tied stops the stitching, which finds no clock port for it. Inserted after stitching, it fails the chain check as a flop in no chain, and as a plain flop it fails the floorplan check's scan-twin rule.
     - serious
     - Spare flops are ``sg13g2_sdfrbpq_1`` named ``spare_*``. The scan swap, the stitching, the chain check and the floorplan check skip the prefix and report the spares apart, and the full-scan statements cover the logic's flops only.
     - run spares-1 (``make check_floorplan`` and ``make scan_shift`` on the spare build), and the probes in the tests' README
   * - R2
     - A spare flop has no clock: the tree's nets hold up to 8 loads, the kit's fanout limit, and a net under another unit's gate stops when that unit idles.
     - serious
     - Each bank holds a spare clock gate and a clock buffer to split a full net. The plan says which net a fix takes, and the spare map names it for every bank.
     - run spares-1 (``make spare_map``, the spare map in the integration notes)
   * - R3
     - A fix net of about 240 um to a spare input can break the antenna ratio, and a metal-only fix cannot place a diode.
     - serious
     - Two unconnected antenna diodes in every bank.
     - run spares-1 (``make spare_map`` fails unless every bank holds what the spare step placed)
   * - R4
     - A later fix starts from the database that went to masks, and only the commit is kept, so a rebuild that differs leaves nothing to fix.
     - serious
     - The release record gives the SHA-256 of the final DEF and GDS, and a second clean build at the pinned thread count must give the same. The GDS is written with zero dates.
     - runs repro-1 and release-2
   * - R5
     - The spares move cell area and power past the record check's 2%, so a clean ``make signoff`` fails.
     - serious
     - The spare build's figures are recorded first, and the run record explains each figure that moved.
     - runs spares-1 and release-2


Metal-only fix revision
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R6
     - A row's first zone is fetched twice, and at the tightest legal spacing the repeat fetch writes the row set on the edge at which the lanes load it, so a flag set on "fetch not completed" fires on legal readout. The fetch also needs 5 cycles where the readout rule says 6, so a model of the rule disagrees with the RTL.
     - serious
     - Each gain set has a valid flag that a repeat fetch of the same entries leaves alone. The specification gives the fetch's own timing, and the model follows it.
     - the bench on the new RTL (legal runs at 6 and 5 cycles keep ``STICKY[5]`` at 0, a row at 4 cycles sets it), release-3
   * - R7
     - Sign-off allows twelve bench runs, and the bench had twelve, while mutants seldom land on the few new lines.
     - serious
     - The rule-breaking cases go into existing runs, and four project faults (set term dropped, clear ignored, set on a repeat fetch, and a set marked valid by a fetch started before the row change) must each fail a run.
     - the faults check, mutants and coverage of release-3
   * - R8
     - ``[frozen]`` taken the wrong way round: listing the signal metals would fail every fix net, and an ``except`` for spares that keep master and place matches nothing, which fails.
     - serious
     - ``layers`` holds TopMetal1, TopMetal2 and their vias, ``keep`` holds placement and the base layers, and there is no ``except``. The changed masks come from the GDS comparison.
     - the frozen check of release-3, the changed-mask list
   * - R9
     - The new bit needs three flops in two domains. A hold flop on an always-running clock can change while the fabric copy loads it, a copy with an asynchronous ``hresetn`` breaks the rule for flops that reach ``hrdata``, a sticky flop on the raw ``pix_rst_n`` fails the reset crossing, and a field added last moves every bit of the status word.
     - serious
     - The hold loads on the snapshot's enable and the copy on the copy's, the copy has no reset and is masked as the others are, the sticky flop takes the synchronized reset, and the new field leads the word.
     - equiv, crossings and the four-state runs of release-3
   * - R10
     - With the new RTL in ``rtl/``, make would follow it through the all-layer flow, and the project's scripts would pass on a layout that never goes to masks. A base taken from git history fails in a shallow clone.
     - serious
     - The base is rebuilt from the tree (the RTL difference reversed onto a copy) and held to the release-2 hashes, and every script, the views and CI read the fix's layout. The all-layer flow is a separate target.
     - release-3 (base hashes in its record), CI


Base-layer revision 2.0
-----------------------

The review recomputed the outline at 53% from the floorplan script's own arithmetic and got a die of 2693.28 x 1349.46 um (52.99%), inside the locked band, with release 1.x's die outside it. The flow's own derivation, which rounds the core to the nearest row and site, gives 2694.24 x 1349.46 um at 53.00% (run outline-1).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R11
     - Every release step went through the fix stage, whose base check reads release 1.1's hashes. 2.0's layout has other hashes, and 2.0's record does not exist before its release, so a clean ``make signoff`` stops before sign-off.
     - serious
     - 2.0's layout is the all-layer flow's final stage, and sign-off, the views, CI and the project's scripts read it without the fix stage. The fix stage keeps its own targets and takes 2.0's hashes once its record has landed.
     - release-4 (clean ``make signoff``)
   * - R12
     - With no RTL difference the patch file has no hunk and the patch step stops. Every project fault changes the next state of an existing register, which the patch script does not take, so none can serve as the stage's test.
     - serious
     - A difference without a hunk leaves the copy as ``rtl/`` and derives an empty patch. The stage's test is a new flag on a free ``hrdata`` bit, kept in the tree and applied to a copy. The specification states the stage's limit.
     - fix-2 (empty difference, test difference and a refused one)
   * - R13
     - The crossing entry of the status snapshot named the fix's spare flops. In 2.0 the late-gain bit is bit 5 of the status hold and copy, and the spare flops are tied off, so the pattern matches no crossing and sign-off fails.
     - serious
     - The configuration drops ``[frozen]``, names 2.0's netlist and layout, and the crossing entry names the RTL registers only.
     - the crossing check of signoff-2 and release-4
   * - R14
     - The lock now holds ``tb/pending``. Copied whole, it stands beside ``signoff/pending`` and every sign-off run stops on two lists.
     - serious
     - The lock is copied with ``rsync -rl --exclude pending``.
     - CI's lock check
   * - R15
     - Seven spare clock gates in every bank, to match release 1.2's use, would serve nothing: 1.2 took one gate in each of seven banks, and a bank holds two flops.
     - minor
     - Each bank's stock stays as planned, one clock gate to two flops.
     - the spare map of release-4


Speed grade 2.1 (125 MHz)
-------------------------

The review of the 125 MHz grade read the requirements, release 2.0's documents, constraints, configuration and bench, and the locked limits with ``pix_clk`` at 8.00 ns and the outline goal narrowed to release 2.0's die. It ran nothing.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R16
     - Synthesis reads the functional constraints, so 8.00 ns synthesizes ``rtl/`` again. At 2.0's core the floorplan check allows 0.16 point (about 5,700 um2 of cells), while 0.19 ns of target had moved the size by 2.4% in an earlier run. A growth like that fails the floorplan check, and its pending row would block ``--release``.
     - serious
     - Speed-1 synthesized at 8.00 ns: 3.3% more cell area, 53.73% in the frozen core. Synthesis keeps 2.0's target of 8.70 ns in the constraints' synthesis branch, with the reason there, and timing is closed after placement.
     - speed-1, the floorplan check of release-5
   * - R17
     - Port budgets count from the mean clock arrival (``pix_clk`` 2.080 ns at the aged slow corner in 2.0), and the top level is balanced to it. Reshaping the tree can move it by up to 0.47 ns, as 2.0's rebuild did, and at the fast corner the readout hold budget would then turn negative.
     - serious
     - Placement and the tree builder work against 2.0's target, so the tree over the registers is 2.0's, and the SRAM taps change only the SRAM branches. A first build at 8.00 ns had moved the mean by 0.34 ns. A script holds pins, outline, scan ports and the mean arrivals of both clocks at every corner to 2.0's within 50 ps, and was seen to fail once on each.
     - speed-2, the drop-in check of release-5
   * - R18
     - The merge latency is exactly 11 cycles, not at most 12: the locked bench fails every beat of another latency. A new stage for the lanes' threshold compare would pass the limit and fail all twelve runs.
     - serious
     - No stage is added. Logic may move between the existing stages, and in the end no RTL change was needed.
     - the bench of signoff-3 and release-5
   * - R19
     - An RTL change while the bench is locked redraws mutants on the changed lines. At 27 of 30 against a bar of 26, one new survivor and one proof out of time give 25, which fails with no remedy.
     - serious
     - An RTL change lands only after sign-off's mutant check gives 27 of 30 and 16 of 20 or better, and otherwise the fix stays in the tree and placement. The grade closed in the tree and placement, so ``rtl/`` is unchanged.
     - the mutant check of release-5
   * - R20
     - The job quoted release 1.x's figures (a read of 7.34 ns, a macro clocked 0.28 ns late, near-misses of +0.771 and +0.737 ns) as 2.0's, and said the port budgets move alike. Only ``rd_*`` and ``px_*`` lose 0.70 ns: the AHB-Lite budgets are on ``hclk`` and the functional-mode scan budgets are a share of the period.
     - minor
     - Speed-1 timed 2.0's own layout at 8.00 ns and replaced those figures, and the specification states the budget change per interface.
     - speed-1

Power recovery 2.2
------------------

The review of the power recovery read the requirements, release 2.1's documents, Makefile, power and drop-in scripts, tree stage and sign-off configuration, the locked limits and the planned job. It ran nothing but sign-off's help.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R21
     - A new netlist or a placement at 8.00 ns moves the tree (speed-2's build a1 moved the mean ``pix_clk`` arrival to 2.424 ns), and the drop-in check ran only at the end of ``make signoff``. It held the arrivals to 2.0's alone, so a 2.2 at 2.035 ns would pass while being 76 ps from 2.1's 2.111 ns, to which a top level may since have been balanced.
     - serious
     - Placement and the tree builder stay at 8.70 ns and the netlist is 2.1's. The tree stage and global route now report each clock's mean arrival at both corners, every attempt's record gives them, and the drop-in check holds sign-off's arrivals to 2.0's and to 2.1's (run release-5) within 50 ps, seen to fail on an arrival 66 ps from 2.1's and 35 ps from 2.0's.
     - power-1 to power-4, the drop-in check of the release run
   * - R22
     - Sign-off's power and IR drop averaged the whole workload run (15.03 mW, 0.101%). A full-load window doubles ``power_mw`` past the record's 2%, so ``make signoff`` fails until the record is renewed, and the chip's share of the 3% drop limit in the integration notes rested on the average.
     - serious
     - The window and the record renewed on 2.1's build landed in one commit. At full load the drop is 0.080% (0.963 mV), lower than the whole run's, because the whole run's worst point sits by the ratio solver, which runs after the frame. The integration notes give the full-load drop and the chip's share from it, and say that the 2.9% of 2.0 and 2.1 rested on the average.
     - power-1, the record check of the release run
   * - R23
     - Targets on standard cells alone miss the chip's thermal budget: the SRAMs rose from 8.5 to 9.2 mW with the clock, so 18.42 mW of cells still leaves about 27.6 mW in all.
     - serious
     - The full-load target is 26.9 mW in all and the idle target 2.27 mW of cells with the SRAMs' idle power not above 2.1's, and every figure is given for cells and SRAMs apart.
     - ``make power`` of the release run
   * - R24
     - A clock gate in front of an SRAM tap adds about 0.18 ns at the slow corner to the SRAM's clock, which takes the lead that holds ``u_wb_0``'s read (+0.124 ns) and write hold (+0.062 ns), and hold repair then adds power.
     - serious
     - The added gate, placed before the lead search, made the search climb to the top of the tree and moved the mean arrival by 56 ps, so that form was dropped. The SRAM's own gate moves up to the tap point instead and the tap buffer goes behind it: the same two cells in the other order, the same delays, and the lead search counts them.
     - power-3, ``u_wb_0``'s slack in the release run
   * - R25
     - 2.1 scores 26 of 30 mutants, sign-off's own bar, because mutant 15's analysis runs out of time. New enables lengthen the analyses and add mutants that change only power, which the locked bench cannot catch, so an RTL change landing at 26 leaves the release one time-out from failing.
     - serious
     - An RTL change needs 27 of 30 and 16 of 20. The analysis times of every survivor at 8.00 and 8.70 ns showed mutant 15 cut off whatever the period or load, so the score stood at 26 and release 2.2 changes no RTL. Release-6's ``make signoff`` then proved mutant 15 (27 of 30) and its ``--release`` run on the same build did not (26 of 30): the verdict follows the run's surroundings, not the design.
     - mutants-1, the mutant check of the release run

Line buffers in banks (release 3.0)
-----------------------------------

The review of the banked line buffers read the requirements, the plan with its release 3.0 section, release 2.2's documents, bench notes and case generator, the tree stage and timing-class scripts, the floorplan script and check, the locked limits with the new die band, and the planned job. It decoded the locked cases' stimulus and ran nothing else.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R26
     - A split of the banks at beat 256 or 240 leaves bank 1 of each pair unread by every run, because the locked cases read LG and OV rows of at most 128 beats (the workload frame is 16 rows of 128 beats). All twelve runs then pass with bank 1's read path broken, and every mutant on bank 1's select survives.
     - serious
     - Even beats in bank 0 and odd beats in bank 1, so every row of two or more beats reads both banks.
     - banks-1 (the mutant draw put changed-line mutant 9 on a bank address, set aside by sign-off's rule, and 110 on a bank enable, caught by ``led``; coverage passed)
   * - R27
     - The bench is locked at its limit of twelve runs. Logic on the changed lines that saves only power, such as registers that hold a disabled bank's pins or a stuck enable that adds an unused read, changes nothing at the ports and would survive with no test to add.
     - serious
     - A bank is enabled only on its own accesses and no register holds its pins. The registered bank enable drives both the macro enable and the read select, so a bank enabled out of turn shows at the ports.
     - banks-1 (two mutant runs, each 27 of 30 and 16 of 20 with the same draw and verdicts, and every survivor, 10, 21, 23, 92, 99, 100 and 104, one of release 2.2's)
   * - R28
     - The tree stage's tap search followed each macro's read data only through buffers and inverters and stopped with an error when it found no read register behind the bank select. The timing-class script named eight macros.
     - serious
     - The search follows up to three gates of a bank select (``sram_select_depth`` in the settings), and the timing classes name the ten macros.
     - banks-2 and banks-3 (the trials' tree stages found the read registers of all ten macros, and the same search on release 2.2's netlist gave release-6's taps and tree-stage DEF), banks-3 (timing classes of the first full pass, each bank's reads counted apart)
   * - R29
     - A tree built at 8.00 ns had ten levels where release 2.0's had nine, and a later mean arrival (run speed-2, 2.424 against 2.080 ns). Half of the idle power is the ungated tree (run power-1), and the idle target is 20 uW below release 2.2's 2.29 mW.
     - serious
     - Synthesis, placement and the tree builder keep 8.70 ns, and the constraints now give the tree's depth and idle power as the reason. Every attempt reports the ungated tree's levels and buffers against release 2.2's.
     - banks-2, banks-3
   * - R30
     - A bar for the trial of setup within 5% of the period (-0.40 ns), with hold not judged, would accept a trial that the flow refuses to route, since detailed routing starts only with setup and hold at global route within -0.10 ns.
     - serious
     - The trial is judged at the flow's floor, setup and hold at both aged corners, with no overflow. Banks-2 failed on 26 tracks of overflow and banks-3 passed.
     - banks-2, banks-3
