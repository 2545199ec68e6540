# Darkhan-HDR: HDR merge engine

`hdr_merge` is the HDR merge engine of a stacked 3 MP automotive image sensor's logic die. The column ADCs read every pixel row three times (high gain, low gain and the lateral-overflow capacitor), and the engine holds the first two reads in line buffers until the third arrives, then merges them into four 20-bit linear pixels per cycle at a 125 MHz pixel clock (the same layout serves the 115 MHz product). Gain ratios between the captures are fitted per zone from the image and rewritten once per frame. The block is one flat level on IHP SG13G2 with ten SRAMs (release 3.0; eight in release 2.2), an AHB-Lite register port on a 50 MHz fabric clock, full scan, and is being taken to AEC-Q100 Grade 2 sign-off.

![Routed layout, release 3.0](runs/banks-6_routed.png)

The picture is the routed layout of release 3.0 at HEAD (run banks-6, the build of commit c74bcf1), drawn by `flow/picture.tcl`. Each line buffer is a pair of 256x48 banks facing each other in the north (the HG pair in the north-west corner, the LG pair west of the fitter column), the weight buffers are in the south row above the output pins, the two fitter banks face each other in the east column, and the ratio tables sit in the east corners. [runs/banks-6_units.png](runs/banks-6_units.png) shows the placement of the same layout coloured by unit, with the spare banks in blue. Release 2.2's layout is in [runs/hdr_merge_routed.png](runs/hdr_merge_routed.png) and [runs/hdr_merge_units.png](runs/hdr_merge_units.png).

## Targets and results

