Integration notes
=================

These notes are for the team that places ``hdr_merge`` on the logic die. The behaviour at the ports and registers is in the interface document, and the reasons behind the numbers below are in the specification.

Release 3.0
-----------

Release 3.0 is a base-layer revision and a new integration, not a drop-in for release 2.2. Each line buffer is now a pair of 256 x 48 macros, so the block holds ten SRAMs:

- ``u_lb_hg.u_bank_0``, ``u_lb_hg.u_bank_1``, ``u_lb_lg.u_bank_0`` and ``u_lb_lg.u_bank_1``, single-port 256 x 48
- ``u_fb_lg`` and ``u_fb_ov``, single-port 512 x 64
- ``u_wb_0`` and ``u_wb_1``, two-port 512 x 32
- ``u_rt_0`` and ``u_rt_1``, single-port 256 x 32

The die is 2684.16 x 1345.68 um (core 2664.00 x 1323.00 um, with the same 10.08 um and 11.34 um margins), where release 2.2's is 2694.24 x 1349.46 um. The origin stays at the south-west corner, so the north edge comes down by 3.78 um and the east edge moves 10.08 um west. The pins keep their names, edges, layers and order, but they move along their edges. In release 3.0's floorplan the readout bus spreads between the two line-buffer pairs over x 646.9 to 1132.8 um, the merged output between the weight buffers over x 995.6 to 1481.8 um, and the west pins below ``u_lb_hg.u_bank_1`` over y 51.3 to 889.9 um. The committed pin order file of release 3.0's first full pass will give every pin's place. Clock arrivals and port budgets are given anew for release 3.0, and until its figures replace them the table of arrivals under Clocks is release 2.2's, as are the other measured figures in these notes.

Release 3.0's layout (run banks-6) gives these mean clock arrivals at the registers, in sign-off's figures, which a top level balances to in place of 2.2's. ``pix_clk`` arrives about 0.34 ns later than in 2.2 at the aged slow corner.

.. list-table::
   :header-rows: 1

   * - corner
     - ``pix_clk`` (ns)
     - ``hclk`` (ns)
   * - ``slow_1p08V_125C``
     - 2.395
     - 1.347
   * - ``slow_1p08V_125C_aged``
     - 2.464
     - 1.386
   * - ``typ_1p20V_25C``
     - 1.505
     - 0.866
   * - ``fast_1p32V_m40C``
     - 0.996
     - 0.594
   * - ``fast_1p32V_m40C_aged``
     - 1.022
     - 0.609

Every switching input of release 3.0 drives a buffer (or a hold delay cell) within 20 um of its pin. ``make views_compare`` on the views of run banks-6 finds every port group at every corner at most 1.1 ps optimistic (``rd_eol`` setup at ``slow_1p08V_125C``), and the AHB inputs up to 14.4 ps pessimistic (``hwdata[10]`` hold at ``slow_1p08V_125C``), so the 18 ps that 2.2's notes ask a top level to add on those inputs is not needed for 3.0.

The drop-in check against releases 2.0 and 2.1 applies to release 2.2 only and stays at 2.2's commit (1930b57, tag v2.2). A metal-only fix of release 2.2 is made from that commit too, with 2.2's own fix stage.

Placement on the die
--------------------

The block is a 2:1 rectangle that sits under the column readout. The readout bus (``rd_*``) enters on the north edge, the merged output (``px_*``) leaves on the south edge toward the output formatter, and the AHB-Lite port, both clocks, both resets and the test ports enter on the west. Pins are on Metal4 on the north and south edges and on Metal3 on the west edge, spread in bus order, except ``pix_clk`` and ``hclk``, which enter on Metal5 so that the clock trunk starts at the pin. Signals use Metal1 to Metal5 inside the block, and TopMetal1 and TopMetal2 carry the power grid, with the block's supply pins on TopMetal2. The top level should route over the block on TopMetal1 and TopMetal2 only where it leaves the grid's straps free.

