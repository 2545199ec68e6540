# Darkhan-HDR: HDR merge engine

`hdr_merge` is the HDR merge engine of a stacked 3 MP automotive image sensor's logic die. The column ADCs read every pixel row three times (high gain, low gain and the lateral-overflow capacitor), and the engine holds the first two reads in line buffers until the third arrives, then merges them into four 20-bit linear pixels per cycle at a 125 MHz pixel clock (release 2.1; the same layout serves the 115 MHz product). Gain ratios between the captures are fitted per zone from the image and rewritten once per frame. The block is one flat level on IHP SG13G2 with eight SRAMs, an AHB-Lite register port on a 50 MHz fabric clock, full scan, and is being taken to AEC-Q100 Grade 2 sign-off.

![Routed layout, release 2.1](runs/hdr_merge_routed.png)

The picture is the routed layout of release 2.1 (run signoff-3), drawn by `flow/picture.tcl`: the line buffers in the north row under the readout pins, the weight buffers in the south row above the output pins, the two fitter banks facing each other in the east column, and the ratio tables in the east corners. [runs/hdr_merge_units.png](runs/hdr_merge_units.png) shows the placement of the same layout coloured by unit, with the 69 banks of spare cells in blue.

## Targets and results

Figures come from run signoff-3, the whole sign-off of release 2.1's layout at the 125 MHz pixel clock, which gave SIGNOFF PASS on the build of commit ead87e1 (the flow's inputs are the same up to the release commit). They are in [runs/](runs/runs.csv), and sign-off's own figures in `runs/signoff.csv`. The record [runs/2026-12-21-signoff-3.rst](runs/2026-12-21-signoff-3.rst) gives setup and hold for each mode and corner against release 2.0, and where each figure that moved went.

| target | limit | measured | run |
|---|---|---|---|
| pixel clock, setup at every corner and mode | 8.00 ns (125 MHz), 5% OCV, aged derate 1.113 | worst slack +0.124 ns (func, `slow_1p08V_125C_aged`), TNS 0 | signoff-3 |
| the same layout at 8.70 ns (115 MHz) | 8.70 ns, as above | worst slack +0.824 ns (func, `slow_1p08V_125C_aged`), hold as at 8.00 ns, all twelve bench runs pass on the final netlist | grade-115 |
| hold at every corner and mode | 0 ns, 50 ps uncertainty | worst slack +0.062 ns (func, `fast_1p32V_m40C_aged`), TNS 0 | signoff-3 |
| max transition | 0.8 ns data, 0.4 ns clock | met (electrical check), clock slew 136 ps | signoff-3 |
| clock insertion delay and skew | drop-in for release 2.0: mean arrival within 50 ps of 2.0's at every corner | `pix_clk` 2.111 ns (2.0: 2.080), `hclk` 1.223 ns (1.223), skew 0.238 ns (`slow_1p08V_125C_aged`); pins, outline and scan ports as 2.0's | signoff-3, `make dropin_check` |
| throughput | one beat per cycle (1000 beats per 1000 cycles) | 1000 | signoff-3 bench |
| merge latency | at most 12 cycles, fixed | 11 on every beat of every run | signoff-3 bench |
| ratio table rewrite | within 16 blanking rows (23,040 cycles) | at most 8,966 cycles | signoff-3 bench |
| static IR drop | 3% per rail | 0.101% (1.21 mV) | signoff-3 |
| idle standard-cell power | at most 15% of full load | 12.9% (2.60 against 20.09 mW, typical, at 8.00 ns) | signoff-3, `make power` |
| clock gating throughout | root and register-level gates | 856 gates: 34 in the RTL and 822 from synthesis on 4,700 of 6,247 register bits | signoff-3 |
| trunk layers | clock nets above the leaf buffers on Metal4 and Metal5 at 2W2S | all 554 trunk nets, 0 um below Metal4 outside pin access | signoff-3, `make trunk_layers` |
| DRC and LVS | no error, no waiver | 0 DRC markers (862 rules, extra rules included), LVS clean | signoff-3 |
| size | estimate of about 33,000 cells, planned size corrected to the measured one, ceiling 66,000 synthesized | 55,289 synthesized, 67,848 placed and routed (1,932 of them spares) | signoff-3 |
| spare cells | a bank within 150 um of every register | 69 banks of 28 cells, 26,165 um2, worst register 140.9 um from a bank | signoff-3, `make spare_map` |
| starting utilization | 53% | 53.00% (within one row and one site, 0.16 point) | signoff-3 |
| outline | 2:1, fixed at RTL freeze; release 2.0's die | 2694.24 x 1349.46 um (3,635,769 um2), goal on die area passed | signoff-3 |

