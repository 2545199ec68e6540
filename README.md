# Darkhan-HDR: HDR merge engine

`hdr_merge` is the HDR merge engine of a stacked 3 MP automotive image sensor's logic die. The column ADCs read every pixel row three times (high gain, low gain and the lateral-overflow capacitor), and the engine holds the first two reads in line buffers until the third arrives, then merges them into four 20-bit linear pixels per cycle at a 115 MHz pixel clock. Gain ratios between the captures are fitted per zone from the image and rewritten once per frame. The block is one flat level on IHP SG13G2 with eight SRAMs, an AHB-Lite register port on a 50 MHz fabric clock, full scan, and is being taken to AEC-Q100 Grade 2 sign-off.

![Routed layout, fix-1](runs/hdr_merge_routed.png)

The picture is the routed layout of release 1.2 (run fix-1), drawn by `flow/picture.tcl`: the line buffers in the north row under the readout pins, the weight buffers in the south row above the output pins, the two fitter banks facing each other in the east column, and the ratio tables in the east corners. [runs/hdr_merge_units.png](runs/hdr_merge_units.png) shows the placement of the same layout coloured by unit, with the 67 banks of spare cells in blue. Release 1.2 is release 1.1's layout with a metal-only fix on 37 of those spares.

## Targets and results

Figures come from run fix-1 (the tree of commit 2ae1a89), the whole sign-off of release 1.2's layout (release 1.1's base with the metal-only fix), which gave SIGNOFF PASS. Run release-3 rebuilt release 1.2 from a clean clone of the release commit 2bad7b4, and its sign-off gave SIGNOFF PASS with the same figures and the same DEF and GDS ([runs/2026-12-21-release-3.rst](runs/2026-12-21-release-3.rst)). They are in [runs/](runs/runs.csv), and sign-off's own figures in `runs/signoff.csv`. The record [runs/2026-12-21-fix-1.rst](runs/2026-12-21-fix-1.rst) gives setup and hold for each mode and corner against release 1.1, and where each margin went.

| target | limit | measured | run |
|---|---|---|---|
| pixel clock, setup at every corner and mode | 8.70 ns, 5% OCV, aged derate 1.113 | worst slack +0.674 ns (func, `slow_1p08V_125C_aged`), TNS 0 | fix-1 |
| hold at every corner and mode | 0 ns, 50 ps uncertainty | worst slack +0.072 ns (func, `fast_1p32V_m40C_aged`), TNS 0 | fix-1 |
| max transition | 0.8 ns data, 0.4 ns clock | met (electrical check), clock slew 136 ps | fix-1 |
| clock insertion delay and skew | | 2.55 ns and 0.518 ns (`slow_1p08V_125C_aged`); 0.249 ns in release 1.1, before the fix's spare-gated flops | fix-1 |
| throughput | one beat per cycle (1000 beats per 1000 cycles) | 1000 | fix-1 bench |
| merge latency | at most 12 cycles, fixed | 11 on every beat of every run | fix-1 bench |
| ratio table rewrite | within 16 blanking rows (23,040 cycles) | at most 8,966 cycles | fix-1 bench |
| static IR drop | 3% per rail | 0.050% (0.59 mV) | fix-1 |
| idle standard-cell power | at most 15% of full load | 12.1% (2.21 against 18.25 mW, typical) | fix-1, `make power` |
| clock gating throughout | root and register-level gates | 856 gates: 34 in the RTL, 822 from synthesis on 4,700 of 6,237 register bits, and 7 spare gates of the fix | fix-1 |
| trunk layers | clock nets above the leaf buffers on Metal4 and Metal5 at 2W2S | all 492 trunk nets, 0 um below Metal4 outside pin access | fix-1, `make trunk_layers` |
| DRC and LVS | no error, no waiver | 0 DRC markers (862 rules, extra rules included), LVS clean | fix-1 |
| size | estimate of about 33,000 cells, planned size corrected to the measured one, ceiling 66,000 synthesized | 55,289 synthesized (new RTL), 67,834 placed and routed (1,876 of them spares, 37 used by the fix) | fix-1 |
| spare cells | a bank within 150 um of every register | 67 banks of 28 cells, 25,407 um2, worst register 144.7 um from a bank | fix-1, `make spare_map` |
| metal-only fix | no cell added, moved or removed; base layers and top metals unchanged | 37 spares in 8 banks; 9 masks changed (Metal1 to Metal5, Via1 to Via4), every other layer as released | fix-1, frozen check, `make masks` |
| starting utilization | 53% | 51.01% (missed, open); spares add 0.69% after global placement | fix-1 |
| outline | 2:1, fixed at RTL freeze | 2742.72 x 1375.92 um, goal on die area passed | fix-1 |

