# Darkhan-HDR: HDR merge engine

`hdr_merge` is the HDR merge engine of a stacked 3 MP automotive image sensor's logic die. The column ADCs read every pixel row three times (high gain, low gain and the lateral-overflow capacitor), and the engine holds the first two reads in line buffers until the third arrives, then merges them into four 20-bit linear pixels per cycle at a 115 MHz pixel clock. Gain ratios between the captures are fitted per zone from the image and rewritten once per frame. The block is one flat level on IHP SG13G2 with eight SRAMs, an AHB-Lite register port on a 50 MHz fabric clock, full scan, and is being taken to AEC-Q100 Grade 2 sign-off.

![Routed layout, release 2.0](runs/hdr_merge_routed.png)

The picture is the routed layout of release 2.0 (run signoff-2), drawn by `flow/picture.tcl`: the line buffers in the north row under the readout pins, the weight buffers in the south row above the output pins, the two fitter banks facing each other in the east column, and the ratio tables in the east corners. [runs/hdr_merge_units.png](runs/hdr_merge_units.png) shows the placement of the same layout coloured by unit, with the 69 banks of spare cells in blue.

## Targets and results

Figures come from run signoff-2, the whole sign-off of release 2.0's layout, which gave SIGNOFF PASS on the build of commit 398cd4c (the flow's inputs are the same up to the release commit). They are in [runs/](runs/runs.csv), and sign-off's own figures in `runs/signoff.csv`. The record [runs/2026-12-21-signoff-2.rst](runs/2026-12-21-signoff-2.rst) gives setup and hold for each mode and corner against release 1.2, and where each figure that moved went.

| target | limit | measured | run |
|---|---|---|---|
| pixel clock, setup at every corner and mode | 8.70 ns, 5% OCV, aged derate 1.113 | worst slack +0.629 ns (func, `slow_1p08V_125C_aged`), TNS 0 | signoff-2 |
| hold at every corner and mode | 0 ns, 50 ps uncertainty | worst slack +0.071 ns (+0.071WHERE), TNS 0 | signoff-2 |
| max transition | 0.8 ns data, 0.4 ns clock | met (electrical check), clock slew 141 ps | signoff-2 |
| clock insertion delay and skew | | 2.08 ns and 0.212 ns (`slow_1p08V_125C_aged`) | signoff-2 |
| throughput | one beat per cycle (1000 beats per 1000 cycles) | 1000 | signoff-2 bench |
| merge latency | at most 12 cycles, fixed | 11 on every beat of every run | signoff-2 bench |
| ratio table rewrite | within 16 blanking rows (23,040 cycles) | at most 8,966 cycles | signoff-2 bench |
| static IR drop | 3% per rail | 0.093% (1.11 mV) | signoff-2 |
| idle standard-cell power | at most 15% of full load | 12.3% (2.27 against 18.42 mW, typical) | signoff-2, `make power` |
| clock gating throughout | root and register-level gates | 856 gates: 34 in the RTL and 822 from synthesis on 4,700 of 6,247 register bits | signoff-2 |
| trunk layers | clock nets above the leaf buffers on Metal4 and Metal5 at 2W2S | all 546 trunk nets, 0 um below Metal4 outside pin access | signoff-2, `make trunk_layers` |
| DRC and LVS | no error, no waiver | 0 DRC markers (862 rules, extra rules included), LVS clean | signoff-2 |
| size | estimate of about 33,000 cells, planned size corrected to the measured one, ceiling 66,000 synthesized | 55,289 synthesized, 67,997 placed and routed (1,932 of them spares) | signoff-2 |
| spare cells | a bank within 150 um of every register | 69 banks of 28 cells, 26,165 um2, worst register 140.9 um from a bank | signoff-2, `make spare_map` |
| starting utilization | 53% | 53.00% (within one row and one site, 0.16 point) | outline-1, signoff-2 |
| outline | 2:1, fixed at RTL freeze | 2694.24 x 1349.46 um (3,635,769 um2), goal on die area passed | signoff-2 |

