# Darkhan-HDR: HDR merge engine

`hdr_merge` is the HDR merge engine of a stacked 3 MP automotive image sensor's logic die. The column ADCs read every pixel row three times (high gain, low gain and the lateral-overflow capacitor), and the engine holds the first two reads in line buffers until the third arrives, then merges them into four 20-bit linear pixels per cycle at a 125 MHz pixel clock (release 2.2; the same layout serves the 115 MHz product). Gain ratios between the captures are fitted per zone from the image and rewritten once per frame. The block is one flat level on IHP SG13G2 with eight SRAMs, an AHB-Lite register port on a 50 MHz fabric clock, full scan, and is being taken to AEC-Q100 Grade 2 sign-off.

![Routed layout, release 2.2](runs/hdr_merge_routed.png)

The picture is the routed layout of release 2.2 (run release-6), drawn by `flow/picture.tcl`: the line buffers in the north row under the readout pins, the weight buffers in the south row above the output pins, the two fitter banks facing each other in the east column, and the ratio tables in the east corners. [runs/hdr_merge_units.png](runs/hdr_merge_units.png) shows the placement of the same layout coloured by unit, with the 69 banks of spare cells in blue.

## Targets and results

Figures come from run release-6, the whole sign-off of release 2.2's layout at the 125 MHz pixel clock from a clean clone, which gave SIGNOFF PASS on the build of commit 84ab236 (whose tree is that of 68ce07e; the commits after it change no input of the build). They are in [runs/](runs/runs.csv), and sign-off's own figures in `runs/signoff.csv`. The record [runs/2026-12-22-release-6.rst](runs/2026-12-22-release-6.rst) gives each figure against release 2.1 and where each figure that moved went. Power targets are at the typical corner on the routed netlist with extracted parasitics (`make power`), standard cells and SRAMs apart.

