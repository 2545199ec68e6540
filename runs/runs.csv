run,date,commit,stage_reached,fit_lanes,synth_cells,placed_cells,utilization_pct,die_um,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,timing_basis
trial-1,2026-12-20,8d479d6 with FIT_LANES=2,place_detail,2,85120,95393,54.56,2953.92x1481.76,0.639,0.000,,,,slow_1p08V_125C_aged; placed wires; ideal clocks
trial-2,2026-12-20,1e9fff1,place_detail,1,65752,73676,54.45,2745.60x1375.92,0.667,0.000,,,,slow_1p08V_125C_aged; placed wires; ideal clocks
route-1,2026-12-20,75ee9a7,final (routed; decks not run),1,65744,76136,55.26,2745.60x1375.92,0.572,0.000,0.085,0,0 (router check),sign-off: 5 corners x 2 modes; extracted; propagated clocks
route-2,2026-12-20,ff9daca,final (routed; decks not run),1,65125,75748,55.29,2742.72x1375.92,0.695,0.000,0.073,0,0 (router check),sign-off: 5 corners x 2 modes; extracted; propagated clocks
route-3,2026-12-20,71e8a2f,final (routed; whole sign-off with decks),1,65125,76233,55.35,2742.72x1375.92,0.706,0.000,0.054,0,0 (DRC and LVS decks; 0 router markers),sign-off: 5 corners x 2 modes; extracted; propagated clocks
signoff-1,2026-12-21,229814b,make signoff from a clean checkout (SIGNOFF PASS),1,65125,76233,55.35,2742.72x1375.92,0.706,0.000,0.054,0,0 (DRC and LVS decks; 0 router markers),sign-off: 5 corners x 2 modes; extracted; propagated clocks
views-1,2026-12-21,229814b,make views with the aged views and their read-back on the route-3 layout,1,65125,76233,55.35,2742.72x1375.92,,,,,,OpenSTA at the two aged corners against sign-off's session
closure-1,2026-12-21,a7e9c15,make signoff from a clean checkout (SIGNOFF FAIL on record alone; figures recorded after),1,55322,65888,53.46,2742.72x1375.92,0.638,0.000,0.070,0,0 (DRC and LVS decks; 0 router markers),sign-off: 5 corners x 2 modes; extracted; propagated clocks
density-1,2026-12-21,a7e9c15,kit density deck on the GDS of the closure-1 layout (every metal under its minimum; no fill drawn),1,,,,2742.72x1375.92,,,,,,
release-1,2026-12-21,a93886b,make signoff from a clean checkout (SIGNOFF PASS) and signoff --release (SIGNOFF PASS),1,55322,65888,53.46,2742.72x1375.92,0.638,0.000,0.070,0,0 (DRC and LVS decks; 0 router markers),sign-off: 5 corners x 2 modes; extracted; propagated clocks
views-2,2026-12-21,d18aa57,make views twice and views_commit on the release-1 layout; views_compare; signoff --only rebuilt (PASS; FAIL on an altered copy),1,55322,65888,53.46,2742.72x1375.92,,,,,,OpenSTA: each view in a parent with sign-off's port driver and load against the block
repro-1,2026-12-21,aa3cb8e,four clean builds to GDS from two checkout paths; final DEF and GDS equal after zero GDS dates,1,55322,65888,53.46,2742.72x1375.92,,,,,,
spares-1,2026-12-21,c66db6d,spare banks; whole sign-off on the build (SIGNOFF PASS); record of moved figures; own scripts,1,55322,67834,54.19,2742.72x1375.92,0.674,0.000,0.072,0,0 (DRC and LVS decks; 0 router markers),sign-off: 5 corners x 2 modes; extracted; propagated clocks
release-2,2026-12-21,0af13e6,make signoff from a clean checkout (SIGNOFF PASS) and signoff --release (SIGNOFF PASS); second clean build gave the same DEF and GDS,1,55322,67834,54.19,2742.72x1375.92,0.674,0.000,0.072,0,0 (DRC and LVS decks; 0 router markers),sign-off: 5 corners x 2 modes; extracted; propagated clocks
fix-1,2026-12-21,2ae1a89,metal-only fix on release 1.1 (make fix); whole sign-off on the build (SIGNOFF PASS) with --record; own scripts; CI's clean clone gave the same DEF and GDS,1,55289,67834,54.19,2742.72x1375.92,0.674,0.000,0.072,0,0 (DRC and LVS decks; 0 router markers),sign-off: 5 corners x 2 modes; extracted; propagated clocks
release-3,2026-12-21,2bad7b4,make signoff from a clean checkout (SIGNOFF PASS) and signoff --release (SIGNOFF PASS); CI's clean clone gave the same base and fix DEF and GDS,1,55289,67834,54.19,2742.72x1375.92,0.674,0.000,0.072,0,0 (DRC and LVS decks; 0 router markers),sign-off: 5 corners x 2 modes; extracted; propagated clocks
outline-1,2026-12-21,398cd4c,route_detail and GDS (flow's own reports; outline derived at 53.00%),1,55297,67997,56.38,2694.24x1349.46,0.655,0.000,0.092,0,0 router markers,flow's two aged corners; global route estimates then router extraction
signoff-2,2026-12-21,398cd4c,whole sign-off of release 2.0's layout (SIGNOFF PASS) with --record; own scripts,1,55289,67997,56.38,2694.24x1349.46,0.629,0.000,0.071,0,0 (DRC and LVS decks; 0 router markers),sign-off: 5 corners x 2 modes; extracted; propagated clocks
release-4,2026-12-21,8d69f25,make signoff from a clean checkout (SIGNOFF PASS) and signoff --release (SIGNOFF PASS); a second clean clone gave the same DEF and GDS,1,55289,67997,56.38,2694.24x1349.46,0.629,0.000,0.071,0,0 (DRC and LVS decks; 0 router markers),sign-off: 5 corners x 2 modes; extracted; propagated clocks
fix-2,2026-12-21,8d69f25 with the release-4 record,fix stage on release 2.0's base: empty difference (empty patch; DEF and GDS equal the base) and test difference (8 gates and 1 flop on 13 spares; 9 masks); a changed next state refused,1,55289,67997,56.38,2694.24x1349.46,0.655,0.000,0.092,0,0 router markers,flow's two aged corners on the test fix; not signed off
speed-1,2026-12-21,8d69f25 (layout) with e0ea26e (limits at 8.00 ns),release 2.0 final layout timed at 8.00 ns by sign-off (timing group) and by path class; rtl/ synthesized at 8.00 ns (57442 cells; 53.73% in the frozen core),1,55289,67997,56.38,2694.24x1349.46,-0.071,-0.658,0.071,0,not run,sign-off: 5 corners x 2 modes; extracted; propagated clocks; pix_clk 8.00 ns
trace-1,2026-12-21,7c931f8 with the outline of releases 1.0 to 1.2,clock tree stage only: release 2.0's netlist and flow in 1.x's outline (10 levels; 2.174 to 2.481 ns at the tree stage),1,55297,,,2742.72x1375.92,,,,,not run,tree stage estimate; slow_1p08V_125C_aged
speed-2 a1,2026-12-21,7c931f8 with SRAM clock taps and Metal2 at 0.20,final (routed; decks not run); sign-off timing group,1,55297,,53.00,2694.24x1349.46,0.153,0.000,0.089,0,0 router violations,sign-off timing group: 5 corners x 2 modes; mean pix_clk arrival 2.424 ns
speed-2 a3,2026-12-21,a4 without the Metal4 and Metal5 change,global route (1 track over; not routed),1,55297,,53.00,2694.24x1349.46,0.178,0.000,0.064,1,not run,flow's estimate at global route; slow_1p08V_125C_aged
speed-2 a4,2026-12-21,ead87e1,final (routed; decks not run); sign-off timing group,1,55297,,53.00,2694.24x1349.46,0.124,0.000,0.062,0,0 router violations,sign-off timing group: 5 corners x 2 modes; mean pix_clk arrival 2.111 ns
signoff-3,2026-12-21,ead87e1,whole sign-off of release 2.1's layout at 8.00 ns (SIGNOFF PASS) with --record; own scripts and drop-in check,1,55289,67848,56.31,2694.24x1349.46,0.124,0.000,0.062,0,0 (DRC and LVS decks; 0 router markers),sign-off: 5 corners x 2 modes; extracted; propagated clocks; pix_clk 8.00 ns
grade-115,2026-12-21,ead87e1,release 2.1's final layout timed at 8.70 ns by sign-off's timing group (every slack item passed; period check fails against the 8.00 ns limit) and all bench runs on the final netlist at 8.70 ns,1,55289,67848,56.31,2694.24x1349.46,0.824,0.000,0.062,0,not run,sign-off timing group: 5 corners x 2 modes; pix_clk 8.70 ns
release-5,2026-12-21,bbc78cb,make signoff from a clean checkout (SIGNOFF PASS) and signoff --release (SIGNOFF PASS); a second clean clone gave the same DEF and GDS,1,55289,67848,56.31,2694.24x1349.46,0.124,0.000,0.062,0,0 (DRC and LVS decks; 0 router markers),sign-off: 5 corners x 2 modes; extracted; propagated clocks; pix_clk 8.00 ns
fix-3,2026-12-21,bbc78cb with the release-5 record,fix stage on release 2.1's base: empty difference (empty patch; DEF and GDS equal the base) and test difference (8 gates and 1 flop on 14 spares; 9 masks); a changed next state refused,1,55289,67848,56.31,2694.24x1349.46,0.165,0.000,0.116,0,0 router markers,flow's two aged corners on the test fix; not signed off
power-1,2026-12-22,e109310 (release 2.1's layout rebuilt with arrival reports as build p1),power breakdown of release 2.1 (make power_breakdown); sign-off power and IR on the full-load window with --record; DEF and GDS equal to release 2.1's,1,55289,67848,56.31,2694.24x1349.46,0.124,0.000,0.062,0,not run,sign-off figures of signoff-3; power at typ_1p20V_25C
mutants-1,2026-12-22,e109310 in a clean clone,sign-off mutant check alone four times: 8.00 ns (two output folders) and 8.70 ns (design description; limits too); 26 of 30 and 16 of 20 in each,1,,,,,,,,,,not a timing run
power-2,2026-12-22,e109310 with power recovery in the repair stage (build p2),final (routed; decks not run); make power,1,55289,,53.00,2694.24x1349.46,0.178,0.000,0.145,0,not run,flow's estimate at global route; slow_1p08V_125C_aged and fast_1p32V_m40C_aged
power-3 p5,2026-12-22,a477c06,final (routed; decks not run); make power; sign-off timing group,1,55289,,53.00,2694.24x1349.46,0.155,0.000,0.070,0,not run,sign-off timing group: 5 corners x 2 modes
power-4 t1,2026-12-22,a477c06 with sink clusters on sg13g2_buf_4,final (routed; decks not run); make power,1,55289,,53.00,2694.24x1349.46,0.113,0.000,0.149,0,not run,flow's estimate at global route
power-4 p6,2026-12-22,a477c06 with tree buffers sized down (one rule),global route (2 tracks over; not routed),1,55289,,53.00,2694.24x1349.46,0.163,0.000,0.147,2,not run,flow's estimate at global route
power-4 p7,2026-12-22,p6 with the AHB input buffers at their pins,final (routed; decks not run); make power; sign-off timing group,1,55289,,53.00,2694.24x1349.46,-0.084,-0.084,,0,not run,sign-off timing group (one lane path fails)
power-4 p8,2026-12-22,51cb864,final (routed; decks not run); make power; sign-off timing group,1,55289,,53.00,2694.24x1349.46,0.163,0.000,0.080,0,not run,sign-off timing group: 5 corners x 2 modes
power-4 p9,2026-12-22,51cb864 with 4 ps for pix_clk,global route (3 tracks over; not routed),1,55289,,53.00,2694.24x1349.46,0.162,0.000,0.147,3,not run,flow's estimate at global route
release-6,2026-12-22,84ab236 (tree of 68ce07e) in a clean clone; --release on 105f873,make views_commit and make signoff SIGNOFF_ARGS=--record (SIGNOFF PASS) and signoff --release; a second clean clone gave the same DEF and GDS,1,55289,68026,56.36,2694.24x1349.46,0.163,0.000,0.080,0,0 (DRC and LVS decks; 0 router markers),sign-off: 5 corners x 2 modes; extracted; propagated clocks; pix_clk 8.00 ns
grade-115-2,2026-12-22,51cb864 (build p8; DEF equal to release-6's),release 2.2's layout at 8.70 ns: sign-off's timing group (every slack item passed; period check fails against the 8.00 ns limit); all bench runs on the final netlist and make power at 8.70 ns,1,55289,68026,56.36,2694.24x1349.46,0.863,0.000,0.080,0,not run,sign-off timing group: 5 corners x 2 modes; pix_clk 8.70 ns
fix-4,2026-12-22,68ce07e with the release-6 record,fix stage on release 2.2's base: empty difference (DEF and GDS equal the base) and test difference (8 gates and 1 flop on 14 spares; 9 masks); a changed next state refused,1,55289,68026,56.36,2694.24x1349.46,0.167,0.000,0.116,0,0 router markers,flow's two aged corners on the test fix; not signed off
banks-1,2026-12-22,58e0a49 (RTL) and 724b073 (floorplan),mutant check twice on the banked line buffers (27/30 and 16/20 in both) and the ten-macro floorplan; trial at global route not finished,1,55592,,52.95,2684.16x1345.68,,,,,not run,RTL sign-off checks only; no layout timing
banks-2,2026-12-22,88723b6,first trial of 3.0 at global route with 2.2 rebuilt to the same stage: setup and hold above the floor but 26 tracks of overflow in the slot between the LG pair and u_fb_lg; power at global route 25.02 mW full load and 2.258 mW idle cells,1,55592,68886,52.95,2684.16x1345.68,0.298,0.000,0.147,26,not run,flow: both aged corners; global-route estimates; pix_clk 8.00 ns after the tree
banks-3,2026-12-22,3170d6a (DEF and GDS equal on 8280bab in a clean clone),second trial passed at global route (no overflow; setup +0.232 ns; hold +0.149 ns; 24.86 mW and 2.244 mW idle cells estimated) and went on as the first full pass: GDS; views; sign-off in full with its own output (every check passed but the record of 2.2 figures: power_mw 24.72 against 28.92); make power 24.95 mW and 2.263 mW idle,1,55582,69069,52.95,2684.16x1345.68,0.239,0.000,0.052,0,0 (DRC and LVS decks; 0 router markers),sign-off: 5 corners x 2 modes; extracted; propagated clocks; pix_clk 8.00 ns
banks-4,2026-12-22,658073d in a clean clone,first full pass with every input port buffer held: GDS; views; signoff run --record in full (SIGNOFF PASS; record of 3.0 written); make power 24.99 mW and 2.273 mW idle (idle target missed by 3 uW); views within 1.0 ps of the block,1,55582,69093,52.95,2684.16x1345.68,0.198,0.000,0.049,0,0 (DRC and LVS decks; 0 router markers),sign-off: 5 corners x 2 modes; extracted; propagated clocks; pix_clk 8.00 ns
power-5,2026-12-23,658073d rebuilt (DEF and GDS equal to banks-4's) with the bench of 6ddb367,make power on the banks-4 layout with idle over the whole blanking (solve included): idle 3.886 mW of cells and 19.4% of the 20.062 mW full load against 15% (not met); full load unchanged at 24.992 mW,1,55582,69093,52.95,2684.16x1345.68,,,,,not run,make power at typ_1p20V_25C; pix_clk 8.00 ns; no timing run
banks-5,2026-12-23,6b9e757 with the bench of 40a233a,first full pass with the four RTL fixes (the fitter holding the solver's state in a register): GDS; views; make power 24.93 mW full load and 3.883 mW idle cells; sign-off stopped after 17 passing checks; CI equivalence of the stitched netlist undecided after 900 s,1,55640,68733,52.99,2684.16x1345.68,0.333,0.000,0.149,0,not run,flow: final timing at both aged corners; pix_clk 8.00 ns
banks-6,2026-12-23,c74bcf1 (make signoff in clean clones of 822f7b0 and 87d177a; DEF and GDS equal),full pass with the four RTL fixes and the fit decision on the table-ready flag: GDS; views; signoff run --record in full (SIGNOFF PASS on 87d177a; the run on 822f7b0 failed only faults on two stale patches); own scripts pass; make power 24.98 mW and 3.889 mW idle cells (19.4% against 15%: not met),1,55414,68524,52.93,2684.16x1345.68,0.219,0.000,0.074,0,0 (DRC and LVS decks; 0 router markers),sign-off: 5 corners x 2 modes; extracted; propagated clocks; pix_clk 8.00 ns