Release 2.0 has a new outline, a die of 2694.24 x 1349.46 um (core 2674.08 x 1326.78 um, 10.08 um and 11.34 um margins), where releases 1.0 to 1.2 had 2742.72 x 1375.92 um. The origin stays at the south-west corner, so the north edge comes down by 26.46 um and the east edge moves 48.48 um west. The pins keep their edges, layers and order, but the north and south buses spread over a shorter span between the macros, and the west pins over a shorter span below ``u_lb_hg``. The table gives each edge's span of pin centres and how far the pins moved along the edge from release 1.x. The first pin of each edge stays within 0.48 um of where it was, and the shift grows along the edge to the last pin. The committed pin order file gives every pin's new place.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - span in release 2.0 (um)
     - span in release 1.x (um)
     - shift along the edge
   * - north (``rd_*``), y = 1348.96
     - 55
     - x 840.00 to 1387.68
     - x 840.48 to 1436.16 (y = 1375.42)
     - 0.48 to 48.48 um west
   * - south (``px_*``), y = 0.50
     - 85
     - x 936.96 to 1488.48
     - x 937.44 to 1536.96
     - 0.48 to 48.48 um west
   * - west, x = 0.50
     - 116
     - y 55.44 to 999.60
     - y 55.44 to 1026.06
     - 0 to 26.46 um south (``pix_clk`` at y 457.80, was 469.14; ``hclk`` at 211.26, was 215.88)

Clocks
------

``pix_clk`` (8.00 ns from release 2.1, 8.70 ns before) and ``hclk`` (20.0 ns) are asynchronous, and every path between them goes through a synchronizer or is held data released by a synchronized handshake. The block's SDC bounds these paths to the shorter period. Each clock enters on Metal5 at the west edge, runs east on a Metal4 and Metal5 trunk to the root clock gates, and has leaf trees below them. The table gives the mean clock arrival at the block's registers, which the port budgets count from, so the top level balances its own registers at the block's ports to these figures. Skew is the spread of arrivals at the registers that face the ports (readout and output registers on ``pix_clk``, the AHB front end on ``hclk``).

.. list-table::
   :header-rows: 1

   * - corner
     - ``pix_clk`` mean arrival (2.1, 2.0)
     - ``pix_clk`` port skew
     - ``hclk`` mean arrival (2.1, 2.0)
     - ``hclk`` port skew
   * - ``slow_1p08V_125C``
     - 2.071 ns (2.053, 2.023)
     - 0.134 ns
     - 1.187 ns (1.188, 1.188)
     - 0.123 ns
   * - ``slow_1p08V_125C_aged``
     - 2.129 ns (2.111, 2.080)
     - 0.138 ns
     - 1.221 ns (1.223, 1.223)
     - 0.127 ns
   * - ``typ_1p20V_25C``
     - 1.335 ns (1.323, 1.300)
     - 0.098 ns
     - 0.759 ns (0.761, 0.761)
     - 0.086 ns
   * - ``fast_1p32V_m40C``
     - 0.904 ns (0.896, 0.877)
     - 0.083 ns
     - 0.517 ns (0.519, 0.519)
     - 0.061 ns
   * - ``fast_1p32V_m40C_aged``
     - 0.927 ns (0.919, 0.899)
     - 0.083 ns
     - 0.531 ns (0.533, 0.533)
     - 0.062 ns

The figures come from the layout of release 2.2 (run release-6), with releases 2.1's and 2.0's in brackets (``hclk`` arrived alike in both). Release 2.2 is a drop-in for 2.1 and 2.0: the pins, outline, scan ports and macro arrangement are theirs, and ``make dropin_check`` holds them and each clock's mean arrival at every corner to both releases, within 50 ps for the arrivals. ``pix_clk`` arrives 8 to 18 ps later than in 2.1 and 27 to 48 ps later than in 2.0, and ``hclk`` up to 2 ps earlier than in both, so a top level balanced to either release needs no change for them. At ``slow_1p08V_125C`` and ``slow_1p08V_125C_aged``, ``pix_clk`` is 47 and 48 ps after 2.0's mean in the drop-in check's own figures, which leaves the tree no room for a later change against a top level still balanced to 2.0. The netlist and the placement are 2.1's and 2.0's. What changed is the clock tree's cells: each SRAM's clock gate sits at its tap point with the tap buffer (``sram_clock_tap_N``) behind it, so the macros are still clocked 0.33 to 0.73 ns ahead of the registers that capture their read data, and 29 tree buffers are one size smaller than the tree builder made them (the specification's clocking section). The SRAMs are inside the block and their clock does not reach a port. Over all registers sign-off's clock check gives a largest skew of 0.314 ns (0.238 ns in 2.1, 0.212 ns in 2.0) and a largest slew at a register clock pin of 141 ps (136 ps in 2.1, at ``typ_1p20V_25C``).

