Run banks-3: second trial of release 3.0 and its first full pass
================================================================

Build of commit 3170d6a. Two changes from banks-2 went in, each from that run's reports. The LG pair
stands a data channel (120 um) west of the fitter column, so the 72 um slot between its lower bank
and ``u_fb_lg``, where all 26 tracks of overflow lay, is now a channel of 120 um. The rd and px
channels narrow from 556.6 to 486.6 um. ``pix_clk``'s tree buffers may be sized down until its mean
arrival has moved 30 ps at the tree stage's estimate (8 ps before), since 3.0's arrivals are given
anew, and the ungated tree is half of the idle power. The trial passed its bar at global route, so
the same build went on to detailed routing, the GDS, the views and sign-off in full.

Trial at global route
---------------------

.. list-table::
   :header-rows: 1

   * - at global route, after repair
     - banks-3
     - banks-2
     - 2.2 rebuilt
   * - overflow
     - 0
     - 26 tracks
     - 0
   * - setup WNS, ``slow_1p08V_125C_aged``
     - +0.232 ns
     - +0.298 ns
     - +0.158 ns
   * - hold WNS, ``slow_1p08V_125C_aged``
     - +0.331 ns
     - +0.338 ns
     - +0.346 ns
   * - setup WNS, ``fast_1p32V_m40C_aged``
     - +3.100 ns
     - +3.120 ns
     - +2.961 ns
   * - hold WNS, ``fast_1p32V_m40C_aged``
     - +0.149 ns
     - +0.147 ns
     - +0.148 ns
   * - full load, typical, 8.00 ns (SRAMs, cells)
     - 24.861 mW (4.930, 19.931)
     - 25.020 mW (4.930, 20.090)
     - 28.965 mW (9.255, 19.710)
   * - idle (SRAMs, cells)
     - 2.247 mW (0.002, 2.244)
     - 2.260 mW (0.002, 2.258)
     - 2.265 mW (0.002, 2.263)

Setup and hold at both aged corners are far above the floor of -0.10 ns and there is no overflow, so
detailed routing started. Power comes from ``make power_route_global`` on the router's estimated
parasitics. No long path needed an RTL change, so the RTL of commit 58e0a49 is frozen with the
outline of 2684.16 x 1345.68 um.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - tree stage
     - banks-3
     - banks-2
     - 2.2 rebuilt
   * - ``pix_clk`` buffers, levels (tree builder)
     - 676, 9 to 11
     - 644, 8 to 10
     - 654, 7 to 9
   * - ``pix_clk`` ungated tree
     - 79 cells, 3 to 9 levels to 38 gates, 20,094 um
     - 70 cells, 3 to 9 levels, 21,965 um
     - 60 cells, 2 to 7 levels to 36 gates, 21,311 um
   * - ungated cells by size (buf 1, 2, 4, 8, 16)
     - 15, 19, 23, 20, 2
     - 10, 18, 22, 16, 4
     - 11, 14, 11, 15, 9
   * - ``hclk`` ungated tree
     - 10 cells, 2 to 5 levels to 5 gates, 5,814 um
     - 13 cells, 2 to 4 levels, 3,749 um
     - 13 cells, 2 to 5 levels, 4,472 um
   * - tree buffers sized down (``pix_clk``; ``hclk`` 16 to 8, 8 to 4)
     - 32; 4 and 3
     - 22; 13 and 10
     - 16; 3 and 10
   * - idle power of the ungated trees (global route)
     - 1.190 mW
     - 1.205 mW
     - 1.212 mW

.. list-table::
   :header-rows: 1

   * - clock, corner
     - mean arrival, tree / global route
     - spread of register late arrivals, tree / global route
     - largest slew at a register, tree / global route
   * - ``pix_clk``, slow aged
     - 2.423 / 2.552 ns (2.2: 2.012 / 2.023)
     - 0.886 / 0.917 ns (2.2: 0.772 / 0.864)
     - 0.641 / 0.218 ns (2.2: 0.657 / 0.307)
   * - ``pix_clk``, fast aged
     - 1.084 / 1.092 ns (2.2: 0.933 / 0.889)
     - 0.416 / 0.393 ns (2.2: 0.334 / 0.367)
     -
   * - ``hclk``, slow aged
     - 1.133 / 1.141 ns (2.2: 1.168 / 1.177)
     - 0.223 / 0.138 ns (2.2: 0.209 / 0.161)
     - 0.276 / 0.152 ns (2.2: 0.266 / 0.171)
   * - ``hclk``, fast aged
     - 0.530 / 0.508 ns (2.2: 0.540 / 0.515)
     - 0.124 / 0.064 ns (2.2: 0.096 / 0.073)
     -