| target | limit | measured | run |
|---|---|---|---|
| pixel clock, setup at every corner and mode | 8.00 ns (125 MHz), 5% OCV, aged derate 1.113 | worst slack +0.163 ns (func, `slow_1p08V_125C_aged`), TNS 0 | release-6 |
| the same layout at 8.70 ns (115 MHz) | 8.70 ns, as above | worst slack +0.863 ns (func, `slow_1p08V_125C_aged`), hold as at 8.00 ns, all twelve bench runs pass on the final netlist | grade-115-2 |
| hold at every corner and mode | 0 ns, 50 ps uncertainty; for 2.2 at most 10 ps below 2.1's | worst slack +0.080 ns (func, `fast_1p32V_m40C_aged`; 2.1: +0.062), shift +0.081 ns (2.1: +0.066), TNS 0 | release-6 |
| full-load power, in all | at most 26.9 mW (release 2.0's at 8.70 ns) | **29.10 mW: 19.84 mW of standard cells and 9.25 mW of SRAMs** (2.1: 29.34, 20.09 and 9.25); not met | release-6, `make power` |
| idle standard-cell power | at most 2.27 mW (release 2.0's), and at most 15% of full load | **2.29 mW** (2.1: 2.60), not met; 11.6% of full load; SRAM idle 0.002 mW as in 2.1 | release-6, `make power` |
| power at 8.70 ns on the same layout | none of its own | 26.78 mW in all at full load (18.27 cells, 8.51 SRAMs), 2.13 mW of cells in idle | grade-115-2 |
| max transition | 0.8 ns data, 0.4 ns clock | met (electrical check), clock slew 141 ps | release-6 |
| clock insertion delay and skew | drop-in for releases 2.0 and 2.1: mean arrival within 50 ps of each at every corner | `pix_clk` 2.128 ns (2.1: 2.111, 2.0: 2.080), `hclk` 1.221 ns (1.223), skew 0.314 ns (`slow_1p08V_125C_aged`); pins, outline and scan ports as 2.0's | release-6, `make dropin_check` |
| throughput | one beat per cycle (1000 beats per 1000 cycles) | 1000 | release-6 bench |
| merge latency | at most 12 cycles, fixed | 11 on every beat of every run | release-6 bench |
| ratio table rewrite | within 16 blanking rows (23,040 cycles) | at most 8,966 cycles | release-6 bench |
| static IR drop at full load | 3% per rail | 0.078% (0.937 mV, `VDD`) over the full-load window; the whole run's 0.101% of release 2.1 stays in the chip's share for a solver run under a frame | release-6 |
| clock gating throughout | root and register-level gates | 856 gates: 34 in the RTL and 822 from synthesis on 4,700 of 6,247 register bits | release-6 |
| trunk layers | clock nets above the leaf buffers on Metal4 and Metal5 at 2W2S | all 554 trunk nets, 0 um below Metal4 outside pin access | release-6, `make trunk_layers` |
| DRC and LVS | no error, no waiver | 0 DRC markers (862 rules, extra rules included), LVS clean | release-6 |
| size | estimate of about 33,000 cells, planned size corrected to the measured one, ceiling 66,000 synthesized | 55,289 synthesized, 68,026 placed and routed (1,932 of them spares) | release-6 |
| spare cells | a bank within 150 um of every register | 69 banks of 28 cells, 26,165 um2, worst register 140.9 um from a bank | release-6, `make spare_map` |
| starting utilization | 53% | 53.00% (within one row and one site, 0.16 point) | release-6 |
| outline | 2:1, fixed at RTL freeze; release 2.0's die | 2694.24 x 1349.46 um (3,635,769 um2), goal on die area passed | release-6 |

The size estimate of about 33,000 cells could not hold: each merge lane needs eight multiplications and the fit lane six, and the kit has no full-adder cell. With `FIT_LANES` at 1, the setting nearest the estimate, the planned size is the measured one (the specification's Size section). The spares are placed after global placement and do not count toward the starting utilization.

## Status

Release 2.2 is the product: commit 1930b57, tag `v2.2`, buildable from that commit with its own fix stage there. A metal-only fix of 2.2 is made from that commit, because HEAD no longer builds 2.2's layout. Release 3.0, with each line buffer in two 256x48 banks and a new outline, is in progress on HEAD and is not signed off. Its figures below come from run banks-1 (commits 58e0a49 and 724b073); the targets table and the release 2.2 section give 2.2's figures from run release-6.

Closed for 3.0: the banked line buffers in the RTL, with all twelve bench runs passing, and sign-off's mutant check run twice on them, 27 of 30 and 16 of 20 in both runs with only release 2.2's survivors and no survivor on a changed line; the 256x48 macro graded and named in sign-off's configuration; the floorplan of ten macros, whose outline the first synthesis of 3.0 gives at 52.95%, 2684.16 x 1345.68 um (3,612,020 um2, within the specification's band). The outline is not yet frozen.

Closed for 2.2: the specification, the reference model, the RTL at full size, the self-checking testbench, the constraints for both modes at 8.00 ns, the kit-grading script and its test, the flow from synthesis to GDS with the clock trunk on Metal4 and Metal5, a clock lead for every SRAM with the SRAM's gate at its tap, register-level clock gating, spare cells, the drop-in for releases 2.0 and 2.1, and the hand-off views in `views/`. The whole sign-off of release 2.2's layout (run release-6) gave SIGNOFF PASS.

Open for 3.0: the trial layout judged at global route, the tree designed for the new outline and for idle power, a buffer at every input pin, detailed routing, the GDS, sign-off in full, `make power` at 8.00 and 8.70 ns, the RTL freeze with the frozen outline, the hand-off views of 3.0 (the committed views are 2.2's, so sign-off's rebuilt check fails on HEAD's layout until they are renewed), the drop-in check's removal from `make signoff` (3.0 fails it by design), the specification's sections on the banks, and the design review of this change.

Open from 2.2:

- Both power targets of release 2.2 are missed after three attempts (runs power-2 to power-4): full load is 29.10 mW in all against 26.9 mW, and idle 2.29 mW of standard cells against 2.27 mW. Both improve on release 2.1 (29.34 and 2.60 mW). What limits them (run power-1): at full load the registers behind clock gates take 8.8 mW and the SRAMs 9.3 mW, and neither moves without RTL (more register enables, SRAM accesses and data pins held when unused); the layout's levers reach the clock network, and the drop-in's arrival tolerance bounds how far the tree may change, with `pix_clk` now 48 ps after release 2.0's mean at `slow_1p08V_125C_aged`. In idle, what is left is the ungated tree and its 187 registers. RTL changes were held back by the mutant bar below, which stood at 26 of 30 when the levers were chosen.
- A mutant score with little margin. Sign-off caught 27 of 30 mutants overall (bar 85%) and 16 of 20 in control logic (bar 70%) in run release-6's `make signoff`, 26 of 30 in its `--release` run on the same build an hour later, and 26 of 30 in every run of release 2.1. The RTL and the bench are 2.0's. The difference is mutant 15, which is set aside when sign-off's analysis proves that it changes only a RAM's idle pins, and counts as a survivor when that analysis reaches sign-off's CPU limit. Whether it proves follows the run's surroundings, such as its folders, and not the period or the load (run mutants-1), so any run may give 26. One more survivor would then take the score under the bar, and the bench cannot gain a test while it is locked, so no RTL change was made. [tb/README.rst](tb/README.rst) gives each survivor's reason.
- The views give a parent up to 13.2 ps of optimism on AHB input hold, on ten inputs with no buffer at their pin, which the 18 ps margin that the integration notes ask the top level to add covers. A buffer at each of those pins was built once (run power-4, build p7) and is left to a later release.
- The kit's density rules are not met by the block alone, since no fill is drawn, and the integration notes give each layer's density for the chip's fill.
- The full-load window leaves out a ratio solver run under a starting frame, which the blanking allows and no bench run measures, and the integration notes keep the whole run's drop in the chip's IR share for it.

The equivalence checker proves the stitched netlist of global placement equal to the RTL in CI. It left routed netlists of this block undecided after 25 minutes (release 1.1's and 1.2's), so sign-off's own equivalence check takes the routed netlist.

The design is one flat level, so flat timing across a hierarchy does not apply, and the IR-drop limit is not shared out between levels inside the block. The integration notes give the chip's grid its share.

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

It runs the model's self-checks, the kit-grading test, sign-off's lock, design, bench, coverage and mutant checks, every bench run in the four-state simulator, the flow through the stitched placement, the floorplan check and the scan shift simulation on that placement, equivalence of the stitched netlist with the RTL, and the early sign-off on the stitched DEF, and ends with a count of passed and failed steps. On commit 6e9972a, whose build inputs are release 2.2's, `.ci/run` in a clean clone with an empty `HOME` took 635 s on 15 cores (11 minutes), with all nine steps passing.

The views are built from a checkout by

    make signoff        # or: make final gds
    make views          # GDS, LEF, five timing views, netlist, SPEF, SDC, pin order, power reports
    make views_check    # each view read back once
    make views_compare  # the views in a parent against the block's own timing
    make views_commit   # the small views copied into views/

and land in `build/hdr_merge/views/`. The integration notes describe each file and how the top level uses it.

Other targets: `make place_detail` (synthesis to detailed placement, with a picture), `make final gds` (the routed layout and its GDS), `make final_picture` (both layout pictures), `make signoff` (a clean build, the views, the whole sign-off and the project's own scripts on the final netlist and layout), `make spare_map` (the spare banks of the routed layout, checked against the spare step, and the map that the integration notes include), `make power`, `make trunk_layers`, `make four_state`, `make scan_shift`, `make equiv`, `make equiv_layout`, `make early`, `make dropin_check` (pins, outline, scan ports and mean clock arrivals against releases 2.0 and 2.1, after `make signoff`), `make power_breakdown` (power by group, unit and instance over both windows of `make power`), `make timing_classes` (setup by path class, SRAM and register clock arrivals; `PIX_PERIOD_NS=8.70` for the 115 MHz grade) and `make bench_netlist` (every bench run on the final netlist, at `PIX_PERIOD_NS`). The fix stage has `make base_check` (the rebuilt layout against the release record that `BASE_RECORD` names), `make fix_rtl`, `make synth_fix`, `make patch`, `make eco` and `make fix` (the fix's layout, patch report and changed masks, in `build/hdr_merge/eco/`), and `ECO_DIFF=` with `FIX_STAGE=` run another difference in a folder of its own. Every stage keeps a database and a DEF under `build/hdr_merge/`, and a stage is rerun only when the content of its inputs changes. `build/` may be a link to a folder outside the checkout.

## Tools

The project needs the sign-off command `signoff` (its checks are the project's sign-off), OpenROAD and OpenSTA, Verilator, KLayout, Python 3 and the IHP SG13G2 kit at `$PDK_ROOT`. Synthesis, placement and routing, simulation and equivalence use the tools listed, with their versions and the step each runs, in [tools/README.rst](tools/README.rst).

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface (ports, registers, transfers), design review record, integration notes and the spare map they include |
| `views/` | the small hand-off views of the release, generated by `make views_commit` |
| `model/` | bit-accurate reference model and the generator of `tests/cases/` |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and its run list |
| `tests/` | the project's own checks and the faults that the bench must catch |
| `constraints/` | timing constraints for the functional and scan-shift modes |
| `scripts/` | kit grading, floorplan, trunk-layer and scan checks, power, GDS merge, pin order, patch derivation, comparison and read-back of the views |
| `flow/` | layout scripts, one per stage, and their settings |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `eco/` | the RTL difference that the fix stage applies to a copy of `rtl/`, and its test difference |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
