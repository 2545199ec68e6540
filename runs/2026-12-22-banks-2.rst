Run banks-2: first trial of release 3.0 at global route
=======================================================

The first trial took the banked line buffers through the frozen outline (2684.16 x 1345.68 um,
52.95% at the start of placement) to global route, with placement and the tree builder at 8.70 ns
and everything after the tree at 8.00 ns. Release 2.2 (commit 1930b57) was rebuilt to the same stage
in a clone of its own, and both were judged by the same scripts: the tree stage's and global
route's reports, and ``make power_route_global``, which runs ``make power`` on the global-routed
netlist with the router's estimated parasitics.

The tree stage did not finish at first. Its search for the clock port above each tree buffer walked
up the first input of any cell, and on 3.0's netlist one ``sg13g2_buf_16`` in the data path led it
round a register loop, so the stage ran for over 30 minutes without output. The search now follows
only buffers, inverters and clock gates, and the stage takes about a minute. The same build
moved the ten lone repair buffers of AHB inputs (``hresetn`` and nine ``hwdata`` bits) beside their
pins, so every switching input now has its buffer at the pin.

Judgement
---------

Setup and hold at both aged corners are well above the flow's floor of -0.10 ns, but global route
left 26 tracks of overflow, so the trial fails the bar.

.. list-table::
   :header-rows: 1

   * - at global route, after repair
     - 3.0 (banks-2)
     - 2.2 rebuilt
   * - setup WNS, ``slow_1p08V_125C_aged``
     - +0.298 ns
     - +0.158 ns
   * - hold WNS, ``slow_1p08V_125C_aged``
     - +0.338 ns
     - +0.346 ns
   * - setup WNS, ``fast_1p32V_m40C_aged``
     - +3.120 ns
     - +2.961 ns
   * - hold WNS, ``fast_1p32V_m40C_aged``
     - +0.147 ns
     - +0.148 ns
   * - overflow
     - 26 tracks
     - 0
   * - full load, typical, 8.00 ns (SRAMs, cells)
     - 25.020 mW (4.930, 20.090)
     - 28.965 mW (9.255, 19.710)
   * - idle (SRAMs, cells)
     - 2.260 mW (0.002, 2.258)
     - 2.265 mW (0.002, 2.263)
   * - idle over full-load cell power
     - 11.2%
     - 11.5%

Every overflowing gcell lies in one slot, x 1800 to 1850 um and y 929 to 1001 um, between the LG
pair's lower bank and the top of ``u_fb_lg``. The LG pair stood 50 um west of the fitter column,
the side gap of the row macros, but its lower bank now reaches down beside the fitter column's top
macro, so that gap became a vertical slot 72 um long that every wire from the north-east corner to
the fitter logic crosses, with Metal1 to Metal4 closed on both sides::

    violation type: Vertical congestion
        comment: capacity:16 usage:18 congestion:2
        bbox = (1821.6000, 979.2000) - (1828.8000, 986.4000) on Layer -

Fix for the next trial: the LG pair stands a data channel (120 um) west of the fitter column, which
narrows the rd and px channels from 556.6 um by 70 um.

Power at global route: the four banks take 3.06 mW at full load (0.766 mW each) against 7.39 mW
for the two 512x64 line buffers in 2.2 (3.69 mW each), a saving of 4.33 mW or 59%. The kit's
access energies promised about 42%, and the cause of the difference was not looked into in this
run. The other six macros read the same in both releases. Standard cells take 0.38 mW more at
full load (the select, the second gate and tap of each buffer, and 337 more hold buffers). Idle is
5 uW under 2.2 at this stage. Release 2.2 rose from 2.263 mW here to 2.29 mW extracted, and the same
rise would put 3.0 at about 2.285 mW, over the target of 2.27 mW, so idle needs more.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - tree stage
     - 3.0 (banks-2)
     - 2.2 rebuilt
   * - ``pix_clk`` buffers, levels (tree builder)
     - 644, 8 to 10
     - 654, 7 to 9
   * - ``pix_clk`` ungated tree
     - 70 cells, 3 to 9 levels to 38 gates, 21,965 um
     - 60 cells, 2 to 7 levels to 36 gates, 21,311 um
   * - ungated cells by size (buf 1, 2, 4, 8, 16)
     - 10, 18, 22, 16, 4
     - 11, 14, 11, 15, 9
   * - ``hclk`` ungated tree
     - 13 cells, 2 to 4 levels to 5 gates, 3,749 um
     - 13 cells, 2 to 5 levels to 5 gates, 4,472 um
   * - tree buffers sized down (``pix_clk``; ``hclk``)
     - 22; 13 and 10
     - 16; 3 and 10

.. list-table::
   :header-rows: 1

   * - clock, corner
     - mean arrival, tree / global route
     - spread of register late arrivals, tree / global route
     - largest slew at a register, tree / global route
   * - ``pix_clk``, slow aged
     - 2.379 / 2.505 ns (2.2: 2.012 / 2.023)
     - 0.841 / 1.016 ns (2.2: 0.772 / 0.864)
     - 0.870 / 0.373 ns (2.2: 0.657 / 0.307)
   * - ``pix_clk``, fast aged
     - 1.043 / 1.065 ns (2.2: 0.933 / 0.889)
     - 0.378 / 0.473 ns (2.2: 0.334 / 0.367)
     -
   * - ``hclk``, slow aged
     - 1.157 / 1.171 ns (2.2: 1.168 / 1.177)
     - 0.317 / 0.301 ns (2.2: 0.209 / 0.161)
     - 0.186 / 0.124 ns (2.2: 0.266 / 0.171)
   * - ``hclk``, fast aged
     - 0.528 / 0.509 ns (2.2: 0.540 / 0.515)
     - 0.151 / 0.140 ns (2.2: 0.096 / 0.073)
     -

The spread is the largest less the smallest late arrival at the registers' clock pins, derates
and OCV in, so it is not sign-off's skew figure (0.314 ns on 2.2's release layout). It is given for
both releases alike. ``pix_clk`` arrives 0.37 ns later at the tree stage and 0.48 ns later at global
route than in 2.2, because the tree builder put one more level over the registers (8 to 10 against
7 to 9), and the slow corner's spread is 0.15 ns wider. The ungated tree has ten cells more, yet its
idle power is 7 uW lower (1.205 against 1.212 mW with ``hclk``'s), since it has five fewer of the
largest buffers. The slew at a
register at the tree stage is before repair, and global route's figure is under the 0.4 ns limit.

The SRAM tap search found the read registers of every bank through the select: each line-buffer
bank's gate got a capture mean of 2.564 to 2.573 ns and sits on a tap 0.40 ns or more ahead of it.
Release-6's taps on 2.2's netlist were not rebuilt with the new search, so that half of the check
is still open.

Not done in this run: detailed routing, extraction and sign-off, the cause of the later ``pix_clk``
arrival beyond the extra level, and the tap search on 2.2's netlist.
