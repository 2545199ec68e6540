Fix 4: the fix stage on release 2.2's base
==========================================

The fix stage's base is now release 2.2's final database, held to the SHA-256 in the release-6 record (``BASE_RECORD`` in ``flow/fix.mk``). We ran the stage three times on the final layout of the second clean clone of run release-6, whose DEF and GDS are the release's byte for byte, each difference in a folder of its own and every layout step at four threads. The runs read the record's hash lines while the release run was still going; the record's text grew afterwards and its hash lines did not change. The base check read the record and passed::

   aa3003106b8df3b07d5518ea58852761c7e39d989f1326c57fb3304055b2c45f  hdr_merge.def
   902fbbc181bd63a10cad57279af25b45321590644caf97152c8ce170bfc928d3  hdr_merge.gds
   base equals the release in runs/2026-12-22-release-6.rst

Empty difference
----------------

``eco/rtl.patch`` holds no hunk, so ``make fix`` copied ``rtl/`` as it stands and synthesis gave the release's synthesized netlist again. The patch is empty, no spare was used and no net was routed, and the fix's DEF and GDS are the base's byte for byte (8 minutes 38 seconds)::

   build/hdr_merge/eco/reports/patch.rst: empty patch, no spare used, 0 nets rerouted

Test difference
---------------

``eco/tests/test_flag.patch`` adds ``STICKY[6]`` on ``hclk`` to a copy of ``rtl/`` only (``make fix ECO_DIFF=eco/tests/test_flag.patch FIX_STAGE=eco_test``). The patch derived is the one of runs fix-2 and fix-3, 8 gates and one flop. The layout step placed it on 14 spares in 5 banks (b26, b27, b29, b30, b31), the flop clocked from ``spare_b30_clkgate_0`` on ``clknet_leaf_6_hclk``. Three fix nets were over an electrical limit after the first route and one after the second, each taking a spare buffer, and the third round had none. No fix endpoint was short of hold, and the router ended with 0 violations and 0 antenna violations (8 minutes 35 seconds)::

   build/hdr_merge/eco_test/reports/patch.rst: 14 spares in 5 banks, 50 pins moved, 35 fix nets and 1 other nets rerouted
   Round 3, slow_1p08V_125C_aged: setup WNS 0.167 ns, hold WNS 0.297 ns
   Round 3, fast_1p32V_m40C_aged: setup WNS 3.022 ns, hold WNS 0.116 ns

The one other net whose wiring changed is ``_001983_``, on Metal2, Metal3 and Via2. The masks report gives 9 of 38 layers changed, all metal and via (area of difference in um2): Metal1 6.7, Via1 2.7, Metal2 107.6, Via2 4.5, Metal3 281.6, Via3 1.9, Metal4 159.5, Via4 1.8, Metal5 490.5.

Refused difference
------------------

``tests/faults/gains_late_clear_ignored.patch`` changes the next state of an existing register, which the stage cannot take on spares, and the patch step stopped with its error, as in fix-2 and fix-3::

   equivalence check: 20927 equal, 1 different, 0 undecided
   ERROR: register u_cfg.sticky[5] loads a new function: the patch would have to cut its own data or enable, which this script does not do

Not run here: sign-off of the test fix (it is the stage's test, not a release), so it has no DRC, LVS, timing at all five corners, power or bench, and its new flop is outside the scan chains. The fix stage has no sign-off configuration of its own.
