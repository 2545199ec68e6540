Power 3: the SRAM clock gates at the tap point
==============================================

Release 2.1 clocks each SRAM from a tap buffer (``sram_clock_tap_N``, ``sg13g2_buf_8``) high on the ungated tree, which drives a long wire to the SRAM's clock gate beside the macro. The taps and their wires run in every cycle and took 0.227 mW in idle, 8.7% of the idle power (run power-1), and the same at full load, where the line buffers are idle for about 60% of the cycles. This attempt stops them with the macro.

First form: a gate in front of each tap
---------------------------------------

A new ``sg13g2_slgcp_1`` in front of each tap buffer, on the SRAM gate's own enable and test enable, placed before the lead search so that the search counted its delay. The gate adds about 0.2 ns, so the search climbed higher for the same 0.40 ns lead: ``u_wb_1``'s gates took their clock from ``clknet_0_pix_clk``, 1.25 ns ahead of their capture registers, and the taps of ``u_lb_lg``, ``u_rt_0``, ``u_rt_1`` and ``u_wb_0`` from ``clknet_leaf_0_pix_clk``. The extra loads on the top of the tree moved the mean ``pix_clk`` arrival at the tree stage from 2.0053 to 2.0610 ns, 56 ps, past the drop-in tolerance, and its global route left overflow that detailed routing refused. It was not routed, and the form was dropped.

Second form: the gate moves up
------------------------------

The SRAM's own clock gate moves to the tap point, at the branch net's load nearest its old place, and the tap buffer goes behind it and drives the long wire to the macro's clock pin. Gate and buffer are the same two cells as in 2.1 in the other order, so the clock path has the same delays and the lead search finds the same kind of net, and no cell and no logic is added. The enable and test-enable nets run longer, to the gate's new place. The search now measures the lead at the tap buffer's output (build p5; build p3 is the same with run power-2's recovery).

.. list-table:: SRAM clocks at the tree stage (ns, the stage's estimate at ``slow_1p08V_125C_aged``)
   :header-rows: 1

   * - gate
     - capture mean
     - 2.1 clock at the macro
     - p5 clock at the macro
     - p5 tap net
   * - ``u_wb_0.u_read_gate``
     - 2.149
     - 1.738
     - 1.701
     - ``clknet_leaf_2_pix_clk``
   * - ``u_wb_0.u_write_gate``
     - 2.149
     - 1.559
     - 1.706
     - ``clknet_leaf_2_pix_clk``
   * - ``u_wb_1.u_read_gate``
     - 2.197
     - 1.699
     - 1.500
     - ``clknet_leaf_1_pix_clk``
   * - ``u_lb_lg.u_clock_gate``
     - 2.146
     - 1.518
     - 1.741
     - ``clknet_leaf_3_pix_clk``
   * - ``u_rt_1.u_clock_gate``
     - 2.224
     - 1.838
     - 1.503
     - ``clknet_leaf_1_pix_clk``

Mean arrivals at the tree stage were 2.0025 and 0.9305 ns for ``pix_clk`` (2.1: 2.0053 and 0.9322) and 2.1's for ``hclk``, and at global route 2.0017 and 0.8796 ns (2.1: 2.0070 and 0.8837), and 1.1727 and 0.5132 ns for ``hclk`` (1.1748 and 0.5144). The global route had no overflow, setup +0.167 ns (``u_wb_0.u_mem`` to ``u_wf.buffer_0[2]``, as in 2.1) and hold +0.148 ns (``u_seq.port_data[7]`` to ``u_seq.data_1[7]``), with 2,128 hold buffers against 1,997, since the SRAM inputs now see slightly different clock arrivals. The attempt was then routed.

.. list-table:: ``make power`` on the routed netlist (typical corner, mW)
   :header-rows: 1

   * - figure
     - release 2.1
     - p3 (with recovery)
     - p5
   * - full load, standard cells
     - 20.089
     - 19.988
     - 19.960
   * - full load, in all
     - 29.343
     - 29.243
     - 29.215
   * - idle, standard cells
     - 2.599
     - 2.363
     - 2.369
   * - idle, timer's clock group
     - 1.630
     - 1.394
     - 1.399

Idle fell by 0.230 mW (8.9%), nearly all of the taps' share, and full load by 0.129 mW. The idle target of 2.27 mW is still 0.10 mW away, and full load 2.3 mW.

Not run: sign-off on p5 alone (run power-4 carries this change to sign-off's timing), and the equivalence of the netlist, in which no logic changed.