The size estimate of about 33,000 cells could not hold: each merge lane needs eight multiplications and the fit lane six, and the kit has no full-adder cell. With `FIT_LANES` at 1, the setting nearest the estimate, the planned size is the measured one (the specification's Size section). The spares are placed after global placement and do not count toward the starting utilization.

## Status

Release 2.0's RTL is `rtl/` as of release 1.2, and its outline is fixed at 2694.24 x 1349.46 um, which that netlist gives at 53% (the specification's RTL freeze section says what a later RTL change needs). Release 2.0 is a base-layer revision: the whole flow runs on `rtl/`, and the late-gain flag that release 1.2 made on spares is now in the base layers, scanned like every other flop.

Closed: the specification, the reference model, the RTL at full size, the self-checking testbench (twelve runs, all passing in both simulators), the constraints for both modes, the kit-grading script and its test, the flow from synthesis to GDS on the planned floorplan with the clock trunk on Metal4 and Metal5, register-level clock gating, 69 banks of spare cells for metal-only fixes (the specification's Spare cells section, the spare map in the integration notes), the starting utilization of 53%, and the hand-off views at all five corners, whose small files are committed in `views/` and held to every build by sign-off's rebuilt check. The whole sign-off of release 2.0's layout (run signoff-2) gave SIGNOFF PASS, and the project's own scripts passed on its netlist and layout: scan shift through every chain, the four-state runs, the trunk-layer check, the idle power measurement, the spare map and the floorplan check. `signoff/pending` is empty.

Open: a mutant score with little margin. Sign-off catches 27 of 30 mutants overall (bar 85%) and 16 of 20 in control logic (bar 70%). Of the three overall survivors, one (the solver's root gate held open) shows only in the idle window, which the project's own four-state bench checks but sign-off's bench may not reach into the design for, and two change nothing that the ports show. [tb/README.rst](tb/README.rst) gives each reason. Two more drawn mutants are proved equivalent, and either would count as a survivor if its proof did not end within sign-off's time limit. The bench and its case data are held by the specification's lock, so they cannot change in this release. The kit's density rules are not met by the block alone, since no fill is drawn, and the integration notes give each layer's density for the chip's fill. The views give a parent up to 18 ps of optimism on AHB input hold, which the integration notes ask the top level to add as margin.

The equivalence checker proves the stitched netlist of global placement equal to the RTL in CI. It left routed netlists of this block undecided after 25 minutes (release 1.1's and 1.2's), so sign-off's own equivalence check takes the routed netlist.

The design is one flat level, so flat timing across a hierarchy does not apply, and the IR-drop limit is not shared out between levels inside the block. The integration notes give the chip's grid its share.

## Release 2.0

Release 2.0 is the base-layer revision that takes release 1.2's RTL through the whole flow, at an outline sized for that RTL. The function does not change. What changed since 1.2:

- The outline is derived from 2.0's synthesized netlist at 53% with the 2:1 aspect, the 10 um margins and the site and row grid, and the settings fix it (run outline-1). The core is rounded to the nearest row and site, and the floorplan check holds the starting utilization to 53% within one row and one site. The macro arrangement is unchanged, and the east column's pin channels are 151 um and the rd and px channels 558 um.
- The pins keep their edges, layers and order. The north edge comes down 26.46 um and the east edge moves 48.48 um west, the north and south pins move up to 48.48 um west along their edges, and the west pins up to 26.46 um south. The integration notes give each edge's span, the clock arrivals, the chains and the spare map, which a top level built for release 1.x must follow.
- The ten flops of the late-gain flag are in the scan chains (6,247 flops in eight chains), and every spare bank has its full stock again: 69 banks, one added for reach on the new placement, with one clock gate to two flops in each.
- Sign-off's configuration names 2.0's synthesized netlist and final layout and has no `[frozen]` section, and its status crossing names the RTL registers only. `make signoff`, the views, CI and every project script read 2.0's netlist and layout.
- The metal-only fix stage stays in the tree with its own targets (`make fix`). Its base is 2.0's final database, held to the SHA-256 in 2.0's release record, and its difference is `eco/rtl.patch`, applied to a copy of `rtl/`. With that difference empty it derives an empty patch and uses no spare, and `eco/tests/test_flag.patch`, a new flag on a free `hrdata` bit, is the stage's test difference, applied only to a copy. The specification's Spare cells section gives the kind of change that the stage takes.
- CI runs the flow through the stitched placement again and no longer needs a routed base: `make check` took 578 s on commit ac1ec9a, whose flow is the release's.

Release 2.0 is commit 8d69f25 (tag `v2.0`). Run release-4 rebuilt it from a clean clone with `make signoff`, which gave SIGNOFF PASS with every check passed, the committed views equal to the ones just built and every recorded figure within its bounds, and the project's own scripts passed on the final netlist and layout. `signoff run signoff/hdr_merge.toml --release` then gave SIGNOFF PASS on the same build, and CI passed on the release commit in 544 s (9 of 9 steps). A second clean clone gave the same final DEF and GDS, whose SHA-256 the record [runs/2026-12-21-release-4.rst](runs/2026-12-21-release-4.rst) gives, and which the fix stage's base check now reads. Run fix-2 then ran the fix stage on that base: the empty difference gave an empty patch and a layout equal to the base byte for byte, the test difference a patch of 8 gates and a flop on 13 spares in 5 banks, routed with no violation and changing 9 metal and via masks, and a difference that changes an existing register's next state was refused ([runs/2026-12-21-fix-2.rst](runs/2026-12-21-fix-2.rst)). The commits after the release commit change only run records, notes and the documents' figures.

## Earlier releases

Each earlier release stays buildable from its commit: check out the commit (or the tag, where the clone has it) into a clean folder and run `make signoff`, which rebuilds it from the RTL and signs it off. Its run record gives the SHA-256 of its final DEF and GDS, which the rebuild reproduces.

| release | commit | what it is | record |
|---|---|---|---|
| 1.2 | 2bad7b4 (`v1.2`) | release 1.1 with a metal-only fix on 37 spares that adds the sticky status bit `STICKY[5]` (`GAINS_LATE`); `make signoff` rebuilds 1.1's base from the tree, holds it to the release-2 hashes and makes the fix | [release-3](runs/2026-12-21-release-3.rst), [fix-1](runs/2026-12-21-fix-1.rst) |
| 1.1 | 0af13e6 (`v1.1`) | base-layer revision that adds 67 banks of spare cells; the GDS is written with zero dates | [release-2](runs/2026-12-21-release-2.rst) |
| 1.0 | a93886b (`v1.0`) | first release | [release-1](runs/2026-12-21-release-1.rst) |

Releases 1.0 to 1.2 used a die of 2742.72 x 1375.92 um, at a starting utilization of 51.01% from release 1.0's second netlist on, which the pending list kept open until release 2.0.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make check

It runs the model's self-checks, the kit-grading test, sign-off's lock, design, bench, coverage and mutant checks, every bench run in the four-state simulator, the flow through the stitched placement, the floorplan check and the scan shift simulation on that placement, equivalence of the stitched netlist with the RTL, and the early sign-off on the stitched DEF, and ends with a count of passed and failed steps. It took `make check` took 578 s on commit ac1ec9a, whose flow is the release'sMIN minutes on 15 cores (run `make check` took 578 s on commit ac1ec9a, whose flow is the release'sRUN).

The views are built from a checkout by

    make signoff        # or: make final gds
    make views          # GDS, LEF, five timing views, netlist, SPEF, SDC, pin order, power reports
    make views_check    # each view read back once
    make views_compare  # the views in a parent against the block's own timing
    make views_commit   # the small views copied into views/

and land in `build/hdr_merge/views/`. The integration notes describe each file and how the top level uses it.

Other targets: `make place_detail` (synthesis to detailed placement, with a picture), `make final gds` (the routed layout and its GDS), `make final_picture` (both layout pictures), `make signoff` (a clean build, the views, the whole sign-off and the project's own scripts on the final netlist and layout), `make spare_map` (the spare banks of the routed layout, checked against the spare step, and the map that the integration notes include), `make power`, `make trunk_layers`, `make four_state`, `make scan_shift`, `make equiv`, `make equiv_layout`, `make early`. The fix stage has `make base_check` (the rebuilt layout against 2.0's release record), `make fix_rtl`, `make synth_fix`, `make patch`, `make eco` and `make fix` (the fix's layout, patch report and changed masks, in `build/hdr_merge/eco/`), and `ECO_DIFF=` with `FIX_STAGE=` run another difference in a folder of its own. Every stage keeps a database and a DEF under `build/hdr_merge/`, and a stage is rerun only when the content of its inputs changes. `build/` may be a link to a folder outside the checkout.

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