The size estimate of about 33,000 cells could not hold: each merge lane needs eight multiplications and the fit lane six, and the kit has no full-adder cell. With `FIT_LANES` at 1, the setting nearest the estimate, the planned size is the measured one (the specification's Size section). The spares are placed after global placement and do not count toward the starting utilization.

## Status

Release 2.1 is the 125 MHz grade of release 2.0 on the same RTL, netlist, outline and placement (the specification's RTL freeze and clocking sections). Its RTL is `rtl/` as of release 1.2, and its outline is fixed at 2694.24 x 1349.46 um, which that netlist gives at 53%.

Closed: the specification, the reference model, the RTL at full size, the self-checking testbench (twelve runs, all passing in both simulators), the constraints for both modes at 8.00 ns, the kit-grading script and its test, the flow from synthesis to GDS on the planned floorplan with the clock trunk on Metal4 and Metal5 and a clock lead for every SRAM, register-level clock gating, 69 banks of spare cells for metal-only fixes (the specification's Spare cells section, the spare map in the integration notes), the starting utilization of 53%, the drop-in for release 2.0, and the hand-off views at all five corners, whose small files are committed in `views/` and held to every build by sign-off's rebuilt check. The whole sign-off of release 2.1's layout (run signoff-3) gave SIGNOFF PASS, and the project's own scripts passed on its netlist and layout: scan shift through every chain, the four-state runs, the trunk-layer check, the idle power measurement, the spare map, the floorplan check and the drop-in check. `signoff/pending` is empty.

Open: a mutant score with little margin. In run signoff-3 sign-off caught 26 of 30 mutants overall (bar 85%) and 16 of 20 in control logic (bar 70%), where release 2.0's run caught 27 of 30. The RTL and the bench are 2.0's. Mutant 15, which 2.0's run set aside after its analysis proved that it changes only a RAM's idle pins, counts as a survivor at 8.00 ns, because that analysis now reaches sign-off's CPU limit with no verdict (runs signoff-3 and release-5, the second on a quiet machine); the cause was not traced. One more survivor would take the score under the bar, and the bench cannot gain a test while it is locked. Of the three survivors of 2.0's draw, one (the solver's root gate held open) shows only in the idle window, which the project's own four-state bench checks but sign-off's bench may not reach into the design for, and two change nothing that the ports show. [tb/README.rst](tb/README.rst) gives each reason. The bench and its case data are held by the specification's lock, so they cannot change in this release. The kit's density rules are not met by the block alone, since no fill is drawn, and the integration notes give each layer's density for the chip's fill. The views give a parent up to 17.1 ps of optimism on AHB input hold, which the 18 ps margin that the integration notes ask the top level to add still covers.

The equivalence checker proves the stitched netlist of global placement equal to the RTL in CI. It left routed netlists of this block undecided after 25 minutes (release 1.1's and 1.2's), so sign-off's own equivalence check takes the routed netlist.

The design is one flat level, so flat timing across a hierarchy does not apply, and the IR-drop limit is not shared out between levels inside the block. The integration notes give the chip's grid its share.

## Release 2.1

Release 2.1 is the 125 MHz speed grade of release 2.0 (`pix_clk` at 8.00 ns), a drop-in for 2.0 at the chip's top level. The function, the RTL, the netlist, the outline, the pins, the scan ports and chains, the macro arrangement and the spare banks are 2.0's. What changed since 2.0:

- The constraints run `pix_clk` at 8.00 ns in the functional mode. The readout and output delays stay absolute, so the block's own share of the `rd_*` and `px_*` paths shrinks by 0.70 ns. The AHB-Lite budgets are on `hclk` and do not move, and the functional-mode scan budgets are 25% of the shorter period.
- Release 2.0's layout missed 8.00 ns by 71 ps, on reads of `u_wb_0` alone (run speed-1). Synthesis at 8.00 ns grew the cell area by 3.3%, past the floorplan check's tolerance, so synthesis, placement and the tree builder keep 2.0's target of 8.70 ns, and the netlist, the placement and the tree over the registers are 2.0's byte for byte.
- The clock tree is designed for the SRAMs: the tree stage gives each SRAM's clock gates a tap buffer higher up the tree, so that each macro is clocked 0.33 to 0.73 ns ahead of the registers that capture its read data, and repair closes 8.00 ns from the tree on (run speed-2). Metal4 and Metal5 give up 0.10 of their routing capacity instead of 0.15, since the taps add long trunk wires past the east column.
- The mean clock arrival at the registers stays within 31 ps of 2.0's at every corner (`pix_clk` 2.111 against 2.080 ns at `slow_1p08V_125C_aged`), and `make dropin_check` holds pins, outline, scan ports and arrivals to 2.0's. Why 2.0's tree is two levels shorter than 1.2's was traced to the outline (run trace-1).
- No RTL change was needed, so the bench and coverage figures are 2.0's and the merge latency stays exactly 11 cycles. The mutant count moved by one mutant whose analysis did not finish (see Open).
- The same layout at 8.70 ns has +0.824 ns of setup and the bench passes on its final netlist at that period (run grade-115), so release 2.1 also serves the 115 MHz product.
- The metal-only fix stage (`make fix`) takes 2.1's final database as its base, held to the SHA-256 in 2.1's release record. With the empty difference of record it derives an empty patch and leaves the layout as it is, byte for byte, and its test difference (`eco/tests/test_flag.patch`, a new flag on a free `hrdata` bit) maps onto 14 spares in 5 banks and routes with no violation (run fix-3).

Release 2.1 is commit bbc78cb (tag `v2.1`). Run release-5 rebuilt it from a clean clone with `make signoff`, which gave SIGNOFF PASS with every check passed, the committed views equal to the ones just built and every recorded figure within its bounds, and the project's own scripts, the drop-in check among them, passed on the final netlist and layout. `signoff run signoff/hdr_merge.toml --release` then gave SIGNOFF PASS on the same build, and CI passed on the release commit in 580 s (9 of 9 steps). A second clean clone gave the same final DEF and GDS, whose SHA-256 the record [runs/2026-12-21-release-5.rst](runs/2026-12-21-release-5.rst) gives, and which the fix stage's base check reads ([runs/2026-12-21-fix-3.rst](runs/2026-12-21-fix-3.rst)). The commits after the release commit change only run records, notes, the fix stage's base record and the documents' figures.

## Earlier releases

Each earlier release stays buildable from its commit: check out the commit (or the tag, where the clone has it) into a clean folder and run `make signoff`, which rebuilds it from the RTL and signs it off. Its run record gives the SHA-256 of its final DEF and GDS, which the rebuild reproduces.

| release | commit | what it is | record |
|---|---|---|---|
| 2.0 | 8d69f25 (`v2.0`) | base-layer revision at 8.70 ns (115 MHz): release 1.2's RTL in an outline sized for it at 53%, the late-gain flag in the base layers | [release-4](runs/2026-12-21-release-4.rst), [fix-2](runs/2026-12-21-fix-2.rst) |
| 1.2 | 2bad7b4 (`v1.2`) | release 1.1 with a metal-only fix on 37 spares that adds the sticky status bit `STICKY[5]` (`GAINS_LATE`); `make signoff` rebuilds 1.1's base from the tree, holds it to the release-2 hashes and makes the fix | [release-3](runs/2026-12-21-release-3.rst), [fix-1](runs/2026-12-21-fix-1.rst) |
| 1.1 | 0af13e6 (`v1.1`) | base-layer revision that adds 67 banks of spare cells; the GDS is written with zero dates | [release-2](runs/2026-12-21-release-2.rst) |
| 1.0 | a93886b (`v1.0`) | first release | [release-1](runs/2026-12-21-release-1.rst) |

Releases 1.0 to 1.2 used a die of 2742.72 x 1375.92 um, at a starting utilization of 51.01% from release 1.0's second netlist on, which the pending list kept open until release 2.0. Releases 1.0 to 2.0 ran the pixel clock at 8.70 ns.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make check

It runs the model's self-checks, the kit-grading test, sign-off's lock, design, bench, coverage and mutant checks, every bench run in the four-state simulator, the flow through the stitched placement, the floorplan check and the scan shift simulation on that placement, equivalence of the stitched netlist with the RTL, and the early sign-off on the stitched DEF, and ends with a count of passed and failed steps. On commit ead87e1, whose flow is the release's, it took 668 s on 15 cores (11 minutes), with every step passing.

The views are built from a checkout by

    make signoff        # or: make final gds
    make views          # GDS, LEF, five timing views, netlist, SPEF, SDC, pin order, power reports
    make views_check    # each view read back once
    make views_compare  # the views in a parent against the block's own timing
    make views_commit   # the small views copied into views/

and land in `build/hdr_merge/views/`. The integration notes describe each file and how the top level uses it.

Other targets: `make place_detail` (synthesis to detailed placement, with a picture), `make final gds` (the routed layout and its GDS), `make final_picture` (both layout pictures), `make signoff` (a clean build, the views, the whole sign-off and the project's own scripts on the final netlist and layout), `make spare_map` (the spare banks of the routed layout, checked against the spare step, and the map that the integration notes include), `make power`, `make trunk_layers`, `make four_state`, `make scan_shift`, `make equiv`, `make equiv_layout`, `make early`, `make dropin_check` (pins, outline, scan ports and mean clock arrivals against release 2.0, after `make signoff`), `make timing_classes` (setup by path class, SRAM and register clock arrivals; `PIX_PERIOD_NS=8.70` for the 115 MHz grade) and `make bench_netlist` (every bench run on the final netlist, at `PIX_PERIOD_NS`). The fix stage has `make base_check` (the rebuilt layout against the release record that `BASE_RECORD` names), `make fix_rtl`, `make synth_fix`, `make patch`, `make eco` and `make fix` (the fix's layout, patch report and changed masks, in `build/hdr_merge/eco/`), and `ECO_DIFF=` with `FIX_STAGE=` run another difference in a folder of its own. Every stage keeps a database and a DEF under `build/hdr_merge/`, and a stage is rerun only when the content of its inputs changes. `build/` may be a link to a folder outside the checkout.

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
