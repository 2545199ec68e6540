Fix 3: the fix stage on release 2.1's base
==========================================

The fix stage's base is now release 2.1's final database, held to the SHA-256 in the release-5 record (``BASE_RECORD`` in ``flow/fix.mk``). We ran the stage three times on the final layout of the build of run signoff-3, whose DEF and GDS are the release's byte for byte, each difference in a folder of its own and every layout step at four threads. The base check read the record and passed::

   02ea9659b9943780cbbd5dd7ba7bce93ad9883e9e547a21215292f1fabdab3b8  hdr_merge.def
   aee0caa833070bbf118a151ad1ae44e883c7e1a5a94a9dcdd21668e72737f47a  hdr_merge.gds
   base equals the release in runs/2026-12-21-release-5.rst

The runs read the record's hash lines while the release run was still going. The record's text grew afterwards, and its hash lines did not change.

Empty difference
----------------

``eco/rtl.patch`` holds no hunk, so ``make fix`` copied ``rtl/`` as it stands, and synthesis gave the release's synthesized netlist again, byte for byte. The patch is empty, no spare was used and no net was routed, and the fix's DEF, GDS, netlist and SPEF are the base's byte for byte (8 minutes 20 seconds)::

   equivalence check: 20928 equal, 0 different, 0 undecided
   no changed point: the patch is empty
   self-check equivalence check: 20928 of 20928 points proved equal
   Empty patch: no spare used and no net routed
   0 of 38 layers differ, 0 of them outside the metal of the fix: no mask changed

Test difference
---------------

``eco/tests/test_flag.patch`` adds ``STICKY[6]`` on ``hclk`` (set by a transfer refused with ERROR), to a copy of ``rtl/`` only. The patch is the one that run fix-2 derived on release 2.0, 8 gates and one flop, with the cuts on this base's nets::

   register  u_regs.refused_flag (new)
   output    hrdata[6] (changed)
   f1   u_regs.refused_flag      d=eco_n_3 q=eco_q_1 reset=None clock=hclk enable=1
   net17149 now driven by eco_n_8; rebuffer15791/Y moves to eco_old_1

The layout step placed it on 14 spares in 5 banks (b26, b27, b29, b30, b31), with the flop's clock gate on ``clknet_leaf_6_hclk``. After the first route three fix nets were over an electrical limit and after the second one, and each took a spare buffer, two of them on ``net17149``. The third round had none, no fix endpoint was short of the routed hold margin, and the router ended with 0 violations and 0 antenna violations (9 minutes 28 seconds). It routed the 35 nets of the fix again (14 new and 21 base nets) and changed the wiring of two other nets on Metal2, Metal3 and Via2 (``_001737_``, ``net1248``). The masks report gives 9 of 38 layers changed, all metal and via::

   Metal1 22.7 um2, Via1 2.8, Metal2 96.4, Via2 5.4, Metal3 370.9, Via3 2.1, Metal4 178.8, Via4 1.3, Metal5 398.3

The flow's own timing at its two corners did not move: setup +0.165 and +3.027 ns, hold +0.288 and +0.116 ns at ``slow_1p08V_125C_aged`` and ``fast_1p32V_m40C_aged``, before and after the fix.

Refused difference
------------------

``tests/faults/gains_late_clear_ignored.patch`` changes the next state of an existing register, which the stage cannot take on spares, and the patch step stopped with its error, as in fix-2::

   equivalence check: 20927 equal, 1 different, 0 undecided
   ERROR: register u_cfg.sticky[5] loads a new function: the patch would have to cut its own data or enable, which this script does not do

Not run here: sign-off of the test fix (it is the stage's test, not a release), so it has no DRC, LVS, timing at all five corners, power or bench, and its new flop is outside the scan chains. The fix stage has no sign-off configuration of its own, and a real fix on 2.1 would add one with a ``[frozen]`` table, as release 1.2 did.