Release 2.0 had a tree 0.47 ns earlier at the slow corners than release 1.2 (2.553 ns at ``slow_1p08V_125C_aged``). The depth follows the placement, and in 1.x's outline the same netlist and flow give a tree about 0.27 ns later (run trace-1). A top level balanced to release 1.x must be balanced again.

Besides the clock arrivals, the top level sees these changes from release 2.1. Sign-off's power and static IR drop are now those of the full-load window, and the chip's share of the IR-drop limit follows from that (see Power grid and IR drop). The power falls slightly, to 19.8 mW of standard cells and 29.1 mW in all at full load and 2.29 mW in idle at the typical corner (``make power``; 20.1, 29.3 and 2.60 mW in 2.1). The LEF keeps every pin's shape and layer, but the antenna figures of some pins differ, since the routing inside changed. Against release 2.0, release 2.1 had brought the timing views and the views' SDC at 8.00 ns, and the shorter budgets at ``rd_*`` and ``px_*`` that the port timing table gives.

Resets
------

``pix_rst_n`` may be asserted at any time, with no relation to ``pix_clk``, and is released inside the block through a two-flop synchronizer. A pixel reset alone clears the pixel pipeline, the fitter, the solver and both table valid flags, takes the output idle at once and discards beats until the configuration has been reloaded from the registers and the next ``rd_sof`` arrives. The register interface keeps working through it, and an update that was in flight completes as the reload.

``hresetn`` may be asserted at any time and must be released synchronously to ``hclk``, as AMBA 3 AHB-Lite allows (Clock and reset), with ``hclk`` running while it is low. It must stay low for at least two ``hclk`` cycles, because the block's AHB front end takes it as a synchronous reset and the delay chain of the configuration clear has no reset of its own. ``hreadyout`` is high and ``hresp`` low from the assertion on. A fabric reset alone returns the registers to their reset values three ``hclk`` edges after the first edge that samples it, holds transfers with wait states for three cycles after it ends, and leaves the pixel side merging on the configuration it already holds.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers, so the top level must balance its own registers to that latency.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``rd_*``
     - arrive at most 3.5 ns after ``pix_clk``, hold 0 ns, which leaves the block 4.24 ns at 8.00 ns after uncertainty (4.94 ns at 8.70 ns)
   * - ``px_*``
     - required at most 3.9 ns before the next ``pix_clk`` edge, which leaves the block 3.84 ns at 8.00 ns (4.54 ns at 8.70 ns)
   * - AHB-Lite inputs and outputs
     - 10 ns of the 20 ns ``hclk`` period on each side, not moved by the pixel clock
   * - ``scan_in``, ``scan_out``
     - 25% of the period in every mode, 2.0 ns of the 8.00 ns ``pix_clk`` in functional mode

Inputs are characterized with a ``sg13g2_buf_4`` driver and outputs with a 20 fF load. Every readout input and merged output is registered at the port with no logic between pin and flop.

Readout timing rules
--------------------

The readout must follow the order HG, LG, OV within each row and mark frames with ``rd_sof`` and ``rd_eof``. A frame without ``rd_eof`` is merged but not fitted, starts no solve, and keeps a configuration update waiting until a later frame ends properly. The first OV beat of a row must come at least 6 cycles after the last OV beat of the row before, or after the ``rd_sof`` beat, which HG and LG reads of 3 beats or more each give. From release 1.2 a row that comes too early for its gains to be fetched sets ``STICKY[5]`` (``GAINS_LATE``), and its first zone is merged with the gains fetched before. The bit reads 0 on readout that keeps the rule, and software that polls ``STICKY`` can discard a frame that set it. The specification's Ratio fetch section gives the exact timing (the hardware itself needs 5 cycles). After ``rd_eof`` the ratio solver needs about 8,700 cycles, and a frame that starts earlier is merged on the old table and not fitted.

