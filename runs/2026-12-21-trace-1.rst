Trace 1: why release 2.0's pixel clock tree is shorter than release 1.2's
=========================================================================

Release 2.0's ``pix_clk`` arrives at its registers 0.47 ns earlier than release 1.2's at the aged slow corner (2.080 against 2.553 ns mean), with the same RTL and the same flow scripts, and the cause was left open at 2.0's release. The 125 MHz grade reshapes the tree, so we traced it first.

The tree builder's own reports at the clock tree stage (``slow_1p08V_125C_aged``, placed wires) give the depth and latency, and a walk of each stage's netlist from the ``pix_clk`` port gives the number of tree buffers in front of each unit's root clock gate:

.. list-table::
   :header-rows: 1

   * - build
     - outline (um)
     - levels (path depth)
     - latency (ns)
     - buffers before the root gates
   * - release 1.2 (1.1's base layout)
     - 2742.72 x 1375.92
     - 12 (9 to 12)
     - 2.223 to 2.532
     - 4 to 6
   * - release 2.0
     - 2694.24 x 1349.46
     - 9 (7 to 9)
     - 1.902 to 2.220
     - 2 to 4
   * - trace-1: 2.0's netlist and flow in 1.x's outline
     - 2742.72 x 1375.92
     - 10 (8 to 10)
     - 2.174 to 2.481
     - 3 to 5
   * - 2.0's netlist and flow at 8.00 ns (run speed-2's first build)
     - 2694.24 x 1349.46
     - 10 (8 to 10)
     - 1.948 to 2.283
     - 3 to 5

Run trace-1 is release 2.0's flow (commit 7c931f8) with one setting changed, the frozen outline set back to releases 1.0 to 1.2's. The netlist is 2.0's, byte for byte. Its tree starts 0.27 ns later than 2.0's and ends 0.26 ns later, which is most of the 0.32 ns between 1.2's and 2.0's latency in the builder's reports. So the outline sets the latency: with the larger outline the units, and so their root gates, are placed further from the west edge, and the builder put one more buffer level in front of the root gates. Which of the builder's steps chose that level was not traced further. The rest (one more level in 1.2) comes with 1.1's netlist and placement, which were not rebuilt.

The depth itself is not stable from one placement to the next. In 2.0's outline the builder took 2 to 4 buffers before the root gates in 2.0 and 3 to 5 at 8.00 ns, for a latency only 0.05 ns higher, because the deeper trunk leaves less to balance below the gates. For the same reason the builder's "families" note (it keeps the tree to one family of buffers, which it says adds about 10% latency) appears in 1.2, in trace-1 and at 8.00 ns, but not in 2.0, and it did not go with a longer tree at 8.00 ns. The figure that the top level sees is the mean arrival, which the drop-in check holds to release 2.0's within 50 ps at each corner.

Not run here: sign-off of the trace-1 layout. It was taken to the clock tree stage only.
