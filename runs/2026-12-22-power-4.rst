Power 4: tree buffers sized down within the drop-in's arrival
=============================================================

After run power-3, idle power was 2.369 mW against the target of 2.27 mW, and half of it was the ungated tree's 73 buffers (run power-1). The tree builder drives many short nets high in the tree with ``sg13g2_buf_16``, its largest buffer, whose internal power runs in every idle cycle. The top level is balanced to the mean clock arrival at the registers, so any change to the tree is bounded by the drop-in: each clock's mean within 50 ps of release 2.0's and 2.1's at every corner, and ``pix_clk`` already arrives 31 ps after 2.0's mean at ``slow_1p08V_125C_aged`` (2.111 against 2.080 ns). So the ``pix_clk`` tree may move by at most +19 ps there.

The tree builder's own choice (builds t1 to t3)
-----------------------------------------------

We first let the tree builder choose smaller cells, on power-3's flow, and judged each at the tree stage:

.. list-table:: Mean arrival at the tree stage against power-3's (ps, ``slow_1p08V_125C_aged``)
   :header-rows: 1

   * - build
     - tree builder option
     - ``pix_clk``
     - ``hclk``
     - result
   * - t1
     - sink clusters driven by ``sg13g2_buf_4``
     - -19
     - +30
     - routed: 20.197 mW at full load and 2.541 mW in idle, both worse than power-3 (19.960 and 2.369): the builder needed 44 more buffers and more of them on the ungated tree
   * - t2
     - sink clusters driven by ``sg13g2_buf_2``
     - -20
     - +458
     - not routed
   * - t3
     - no ``sg13g2_buf_16`` anywhere
     - -33
     - +143
     - not routed

A scratch session on power-3's tree then measured what single swaps cost. All 209 gated sink-cluster buffers of ``sg13g2_buf_8`` or ``_16`` taken to ``sg13g2_buf_4`` moved the ``pix_clk`` mean by +26 ps. The 14 ungated ``sg13g2_buf_16`` taken to ``sg13g2_buf_8`` moved it by +37 ps, 35.5 ps of that from the eight at the sink-cluster level and only 1.9 ps from the six higher up, which drive one to three short nets. So the cost sits in a few buffers, and each buffer can be judged on its own.

Buffers sized down one at a time (builds p6 to p9)
--------------------------------------------------