Scan
----

Every flop of the logic is a scan flop in one of eight chains, stitched by location after placement, 6,247 in release 2.0. Releases 2.1 and 2.2 have 2.0's placement, and their chains are 2.0's, flop for flop. The ten flops of the late-gain flag, which release 1.2 made on spares outside the chains, are logic flops in 2.0 and are scanned like the rest. The 138 spare flops (``spare_*``) are outside the chains and are not scanned (see Spare cells below). Scan shift runs at 25 MHz (40 ns on both clocks) with ``scan_en`` and ``test_mode`` both high, and the functional mode holds both low. Chains 0 to 6 hold ``pix_clk`` flops and chain 7 ``hclk`` flops, so the tester clocks each chain on its own clock and no chain needs a lockup latch. ``test_mode`` bypasses the ``pix_rst_n`` synchronizer with the port and the configuration clear's delay chain with ``hresetn``, so shifting those flops resets nothing, and it holds every SRAM clock gate shut. Every other clock gate opens on ``scan_en``. The ten SRAMs are outside the chains and stay still during shift. The chain lengths in the table are those of release 2.0 (run signoff-2), which releases 2.1 and 2.2 keep. Every chain is one or two flops longer than in release 1.x (812 and 813 on ``pix_clk``, 552 on ``hclk``), since the stitching starts again from the new placement and takes in the ten new flops. Release 3.0's layout has 6,252 flops in the chains, six chains of 814, one of 815 and one of 553 (run banks-6).

.. list-table::
   :header-rows: 1

   * - chain
     - input
     - output
     - clock
     - flops
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``pix_clk``
     - 813
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``pix_clk``
     - 813
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``pix_clk``
     - 814
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``pix_clk``
     - 813
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``pix_clk``
     - 814
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``pix_clk``
     - 813
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``pix_clk``
     - 814
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``hclk``
     - 553

Spare cells
-----------

The block holds 70 banks of spare cells for metal-only fixes in release 3.0's layout (69 in release 2.2), 1,960 cells in all, placed as the specification's section Spare cells plans them. Every bank has the same 28 cells (inverters, buffers, two-input gates, a mux, AOI and OAI, two reset flops, a clock gate, a clock buffer, two unconnected antenna diodes and seven ties), named ``spare_bNN_KIND_N``. Every register of the logic lay within 150 um of a bank when the banks were placed (147.5 um at worst), and in the routed layout, after detailed placement and repair had moved registers, the worst is 164.2 um (run banks-6). The map below gives each bank's place (the mean of its cells' places, from the core's origin), and the clock net that a fix in that bank would take for its spare flops: the nearest net with a free load below the clock root that has the most registers within 150 um, and the nearest on each ungated tree. A net marked "to split" is full, and a fix splits it with the bank's clock buffer. ``make spare_map`` rebuilds the table from the routed layout and lists every root for every bank in ``build/hdr_merge/spare_map/spare_leaves.rpt``.

.. include:: spare_map.rst

Release 2.0 uses no spare. The late-gain flag that release 1.2 made on 37 spares of release 1.1 is part of 2.0's logic, placed, scanned and clocked by the tree like every other register, and every bank holds its full stock.

A fix is asked for as a change to the RTL, with the failing test, report or review finding that shows the need, and with the signals and registers it touches. It is made on the database of the release that went to masks. ``make fix`` rebuilds the release (2.2 from release 2.2 on) from the tree and holds its DEF and GDS to the SHA-256 in the release record before it patches anything. The change stands in ``eco/rtl.patch`` and is applied to a copy of ``rtl/``, which the release's script synthesizes. ``scripts/eco_patch.py`` takes the fan-in cones of the new registers and of the outputs that changed, cuts them where they meet nets of the released netlist and maps them onto the spare masters, and ``flow/eco.tcl`` gives each cell the nearest free spare, clocks new flops from spare clock gates and routes the changed nets again. A change to the next state of an existing register cannot be made this way, and the patch step stops on it. ``make masks`` then lists the masks that the fix changes.

