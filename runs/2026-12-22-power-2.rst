Power 2: power recovery on cells with slack
===========================================

Run power-1 gave 4.25 mW at full load to combinational logic and repair buffers, where the slack is mostly large: at ``slow_1p08V_125C_aged`` 13,597 of 14,426 setup endpoints have over 1.2 ns. The first attempt gave that slack to power. The repair stage ran ``repair_timing -recover_power 100`` between setup and hold repair, with 0.30 ns of setup slack kept in hand (the drop from the placement estimate to sign-off's extraction on ``u_wb_0``'s read in run speed-2, with room), so that hold repair padded the cells as recovery left them. Everything else was release 2.1's flow (build p2).

Recovery resized 918 cells, 724 down and 194 up, and took out no buffer::

   [INFO RSZ-0051] Resized 918 instances: 194 up, 0 up match, 724 down, 0 VT
   After power recovery, slow_1p08V_125C_aged: setup WNS 0.213 ns, TNS 0.000 ns, hold WNS -1.688 ns
   After repair, slow_1p08V_125C_aged: setup WNS 0.213 ns, TNS 0.000 ns, hold WNS 0.256 ns

.. list-table:: ``make power`` on the routed netlist (typical corner, mW)
   :header-rows: 1

   * - figure
     - release 2.1 (build p1)
     - power-2 (build p2)
   * - full load, standard cells
     - 20.089
     - 20.082
   * - full load, in all
     - 29.343
     - 29.337
   * - idle, standard cells
     - 2.599
     - 2.589

The flow's figures at global route were setup +0.178 ns and hold +0.145 ns (2.1: +0.174 and +0.144), 2,000 hold buffers (1,997), no overflow, and mean arrivals of 2.0142 and 0.8869 ns for ``pix_clk`` at the aged slow and fast corners (2.1: 2.0070 and 0.8837) and 1.1751 and 0.5147 ns for ``hclk`` (1.1748 and 0.5144).

The attempt saved 7 uW at full load and 10 uW in idle, 0.04% of the standard cells. Most of the logic is already built of the smallest cells, which synthesis chose at 8.70 ns, and a smaller cell saves little where the wire and the pins it drives take most of the switching power (1.99 of the logic's 3.09 mW is switching). The lever was therefore dropped, and the later attempts keep release 2.1's repair.

Not run: sign-off on build p2, since nothing in it was kept.