The 3.0 column comes from run banks-6: `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit 87d177a, whose layout inputs are those of commit c74bcf1, taken from synthesis through detailed routing, the GDS, the views, sign-off in full with the record of 3.0's figures written, and the project's own scripts. The 2.2 column is release 2.2's release run (release-6). Figures are in [runs/](runs/runs.csv), sign-off's own figures in `runs/signoff.csv`, and the records [runs/2026-12-23-banks-6.rst](runs/2026-12-23-banks-6.rst), [runs/2026-12-23-banks-5.rst](runs/2026-12-23-banks-5.rst) and [runs/2026-12-23-power-5.rst](runs/2026-12-23-power-5.rst) give every check's state. Power is at the typical corner on the routed netlist with extracted parasitics (`make power`), standard cells and SRAMs apart.

| target | limit | 3.0 (banks-6) | 2.2 (release-6) |
|---|---|---|---|
| pixel clock, setup at every corner and mode | 8.00 ns (125 MHz), 5% OCV, aged derate 1.113; for 3.0 at least +0.10 ns at `slow_1p08V_125C_aged` | +0.219 ns (func, `slow_1p08V_125C_aged`, in the fitter), TNS 0 | +0.163 ns |
| the same layout at 8.70 ns (115 MHz) | as above | +0.919 ns (func, `slow_1p08V_125C_aged`, sign-off's timing group, whose constraint check fails only on the period against the 8.00 ns limit); all twelve bench runs pass on the final netlist at 8.70 ns | +0.863 ns (grade-115-2) |
| hold at every corner and mode | 0 ns, 50 ps uncertainty | +0.074 ns (func and shift, `fast_1p32V_m40C_aged`, a scan input of `u_solver`), TNS 0 | +0.080 ns, shift +0.081 ns |
| full-load power, in all | at most 26.9 mW | **24.98 mW: 20.05 mW of standard cells and 4.93 mW of SRAMs**, met | 29.10 mW (19.84, 9.25), not met |
| idle standard-cell power | at most 15% of full-load standard-cell power, over the blanking run's whole blanking from the last merged beat to the end of the run (the solve included) | **3.889 mW, 19.4% of full load: not met**; SRAMs 0.030 mW | not measured on this window (2.29 mW, 11.6% after the solve) |
| power at 8.70 ns on the same layout | none of its own | 22.99 mW in all at full load (18.46 cells, 4.53 SRAMs), 3.601 mW of cells in idle (19.5%) | 26.78 mW, 2.13 mW after the solve |
| max transition | 0.8 ns data, 0.4 ns clock | met (electrical check), 0.379 ns at worst on a clock pin (`u_solver`'s schedule gate), clock slew at a register 137 ps | met, 141 ps |
| clock skew at the registers | none in the limits; 2.2's figure as the reference | 0.329 ns (`slow_1p08V_125C_aged`), `pix_clk` mean arrival 2.464 ns | 0.314 ns, 2.128 ns |
| port skew | 0.5 ns (`pix_clk`), 0.6 ns (`hclk`) in func | 0.152 ns and 0.245 ns | 0.138 ns |
| views against the block | none in the limits | at most 1.1 ps optimistic at every corner and port group, AHB input hold up to 14.4 ps pessimistic | AHB input hold 13.2 ps optimistic |
| throughput | one beat per cycle (1000 beats per 1000 cycles) | 1000 | 1000 |
| merge latency | at most 12 cycles, fixed | 11 on every beat of every run | 11 |
| ratio table rewrite | within 16 blanking rows (23,040 cycles) | at most 8,966 cycles | 8,966 |
| static IR drop at full load | 3% per rail | 0.075% (`VDD`), 0.084% (1.01 mV, `VSS`) | 0.078%, 0.063% |
| clock gating throughout | root and register-level gates | 858 gates: 36 in the RTL (a gate for each bank) and 822 from synthesis | 856 |
| trunk layers | clock nets above the leaf buffers on Metal4 and Metal5 at 2W2S | all 546 trunk nets, 0 um below Metal4 outside pin access | 554 nets |
| DRC and LVS | no error, no waiver | 0 DRC markers (862 rules), LVS clean | clean |
| size | ceiling 66,000 synthesized cells | 55,414 synthesized, 68,524 placed and routed, 6,252 registers | 55,289, 68,026 |
| spare cells | a bank within 150 um of every register when the banks are placed | 147.5 um at the spare step; 164.2 um in the routed layout, after detailed placement and repair | 140.9 um (routed) |
| starting utilization | 53% | 52.93% (within one row and one site) | 53.00% |
| outline | 2:1, frozen at RTL freeze; die area 3,590,000 to 3,625,000 um2 for 3.0 | 2684.16 x 1345.68 um (3,612,020 um2), frozen with the RTL of commit 58e0a49 | 2694.24 x 1349.46 um |
| coverage | 2.2's or better for 3.0 | lines 99.65% (1140 of 1144), branches 99.26% (533 of 537) | 99.47%, 99.07% |
| mutants | 27 of 30 and 16 of 20 for an RTL change | 27 of 30 and 17 of 20 | 27 of 30, 16 of 20 |

The size estimate of about 33,000 cells could not hold: each merge lane needs eight multiplications and the fit lane six, and the kit has no full-adder cell. With `FIT_LANES` at 1, the setting nearest the estimate, the planned size is the measured one (the specification's Size section). The spares are placed after global placement and do not count toward the starting utilization.

## Status

Release 2.2 is the product: commit 1930b57, tag `v2.2`, buildable from that commit with its own fix stage there. A metal-only fix of 2.2 is made from that commit, because HEAD no longer builds 2.2's layout, and the drop-in check against releases 2.0 and 2.1 stays there too. Release 3.0, with each line buffer in two 256x48 banks, ten macros and a new outline, is in progress on HEAD and is not released. Its figures come from run banks-6 (the layout of commit c74bcf1; the commits after it change no input of the layout, and a clean clone of 87d177a rebuilt the same final DEF and GDS).

Closed for 3.0 (runs banks-1 to banks-6): the banked line buffers in the RTL; the RTL freeze at commit 58e0a49 with the outline frozen at 2684.16 x 1345.68 um; four RTL fixes after the freeze, each with a bench check that fails on the frozen RTL (below); the 256x48 macro graded and named in sign-off's configuration, the GDS merge, LVS and the views; the ten-macro floorplan and its check; the tree stage's SRAM tap search through the bank select; a buffer beside every switching input pin, held through repair; detailed routing, the GDS and the views; `make power` at 8.00 and 8.70 ns, with full load met; the project's own scripts; the specification's sections and the design review findings R26 to R30. `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit 87d177a gave SIGNOFF PASS (30 checks passed; lock, frozen, levels and record not applicable, the lock because the clone is outside the project's folder and the record because it was written) and every own script passed (run banks-6).

Fixed after the RTL freeze (run banks-6), each with a check in the bench that fails on the frozen RTL and passes now ([tests/README.rst](tests/README.rst)):

- After `pix_rst_n` the automatic reload waited for a pause in readout, because beats being discarded kept the pipeline busy, so a configuration write could be held for a whole frame. Only beats that the sequencer takes count now, and such a write is held for three to six `hclk` cycles.
- An `rd_sof` two cycles before a solve ended gave a fitted frame without a table swap, after which the next frame swapped while the solver rewrote the table. A frame is now fitted only when no table waits for a swap at its decision.
- A table swap one cycle after `rd_eof` set `GAINS_LATE` on legal readout, because the swap marked the gain sets stale before the last beat of the frame before had loaded them. The swap now marks them a cycle later.
- `hresetn` asserted between `hclk` edges could clear the configuration fields one cycle after `req` instead of two, and a wait state or ERROR kept `hreadyout` low until the next edge. The handshake and the field clear now come from one registered copy of the reset, two cycles apart, and a flag cleared by the port holds `hreadyout` high and `hresp` low from the assertion.

Open for 3.0:

- Idle standard-cell power is 3.889 mW, 19.4% of full load against the limit of 15% (pending row `idle_power`). The window is the blanking run's whole blanking, with the 8,725-cycle solve that follows its frame inside it (run power-5). The earlier window began after the solve and read 2.273 mW (11.3%, banks-4), against a 3.0 target of 2.27 mW that was set on that window and is no longer measured. No work on the figure was done for this window.
- The spare banks meet their 150 um reach when they are placed (147.5 um), but detailed placement and repair moved registers afterwards, and in the routed layout one register is 164.2 um from the nearest bank (pending row `spare_reach`).
- `pix_clk`'s tree came out 3 to 8 levels deep on banks-6's placement, against 9 to 11 on banks-4's, and its mean arrival at the aged slow corner is 2.464 ns (banks-4 2.618, 2.2 2.128). The single-buffer chains at the top of banks-4's tree were not traced to their cause, and no hand-laid trunk was tried, so the depth still follows the placement.
- The release run (`signoff run --release`) and a release record are not yet made.
- The line-buffer banks saved 4.33 mW at full load, more than the kit's access energies promise (3.1 mW), and the difference was not analysed.
- Weaknesses of the bench and RTL that a probe or reasoning found and that were left alone: the reference model clears neither the frame count nor the active-table index at `pix_rst_n`, and every check masks those bits; the `rd_sof` sweep around a solve's end cannot report which outcome the design took at each offset, only that the ports stay consistent, and the reload and `hresetn` checks each try one timing of the several that the fixes cover; a frame start that makes no row change can let a fetch of the old table still in flight mark the row set valid until the new fetch lands (edge s + 8 or s + 9), which only a first OV beat that breaks the readout rule could meet, and `GAINS_LATE` would then miss it. The `ahb` run's register checks leave out writes to unmapped and read-only addresses during the automatic reload after `pix_rst_n` and with an `hsize` other than 2, do not compare `STICKY` before and after a write of ones to it, and can miss a stray write into `CONTROL`, `SMOOTH_SHIFT` or `BAYER_PHASE`, whose 2 or 3 writable bits can match the value that the check expects.

Open from 2.2:

- The mutant score has little margin in the overall draw: sign-off caught 27 of 30 mutants (bar 85%) and 17 of 20 in control logic (bar 70%) on 3.0's fixed RTL. In release 2.2 one mutant's analysis decided whether a run gave 27 or 26, depending on the run's surroundings. [tb/README.rst](tb/README.rst) gives each survivor's reason.
- The kit's density rules are not met by the block alone, since no fill is drawn, and the integration notes give each layer's density for the chip's fill.
- The full-load window leaves out a ratio solver run under a starting frame, which the blanking allows and no bench run measures, and the integration notes keep the whole run's drop in the chip's IR share for it.

The equivalence checker proves the stitched netlist of global placement equal to the RTL in CI. It left routed netlists of this block undecided after 25 minutes (release 1.1's and 1.2's), so sign-off's own equivalence check takes the routed netlist. On the fixed RTL with the solver's state held in a register for the fit decision (run banks-5), it left the stitched netlist undecided too, and that form of the fix was replaced.

The design is one flat level, so flat timing across a hierarchy does not apply, and the IR-drop limit is not shared out between levels inside the block. The integration notes give the chip's grid its share.

## Release 3.0

Release 3.0 is a base-layer revision and a new integration, not a drop-in for 2.2. What changed:

- Each line buffer is two 256x48 banks, even beats in bank 0 and odd beats in bank 1, each enabled only on its own accesses, with a registered bank select in front of the read register (run banks-1). The level, its ports and registers are 2.2's, and the latency stays 11 cycles.
- The four RTL fixes above change the reload after a pixel reset, the fit decision at `rd_sof`, the late-gain flag at a table swap and the behaviour of the AHB port and the handshake when `hresetn` is asserted between edges (run banks-6). The first transfer after `hresetn` rises is held one cycle longer than in 2.2 (three cycles in all).
- The ten macros get a new floorplan: the banks of each line buffer face each other across a shared pin channel on the north edge, and the outline at 53% is 2684.16 x 1345.68 um. The LG pair stands a data channel west of the fitter column after banks-2 overflowed in the slot between them.
- The tree stage's tap search follows the bank select, lone repair buffers of inputs move beside their pins and every input's port buffer is held through repair, and `pix_clk`'s tree buffers may be sized down until its mean arrival moves 30 ps (8 ps in 2.2, which had to stay a drop-in).
- The tree stage and global route report each clock's mean arrival, the spread and slew at its registers, and the ungated tree's levels, cells and wire. `make power_route_global` estimates both power windows at global route.
- Idle power is measured over the blanking run's whole blanking, the solve included, as the requirements define idle (run power-5).
- The drop-in check left `make signoff`, and its scripts and reference views stay at 2.2's commit, as does 2.2's metal-only fix stage.

## Release 2.2

Release 2.2 is the power recovery of release 2.1, a drop-in for 2.1 and 2.0 at the chip's top level. The function, the RTL, the netlist, the placement, the outline, the pins, the scan ports and chains, the macro arrangement and the spare banks are 2.1's. What changed since 2.1:

- Run power-1 broke 2.1's power down by group, unit and instance in both windows (`make power_breakdown`): 76% of the standard cells' full-load power is clock network and registers, and in idle half is the ungated tree and a third its registers.
- Each SRAM's own clock gate moves up to the tap point and the tap buffer goes behind it, so the buffer and its long wire stop when the macro is idle: the same cells in the other order, with the same lead (run power-3). Idle fell from 2.60 to 2.37 mW.
- After the tree is built, the tree stage tries each of its largest buffers one size smaller and keeps it where its clock's mean arrival moves by at most 2 ps, within 8 ps in all for `pix_clk` and 20 ps for `hclk` (run power-4): 29 buffers, idle 2.29 mW, full load 19.84 mW of cells.
- Power recovery on the logic saved 7 uW and was dropped (run power-2).
- Sign-off's power and IR drop now count the workload's full-load window (29.1 mW, against the whole run's average of 15.0 mW for 2.1), with the record renewed on 2.1's build first. The full-load drop is lower than the whole run's, since the whole run's worst point lies by the ratio solver, which runs after the frame.
- The drop-in check holds pins, outline, scan ports and mean arrivals to release 2.1 as well as 2.0, and the tree stage and global route report each clock's mean arrival, which every attempt's record gives.
- The AHB input hold optimism of the views was traced to ten inputs that have no buffer at their pin, not to the views' generation (run power-4).
- Setup rose to +0.163 ns and hold to +0.080 ns. The same layout at 8.70 ns has +0.863 ns of setup, 26.78 mW in all at full load and 2.13 mW in idle, and the bench passes on its final netlist at that period (run grade-115-2).
- The fix stage (`make fix`) takes 2.2's final database as its base, held to the SHA-256 in 2.2's release record (run fix-4).

Release 2.2 is tag `v2.2`. Run release-6 built commit 84ab236 (the tree of 68ce07e) from a clean clone: `make views_commit`, then `make signoff SIGNOFF_ARGS=--record`, which gave SIGNOFF PASS with every check passed, the committed views equal to the ones just built, and the record of figures written, and the project's own scripts, the drop-in check against 2.0 and 2.1 among them, passed on the final netlist and layout. `signoff run signoff/hdr_merge.toml --release` then judged the same build with the record committed (commit 105f873): SIGNOFF PASS, every figure of the record within its bounds, in 41 minutes. CI passed on commit 6e9972a in 635 s (9 of 9 steps). A second clean clone gave the same final DEF and GDS, whose SHA-256 the record [runs/2026-12-22-release-6.rst](runs/2026-12-22-release-6.rst) gives, and which the fix stage's base check reads ([runs/2026-12-22-fix-4.rst](runs/2026-12-22-fix-4.rst)). The commits after 105f873 change only documents, run records and the fix stage's base record.

## Earlier releases

Each earlier release stays buildable from its commit: check out the commit (or the tag, where the clone has it) into a clean folder and run `make signoff`, which rebuilds it from the RTL and signs it off. Its run record gives the SHA-256 of its final DEF and GDS, which the rebuild reproduces.

| release | commit | what it is | record |
|---|---|---|---|
| 2.1 | bbc78cb (`v2.1`) | 125 MHz speed grade of release 2.0: SRAM clock taps, 2.0's netlist and placement, same RTL | [release-5](runs/2026-12-21-release-5.rst), [fix-3](runs/2026-12-21-fix-3.rst) |
| 2.0 | 8d69f25 (`v2.0`) | base-layer revision at 8.70 ns (115 MHz): release 1.2's RTL in an outline sized for it at 53%, the late-gain flag in the base layers | [release-4](runs/2026-12-21-release-4.rst), [fix-2](runs/2026-12-21-fix-2.rst) |
| 1.2 | 2bad7b4 (`v1.2`) | release 1.1 with a metal-only fix on 37 spares that adds the sticky status bit `STICKY[5]` (`GAINS_LATE`); `make signoff` rebuilds 1.1's base from the tree, holds it to the release-2 hashes and makes the fix | [release-3](runs/2026-12-21-release-3.rst), [fix-1](runs/2026-12-21-fix-1.rst) |
| 1.1 | 0af13e6 (`v1.1`) | base-layer revision that adds 67 banks of spare cells; the GDS is written with zero dates | [release-2](runs/2026-12-21-release-2.rst) |
| 1.0 | a93886b (`v1.0`) | first release | [release-1](runs/2026-12-21-release-1.rst) |

Releases 1.0 to 1.2 used a die of 2742.72 x 1375.92 um, at a starting utilization of 51.01% from release 1.0's second netlist on, which the pending list kept open until release 2.0. Releases 1.0 to 2.0 ran the pixel clock at 8.70 ns. Release 2.1's power figures in its README (15.03 mW and an IR drop of 0.101%) were sign-off's averages over the whole workload run.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make check

It runs the model's self-checks, the kit-grading test, sign-off's lock, design, bench, coverage and mutant checks, every bench run in the four-state simulator, the flow through the stitched placement, the floorplan check and the scan shift simulation on that placement, equivalence of the stitched netlist with the RTL, and the early sign-off on the stitched DEF, and ends with a count of passed and failed steps. On commit 9a81b08, whose layout is run banks-6's, `.ci/run` in a clean clone with an empty `HOME` took 385 s on 15 cores, with all nine steps passing.

The views are built from a checkout by

    make signoff        # or: make final gds
    make views          # GDS, LEF, five timing views, netlist, SPEF, SDC, pin order, power reports
    make views_check    # each view read back once
    make views_compare  # the views in a parent against the block's own timing
    make views_commit   # the small views copied into views/

and land in `build/hdr_merge/views/`. The integration notes describe each file and how the top level uses it.

Other targets: `make place_detail` (synthesis to detailed placement, with a picture), `make final gds` (the routed layout and its GDS), `make final_picture` (both layout pictures), `make signoff` (a clean build, the views, the whole sign-off and the project's own scripts on the final netlist and layout), `make spare_map` (the spare banks of the routed layout, checked against the spare step, and the map that the integration notes include), `make power`, `make trunk_layers`, `make four_state`, `make scan_shift`, `make equiv`, `make equiv_layout`, `make early`, `make power_route_global` (both power windows on the global-routed layout with the router's estimated parasitics, to judge a trial), `make power_breakdown` (power by group, unit and instance over both windows of `make power`), `make timing_classes` (setup by path class, SRAM and register clock arrivals; `PIX_PERIOD_NS=8.70` for the 115 MHz grade) and `make bench_netlist` (every bench run on the final netlist, at `PIX_PERIOD_NS`). Release 2.2's metal-only fix stage (`flow/fix.mk`, `flow/eco.tcl`, `scripts/eco_*.py`, `eco/`) stays in the tree outside the build and CI, and runs at commit 1930b57, where `make base_check`, `make fix_rtl`, `make synth_fix`, `make patch`, `make eco` and `make fix` hold the rebuilt base to release 2.2's record and write the fix's layout, patch report and changed masks. Every stage keeps a database and a DEF under `build/hdr_merge/`, and a stage is rerun only when the content of its inputs changes. `build/` may be a link to a folder outside the checkout.

## Tools

The project needs the sign-off command `signoff` (its checks are the project's sign-off), OpenROAD and OpenSTA, Verilator, KLayout, Python 3 and the IHP SG13G2 kit at `$PDK_ROOT`. Synthesis, placement and routing, simulation and equivalence use the tools listed, with their versions and the step each runs, in [tools/README.rst](tools/README.rst).

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface (ports, registers, transfers), design review record, integration notes and the spare map they include |
| `views/` | the small hand-off views of HEAD's layout (release 3.0, run banks-6; release 2.2's are at its tag), generated by `make views_commit` |
| `model/` | bit-accurate reference model and the generator of `tests/cases/` |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and its run list |
| `tests/` | the project's own checks and the faults that the bench must catch |
| `constraints/` | timing constraints for the functional and scan-shift modes |
| `scripts/` | kit grading, floorplan, trunk-layer and scan checks, power, GDS merge, pin order, patch derivation, comparison and read-back of the views |
| `flow/` | layout scripts, one per stage, and their settings |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `eco/` | release 2.2's fix stage inputs: the RTL difference applied to a copy of `rtl/`, and its test difference (run at commit 1930b57) |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