The size estimate of about 33,000 cells could not hold: each merge lane needs eight multiplications and the fit lane six, and the kit has no full-adder cell. With `FIT_LANES` at 1, the setting nearest the estimate, the planned size is the measured one (the specification's Size section). The starting utilization misses its target because the outline was frozen for the netlist at RTL freeze (52.92%), and register-level clock gating has since taken about 9,800 cells out of the netlist. The locked outline goal holds the die, so the miss stands in [signoff/pending](signoff/pending) with its figure and cause, and the floorplan check reports it as open. The spares are placed after global placement and do not count toward that figure.

## Status

RTL freeze is declared at commit ff9daca, and the outline is fixed at 2742.72 x 1375.92 um, now also a goal of the specification's limits (the specification's RTL freeze section says what a later RTL change needs). Release 1.1 (commit 0af13e6) is the base-layer revision, and release 1.2 is a metal-only fix on its layout.

Closed: the specification, the reference model, the RTL at full size, the self-checking testbench (twelve runs, all passing in both simulators), the constraints for both modes, the kit-grading script and its test, the flow from synthesis to GDS on the planned floorplan with the clock trunk on Metal4 and Metal5, register-level clock gating, 67 banks of spare cells for metal-only fixes (the specification's Spare cells section, the spare map in the integration notes), the late-gain flag of release 1.2 made on 37 of those spares, and the hand-off views at all five corners, whose small files are committed in `views/` and held to every build by sign-off's rebuilt check. The whole sign-off of release 1.2's layout (run fix-1) gave SIGNOFF PASS, and the project's own scripts passed on its netlist and layout: scan shift through every chain, the four-state runs, the trunk-layer check, the idle power measurement, the spare map and the floorplan check, which reports the one open item below.

Open: the starting utilization (above), and a mutant score with little margin. Sign-off catches 27 of 30 mutants overall (bar 85%) and 16 of 20 in control logic (bar 70%). Of the three overall survivors, one (the solver's root gate held open) shows only in the idle window, which the project's own four-state bench checks but sign-off's bench may not reach into the design for, and two change nothing that the ports show. [tb/README.rst](tb/README.rst) gives each reason. Two more drawn mutants are proved equivalent, and either would count as a survivor if its proof did not end within sign-off's time limit. The kit's density rules are not met by the block alone, since no fill is drawn, and the integration notes give each layer's density for the chip's fill. The views give a parent up to 18 ps of optimism on AHB input hold, which the integration notes ask the top level to add as margin.

The equivalence checker does not decide a routed netlist of this block against the RTL within its budget (the fix's and release 1.1's were left undecided after 25 minutes), so CI chains two proofs: the checker proves the new RTL's synthesized netlist, and sign-off's equivalence check proves the fix's routed netlist equal to it. The whole flow on the new RTL (`make next_gds`), which a later base-layer revision would take, is not signed off. It ran once to GDS with no router violation (run release-3), and sign-off was not run on that layout.

The design is one flat level, so flat timing across a hierarchy does not apply, and the IR-drop limit is not shared out between levels inside the block. The integration notes give the chip's grid its share.

## Release 1.2

Release 1.2 adds the sticky status bit `STICKY[5]` (`GAINS_LATE`). A readout that breaks the fetch's spacing rule used to merge a zone with the gains last fetched, and nothing told software. The bit is set when the lanes load a gain set that does not hold the zone's entries for the table and shadow in use, and it reads 0 on readout that keeps the rule. The fix is metal-only: every base layer of release 1.1 stays as it is, and release 1.1 stays buildable from its commit.

- `rtl/` holds the release 1.2 RTL. `make fix` rebuilds release 1.1 from the tree, with `eco/late_gain.patch` reversed onto a copy of `rtl/`, checks its DEF and GDS against the SHA-256 in the release-2 record, synthesizes the new RTL with the release's script, derives the patch from the changed registers' and outputs' fan-in cones (`scripts/eco_patch.py`), and maps it onto the nearest free spares of the routed database (`flow/eco.tcl`).
- The patch is 20 gates and 10 flops on 37 spares in 8 banks, with 7 spare clock gates on leaf nets that had a free load. No cell was added, moved, resized or removed, and the frozen check of sign-off passed on placement, base layers, pins, pin order, outline and the top metals. The patch report is [eco/patch_report.rst](eco/patch_report.rst), and the changed masks (Metal1 to Metal5, Via1 to Via4) are in [eco/masks.rst](eco/masks.rst) and the integration notes.
- The router moved 5 other nets beside the fix nets. Timing moved by at most 6 ps in the functional mode, and shift-mode hold lost up to 65 ps at one register whose leaf clock net took three spare gates (the record gives each figure).
- The bench has rule-breaking rows at 3 and 4 cycles and legal rows at 5 and 6 cycles in its existing twelve runs, and four project faults on the new lines must each fail a run.
- The views, the spare map and the integration notes are written from the fix's layout.

Release 1.2 is commit 2bad7b4 (tag `v1.2`). Run release-3 rebuilt it from a clean clone with `make signoff`, which built the base, held it to the release-2 hashes, made the fix and gave SIGNOFF PASS with every check passed, the committed views equal to the ones just built, and the project's own scripts passed on the fix's netlist and layout. `signoff run signoff/hdr_merge.toml --release` then gave SIGNOFF PASS on the same build, and CI passed on the release commit in 13 minutes. CI's second clean clone gave the same base and release 1.2 DEF and GDS, whose SHA-256 the record [runs/2026-12-21-release-3.rst](runs/2026-12-21-release-3.rst) gives. The figures before and after the fix, and where each margin that moved went, are in [runs/2026-12-21-fix-1.rst](runs/2026-12-21-fix-1.rst). The commits after the release commit change only the run records and notes.

Still open: the starting utilization and the mutant margin, as above.

## Release 1.1

Release 1.1 is the base-layer revision that adds spare cells, so that a logic fix found after tape-out can be made in the metal and via layers alone. What changed since 1.0:

- 67 banks of spare cells placed after global placement, held from the tree, resizing, buffering and removal, with the plan in the specification and the spare map in the integration notes. The RTL and the constraints are unchanged.
- The scan swap, stitching, chain check and floorplan check know the spare flops by their prefix and leave them out of the chains. Full scan covers the logic's 6,237 flops, and the 134 spare flops are not scanned.
- Each layout stage follows the database of the stage before, not its DEF, because the DEF does not carry the flags that hold the spares.
- The small hand-off views (LEF, five timing views, both SDCs, the pin order) are committed in `views/`, and every whole sign-off run proves them equal to the ones just built.
- Both view findings of release 1.0 were traced (run views-2). The merged outputs' arcs were never optimistic: the old comparison counted the clock port's driver in the block and not in the view. The AHB inputs' hold is optimistic by up to 18 ps on the long `hwdata` port nets, because a view times a port's wire from an ideal edge, and the integration notes ask the top level for that margin.
- The GDS is written with zero dates, so a clean rebuild of the release commit gives the same DEF and GDS (run repro-1).
- The design review record has the five findings of the spare-cell review.

Release 1.1 is commit 0af13e6 (tag `v1.1`) and stays buildable from that commit. Run release-2 rebuilt it from a clean clone with `make signoff`, which gave SIGNOFF PASS with every check passed, the committed views equal to the ones just built, and the project's own scripts passed on its final netlist and layout. `signoff run signoff/hdr_merge.toml --release` then gave SIGNOFF PASS on the same build, and CI passed on the release commit. A second clean build gave the same final DEF and GDS, whose SHA-256 the record [runs/2026-12-21-release-2.rst](runs/2026-12-21-release-2.rst) gives for the later metal-only fix. The commits after the release commit change only notes, run records and the CI script's package list.

Still open: the starting utilization and the mutant margin, as above.

## Release 1.0

Release 1.0 is commit a93886b (tag `v1.0`) and stays buildable from that commit. Run release-1 rebuilt it from a clean clone with `make signoff`, which gave SIGNOFF PASS with every check passed, and the project's own scripts passed on its final netlist and layout. `signoff run signoff/hdr_merge.toml --release` then gave SIGNOFF PASS on the same build. The record is [runs/2026-12-21-release-1.rst](runs/2026-12-21-release-1.rst).

The views are built from a checkout by

    make signoff        # or: make final gds
    make views          # GDS, LEF, five timing views, netlist, SPEF, SDC, pin order, power reports
    make views_check    # each view read back once
    make views_compare  # the views in a parent against the block's own timing
    make views_commit   # the small views copied into views/

and land in `build/hdr_merge/views/`. The integration notes describe each file and how the top level uses it.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make check

It runs the model's self-checks, the kit-grading test, sign-off's lock, design, bench, coverage and mutant checks, every bench run in the four-state simulator, the fix (release 1.1 rebuilt from the tree and held to its record, the patch, and the fix's routed layout), the floorplan check and the scan shift simulation on the fix's layout, equivalence of the new RTL's synthesized netlist with the RTL, sign-off's equivalence check of the fix's routed netlist, and the early sign-off on the fix's DEF, and ends with a count of passed and failed steps. It takes about 30 minutes on 15 cores, over the 20 minutes that CI aims at, because the fix needs the whole routed base.

Other targets: `make place_detail` (synthesis to detailed placement, with a picture), `make final gds` (release 1.1's routed layout and GDS), `make base_check` (that layout against the release-2 hashes), `make fix` (release 1.2's layout and patch report), `make masks` (the changed masks), `make fix_reports` (both reports copied into `eco/`), `make next_gds` (the whole flow on the new RTL, for a later base-layer revision, not signed off), `make eco_rtl_patch` (writes `eco/late_gain.patch` from the repository's history), `make signoff` (a clean build, the views, the whole sign-off and the project's own scripts on the fix's netlist and layout), `make views` (GDS, LEF, timing views at the three library corners and the two aged ones, netlist, SPEF, constraints, pin order and power reports, described in the integration notes), `make views_compare` (each view timed in a parent against the block's own timing, at the aged corners or `VIEWS_COMPARE_CORNERS=`), `make views_commit` (the small views copied into `views/`), `make spare_map` (the spare banks of the routed layout, checked against the spare step, and the map that the integration notes include), `make views_check` (every view read back by the tool that uses it, `VIEW_DIR=` another folder), `make power`, `make trunk_layers`, `make four_state`, `make scan_shift`, `make equiv`, `make equiv_layout`, `make early`. Every stage keeps a database and a DEF under `build/hdr_merge/`, and a stage is rerun only when the content of its inputs changes. `build/` may be a link to a folder outside the checkout.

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
| `constraints/` | timing constraints for the functional and scan-shift modes |
| `scripts/` | kit grading, floorplan, trunk-layer and scan checks, power, GDS merge, pin order, comparison and read-back of the views |
| `flow/` | layout scripts, one per stage, and their settings |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `views/` | committed hand-off views of the released layout, written by `make views` |
| `eco/` | the RTL difference of release 1.2 against 1.1 with that fix's patch report and mask list, the difference of the next fix against release 2.0 (`rtl.patch`, empty so far), and the fix stage's test difference (`tests/`) |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
