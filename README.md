# Darkhan-HDR: HDR merge engine

`hdr_merge` is the HDR merge engine of a stacked 3 MP automotive image sensor's logic die. The column ADCs read every pixel row three times (high gain, low gain and the lateral-overflow capacitor), and the engine holds the first two reads in line buffers until the third arrives, then merges them into four 20-bit linear pixels per cycle at a 115 MHz pixel clock. Gain ratios between the captures are fitted per zone from the image and rewritten once per frame. The block is one flat level on IHP SG13G2 with eight SRAMs, an AHB-Lite register port on a 50 MHz fabric clock, full scan, and is being taken to AEC-Q100 Grade 2 sign-off.

![Routed layout, route-3](runs/hdr_merge_routed.png)

The picture is the routed layout of run route-3 (commit 71e8a2f): the line buffers in the north row under the readout pins, the weight buffers in the south row above the output pins, the two fitter banks facing each other in the east column, and the ratio tables in the east corners.

## Targets and results

Figures come from run route-3, the whole sign-off run of commit 71e8a2f with the DRC and LVS decks, recorded in [runs/](runs/runs.csv) and, as sign-off wrote them, in `runs/signoff.csv`. Run signoff-1 (commit 229814b, from a clean checkout) gave the same figures. The record [runs/2026-12-20-route-3.rst](runs/2026-12-20-route-3.rst) gives setup and hold for each mode and corner.

| target | limit | measured | run |
|---|---|---|---|
| pixel clock, setup at every corner and mode | 8.70 ns, 5% OCV, aged derate 1.113 | worst slack +0.706 ns (func, `slow_1p08V_125C_aged`), TNS 0 | route-3 |
| hold at every corner and mode | 0 ns, 50 ps uncertainty | worst slack +0.054 ns (func, `fast_1p32V_m40C_aged`), TNS 0 | route-3 |
| max transition | 0.8 ns data, 0.4 ns clock | met (electrical check), clock slew 110 ps | route-3 |
| clock insertion delay and skew | | 1.91 ns and 0.154 ns (`slow_1p08V_125C_aged`) | route-3 |
| throughput | one beat per cycle (1000 beats per 1000 cycles) | 1000 | route-3 bench |
| merge latency | at most 12 cycles, fixed | 11 on every beat of every run | route-3 bench |
| ratio table rewrite | within 16 blanking rows (23,040 cycles) | 8,725 cycles | route-3 bench |
| static IR drop | 3% per rail | 0.09% | route-3 |
| idle standard-cell power | at most 15% of full load | 12.2% (2.36 against 19.37 mW, typical) | route-3, `make power` |
| trunk layers | clock nets above the leaf buffers on Metal4 and Metal5 at 2W2S | all 264 trunk nets, 0 um below Metal4 outside pin access | route-3, `make trunk_layers` |
| DRC and LVS | no error, no waiver | 0 DRC markers (extra rules included), LVS clean | route-3 |
| size | about 33,000 cells (ceiling 66,000) | 65,125 synthesized, 76,233 placed (missed) | route-3 |
| starting utilization | 53% | 52.92% | route-3 |
| outline | 2:1, fixed at RTL freeze | 2742.72 x 1375.92 um | frozen at ff9daca |

## Status

RTL freeze is declared at commit ff9daca, and the outline is fixed at 2742.72 x 1375.92 um (the specification's RTL freeze section says what a later RTL change needs).

Closed: the specification, the reference model, the RTL at full size, the self-checking testbench (twelve runs, all passing in both simulators), the constraints for both modes, the kit-grading script and its test, and the flow from synthesis to GDS on the planned floorplan, with the clock trunk on Metal4 and Metal5. The whole sign-off run of route-3 passed every check, DRC and LVS included. Its only failures were the two pending rows for DRC and LVS, which nothing failed under, and they have been removed since. The project's own scripts pass on the final netlist and layout: scan shift through every chain, the four-state runs, the trunk-layer check and the idle power measurement. `make views` writes the hand-off views. CI runs coverage (99.5% of lines, 99.1% of branches on commit a7d600a) and the mutant check.

`make signoff` from a clean checkout of commit 229814b (run signoff-1, [record](runs/2026-12-21-signoff-1.rst)) rebuilt the same layout and gave SIGNOFF PASS, and every one of the project's own scripts passed on its final netlist and layout. The design is signed off by that verdict, with two items of the project's own still open and listed in [signoff/pending](signoff/pending): the size, which is more than twice the plan (the specification's Size section gives the reason), and register-level clock gating, which synthesis of the whole design hardly infers, so that the RTL carries explicit gates. The kit's density rules were not checked, and no metal fill is drawn.

The design is one flat level, so flat timing across a hierarchy does not apply, and the IR-drop limit is not shared out between levels.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make check

It runs the model's self-checks, the kit-grading test, sign-off's lock, design, bench, coverage and mutant checks, every bench run in the four-state simulator, the flow through scan stitching, the floorplan check, the scan shift simulation, equivalence of the stitched netlist with the RTL and the early sign-off, and ends with a count of passed and failed steps. It takes about 9 minutes on 15 cores.

Other targets: `make place_detail` (synthesis to detailed placement, with a picture), `make final gds` (routed layout and GDS), `make signoff` (a clean build, the whole sign-off and the project's own scripts on the final netlist), `make views` (GDS, LEF, timing views at the three library corners and the two aged ones, netlist, SPEF, constraints, pin order and power reports, described in the integration notes), `make views_compare` (the aged views against the block's own timing at the same corners), `make views_check` (every view read back by the tool that uses it, `VIEW_DIR=` another folder), `make power`, `make trunk_layers`, `make four_state`, `make scan_shift`, `make equiv`, `make early`. Every stage keeps a database and a DEF under `build/hdr_merge/`, and a stage is rerun only when the content of its inputs changes. `build/` may be a link to a folder outside the checkout.

## Tools

The project needs the sign-off command `signoff` (its checks are the project's sign-off), OpenROAD and OpenSTA, Verilator, KLayout, Python 3 and the IHP SG13G2 kit at `$PDK_ROOT`. Synthesis, placement and routing, simulation and equivalence use the tools listed, with their versions and the step each runs, in [tools/README.rst](tools/README.rst).

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface (ports, registers, transfers), design review record, integration notes |
| `model/` | bit-accurate reference model and the generator of `tests/cases/` |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and its run list |
| `constraints/` | timing constraints for the functional and scan-shift modes |
| `scripts/` | kit grading, floorplan, trunk-layer and scan checks, power, GDS merge, pin order, comparison and read-back of the views |
| `flow/` | layout scripts, one per stage, and their settings |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
