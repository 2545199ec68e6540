Views 2: the views as a parent times them, and committed views
==============================================================

Runs views-1 and release-1 left two findings open. The merged outputs' clock-to-output arcs read 19 to 20 ps faster in the aged views than in the block at ``slow_1p08V_125C_aged`` (8 to 9 ps at ``fast_1p32V_m40C_aged``), and the AHB inputs' hold arcs read up to 12 ps under the block. Both were measured by ``make views_compare`` on the release-1 layout, which this run used again from the build folder of run release-1 (commit a93886b). Every figure below is from OpenSTA on that layout, at branch commit d18aa57 unless said otherwise.

Merged outputs
--------------

The old comparison read the view's tables at the clock slew of a session that carries sign-off's ``sg13g2_buf_4`` on every input, clocks included, but took the block's clock to output from the ideal clock edge, ahead of that driver. The views are written without a driving cell on purpose, so the driver's delay into the clock pin is left to the parent. Timing ``px_sol`` at ``slow_1p08V_125C_aged`` with the aged libraries and no derate shows it. With sign-off's constraints::

      Cap      Slew     Delay      Time   Description
   0.0102    0.0426    0.0138    0.0138 ^ pix_clk (in)
   0.1144    0.1096    0.1685    0.1823 ^ clkbuf_0_pix_clk/X (sg13g2_buf_8)
                                 3.1274   data arrival time

and without the driving cell, as the view is written::

   0.0102    0.0000    0.0000    0.0000 ^ pix_clk (in)
   0.1144    0.1090    0.1427    0.1428 ^ clkbuf_0_pix_clk/X (sg13g2_buf_8)
                                 3.0876   data arrival time

Of the 39.8 ps, 13.8 ps lie at the port and 25.8 ps in the first clock buffer through the slower edge. The view's table covers the second part, because it is read at the clock pin's slew (3.1087 ns at 0.0426 ns and 20 fF), but not the first. The old comparison also read the table at 20 fF, whereas the parent's timer loads the output with the view's own pin capacitance on top (1.36 fF on ``px_sol``, the wire inside the block, so 21.4 fF in all), which adds 6.5 ps. A parent that holds only the view, with the same driver on ``pix_clk`` and 20 fF on ``px_sol``, reads 3.1293 ns without derate, 1.9 ps slower than the block, and with the OCV 3.2858 ns against the block's 3.2837 ns::

   0.0102    0.0433    0.0144    0.0144 ^ pix_clk (in)
             0.0433    0.0000    0.0144 ^ u_block/pix_clk (hdr_merge)
   0.0214    0.1265    3.2714    3.2858 v u_block/px_sol (hdr_merge)

The offset was therefore the comparison's, not the view's, and nothing in ``flow/views.tcl`` or the constraints changed for it.

AHB inputs
----------

The same driver also sits in the block's checks. Its delay into the clock pin made every short input's hold read about 12 ps under the block in the old comparison, the readout inputs too, which its table did not list. Its delay into the long ``hwdata`` port nets (160 ps into 113 fF on ``hwdata[1]``) made their hold read up to 90 ps over the block and their setup up to 128 ps under it. With both sides driven alike, the 12 ``hwdata`` inputs whose first gate sits far from the pin (port nets of 51 to 113 fF) remain optimistic on hold, by up to 17.4 ps at the slow corner and 14.3 ps at the fast one, both on ``hwdata[17]`` (101 fF). Five of them (``hwdata[10]``, ``[11]``, ``[16]``, ``[25]``, ``[26]``) are not optimistic at the slow corner. On ``hwdata[17]`` the parent's driver into the lumped pin capacitance takes 117.5 ps, against 126.3 ps for sign-off's driver on the extracted net up to the first inverter, but the view then times the wire as if an ideal 0.172 ns edge entered it. That adds 12.7 ps of wire delay and reaches the inverter at 0.199 ns against 0.173 ns in the block, which makes the inverter 12.8 ps slower (0.2542 against 0.2414 ns). The data reach the register about 18 ps later in the parent.

The tables are not the cause. With ideal edges of 0.0186, 0.0413, 0.0966, 0.13, 0.20 and 0.25 ns at the pins of the block, the ``slow_1p08V_125C_aged`` view was never more than 0.4 ps optimistic on hold, and up to 10 ps pessimistic. The model writer has no options for its table indices, and a view written with ``set_input_transition 0.17`` on ``hwdata`` and ``set_load 0.030`` on the outputs came out byte for byte like one without them. The integration notes now ask the top level for 18 ps of hold margin on the AHB inputs. The optimism depends on the parent's driver: with ``sg13g2_buf_1`` in both sessions it was 10.1 ps, and with ``sg13g2_buf_16`` 13.7 ps.