The mean arrival is the constraints' own figure, midway between each register's early and late
arrival. The spread is the largest less the smallest late arrival, OCV and aged derate in.

The tree builder made ``pix_clk`` one level deeper again (9 to 11), and its mean arrival is 0.53 ns
later than 2.2's at global route. The ungated tree has 79 cells against 2.2's 60, but 15 of them are
single-strength buffers and only two are of the largest size, against nine in 2.2, and its wire is
1.2 mm shorter, so its idle power is 22 uW under 2.2's. Why the builder needs more levels on this
placement was not found in this run. It sees nearly the same sinks (5,710 against 5,704), and the
clusters are held to 8 loads by the library's fanout limit in both. The later
arrival costs no port budget, since the constraints count the ports from the mean arrival.

The SRAM tap search found the read registers of all ten macros through the bank select, with
capture means of 2.585 to 2.643 ns and every gate tapped 0.40 ns or more ahead. The same search on
release 2.2's netlist (its tree stage run again in 2.2's clone with the new search and
``sram_select_depth`` of 3) gave release-6's tap table line for line, and a tree-stage DEF equal to
2.2's byte for byte (SHA-256 27e46b0b...124ba for both).

First full pass
---------------

Detailed routing ended with 0 violations, and the flow's own timing of the final database read setup
+0.260 ns and hold +0.347 ns at ``slow_1p08V_125C_aged``, setup +3.052 ns and hold +0.118 ns at
``fast_1p32V_m40C_aged``, on 69,069 cells at 56.53% of the core.

``make views_commit`` wrote the views from this layout (``make power`` at 8.00 ns among them), and
``signoff run signoff/hdr_merge.toml --out build/signoff_pass/hdr_merge -j 4`` judged the result in
45 minutes. Every check passed but the record, whose figures were release 2.2's::

    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  slack        70 of 70 items passed, 484 s
    PASS  clocks       24 of 24 items passed, 758 s
    PASS  ir           2 of 2 items passed, 1678 s
    PASS  lvs          13 of 13 items passed, 2311 s
    PASS  mutants      2 of 2 items passed, 2652 s
    PASS  drc          3 of 3 items passed, 2695 s
    PASS  goals        6 of 6 items passed, 0 s
    FAIL  record       22 of 23 items passed, 0 s
            fail power_mw: 24.715, recorded as 28.918 (within 0.578)
    SIGNOFF FAIL hdr_merge (not signed off): 31 passed; failed: record; not applicable: frozen, levels