Masks to make
~~~~~~~~~~~~~

Release 2.0 is a base-layer revision with a new outline, so every mask is new. Release 2.1 has 2.0's placement but its own clock taps and routing, so its base layers differ from 2.0's too and it is a mask set of its own. Release 2.2 moves the SRAM clock gates and resizes tree buffers, so its base layers differ from 2.1's and it is a mask set of its own as well. A metal-only order on 2.2 reuses every layer below Metal1 and the masks that ``make masks`` reports as unchanged. Release 3.0 has new macros and a new outline, so every mask is new again.

Power grid and IR drop
----------------------

The block's supply pins are TopMetal2 straps, 17 for ``VDD`` and 18 for ``VSS`` on release 2.0's shorter core (18 and 18 before), and the grid inside runs TopMetal2 and TopMetal1 straps down to the Metal1 rails, with Metal5 straps over each SRAM's Metal4 supply pins. Sign-off reads the static drop from those pins to the worst cell at full load, over the workload's full-load window (from the first frame's start to the end of its last beat), with ideal supplies at the pins: 0.078% (0.937 mV at 1.20 V) on ``VDD`` and 0.063% (0.759 mV) on ``VSS`` at 29.1 mW in all (run release-6; release 2.1 read 0.080% and 0.963 mV on the same window, run power-1). Releases 2.0 and 2.1 gave the chip's grid 2.9% (34.8 mV) of the 3% per rail at the block's pins, from a drop of 0.101% (1.21 mV, 2.1) that sign-off had averaged over the whole workload run. That average was higher than the full-load figure, not lower, because its worst point lies by the ratio solver, which runs after the frame and so outside the full-load window. A frame may start while the solver still runs, which no bench run measures, so the chip's share stays at 2.9% (34.8 mV) for release 2.2, although the full-load figure alone would allow 2.92% (35.06 mV). The drops of the block and the chip add.

Metal fill and density
----------------------

No metal fill is drawn in the block, only filler cells in the rows, so the kit's density rules are met on the chip after its own fill. The kit's density deck, run on the block's GDS alone (run density-1, on the layout of run closure-1), gives the densities below. Every layer is under its maximum, GatPoly meets its minimum, and every other layer needs the chip's fill to reach its minimum.

.. list-table::
   :header-rows: 1

   * - layer
     - block density
     - kit's window
   * - Activ
     - 33.0%
     - 35% to 55%
   * - GatPoly
     - 24.5%
     - at least 15%
   * - Metal1
     - 26.1%
     - 35% to 60%
   * - Metal2
     - 14.9%
     - 35% to 60%
   * - Metal3
     - 17.7%
     - 35% to 60%
   * - Metal4
     - 16.4%
     - 35% to 60%
   * - Metal5
     - 7.4%
     - 35% to 60%
   * - TopMetal1
     - 5.7%
     - 25% to 70%
   * - TopMetal2
     - 5.7%
     - 25% to 70%

The chip's fill may go anywhere inside the block at the kit's fill spacing from the block's own shapes, on Metal1 to Metal5 and on both top metals between the supply straps. Over the ten SRAMs, Metal1 to Metal4 are left to the macros and take no fill.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/hdr_merge/views/``, and ``make views_check`` reads each of them back once: the timer reads every Liberty under a top built from the LEF pins and both SDC files with the netlist and SPEF, OpenROAD reads the LEF, KLayout opens the GDS and finds the top cell and the four SRAM cells, and the pin order file is matched against the LEF's pins. The power reports are not read by any tool, and no parent floorplan has been built with the views.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - written from
     - committed
   * - ``hdr_merge.gds``
     - layout, with the cell and SRAM layouts merged in
     - the routed DEF and the kit's cell and SRAM GDS
     - no
   * - ``hdr_merge.lef``
     - abstract with pins, antenna figures and obstructions
     - the final database
     - yes
   * - ``hdr_merge_CORNER.lib``
     - timing view in the func mode at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
     - the final database, its SPEF and the func constraints, with that corner's graded libraries alone
     - yes
   * - ``hdr_merge_slow_1p08V_125C_aged.lib``, ``hdr_merge_fast_1p32V_m40C_aged.lib``
     - timing views at the two aged corners
     - as above, with the kit step's aged libraries for late timing and the fresh ones for early timing
     - yes
   * - ``hdr_merge.v``, ``hdr_merge.spef``
     - routed netlist and its parasitics from the router's extraction
     - the final stage
     - no
   * - ``hdr_merge_func.sdc``, ``hdr_merge_shift.sdc``
     - constraints of each mode as the timer holds them after the clock tree
     - the typical-corner sessions
     - yes
   * - ``hdr_merge.pins``
     - pin order, edge by edge (``#N``, ``#S``, ``#W``), with each pin's layer and location
     - the routed DEF
     - yes
   * - ``hdr_merge_power_idle.rpt``, ``hdr_merge_power_full.rpt``
     - standard-cell and SRAM power of the blanking run's whole blanking (the solve after its frame included) and of a full-load frame, at the typical corner
     - ``make power`` on the routed netlist and SPEF
     - no

Committed views
~~~~~~~~~~~~~~~

The small views of the released layout are committed in ``views/`` at the top of the repository, so that the top level can take them from a checkout. Each file begins with a comment that says it is generated and by what (``make views`` with ``flow/views.tcl``, or ``scripts/pin_order.py`` for the pin order), and the generator writes that line itself, so the committed and the built copies are the same files. ``make views_commit`` writes the views and copies them into ``views/``, and is how they are renewed after a new layout.

Sign-off's rebuilt check holds each committed file against the one just built in ``build/hdr_merge/views/``. Liberty figures may differ by 1% or 0.5 ps, and every other file must be equal. ``make signoff`` therefore writes the views before it runs sign-off. No date, absolute path or tool version is written into these files, and two runs of ``make views`` on the same layout gave byte-identical files (run views-2).

The GDS, the routed netlist and the SPEF are not committed, because they are large and follow from the layout. ``make views`` in a checkout of the commit builds the layout from the RTL and writes them into ``build/hdr_merge/views/`` beside the other views. The stages run at a pinned thread count so that a layout repeats, and in run views-2 the clock tree, routing and final stages, run again on the release placement, gave the same routed DEF, netlist and SPEF byte for byte. The GDS differs from one build to the next only in the times stamped into its library and cell headers.

The GDS carries zero dates in its library and structure headers, so a rebuild of the same commit gives the same file, and its SHA-256 can be checked against the release record.

Timing views in the parent
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each timing view is written in a session with only its corner's libraries loaded, because with several corners loaded a fast view takes clock-to-output delays of the slow one and would hide hold misses at the top. The kit ships SRAM fast views at ``fast_1p32V_m55C`` only, and these serve both fast corners in the block and in its views.

The views leave out the input driving cell, since the top level's own drivers come in front of them. Every arc starts at a pin of the block, and the top level's timer counts the rest: its own driver into the capacitance that the view gives each input pin (10.2 fF on ``pix_clk``, up to 113 fF on the longest ``hwdata`` nets), and the view's output pin capacitance (1.4 fF on ``px_*``, the wire inside the block) on top of its own load. A parent timed so reads the merged outputs up to 7.4 ps slower than the block and at most 0.2 ps faster. Runs views-1 and release-1 left sign-off's clock driver out of the comparison and read the output tables at the load alone, and so saw the merged outputs 19 to 20 ps faster than the block. At ``slow_1p08V_125C_aged`` 14 ps of that were the driver and 6 ps the pin capacitance (run views-2).

The model writer drops a derate on delay arcs but keeps it on setup and hold checks. The check arcs of every view therefore already hold the block's 5% OCV, and those of the aged views the aging as well. The clock-to-output arcs hold neither OCV nor, in the fresh views, the aging. The aged views take the aging from aged copies of the kit's libraries, whose delay tables the kit step multiplies by 1.06, so the top level times its aged corners on the aged views under its own OCV (late 1.05, early 0.95) and does not apply the 1.113 aged derate to them again. Timing the aged corners on the fresh views under 1.113 instead was optimistic at the block's ports, by up to 54 ps on setup and 139 ps on hold at the readout inputs at ``slow_1p08V_125C_aged`` (run views-2). Port budgets in the views count from the mean clock arrival at the registers, as above.

``make views_compare`` times a parent that holds one view and nothing else, with ``sg13g2_buf_4`` on every input, 20 fF on every output and the OCV, and sets each port's setup and hold against the block's own timing at the same corner. The table gives the most slack that a view gives the parent beyond the block in each port group, over all five corners, for the views of release 1.1 (run release-2) and of release 1.0 (run views-2). The views of release 1.2 gave the figures of release 1.1 to within 0.1 ps (run fix-1). Release 2.0's views were compared at the two aged corners (run signoff-2): the AHB inputs' hold is up to 14.0 ps optimistic (``hwdata[2]`` at ``slow_1p08V_125C_aged``, 13.7 ps on ``hwdata[8]`` at ``fast_1p32V_m40C_aged``), and every other group at most 1.3 ps. Release 2.1's views, at 8.00 ns, were compared at all five corners again (run signoff-3): the AHB inputs' hold is up to 17.1 ps optimistic (``hwdata[2]`` at ``slow_1p08V_125C``), and every other group at most 1.2 ps (``scan_out[5]`` hold at the same corner). Release 2.2's views give 13.2 ps on the AHB inputs' hold (``hwdata[2]`` at ``slow_1p08V_125C``, 12.7 to 13.0 ps at the other corners) and at most 1.2 ps elsewhere (run release-6). Setup of an output is its late clock to output, and hold its early one.

.. list-table::
   :header-rows: 1

   * - ports
     - setup, 1.1
     - hold, 1.1
     - setup, 1.0
     - hold, 1.0
   * - readout inputs
     - 1.1 ps
     - 0.3 ps
     - 0.4 ps
     - 0.2 ps
   * - AHB inputs
     - 1.5 ps
     - 12.1 ps (``hwdata[7]``, ``fast_1p32V_m40C``)
     - 0.7 ps
     - 17.6 ps (``hwdata[17]``, ``slow_1p08V_125C``)
   * - merged outputs
     - 0.1 ps
     - 1.2 ps
     - 0.2 ps
     - 0.6 ps
   * - AHB outputs
     - none
     - 1.8 ps
     - none
     - 0.7 ps
   * - scan ports
     - 1.0 ps
     - 1.3 ps
     - 0.5 ps
     - 0.7 ps

The top level must add 18 ps to the hold requirement of the AHB inputs at every corner. The views are optimistic there on the inputs that have no buffer at their pin: in releases 2.1 and 2.2, ``hresetn`` and ``hwdata`` bits 1, 2, 4, 5, 8, 9, 11, 13 and 14, whose first gate is a buffer that timing-driven placement put 560 to 790 um inside the block, on pin nets of 51 to 125 fF (the port-buffer step skips a port that already drives a buffer). The view models such a net as a bare pin with an ideal edge, which reaches the first gate later and slower than the real driver's edge does on the extracted net (on ``hwdata[2]`` of 2.1, 18.0 ps of wire delay and 10.4 ps on the first gate's input slew), while the parent's driver, which sees the net only as the pin's capacitance, is faster than sign-off's driver on it (10.8 ps back). The tables themselves, the clock latency and the hold checks agree with the block within 2 ps. The worst case was 17.6 ps on release 1.0, 12.1 ps on 1.1, 14.0 ps on 2.0 at the aged corners, 17.1 ps on 2.1 and 13.2 ps on 2.2, so the 18 ps margin covers all of them, release 2.2 by 4.8 ps. A buffer beside each of these pins would take the optimism away, and is left to a later release with a sign-off run of its own. The same ports read up to 21 ps slower on setup, which needs no margin. Elsewhere no view is more than 1.2 ps optimistic, and no other margin is needed.