Comparison
----------

``make views_compare`` now times a third session, a parent that instantiates the view alone, with sign-off's driver on every input, 20 fF on every output and the OCV, and sets every port's setup and hold (late and early clock to output for outputs) against the block timed with the aged libraries. The table gives the slack that the view gives beyond the block, in ps, least to most. A positive figure is optimistic. The before column is the release-1 table in the same terms.

.. list-table::
   :header-rows: 1

   * - corner
     - ports, check
     - before (release-1)
     - after
   * - ``slow_1p08V_125C_aged``
     - readout inputs, setup
     - -7 to -6
     - +0.3 to +0.4
   * - ``slow_1p08V_125C_aged``
     - merged outputs, setup
     - +14 to +20
     - -5.7 to -0.5
   * - ``slow_1p08V_125C_aged``
     - AHB inputs, hold
     - -90 to +12
     - -9.6 to +17.4
   * - ``fast_1p32V_m40C_aged``
     - readout inputs, setup
     - -4 to -3
     - -0.2 to +0.0
   * - ``fast_1p32V_m40C_aged``
     - merged outputs, setup
     - +5 to +9
     - -4.3 to -0.1
   * - ``fast_1p32V_m40C_aged``
     - AHB inputs, hold
     - -29 to +6
     - -2.7 to +14.3

The groups that the old table did not cover (readout inputs on hold, merged outputs on hold, AHB outputs and scan ports) give at most 0.7 ps. Run with ``VIEWS_COMPARE_CORNERS`` set to all five corners (at commit c71d125, on views equal to these but for their first line), the worst figure was 17.6 ps on ``hwdata[17]`` at ``slow_1p08V_125C``, 15.7 ps at ``typ_1p20V_25C`` and 14.3 ps at ``fast_1p32V_m40C``. A separate parent session on the fresh views, with the fresh libraries for its driver and the aged derate of 1.113, gave up to 54 ps on setup and 139 ps on hold at the readout inputs at ``slow_1p08V_125C_aged``, which replaces the figures that views-1 had measured the old way.

Committed views
---------------

``flow/views.tcl`` now puts a comment naming ``make views`` and itself at the top of every LEF, SDC and Liberty file in place of the writer's stamp, which named the tool and its build, and ``scripts/pin_order.py`` does the same for the pin order. Nothing else in the views changed: apart from their leading comments they equal the release-1 views byte for byte. No date or absolute path was found in them. Two runs of ``make views`` gave byte-identical LEF, SDC, pin order and Liberty files. ``make views_commit`` copied the nine files into ``views/``, and ``signoff run signoff/hdr_merge.toml --only rebuilt --out build/signoff_rebuilt -j 4`` judged them::

   PASS  rebuilt      9 of 9 items passed, 2 s

With one delay of the committed ``slow_1p08V_125C_aged`` view changed by 3%, and then with one pin of the committed pin order moved, it failed, and it passed again once both were restored::

   FAIL  rebuilt      8 of 9 items passed, 2 s
           fail views/hdr_merge_slow_1p08V_125C_aged.lib: 1 entries differ from build/hdr_merge/views/hdr_merge_slow_1p08V_125C_aged.lib: hdr_merge/px_sol/timing/cell_rise/values (2.85975 against 2.95975)
   FAIL  rebuilt      8 of 9 items passed, 2 s
           fail views/hdr_merge.pins: differs from build/hdr_merge/views/hdr_merge.pins

Since ``flow/back_end.mk`` is an input of every back-end stage, the first ``make views`` on this branch ran the clock tree, repair, routing and final stages again on the release placement, and they gave the same DEF, netlist and SPEF byte for byte. The GDS differed in its 421 library and cell header time stamps alone. ``make views_check`` passed all 10 read-backs on the new views.

Not checked
-----------

A whole ``make signoff`` was not run, so the views being written ahead of sign-off, and the power step no longer following it, were seen only through make's plan and the targets run one by one. The parent sessions stand in for a real top level, with sign-off's driver and load in place of its own, and no floorplan or top was built with the views. The margin of 18 ps covers the drivers tried (``sg13g2_buf_1``, ``_4`` and ``_16`` at ``slow_1p08V_125C_aged``), not every driver a top level may use. The path reports above, the ideal-edge sessions, the driver trials and the fresh views under the aged derate came from single OpenSTA sessions outside the make targets. ``make check`` was not run, since none of its steps changed, but the early sign-off that it runs passed on this branch's configuration (4 passed, rebuilt not among its checks).