The other checks, all passed: lock, design, size, structure, placement, crossings, equiv, coverage
(lines 99.47%, 1133 of 1139, and branches 99.07%, 530 of 535, as in 2.2), bench, antenna,
parasitics, electrical, grid, corners, routing, power, constrained, exceptions, sdc, rtl, macros
(the 256x48 macro's edge in LVS among them), gatesim and faults. The mutant check gave 27 of 30
and 16 of 20 with the survivors of banks-1. ``frozen`` and ``levels`` do not apply to this block.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - 3.0 (banks-3)
     - 2.2 (release-6)
   * - setup, func, ``slow_1p08V_125C_aged``
     - +0.239 ns (``u_fb_lg``'s read into ``u_fitter.read_data``)
     - +0.163 ns
   * - hold, func, ``fast_1p32V_m40C_aged``
     - +0.052 ns (``u_rt_0``'s write data)
     - +0.080 ns
   * - hold, shift
     - +0.088 ns
     - +0.081 ns
   * - register skew, ``slow_1p08V_125C_aged``
     - 0.394 ns
     - 0.314 ns
   * - ``pix_clk`` / ``hclk`` mean arrival, ``slow_1p08V_125C_aged``
     - 2.623 / 1.195 ns
     - 2.128 / 1.221 ns
   * - clock slew at a register (typical)
     - 141 ps
     - 141 ps
   * - port skew, func, ``slow_1p08V_125C_aged`` (``pix_clk``, ``hclk``)
     - 0.148, 0.204 ns
     - 0.138 ns
   * - power on the full-load window
     - 24.72 mW
     - 28.92 mW
   * - IR drop, ``VDD`` / ``VSS``
     - 0.069% (0.825 mV) / 0.059%
     - 0.078% / 0.063%
   * - DRC markers, LVS
     - 0 (862 rules), clean
     - 0, clean
   * - cells placed, utilization
     - 69,069, 56.53%
     - 68,026, 56.36%
   * - wire length
     - 3.452 m
     - 3.385 m

Register skew above 2.2's 0.314 ns: the spread is the largest less the smallest register arrival at
``slow_1p08V_125C_aged``, 2.409 ns at ``u_fetch.row_prefix[2]`` and 2.803 ns at
``u_cfg.u_sync_req.meta``. The late flop is on the ungated tree, ten buffers from the port, and its
branch runs from ``clkbuf_leaf_0_pix_clk`` at x 1,684 um west to x 662 um and back east to x 1,261 um
before it reaches the flop at x 1,215 um, about 1.5 mm of wire that a direct branch would not need.
The early flop sits behind ``u_fetch``'s row-target gate, nine cells from the port. Why the tree builder
took that branch so far was not traced further. The skew costs no check: the port skew is at most 0.204 ns against
limits of 0.5 and 0.6 ns, and hold is +0.052 ns. Shortening that branch is left to the closure job.

Power, by ``make power`` on the routed netlist with the flow's extracted parasitics, typical corner:

.. list-table::
   :header-rows: 1

   * - window
     - 8.00 ns
     - 8.70 ns
     - 2.2 at 8.00 ns (release-6)
     - target
   * - full load, in all (cells, SRAMs)
     - 24.951 mW (20.020, 4.930)
     - 22.967 mW (18.434, 4.534)
     - 29.098 mW (19.843, 9.255)
     - at most 26.9 mW
   * - idle, cells (SRAMs)
     - 2.263 mW (2.22 uW)
     - 2.105 mW (2.22 uW)
     - 2.293 mW (2.42 uW)
     - at most 2.27 mW, SRAMs not above 2.2's
   * - idle over full-load cells
     - 11.3%
     - 11.4%
     - 11.6%
     - at most 15%

Idle rose by 19 uW from the global-route estimate (2.244 mW) to extraction, as 2.2's did by 27 uW,
and meets the target by 7 uW. Both power targets of release 3.0 are met on this layout.

The project's own scripts on the final netlist and layout all passed: the scan shift through the
eight chains (seven of 814 flops and one of 553), the four-state runs (``reset_pix``,
``reset_fabric``, ``ahb``), the trunk layers (``TRUNK LAYERS PASS: 561 trunk nets on Metal4 and
Metal5``), the spare map (worst register 135.9 um from a bank), the floorplan check (138,176 passed,
0 failed) and ``make views_check`` on the new views (10 passed, the four SRAM cells found in the
GDS). ``make timing_classes`` on sign-off's parasitics finds no failing endpoint at any corner, at
8.00 ns (worst +0.239 ns) or at 8.70 ns (worst +0.939 ns at ``slow_1p08V_125C_aged``). The four
banks' reads have +1.35 to +1.49 ns at 8.00 ns and the aged slow corner, so the bank select costs
nothing that binds. ``u_fb_lg``'s read binds at +0.239 ns.

A clean clone of commit 8280bab (this build's inputs with comment-only changes to the constraints,
the tree stage and the settings) rebuilt the same final DEF and GDS byte for byte (SHA-256
237ae6b7...2ac8da and 5e1cf3dd...50e2b0d). ``.ci/run`` on that commit in a clean clone with an empty
``HOME`` passed all nine steps in 333 s.

``make views_compare`` on the new views at all five corners found the AHB inputs' hold still up to
10.9 ps optimistic (``hwdata[2]`` at ``slow_1p08V_125C``, 13.2 ps in 2.2), and every other port
group at most 1.3 ps. The tree stage had put a buffer beside every switching input, but the repair
stage after it swapped eight ``hwdata`` port buffers (bits 0, 2, 3, 6, 11, 16, 19 and 21) for
rebuffers and slew buffers 306 to 781 um inside the block, and these reached the final layout. Hold
repair turned six more port buffers into delay cells, which stay beside their pins (10 to 16 um).
Sign-off's electrical check passed, since each port still drives one buffer or inverter. The fix,
for the next run: the tree stage holds every input's port buffer, so that repair works behind it.

The same layout at 8.70 ns (``PIX_PERIOD_NS=8.70``): sign-off's timing group with its own output
gave setup +0.939 ns and hold +0.052 ns at the aged corners, and every slack, electrical and clock
item passed; its constraint check failed only on the period against the 8.00 ns limit
(``fail period/func: pix_clk: 8.7 ns (at most 8, [[timing.clock]] period_ns)``), as in run
grade-115-2. All twelve bench runs pass on the final netlist at 8.70 ns (``make bench_netlist``).

Not done in this run: the cause of the deeper ``pix_clk`` tree.