The tree stage now tries each buffer of a rule's clock and size, in name order, one size smaller, and keeps it where its clock's mean arrival moves by at most 2 ps at either corner and the other clock's by no more, and where the clock stays within the rule's total (the specification's clocking section). It runs after the tree is built and before the SRAM taps, so the lead search sees the final sizes.

.. list-table::
   :header-rows: 1

   * - build
     - rules
     - sized down
     - ``pix_clk`` mean, tree stage / global route / sign-off (ns)
     - result
   * - p6
     - every ``sg13g2_buf_16`` to ``sg13g2_buf_8``, 8 ps in all
     - 19
     - 2.0104 / 2.0177 / -
     - global route overflowed by 2 tracks, so the route stage refused it
   * - p7
     - as p6, and the lone repair buffers of ten AHB inputs moved beside their pins (see AHB inputs)
     - 19
     - 2.0104 / 2.0205 / -
     - no overflow; idle 2.305 mW, full load 19.859 mW of cells; sign-off setup -0.084 ns on one lane path (``g_lane[3]`` ``hg_5[1]`` to ``fallback_6``), which detailed routing took from over +0.2 ns at global route to +0.02 ns in the flow's own final timing
   * - p8
     - ``pix_clk`` ``buf_16`` to ``buf_8`` within 8 ps; ``hclk`` ``buf_16`` to ``buf_8`` and ``buf_8`` to ``buf_4`` within 20 ps
     - 16 and 13
     - 2.0073 / 2.0233 / 2.1280
     - sign-off timing passed (setup +0.163, hold +0.080 ns); idle 2.293 mW, full load 19.843 mW; but 2.1280 ns is 2 ps inside 2.0's tolerance
   * - p9
     - as p8 with 4 ps for ``pix_clk``
     - 13 and 13
     - 2.0064 / 2.0176 / -
     - global route overflowed by 3 tracks west of the fitter banks, so the route stage refused it

The move read at the tree stage grew on the real wires: p8's ``pix_clk`` resizing moved the mean by 7.9 ps at the tree stage, 18.8 ps at global route and 22.2 ps in sign-off's extraction (power-3's build p5: 2.1058 ns). The ``pix_clk`` total was therefore halved to 4 ps in p9, but p9's global route overflowed by 3 tracks in the crowded strip west of the fitter banks (1850 to 1915 um, 612 to 648 um), as p6's had by 2, where the fitter's own tree nets run at twice the width and spacing. p7 and p8 routed there with no overflow. ``hclk`` has 50 ps of room against both releases, and its 13 resizings moved its mean by 1.7 ps.

Build p8 is the release's layout. Its mean arrivals in sign-off's extraction are within the drop-in's 50 ps of both releases at every corner, but close to 2.0's at the slow corners:

.. list-table:: Mean arrival of build p8, sign-off's extraction (ns)
   :header-rows: 1

   * - corner
     - ``pix_clk`` p8
     - 2.1
     - 2.0
     - ``hclk`` p8
     - 2.1
   * - ``slow_1p08V_125C``
     - 2.0701
     - 2.0530
     - 2.0229
     - 1.1868
     - 1.1885
   * - ``slow_1p08V_125C_aged``
     - 2.1280
     - 2.1106
     - 2.0800
     - 1.2211
     - 1.2228
   * - ``typ_1p20V_25C``
     - 1.3344
     - 1.3231
     - 1.3000
     - 0.7593
     - 0.7611
   * - ``fast_1p32V_m40C``
     - 0.9041
     - 0.8963
     - 0.8770
     - 0.5170
     - 0.5191
   * - ``fast_1p32V_m40C_aged``
     - 0.9267
     - 0.9187
     - 0.8992
     - 0.5306
     - 0.5327

``pix_clk`` is 47.2 ps after 2.0's mean at ``slow_1p08V_125C`` and 48.0 ps at ``slow_1p08V_125C_aged``, so it passes the drop-in check with 2.8 and 2.0 ps to spare. The build repeats exactly, so the check holds for this layout, but a later change to the tree has no room left against 2.0.

.. list-table:: Build p8 against release 2.1 (``make power``, typical corner, mW; sign-off's timing group, ns)
   :header-rows: 1

   * - figure
     - release 2.1
     - power-3 (p5)
     - p8
   * - full load, standard cells
     - 20.089
     - 19.960
     - 19.843
   * - full load, in all
     - 29.343
     - 29.215
     - 29.098
   * - idle, standard cells
     - 2.599
     - 2.369
     - 2.293
   * - setup, func ``slow_1p08V_125C_aged``
     - +0.124
     - +0.155
     - +0.163
   * - hold, worst of both modes
     - +0.062
     - +0.070
     - +0.080

The idle target of 2.27 mW is missed by 23 uW and the full-load target of 26.9 mW by 2.2 mW.

AHB inputs
----------

Ten inputs had no port buffer in 2.1: ``hresetn`` and ``hwdata`` bits 1, 2, 4, 5, 8, 9, 11, 13 and 14. Timing-driven global placement had already put a lone repair buffer on each, and the port-buffer step skips a port that drives a buffer, so their first gate sat 560 to 790 um inside the block on a pin net of 51 to 125 fF. A timing view models the net as a bare pin driven by an ideal edge, and read up to 17.1 ps optimistic on their hold against the block (``hwdata[2]`` at ``slow_1p08V_125C``: 18.0 ps of wire delay and 10.4 ps on the first gate's slower input slew, less 10.8 ps from the parent's driver seeing only the pin's capacitance). The tables, the clock latency and the hold checks of the views agree with the block within 2 ps, so the views' generation is not the cause. Build p7 moved each such lone buffer beside its pin in the tree stage, and the ten buffers moved as intended. That step is not in the release: when the tree stage's changes were split into commits, the version committed with the resizing (build p8 and the release) was taken from a copy made before the step was added, and the release's views comparison showed it, since ``hwdata[2]`` still read optimistic there. Its timing at sign-off was seen only in p7, where another path failed, so it stays for a later release with a run of its own. The release's views (run release-6, ``make views_compare`` at all five corners) give the AHB inputs' hold up to 13.2 ps optimistic (``hwdata[2]`` at ``slow_1p08V_125C``; 12.7 to 13.0 ps at the other corners) against 17.1 ps in 2.1, since the routing of those pin nets changed, and every other port group at most 1.2 ps. The 18 ps that the integration notes ask the top level to add covers it.

Not run: sign-off on p6 and p7 beyond the timing group, and the tree builder's options beyond t1 to t3.
