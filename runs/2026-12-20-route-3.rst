Route 3: row halos, trunk layers, and the first whole sign-off with the decks
============================================================================

Route-2 left two layout checks open. A decks run on an earlier build of the same flow had found Metal1 spacing markers and well and buried-layer markers along every SRAM edge, and four Metal1 touches there in LVS::

   M1.b 1,797   M1.e 648   NW.b1 654   NBL.d 167   NBL.c 26

The floorplan cut the rows flush with the macros, so rails, taps and fillers ran right up to the SRAMs' own well and Metal1 edge. The rows now stop 4 um from every macro (``row_cut_halo`` in the floorplan settings).

The trunk-layer check failed because the router's layer range for clock nets covers only nets that drive no clock pin, and it counts a clock gate's clock pin as one. So the nets into the root gates were routed on Metal2 and Metal3 like leaf nets. On the last build before the change the check read::

   87798.2 of 89992.6 um (97.6%) on Metal4 and Metal5, 1337.8 um below them outside pin access, 134.4 um at default width outside pin access
   TRUNK LAYERS FAIL: 63 of 234 trunk nets break the layer or rule limit

Two more causes showed in that report. The ``pix_clk`` port net ran 134 um along the die edge at default width, because the tree builder had put the root buffer 137 um south of the port, and ``hclk`` entered on Metal3. We now ask the router for the trunk layers on every net under the trunk rule, through a hook in the global and detailed route stages. The clock ports now enter on Metal5, and each root buffer is moved beside its port after the tree is built. Moving the root shifts every sink of that clock alike, so skew is unchanged.

Commit 71e8a2f was built from synthesis to GDS (3.4 minutes at 4 threads) and judged by the whole sign-off run, decks included, with ``--record``. Every check passed. DRC and LVS failed only on their pending rows, which nothing failed under any more, and those rows are now removed::

   FAIL  lvs          12 of 13 items passed, 1414 s
           fail pending/*: nothing fails under the pending row hdr_merge:lvs: remove the row
   FAIL  drc          3 of 4 items passed, 4145 s
           fail pending/*: nothing fails under the pending row hdr_merge:drc: remove the row
           note: density was not checked
   SIGNOFF FAIL hdr_merge (not signed off): 27 passed; failed: drc, lvs; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - route-2 (ff9daca)
     - route-3 (71e8a2f)
   * - DRC markers (kit deck with the extra rules)
     - not run
     - 0
   * - LVS
     - not run
     - clean
   * - trunk-layer check
     - fails, 84 of 268 nets
     - passes, 264 nets, 0 um below Metal4 or at default width outside pin access
   * - worst setup slack, func, ``slow_1p08V_125C_aged``
     - +0.695 ns
     - +0.706 ns
   * - worst hold slack
     - +0.073 ns (shift, ``fast_1p32V_m40C_aged``)
     - +0.054 ns (func, ``fast_1p32V_m40C_aged``)
   * - clock insertion delay / skew (slow, aged)
     - 1.81 / 0.246 ns
     - 1.91 / 0.154 ns
   * - static IR drop
     - 0.07%
     - 0.09%
   * - workload power (sign-off, typical)
     - 18.7 mW
     - 18.6 mW
   * - idle over full-load standard-cell power (``make power``)
     - 12.7%
     - 12.2% (2.356 against 19.368 mW)
   * - placed cells, utilization routed
     - 75,748, 55.29%
     - 76,233, 55.35%

Setup and hold per mode and corner, from the same run (TNS is 0 everywhere):

.. list-table::
   :header-rows: 1

   * - corner
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - ``slow_1p08V_125C``
     - +1.143
     - +0.371
     - +19.921
     - +0.429
   * - ``slow_1p08V_125C_aged``
     - +0.706
     - +0.305
     - +19.269
     - +0.391
   * - ``typ_1p20V_25C``
     - +3.744
     - +0.198
     - +23.594
     - +0.253
   * - ``fast_1p32V_m40C``
     - +4.061
     - +0.073
     - +25.652
     - +0.117
   * - ``fast_1p32V_m40C_aged``
     - +4.037
     - +0.054
     - +25.386
     - +0.089

The project's own scripts on this layout: the scan shift simulation passed through all eight chains of the final netlist, the four-state runs (``reset_pix``, ``reset_fabric``, ``ahb``) passed on the final netlist, ``make trunk_layers`` passed, and ``make power`` gave 12.2%. ``make views`` wrote the hand-off views.

Later commits change no layout input except the floorplan script, which now takes the frozen outline from its settings. Run again on the same netlist, it wrote the same floorplan DEF, so every later stage is unchanged. The bench and the solver case changed after this run, so its bench, coverage and mutant figures are those of 71e8a2f.

Not checked: the kit's density rules, since sign-off's ``density`` setting is off and no metal fill is drawn. Antennas were checked by the router on every net, the SRAM pins included, because the kit's SRAM views carry antenna figures. No stricter antenna deck was run.
