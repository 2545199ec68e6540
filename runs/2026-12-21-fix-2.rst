Fix 2: the fix stage on release 2.0's base, with an empty, a test and a refused difference
==========================================================================================

We ran the metal-only fix stage three times on release 2.0's final layout, in the build of run signoff-2, from the tree of the release commit 8d69f25 with the release-4 record added, each difference in a folder of its own and every layout step at four threads. The base check read the release-4 record and passed::

   770d26ffad45a75deb0855a0fd8a746b06fa472f18a74e9e5018807ccb80238c  hdr_merge.def
   4cb1237f674f000f9a8a8f547910e8af7c42197c94fc2cb6a875bb9a81f6c0c1  hdr_merge.gds
   base equals release 2.0

The stage had been tried first in a copy of the same build against a stand-in record with the same two hashes, which is where the changes for an empty patch below were found. The runs recorded here are the ones against the release record, and they gave the same patches, layouts and hashes as those first tries.

Empty difference
----------------

``eco/rtl.patch`` is the difference of record for the next fix and holds no hunk yet, so ``make fix`` copied ``rtl/`` as it stands. Synthesis gave the release's synthesized netlist again, byte for byte. The patch script used to push an empty network through the mapping step, where six of the eight mapping scripts failed on it, and the layout step would have opened a routing session and run the detailed router with nothing to route. The script now writes the empty patch at once and still runs its self-check, and the layout step opens no session when the patch is empty. The timer also stops on an empty pin list, as a small netlist showed, and the report of the fix's own paths would have given it one, so that report is now left out when there is nothing to report on::

   equivalence check: 20928 equal, 0 different, 0 undecided
   no changed point: the patch is empty
   self-check equivalence check: 20928 of 20928 points proved equal
   Patch from scripts/eco_patch.py: 0 gates, 0 flops, 0 drives
   Empty patch: no spare used and no net routed
   0 of 38 layers differ, 0 of them outside the metal of the fix: no mask changed

The fix's DEF, GDS, netlist and SPEF are the base's, byte for byte, and so are its setup and hold reports. The patch report says so, and the masks report says that no layer differs.

Test difference
---------------

``eco/tests/test_flag.patch`` adds ``STICKY[6]``, a register in the AHB register file that is set by a transfer refused with ERROR and cleared by ``hresetn`` (synchronously, as every flop that reaches ``hrdata``) and by an update with ``UPDATE[1]``. The bit reads 0 in release 2.0. It is applied to a copy of ``rtl/`` only. The proof found the change on ``hrdata[6]``, which random simulation missed behind the address decode, and the patch is 8 gates and one flop::

   register  u_regs.refused_flag (new)
   output    hrdata[6] (changed)
   hrdata[6]: new = old or patch term, 10 operands covered by the old function
   f1   u_regs.refused_flag      d=eco_n_3 q=eco_q_1 reset=None clock=hclk enable=1
   net17815 now driven by eco_n_8; rebuffer17831/X moves to eco_old_1
   self-check equivalence check: 20931 of 20931 points proved equal

The layout step placed the patch on 10 spares, with the flop's clock gate on ``clknet_leaf_6_hclk`` 62 um away, which had a free load. After the first route three fix nets were over an electrical limit, and each took a spare buffer halfway between its driver and loads. The second round had none, and no fix endpoint was short of the routed hold margin.

.. list-table::
   :header-rows: 1

   * - bank
     - spares used
   * - b26
     - 1 buffer (drive on ``_011362_``)
   * - b27
     - 1 buffer (drive on ``net17815``)
   * - b29
     - inverter, OAI21
   * - b30
     - flop, clock gate, AOI21, 2 NAND2, NOR2
   * - b31
     - AND2, NAND2, buffer (drive on ``_001720_``)

That makes 13 spares in 5 banks and 47 pins moved. The router routed the 35 nets of the fix again (13 new nets and 22 base nets, 12 of them spare ties) and moved no other net. It ended both rounds with 0 violations, after 3 and 1 on the way, and 0 antenna violations. The masks report gives 9 of 38 layers changed, all metal and via::

   Metal1 34.7 um2, Via1 2.4, Metal2 121.8, Via2 5.1, Metal3 258.5, Via3 1.6, Metal4 146.5, Via4 1.3, Metal5 473.8

The timing figures are the flow's own at its two corners, from the final stage's report and the fix's. Hold at the slow corner gained 1 ps, and the rest did not move. TNS is 0 everywhere.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - test fix
   * - setup WNS, ``slow_1p08V_125C_aged``
     - +0.655 ns
     - +0.655 ns
   * - hold WNS, ``slow_1p08V_125C_aged``
     - +0.298 ns
     - +0.299 ns
   * - setup WNS, ``fast_1p32V_m40C_aged``
     - +3.754 ns
     - +3.754 ns
   * - hold WNS, ``fast_1p32V_m40C_aged``
     - +0.092 ns
     - +0.092 ns
   * - router and antenna violations
     - 0 and 0
     - 0 and 0
   * - cells
     - 67,997
     - 67,997

On the fix's own paths, the new flop's D pin has +0.15 ns of hold at the fast corner, and ``hrdata[6]`` +3.63 ns of setup at the slow one. The extra clock gate on ``clknet_leaf_6_hclk`` made ``hclk``'s reported setup skew 1.10 ns in place of 1.06 at the slow corner. The fix's DEF and GDS::

   fb0954cc71806f40ea1ce892855169729e99d0880c7faab27bd474f265fef07e  eco_test/hdr_merge.def
   22f3b6d16d1ce90b21fabf0e827ee2c0839299e45585508ab1381238a3e933a6  eco_test/hdr_merge.gds

Refused difference
------------------

We ran ``make patch`` with ``tests/faults/gains_late_clear_ignored.patch`` as the difference. That fault keeps ``STICKY[5]`` over an update with ``UPDATE[1]``, which changes the next state of an existing register. The patch script stopped, as it should, and wrote no patch::

   equivalence check: 20927 equal, 1 different, 0 undecided
   ERROR: register u_cfg.sticky[5] loads a new function: the patch would have to cut its own data or enable, which this script does not do
   ERROR: 1 difference that a patch cannot take

Runtimes
--------

``make fix`` took 8 minutes for the empty difference and 8 minutes for the test difference, about seven of them in the masks comparison each time, and ``make patch`` took 52 s for the refused one, its synthesis included. In the first tries the copy and synthesis took 24 to 31 s, the patch script 47 s for the empty and 68 s for the test difference, and the layout step 11 s and 31 s.

Not checked
-----------

Sign-off was not run on either fix, so DRC and LVS with the kit's decks, sign-off's timing at all corners and modes, and sign-off's equivalence check of the fix's routed netlist are open for the test fix. Power was not measured. The new flop and its clock gate are outside the scan chains. The test difference has no bench run, since it never reaches ``rtl/``. Which limit the three buffered nets broke is not kept, because the next round writes its electrical report over the first.
