HDR merge engine specification
==============================

The HDR merge engine (``hdr_merge``) sits on the logic die of a stacked 3 MP automotive image sensor. The column ADCs read every pixel row three times: high conversion gain (HG), low conversion gain (LG) and the lateral-overflow capacitor (OV). The engine holds the HG and LG reads of a row in line buffers until the OV read arrives, then merges the three captures into four 20-bit linear pixels per cycle. The gain ratios between the captures are fitted per zone from the image itself and rewritten once per frame.

The block is one flat level on IHP SG13G2. It runs on a 125 MHz pixel clock (``pix_clk``, 8.00 ns) from release 2.1, which also serves the 115 MHz product of releases 1.0 to 2.0 (8.70 ns), and holds its registers on a 50 MHz AHB-Lite fabric clock (``hclk``, 20.0 ns), asynchronous to it. Ports and registers are listed in the HDR merge engine interface document, and the design review's findings, with the test or run that covers each, in the design review record.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - notes
   * - raw code
     - unsigned 12 bits
     - as the ADC delivers it
   * - black-subtracted value
     - signed 13 bits
     - raw minus the black level of its capture and channel, never clipped
   * - LG-to-HG gain ``G_LG``, OV-to-LG ratio ``R_OV``, OV-to-HG gain ``G_OV``
     - unsigned 16 bits, 8 fraction bits (U8.8)
     - 0x0100 is 1.0, 0xFFFF is 255.996
   * - scaled value (in HG units)
     - signed 21 bits
     - ``(x * G) >>> 8``
   * - signal level
     - unsigned 20 bits
     - scaled LG clamped to 0 .. 1,048,575
   * - blend weight
     - unsigned 8 bits
     - 0 is HG alone, 128 is LG alone, 255 is OV alone
   * - merged pixel
     - unsigned 20 bits
     - clamped to 0 .. 1,048,575
   * - fitter sum
     - two's complement 64 bits
     - wraps modulo 2^64

All shifts of signed values are arithmetic, so they round toward minus infinity. ``clamp(x, a, b)`` is ``min(max(x, a), b)``.

Readout protocol
----------------

A frame is a sequence of rows, and a row is three reads in the order HG, LG, OV. A read is a run of beats, each with ``rd_valid`` high and one capture code on ``rd_capture`` (0 HG, 1 LG, 2 OV). A beat carries four 12-bit samples, sample k in ``rd_data[12k+11:12k]``. Idle cycles (``rd_valid`` low) may fall anywhere, inside reads too. There is no backpressure, so every beat must be taken in the cycle it is presented.

``rd_sol`` marks the first beat of a read and ``rd_eol`` its last. ``rd_sof`` marks the first beat of row 0 (the first HG beat of the frame) and ``rd_eof`` the last beat of the frame (the last beat of the last OV read). A one-beat read carries ``rd_sol`` and ``rd_eol`` together. A read holds at most 512 beats; a full 1920-pixel row is 480 beats. The markers are only read on beats with ``rd_valid`` high.

Beat n of a read (n counts beats from 0 at ``rd_sol``, not cycles) covers columns 4n to 4n+3. Pixel k of that beat is handled by merge lane k, so lane k always sees column parity k mod 2.

Rows and row state
~~~~~~~~~~~~~~~~~~

The row index r counts OV reads since ``rd_sof``: it is 0 for the first row of the frame and increments after the last beat of each OV read. Each read stores its length (its beat count) in the row state: an HG read sets the HG length and an LG read the LG length, and the end of the OV read clears both to 0. A read of one capture that comes again before the OV read overwrites the buffer and the length of that capture. A read that does not follow the expected order (HG, LG, OV) sets the sticky ``ORDER_ERROR`` bit and is still handled by these rules, so an OV read with no HG read before it is merged from OV alone. A beat with capture code 3 is discarded with its markers, does not count as a beat of its read and sets ``ORDER_ERROR``. Beats past the 512th of a read (an input outside the protocol) are discarded with their markers and set ``READ_TOO_LONG``. An OV read whose ``rd_eol`` is so discarded does not end, so the rest of the frame is merged with the row index, zone row and Bayer parity of the row before. A beat sets ``ORDER_ERROR`` or ``READ_TOO_LONG`` only when it could be accepted, that is once a frame has started since ``pix_rst_n``, or when it carries ``rd_sof`` with the shadow loaded.

``rd_sof`` starts a new frame: the row index returns to 0 and the HG and LG lengths are cleared before the ``rd_sof`` beat's own read is stored. A frame must end with ``rd_eof`` before a configuration update can be taken (see Configuration transfer).

After ``pix_rst_n`` is released the engine discards every beat until the shadow configuration is loaded and the next ``rd_sof`` arrives. The frame that starts with that ``rd_sof`` is the first one merged.

Zones and Bayer channels
~~~~~~~~~~~~~~~~~~~~~~~~

The image is divided into 8 x 8 zones. ``ZONE_WIDTH`` (in beats, at least 16) and ``ZONE_HEIGHT`` (in rows, at least 2) are registers, and the last zone in each direction takes any remainder. For beat n of row r::

   zone_x = min(7, n / ZONE_WIDTH)
   zone_y = min(7, r / ZONE_HEIGHT)
   zone   = 8 * zone_y + zone_x

With the default 60 beats by 192 rows a 1920 x 1536 frame falls into 64 equal zones of 240 x 192 pixels. The Bayer channel of pixel k in row r is::

   channel = 2 * (r[0] xor BAYER_PHASE[1]) + (k[0] xor BAYER_PHASE[0])

Black levels are held per capture and channel, and the ratio tables and fitter sums per zone and channel.

Merge arithmetic
----------------

Each OV beat produces one output beat. For each of its four pixels, with HG and LG read back from the line buffers at the same column, the lane computes the following. ``BLACK``, ``SAT``, ``THR``, ``RAMP`` and the other capitals are configuration registers.

Black level and saturation::

   hg = HG_raw - BLACK_HG[channel]          (signed 13 bits)
   lg = LG_raw - BLACK_LG[channel]
   ov = OV_raw - BLACK_OV[channel]
   hg_sat = HG_raw >= SAT_HG
   lg_sat = LG_raw >= SAT_LG

Scaling to HG units, with the zone's gains from the active ratio table (see Ratio fetch)::

   s_lg  = (lg * G_LG) >>> 8
   s_ov  = (ov * G_OV) >>> 8
   level = clamp(s_lg, 0, 1048575)

Raw weight, from two ramps on the signal level::

   w_a   = min(128, (max(0, level - RAMP_A_START) * RAMP_A_SLOPE) >> 12)
   w_b   = min(127, (max(0, level - RAMP_B_START) * RAMP_B_SLOPE) >> 12)
   w_raw = w_a + w_b

Ramp A moves the blend from HG to LG over a width of ``128 * 4096 / RAMP_A_SLOPE`` HG units above ``RAMP_A_START``, and ramp B from LG to OV. Software keeps ramp B above ramp A. If the two overlap, ``w_raw`` is still the sum as written.

Disagreement tests, each with its own threshold, which grows with the signal level::

   thr_hl  = THR_HL_BASE + ((level * THR_HL_SLOPE) >> 8)
   thr_lo  = THR_LO_BASE + ((level * THR_LO_SLOPE) >> 8)
   fail_hl = !hg_sat && !lg_sat && |hg - s_lg| > thr_hl
   fail_lo = !lg_sat && |s_lg - s_ov| > thr_lo

A test whose pair holds a saturated capture is ignored, because a saturated code says nothing about the scene. ``THR_LO_BASE`` must cover the noise of the scaled OV capture, which is ``G_OV`` times its read noise, and so it is a register of its own.

Weight filter, against the raw weights of the same column in the two previous rows::

   w_f = (2 * w_raw(r) + w_raw(r-1) + w_raw(r-2)) >> 2

Row 0 of a frame uses ``w_raw(r)`` in place of both previous rows and row 1 uses ``w_raw(r-1)`` in place of ``w_raw(r-2)``. A column that a previous row's OV read did not reach (a shorter read) takes ``w_raw(r)`` for that row. After the filter the weight is raised where a capture is saturated::

   if hg_sat: w_f = max(w_f, 128)
   if lg_sat: w_f = 255

Fallback and blend::

   fallback = fail_hl || fail_lo || n >= HG length || n >= LG length

   if fallback:       out = s_ov
   else if w_f <= 128: out = (hg * (128 - w_f) + s_lg * w_f) >>> 7
   else:               v = (w_f == 255) ? 128 : w_f - 128
                       out = (s_lg * (128 - v) + s_ov * v) >>> 7

   px = clamp(out, 0, 1048575)

Here n is the beat's index in its read, as in Readout protocol. Code 255 gives OV alone exactly, and code 128 LG alone. A pixel whose column was not written by this row's HG or LG read, or whose captures disagree (a pulsed LED seen by one capture only), takes the scaled OV capture alone. Its raw weight is stored as computed, except that a column not written by HG or LG stores 255.

Example. With ``G_LG`` = 4.0 (0x0400) and ``G_OV`` = 64.0 (0x4000), an LED pulse seen only in the OV exposure gives hg = 100, lg = 25 and ov = 125: s_lg = 100, s_ov = 8000. With the default thresholds ``thr_lo`` = 1024 + 12 = 1036, so ``fail_lo`` is set and the pixel comes out as 8000, whatever the weight.

Negative values stay signed through the merge and are clamped only at the output, so a dark frame keeps the mean of its noise.

Output and latency
~~~~~~~~~~~~~~~~~~

Each OV beat gives one output beat with ``px_valid`` high and pixel k in ``px_data[20k+19:20k]``. ``px_sol`` and ``px_eol`` copy the OV beat's ``rd_sol`` and ``rd_eol``, ``px_sof`` marks the output beat of the first OV beat of row 0, and ``px_eof`` the output beat of the beat that carried ``rd_eof``. The merge latency is exactly 11 ``pix_clk`` cycles: an OV beat sampled at ``rd_data`` by edge t leaves at ``px_data`` on edge t + 11. The timing generator schedules line packets at this fixed offset, so it never varies. The merge sustains one beat per cycle with no gaps.

Ratio fetch
-----------

The lanes scale with the gains of the zone of the beat. The active ratio table holds one 32-bit entry per zone and channel at address ``4 * zone + channel``: ``G_LG`` in bits 15:0 and ``R_OV`` in bits 31:16. The fetch forms the OV-to-HG gain once per zone and channel::

   G_OV = min(65535, (G_LG * R_OV) >> 8)

and gives every lane its own copy of the two gains of its channel. The lanes load a row set at the first beat of every OV read and a zone set at every later zone change, each set holding one entry per column parity: the even lanes (0 and 2) take the entry at column parity ``BAYER_PHASE[0]`` and the odd lanes the other.

A row's first zone is fetched twice, when the row state moves on and again when the row's first beat arrives, because the tables swap only at a frame start. Later zones are fetched one zone ahead within the OV read, never across rows. A fetch reads its two entries on consecutive cycles, the even lanes' first, and writes them into its set 6 and 7 cycles after it starts. The row state moves on at the edge after the one that samples the last OV beat of a row, and the row fetch starts on that edge's cycle, so it writes the even lanes' entry at edge p + 7 and the odd lanes' at p + 8, where p is the edge that samples that last OV beat. The same holds from the ``rd_sof`` beat, with p the edge that samples it. A row fetch that meets the second read of another row fetch starts a cycle later, and a row fetch takes the place of the second read of a zone fetch, which is then dropped, because a zone fetch that meets a row change is stale. A zone fetch that meets a row fetch waits until the row fetch has issued both its reads.

Readout must keep this rule: the first OV beat of a row comes at least 6 cycles after the last OV beat of the row before, or after the ``rd_sof`` beat. HG and LG reads of 3 beats or more each always give this, and readout that keeps the rule never merges a zone with other gains. The fetch itself needs 5 cycles, or 6 when the row before was sampled in two consecutive cycles, first beat to last, since that row's repeat fetch delays the next one. An OV beat sampled at edge t loads the lanes at edge t + 4 with what the fetch wrote by edge t + 3, so with the first OV beat at p + 4 the even lanes get the row's gains and the odd lanes keep the ones last fetched, and at p + 3 or earlier both keep the ones last fetched.

Each set has a valid flag, set at the edge that writes its second entry and cleared by a row change, a table swap, a shadow capture and ``pix_rst_n``. A row change is a change of the row's zone row or parity, which the end of every OV read makes and a frame start makes unless the row state was already row 0's. It clears the flags at edge p + 4, once the row's own last OV beat has loaded the lanes, and a second entry written at edges p + 5 to p + 7 comes from a fetch started before the row change, so it leaves the row set's flag clear. The fetch of the new row writes its second entry at p + 8 or later. A table swap at a frame start clears the flags at edge s + 3, with s the edge that samples the ``rd_sof`` beat. That is a cycle after the swap itself, because the last OV beat of the frame before can load the lanes as late as that edge. A shadow capture clears them at the edge after the shadow loads. A zone fetch also clears the zone set's flag, at the edge that loads the lanes for the zone that starts it. The repeat fetch at the row start leaves the flag set, because at the tightest spacing it writes the set at the very edge at which the lanes load it, with the same entries. When the row start and a row change ask for a fetch in the same cycle (at an ``rd_sof`` beat that moves the row state, or in a row whose only read is one OV beat), they make one fetch, of the new row's entries. A clear and a second entry on the same edge leave the flag clear. A fetch that read the old table can still be in flight at a swap, when the solve ended during the frame before. The row fetch that the ``rd_sof`` beat starts reads the new table and writes both entries by edge s + 9, before the first OV beat of a frame that keeps the readout rule loads the lanes.

A lane load from a set whose flag is clear sets ``STICKY[5]`` (``GAINS_LATE``), whichever source feeds the gains, and that zone is merged with the entries that the set holds at that moment. A set holds gains formed when each entry is written, from the table or from the nominal registers as they were then. The merge itself does not change. The zone fetch has 16 beats or more to finish, so in practice the flag is set by the row set alone. A frame with the bit set may have zones merged with other gains, and software can discard it. Because the row gain registers have no reset, the first row after ``pix_rst_n`` must keep the rule, or its first zone merges with unknown gains.

While the active table is invalid, or ``TABLE_ENABLE`` is 0, the lanes use ``NOMINAL_GAIN`` as ``G_LG`` and ``NOMINAL_RATIO`` as ``R_OV`` for every zone.

Ratio fitting
-------------

The fitter estimates two ratios per zone and channel by least squares through the origin: the LG-to-HG gain from pairs (lg, hg) and the OV-to-LG ratio from pairs (ov, lg). With ``FIT_LANES`` fit lanes (1 to 4, a synthesis parameter), fit lane j takes pixel ``(j + n) mod 4`` of OV beat n, so each lane visits every Bayer channel and every pixel position in turn. The share of pixels fitted is ``FIT_LANES / 4``.

A pixel enters the LG-to-HG fit when all of these hold: its column was written by the row's HG and LG reads, ``HG_raw < SAT_HG``, ``lg > FLOOR_LG``, and hg lies within the band around the nominal gain::

   e_lg = lg * NOMINAL_GAIN
   |256 * hg - e_lg| * 256 <= e_lg * FIT_BAND

It then adds ``hg * lg`` to the zone's product sum and ``lg * lg`` to its square sum for that channel. A pixel enters the OV-to-LG fit when its column was written by the LG read, ``LG_raw < SAT_LG``, ``ov > FLOOR_OV`` and::

   e_ov = ov * NOMINAL_RATIO
   |256 * lg - e_ov| * 256 <= e_ov * FIT_BAND

and adds ``lg * ov`` and ``ov * ov``. The band uses the nominal registers, not the fitted table, so a bad table can never lock good pixels out. It keeps pixels whose captures saw different scenes (a pulsed LED, motion) out of the fit. With the default ``FIT_BAND`` of 64 the band is 25% of the nominal.

Example. A zone's background has ov = 200 and lg = 800, and a lamp covers 100 fitted pixels with ov = 3000 while lg reads 800. With ``NOMINAL_RATIO`` = 4.0, e_ov = 3000 * 1024 and ``|256 * 800 - e_ov|`` is far outside the band, so the lamp's pixels are left out and the zone fits 4.0.

Sums are kept in two 512 x 64 banks, ``u_fb_lg`` for the LG-to-HG fit and ``u_fb_ov`` for the OV-to-LG fit, at address ``{zone, channel, sum}`` (9 bits) where sum 0 is the product sum and sum 1 the square sum. Within an OV read the fitter adds into register accumulators for the current zone segment (a run of beats of one read in one zone), and at the segment's end flushes them into the banks by read-modify-write. A flush keeps the banks busy for exactly 12 cycles, and every segment of a fitted frame is flushed, even one in which no pixel was selected. A segment whose last beat arrives fewer than 12 cycles after the last beat of the previous flushed segment is not fitted and sets ``SEGMENT_DROPPED``. The bit is set only in a fitted frame. With zones of at least 16 beats this only happens to a short remainder zone (for example a zone width of 68 on a 480-beat row leaves a 4-beat last zone) or a short read.

Frames fitted and not fitted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame is fitted when, at its ``rd_sof``, ``FIT_ENABLE`` is set, the solver is idle and the banks are clear. The decision is taken two edges after the edge at which that ``rd_sof`` swaps the tables, and it also needs no table waiting for a swap. A solve that ends between the two edges therefore leaves the frame unfitted and its table waiting for the next ``rd_sof``, so at every ``rd_sof`` a frame that follows a solve is fitted only together with the swap. Otherwise it is merged but not fitted, and ``FRAME_NOT_FITTED`` is set if ``FIT_ENABLE`` is set. The banks are not clear after ``pix_rst_n`` (the fitter clears them in 512 cycles, whether ``FIT_ENABLE`` is set or not) or after a fitted frame that ended with no ``rd_eof`` (a new ``rd_sof`` came first, and the fitter clears them then). After the ``rd_eof`` of a fitted frame, once its last flush has finished, the solver runs.

After ``pix_rst_n`` the banks are clear at the 514th edge after the first edge that samples it high, two edges for the synchronizer and one for each of the 512 words. The decision takes the banks' state three edges after the edge that samples the ``rd_sof`` beat. A frame whose ``rd_sof`` beat is sampled 511 or more ``pix_clk`` cycles after the first edge that samples ``pix_rst_n`` high therefore finds the banks clear, and one sampled earlier does not.

Ratio solving
-------------

The solver visits the 256 entries in address order. For each it reads the four sums ``P_lg``, ``Q_lg``, ``P_ov``, ``Q_ov``, writes zeros back, and computes each ratio on its own. For a ratio with product sum P, square sum Q and previous value ``prev``::

   if Q <= max(ENERGY_FLOOR, 1):
       new = prev
   else:
       q   = 0                                   if P <= 0
             min(65535, floor(256 * P / Q))      otherwise
       s   = prev + ((q - prev) >>> SMOOTH_SHIFT)
       new = clamp(s, LIMIT_MIN, LIMIT_MAX)

``prev`` is the active table's entry if the active table is valid, and the nominal register otherwise. The limits are ``GAIN_MIN`` and ``GAIN_MAX`` for ``G_LG`` and ``RATIO_MIN`` and ``RATIO_MAX`` for ``R_OV``. A ratio that is kept is not clamped. Keeping each ratio on its own matters in a night zone, where the OV fit is below its floor while the LG-to-HG gain still fits and drifts.

The entry ``{R_OV, G_LG}`` is written to the inactive table, whose valid flag stays set while the solver rewrites it. The divider normalizes its operands and iterates over the 16 quotient bits and a guard bit, so the solve takes about 11,000 cycles, well within the 16 blanking rows of 1440 cycles (23,040) that the specification allows. The solve's length, counted from the ``rd_eof`` beat to the last table write, is kept in ``SOLVE_CYCLES``.

When the solver finishes it marks the inactive table valid and sets the table-ready flag. The next ``rd_sof`` that finds the flag set swaps the tables and clears the flag. A frame that starts while the solver runs is merged on the old table and not fitted, and no solve follows it. A frame with no ``rd_eof`` starts no solve, so no table swaps without a new solve. Table reads of the merge have priority over the solver's reads of the active table. Both table valid flags are cleared by ``pix_rst_n``.

Register interface
------------------

``ahb_regs`` is an AHB-Lite slave on ``hclk``. Every access completes with no wait state and an OKAY response, with three exceptions described below: an ERROR takes the two cycles that AHB-Lite requires (``hreadyout`` low with ``hresp`` high, then both high), a transfer during the delayed configuration clear after ``hresetn`` waits, and a write to a configuration register or to ``UPDATE`` during an automatic reload waits. Read data are selected from the register flops in the data phase, using the registered address, so a read directly after a write to the same register returns the new value.

Only word accesses (``hsize`` = 2) are supported, and any other size gets an ERROR. ``hburst``, ``hprot`` and ``hmastlock`` are ignored. Reads of unmapped addresses return 0, and writes to them or to read-only registers are ignored, both with OKAY.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The configuration registers are written on ``hclk`` and used on ``pix_clk`` through shadow copies in ``cfg_sync``. Software writes the registers and then writes 1 to ``UPDATE[0]``. This raises ``req``, a level that crosses to the pixel side through a two-flop synchronizer. The pixel side captures every field into its shadow only between frames, that is after the last beat of a frame has left the pipeline and the solver is idle, or before the first frame after reset. It then raises ``ack``, and the usual four-phase handshake completes (``req`` falls, then ``ack`` falls). A frame and its solve therefore always run on one configuration. Writing 1 to ``UPDATE[1]`` together with ``UPDATE[0]`` also clears the sticky status bits when the shadow is captured. An update with ``UPDATE[1]`` that completes a reload clears the sticky bits, and ``RELOADED`` is then set.

While ``req`` or ``ack`` is high, ``UPDATE[0]`` reads 1 (busy). A write to a configuration register or to ``UPDATE`` while busy because of an update gets an ERROR and is not performed. The decision is taken in the data phase, so it also covers a write directly after the ``UPDATE`` write. A write to ``UPDATE`` that meets an automatic reload waits as a configuration write does (see below). ``UPDATE[2]`` (dirty) is set by every accepted configuration write and cleared by writing 1 to ``UPDATE[0]``.

After ``pix_rst_n`` the pixel side asks for a reload of its shadow on its own. The request waits while the dirty bit is set, so a half-written set is never loaded. It is granted at once when the bit is clear, and otherwise when software writes ``UPDATE``. The pixel side merges nothing until the shadow is loaded. A configuration write that meets an automatic reload in progress is held with wait states until the handshake is idle and is then performed, so software that started no update never sees an ERROR. The reload takes about ten ``hclk`` cycles whatever readout does, because after reset the pixel side has no frame in progress and discards every beat until the shadow is loaded. The sticky ``RELOADED`` bit records the reload.

Status
~~~~~~

Status returns to ``hclk`` through a snapshot handshake that runs continuously. The pixel side latches its status word when it sees a request, and the ``hclk`` side copies it when it sees the acknowledge. In the worst case a change on the pixel side comes at the very edge of a latch and waits for the next one. At the rated clocks the copy of the missed latch follows it by at most 3 ``hclk`` cycles (two synchronizer flops and the copy, each on its own edge), the request's fall and rise again through both synchronizers take at most 4 more, and the next latch, its copy and the data phase of a read at most 5 more. ``STATUS``, ``STICKY`` and ``SOLVE_CYCLES`` therefore lag the pixel side by at most 12 ``hclk`` cycles, the bound that the interface document gives for a testbench.

Resets
------

``pix_rst_n`` is asserted asynchronously and released through a two-flop synchronizer on ``pix_clk``. It clears the pixel pipeline, the row state, the frame count, the active table index (table 0), the fitter accumulators, the solver, both table valid flags, the sticky bits and the shadow's loaded flag. The shadow keeps its values but is marked unloaded, the output goes idle (``px_valid`` low) at once, and beats are discarded until the reload and the next ``rd_sof``. The ``hclk`` side keeps working: registers keep their values, and an UPDATE that was in flight completes when the pixel side returns, as its reload. The line buffers, weight buffers, fitter banks and tables are SRAMs and are not cleared, except the fitter banks, which the fitter clears after reset.

``hresetn`` may be asserted asynchronously and is released synchronously to ``hclk``, as AMBA 3 AHB-Lite allows (Clock and reset). ``hclk`` must run while it is low. From the assertion on, ``hreadyout`` is high and ``hresp`` low, through a flag that the port clears directly. The other flops whose values reach ``hrdata``, ``hreadyout`` or ``hresp`` take the reset synchronously. One flop samples ``hresetn``, and the handshake and the configuration fields take their reset from that registered copy. The ``hclk`` synchronizers clear as soon as the copy falls, ``req`` and the other handshake levels at the next edge, and the fields two ``hclk`` cycles after ``req``, which is longer than the pixel side takes to see ``req`` fall, at whatever point of the cycle the reset is asserted. The fields stay at their reset values until the third ``hclk`` edge after ``hresetn`` is released, and a transfer whose data phase falls in that window is held with wait states until it ends, so the first write after reset is stored. The pixel side keeps merging on its shadow throughout. After a reset of either side alone the four-phase levels return to idle, and a handshake that was in flight either completes or is repeated.

Test mode and scan
------------------

The modes are functional (``scan_en`` = 0, ``test_mode`` = 0) and scan shift (``scan_en`` = 1, ``test_mode`` = 1). Every flop of the logic (6,252 in release 3.0's layout, run banks-6) is a scan flop in one of eight chains, and the 140 spare flops of its 70 banks stay outside them (see Spare cells). Chains 0 to 6 hold ``pix_clk`` flops and chain 7 ``hclk`` flops, so no chain crosses a domain. In ``test_mode`` the ``pix_rst_n`` synchronizer is bypassed by its port and the registered copy of ``hresetn`` and its delay chain are bypassed by ``hresetn``, so shifting their flops resets nothing. Root and register clock gates take ``scan_en`` on their test enable. The SRAM clock gates tie their test enable low and hold their functional enable off in ``test_mode``, so the macros stay still during shift. The SRAMs are not in the chains, their BIST inputs are tied inactive, ``A_DLY`` and ``B_DLY`` are tied high, and the bit masks are tied high because every write is a whole word.

Clock gating and idle power
---------------------------

Idle means ``rd_valid`` low with both clocks running, and it includes the solve that follows a fitted frame. Each unit sits behind a root clock gate on ``pix_clk`` and each SRAM behind its own gate enabled with its access. Once the solve has ended, every root gate is shut, so the units behind them see no clock edge at all. A root gate's enable comes from a flop on the ungated trunk, loaded from the registered ``rd_valid`` and the unit's state a cycle ahead, because an enable that is computed later loses a whole insertion delay under the aged derate. The readout port registers run ungated, since no enable can be known a cycle before a beat arrives, and so do the valid pipeline, the synchronizers, the handshake control and the AHB front end. ``px_valid`` therefore always drains. Below the root gates, register groups that load only on an event have gates of their own in the RTL: the configuration fields open only for a write or the delayed clear, the row state and stage-1 registers only for an accepted beat, the markers of stages 2 to 10 while any beat is in flight, the lanes' gain copies only at a zone change, the status snapshot only when it is taken, and the solver's schedule only while it solves. Such registers load on every edge of their gated clock, and markers and flags between beats hold stale values that every reader qualifies with the valid bit. Synthesis turns the remaining register enables into gates of the same cell, 822 of them for 4,700 of the 6,247 register bits, and scan shift opens these too. The target is idle standard-cell power at most 15% of full-load standard-cell power at the typical corner. Idle is measured on the bench's blanking run over its whole blanking, from the last merged beat of its frame to the end of the run, which at 8.00 ns is 28,760 cycles with the 8,725-cycle solve inside. Full load is the first frame of the workload run.

Pipeline
--------

The pipeline below counts edges from the edge that samples an OV beat (edge 0).

.. list-table::
   :header-rows: 1

   * - edge
     - work
   * - 0
     - port registers
   * - 1
     - column, line-buffer address and write data registered at the macros
   * - 2
     - line buffers read (or written)
   * - 3
     - line-buffer read data registered beside the macros behind the bank select, OV delayed
   * - 4
     - black levels subtracted, saturation flags, lane gains
   * - 5
     - LG x gain and OV x gain
   * - 6
     - both disagreement tests, the level's offsets above the ramp starts
   * - 7
     - raw weight and fallback flag; weight-buffer data registered
   * - 8
     - weight filter and floors
   * - 9
     - blend multiply and add, clamp to 20 bits
   * - 10
     - delay
   * - 11
     - output registers

The line buffers hold raw codes and are written from registers at the same stage as the OV read, so a write and a read never meet on one macro even when reads come back to back. The two weight buffers (512 x 32, two-port) hold the raw weights of rows r-1 and r-2 as four 8-bit codes per column and swap roles every row.

Line buffers
------------

From release 3.0 each line buffer (``u_lb_hg``, ``u_lb_lg``) is a ``line_buffer`` of two single-port 256 x 48 banks, ``u_bank_0`` and ``u_bank_1``, where releases 1.0 to 2.2 had one 512 x 64 macro. A word holds one beat, its four raw 12-bit codes with sample k in bits 12k+11:12k. The 512 x 64 macro stored each code in 16 bits, so 16 bits of every word were zeros. Even beats of a read go to bank 0 and odd beats to bank 1. The bank is bit 0 of the beat number n (counted from ``rd_sol``), and the macro address is the eight bits above it, n[8:1]. Beat 301 of a read, for example, is word 150 of bank 1. The two banks hold 512 beats, the longest read.

The two banks of a line buffer share the address, write data and write strobe from the stage-1 registers. Each bank is enabled only for its own accesses. Its enable is the line buffer's registered access enable ANDed with the beat's parity (bank 0 when n[0] is low, bank 1 when it is high), so every write and every read goes to one bank and the other bank's clock gate stays shut. The address and data pins of the shut bank follow the shared bus. The kit's Liberty view ``RM_IHPSG13_1P_256x48_c2_bm_bist`` at ``typ_1p20V_25C`` gives a data pin of a disabled macro 0.17 pJ for a rise and 0.07 pJ for a fall, under 1% of a read (37.8 pJ) for each pin that toggles. Holding each bank's 56 address and data pins between its accesses would take 2 x 2 x 56 = 224 scan flops, about 14,200 um2 at 63.5 um2 each, and clock power of their own, so the pins are not held.

.. list-table::
   :header-rows: 1

   * - signal
     - bank 0
     - bank 1
   * - macro enable (``lb_hg_bank_enable``, ``lb_lg_bank_enable``)
     - access enable and not n[0]
     - access enable and n[0]
   * - address
     - n[8:1]
     - n[8:1]
   * - read select (``lb_hg_select``, ``lb_lg_select``)
     - bank 0's enable, registered at edge 2
     - bank 1's enable, registered at edge 2

The read data of both banks meet in an AND-OR in front of the read register (``beat_hg_raw``, ``beat_lg_raw``). The select is the bank enable, registered on the sequencer's stage-2 gated clock at edge 2, the edge at which the bank is read, so at edge 3 the read register takes the bank that was read. Because the select and the macro enable are the same signal, a bank enabled out of turn ORs its word into the read and corrupts the merged pixels at the ports, where the bench sees it, instead of costing power alone. Every other SRAM output is registered with no logic in front (see Floorplan and clocking). The line buffers can take the AND-OR because the 256 x 48 read is 1.16 ns shorter than the 512 x 64 read at the slow corner (5.26 ns against 6.42 ns at the smallest slew and load of the kit's tables). No stage is added, and the merge latency stays exactly 11 cycles.

The banks are interleaved, not split at a high beat address, because of the rows that the locked bench reads. Its cases read rows of at most 128 beats (the workload frame is 16 rows of 128 beats), so a split at beat 256 would leave bank 1 of each pair unread by every run, and a broken read path in that bank would pass all twelve runs. With even and odd beats apart, every row of two or more beats uses both banks. A full 1920-pixel row of 480 beats puts 240 in each.

Line-buffer power
~~~~~~~~~~~~~~~~~

``u_lb_hg`` is written on every accepted HG beat and read on every accepted OV beat, and ``u_lb_lg`` likewise with the LG beats (the stage-1 access enables are the HG or LG beat and the OV beat, the write strobe the HG or LG beat alone). With the three reads of a row equally long, as in the workload, every beat is written once and read once in each line buffer. Banking sends each access to one bank, so the number of accesses stays the same and only the energy per access falls. Run power-1 found the two line buffers taking 7.39 mW of the 9.25 mW of SRAM power at full load. That breakdown is release 2.1's, which release 2.2 did not change, and release 2.2 takes 29.10 mW in all at full load.

.. list-table:: Kit figures at ``typ_1p20V_25C``
   :header-rows: 1

   * - figure
     - 512 x 64
     - 256 x 48
     - change
   * - write energy
     - 80.0 pJ
     - 48.4 pJ
     - 31.6 pJ less (39%)
   * - read energy
     - 68.9 pJ
     - 37.8 pJ
     - 31.1 pJ less (45%)
   * - one write and one read
     - 148.9 pJ
     - 86.3 pJ
     - 62.6 pJ less (42%)
   * - leakage per macro
     - 396.0 nW
     - 148.5 nW
     - 99.0 nW less per line buffer (two banks)
   * - size
     - 784.5 x 191.3 um (150,102 um2)
     - 596.5 x 118.8 um (70,850 um2)
     - 8,403 um2 less per line buffer

At the same number of accesses the two line buffers take about 7.39 x 86.3 / 148.9 = 4.28 mW, 3.11 mW less. With the other macros and the standard cells as in release 2.2, the SRAMs take about 9.25 - 3.11 = 6.14 mW and the block about 29.10 - 3.11 = 25.99 mW in all at full load, 0.91 mW under the target. These are estimates from the kit's typical figures. They count access energy alone and leave out the toggles on a shut bank's pins, the bank select and the change in the standard cells that a new layout brings, and ``make power`` on the routed layout of release 3.0 replaces them. The first trial at global route, on the router's estimated parasitics, read 3.06 mW for the four banks, 4.33 mW (59%) under release 2.2's line buffers, more than the access energies give, and the cause was not looked into (run banks-2). In the same Liberty view and in ``RM_IHPSG13_1P_512x64_c2_bm_bist`` at ``typ_1p20V_25C`` the four 256 x 48 macros leak 594 nW together against 792 nW for the two 512 x 64 macros, 0.20 uW less, so the SRAMs' idle power does not rise. The macros of both line buffers take 283,400 um2, 16,805 um2 less than the two 512 x 64 macros.

Release 3.0's power targets are at the typical corner, standard cells and SRAMs given apart:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 2.2
   * - full-load power, in all
     - at most 26.9 mW
     - 29.10 mW (19.84 mW of standard cells, 9.25 mW of SRAMs)
   * - idle standard-cell power, over the whole blanking with the solve
     - at most 15% of full-load standard-cell power
     - not measured on this window (2.29 mW and 11.6% after the solve)

The idle target of 2.27 mW of standard cells, with the SRAMs' idle power not above release 2.2's, was set on a window that began after the solve. That window is no longer measured.

Size
----

``FIT_LANES`` is the parameter that moves size most. The plan estimated about 33,000 placed cells with two fit lanes, and the first full synthesis counted 85,120 cells (8,668 registers, 1.138 mm2 of standard cells). One fit lane costs about 6,700 cells, because it holds four products and two band tests, and IHP SG13G2 has no full-adder cell to build them from. Each merge lane needs eight multiplications (two gains, two ramps, two thresholds and the blend), about 10,600 cells as first written. ``FIT_LANES`` is therefore 1, the setting nearest the estimate, and a quarter of each zone's pixels are fitted. The function is otherwise unchanged.

The planned size is the measured one. At the first RTL freeze the block synthesized to about 65,000 cells and routed as about 76,000. Register-level clock gating in synthesis then took it to about 55,300 synthesized cells (6,237 registers, as sign-off counts them, and 6,247 with the late-gain flag of release 1.2). Release 2.0 routes as 67,997 cells, of which 1,932 are spares, and release 2.1 as 67,848 on the same netlist and placement. The specification's limit of 66,000 cells stays as the ceiling on synthesized cells. The run records keep the figures of each run.

RTL freeze
----------

Release 3.0's RTL is that of commit 58e0a49, which put the line buffers in banks, and no later commit changes ``rtl/``. The outline is frozen with it at a die of 2684.16 x 1345.68 um and a core of 2664.00 x 1323.00 um (5,550 sites by 350 rows), which that netlist gives at 52.95% at the start of placement. The die is 2684.16 x 1345.68 = 3,612,020 um2, inside the specification's die-area band of 3,590,000 to 3,625,000 um2. Release 2.2's die is 2694.24 x 1349.46 = 3,635,769 um2, so release 3.0's is 23,749 um2 (0.65%) smaller, with a core 21 sites narrower and one row lower. The flow takes the outline from its settings, and the floorplan check fails on any other. A later change to ``rtl/`` needs a reason from a report, a review finding or a failing test. Release 2.2 stays buildable from its own commit (1930b57, tag v2.2), which keeps its metal-only fix stage, and a fix of 2.2 is made there.

Release 2.0's RTL was ``rtl/`` as of release 1.2 (commit 2bad7b4, whose last change to ``rtl/`` is f287a9a), and releases 2.1 and 2.2 kept it. Its outline was fixed at a die of 2694.24 x 1349.46 um and a core of 2674.08 x 1326.78 um (5,571 sites by 351 rows), which that netlist gave at 53.00% utilization at the start of placement. Until release 3.0 a change to ``rtl/`` was made as a metal-only fix on the routed database of the release (see Spare cells).

Releases 1.0 to 1.2 used a die of 2742.72 x 1375.92 um, frozen at the first RTL freeze (commit ff9daca) at 52.92%. Register-level clock gating later took about 9,800 cells out of that netlist, and the starting utilization fell to 51.01%. Release 2.0 sizes the outline again for its own netlist.

Floorplan and clocking
----------------------

The outline is a 2:1 rectangle sized from the measured area. Release 3.0's ten SRAMs take 983,882 um2 (four 596.5 x 118.8 um single-port 256 x 48, two 784.5 x 191.3 um single-port 512 x 64, two 685.5 x 219.8 um two-port 512 x 32 and two 416.6 x 118.8 um single-port 256 x 32), where release 2.2's eight took 1,000,687 um2 with four 512 x 64. Standard cells count with their scan twins, since every flop becomes a scan flop after the floorplan and a scan flop is about 16 um2 larger. The core is the sum of both over the starting utilization of 53%, and the die adds a 10 um margin on every side. The core is then rounded to the nearest whole row (3.78 um) and site (0.48 um). One row moves the utilization by about 0.15 point and one site by about 0.01, so the floorplan check holds the starting utilization to 53% within one row and one site of the core (0.16 point on release 2.0).

The macros sit where their data go. The line buffers are in the north row under the readout pins, and ``u_rt_0`` at the north-east corner. ``u_wb_0``, ``u_wb_1`` and ``u_rt_1`` are in the south row, near the merged output. The two fitter banks stack in the east column, ``u_fb_lg`` facing down and ``u_fb_ov`` facing up across their own channel. Every SRAM has its pins on one edge, so a macro whose pins face south is placed N and one whose pins face north FS, and every pin edge faces logic. A macro keeps 40 um clear on its closed edges, and each pin edge faces a channel of at least 100 um. The rd and px channels between the row macros are at least 120 um wide.

Four 256 x 48 banks side by side in the north row would need 40 + 4 x 596.5 + 120 + 50 + 416.6 + 40 = 3052.6 um of width with ``u_rt_0`` beside them, more than any core near the measured area (2664 um in release 3.0). So each line buffer's two banks face each other across a pin channel of their own, as the fitter banks do. Bank 0 is placed N at the top of the core and bank 1 FS right below it. The pair channel is 120 um plus one row, because bank 0 can snap down by up to a row when the macros go onto the row grid, and the floorplan check holds it to 120 um (123.1 um as placed). The HG pair takes the north-west corner, and the LG pair stands a data channel (120 um) west of the fitter column, because its lower bank reaches down beside the top of ``u_fb_lg`` and the wires from the north-east corner to the fitter logic pass between them. The north row then needs 40 + 596.5 + 120 + 596.5 + 120 + 784.5 + 40 = 2297.5 um of width, and the east column 40 + 219.8 + 100 + 191.3 + 100 + 191.3 + 100 + 118.8 + 40 = 1101.2 um of height (``u_wb_1``, ``u_fb_ov``, ``u_fb_lg`` and ``u_rt_0`` from the south, with a pin channel between each two). The south row (40 + 685.5 + 120 + 685.5 + 50 + 416.6 + 40 = 2037.6 um) and a line-buffer pair (40 + 118.8 + 123.8 + 118.8 + 40 = 441.4 um tall) fit within those, so the arrangement needs a core of at least about 2300 x 1105 um.

.. list-table:: Memories of release 3.0
   :header-rows: 1

   * - instance
     - macro
     - words x bits
     - size (um)
     - orientation
     - lower-left corner (um)
     - where
   * - ``u_lb_hg.u_bank_0``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 256 x 48
     - 596.5 x 118.8
     - N
     - 50.40, 1171.80
     - north-west corner
   * - ``u_lb_hg.u_bank_1``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 256 x 48
     - 596.5 x 118.8
     - FS
     - 50.40, 929.88
     - below HG bank 0, across the pair channel
   * - ``u_lb_lg.u_bank_0``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 256 x 48
     - 596.5 x 118.8
     - N
     - 1132.80, 1171.80
     - north row, west of the fitter column
   * - ``u_lb_lg.u_bank_1``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 256 x 48
     - 596.5 x 118.8
     - FS
     - 1132.80, 929.88
     - below LG bank 0, across the pair channel
   * - ``u_rt_0``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 256 x 32
     - 416.6 x 118.8
     - N
     - 2217.12, 1171.80
     - north-east corner
   * - ``u_fb_lg``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 512 x 64
     - 784.5 x 191.3
     - N
     - 1849.44, 808.92
     - east column, upper
   * - ``u_fb_ov``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 512 x 64
     - 784.5 x 191.3
     - FS
     - 1849.44, 446.04
     - east column, lower
   * - ``u_wb_0``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 512 x 32, two-port
     - 685.5 x 219.8
     - FS
     - 310.08, 52.92
     - south row, west of the px channel
   * - ``u_wb_1``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 512 x 32, two-port
     - 685.5 x 219.8
     - FS
     - 1481.76, 52.92
     - south row, east of the px channel
   * - ``u_rt_1``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 256 x 32
     - 416.6 x 118.8
     - FS
     - 2217.12, 52.92
     - south-east corner

Release 3.0's first synthesis (run banks-1) has 55,592 cells, 791,617 um2 of standard cells (6,251 flops, whose scan twins add 90,735 um2) and 983,882 um2 of macros, 1,866,234 um2 in all. At 53% this gives a die of 2684.16 x 1345.68 um (3,612,020 um2) and a core of 2664.00 x 1323.00 um (5,550 sites by 350 rows, with margins of 10.08 and 11.34 um), at 52.95% at the start of placement. The arrangement fits. The 2664.00 - 2297.5 = 366.5 um of spare width goes to the rd channel between the pairs (486.6 um), and the px channel between the weight buffers is made as wide. The 1323.00 - 1101.2 = 221.8 um of spare height goes evenly to the east column's three pin channels, 173.9 um each. The macros snap to the site and row grid toward the middle of the core, which gives the places in the table, and the readout pins spread between the HG pair and the LG pair, over x 646.9 to 1132.8 um.

The first floorplan of release 3.0 (run banks-1) placed the LG pair 50 um west of the fitter column, the side gap of the row macros, with rd and px channels of 556.6 um, north pins over x 646.9 to 1202.9 um and the same outline. Global route then overflowed by 26 tracks in the 72 um long slot between the LG pair's lower bank and the top of ``u_fb_lg`` (run banks-2), and the wider gap takes 70 um from the rd and px channels.

Releases 2.0 to 2.2 had one 512 x 64 macro for each line buffer in the north row, with ``u_lb_lg`` above the fitter column. Their north row needed 40 + 784.5 + 120 + 784.5 + 50 + 417 + 40 = 2236 um, their east column 40 + 220 + 100 + 191 + 100 + 191 + 100 + 191 + 40 = 1173 um, and release 2.0's netlist gave a die of 2694.24 x 1349.46 um.

A register-to-register stage at the aged slow corner has (8.00 - 0.26 uncertainty - 0.35 setup - 0.51 clock to output) / 1.113 = 6.18 ns of fresh-slow delay, about 6.1 ns after clock OCV (6.8 ns at release 2.0's 8.70 ns). Paths that leave a unit aim at 6.0 ns of logic, because a 1 mm hop costs 0.4 to 0.6 ns at the slow corner. SRAM read access at the slow corner is 6.42 to 6.86 ns, 7.14 to 7.64 ns under the aged derate, so every SRAM output is registered close to its pins with no logic in front, except the line buffers' bank select (see Line buffers), and the clock tree gives each SRAM a lead (below). The readout inputs leave 8.00 - 3.5 - 0.26 = 4.24 ns from pin to port flop, and the merged outputs 8.00 - 3.9 - 0.26 = 3.84 ns from the mean clock arrival to the pin. Both are 0.70 ns less than at 8.70 ns, because the two port delays are absolute. The AHB-Lite budgets are on ``hclk`` and do not move, and the functional-mode scan ports keep 25% of the period, so they shrink with it.

``pix_clk`` enters on the west and runs east on a Metal4 and Metal5 trunk at twice minimum width and spacing to the root clock gates of the units, with leaf trees below them. Synthesis, placement and the tree builder work against 8.70 ns, and repair closes 8.00 ns from the tree on. At 8.00 ns synthesis grew the cell area by 3.3%, and placement moved the units so that the tree builder put one more buffer level in front of the root gates (runs speed-1 and speed-2). Half of the idle power is the ungated tree (run power-1), so a deeper tree costs power in every blanking cycle. Release 3.0's tree, built at 8.70 ns on its own placement, still has 9 to 11 levels against 2.2's 7 to 9, and its mean arrival at the aged slow corner is 0.53 ns later than 2.2's at global route (run banks-3). Release 3.0 is a new integration, so its arrivals are given to the top level anew.

SRAM clocks are set by the flow, not left to the tree builder's balance. A read takes 7.14 to 7.64 ns of the period at the aged slow corner, while the SRAM's inputs have over 4.8 ns to spare. The builder hangs each SRAM's clock gate at the deepest level of the ungated tree and balances the macro's clock pin against the registers, so release 2.0 clocked the macros only 0.14 to 0.25 ns ahead of the registers that capture their read data, and ``u_wb_0``'s reads missed 8.00 ns by 0.07 ns. After the tree is built, the flow finds each SRAM's clock gates from the macro's clock pins and the capture registers from its read data pins, and moves each gate up its own branch, to the latest net whose arrival puts the macro's clock 0.40 ns ahead of the mean arrival at the capture registers. The gate sits at that net's load nearest its old place, and a buffer of its own behind it (``sram_clock_tap_N``) drives the long wire to the macro, so the buffer and the wire stop whenever the macro is idle. The gate's enable runs the longer way to it, and the gate's delay is counted in the lead. The 0.40 ns come out of the inputs' setup margin, and hold at the inputs gains them. Each SRAM's clock arrives before every one of its capture registers, and the table in the integration notes gives the arrivals of the release layout. ``hclk`` has its own small tree in the west, where the register interface sits. The tree builder uses its largest buffer on many short nets high in the tree, so the flow then tries each such buffer one size smaller and keeps the smaller size where the clock's mean arrival at the registers moves by at most 2 ps, within 30 ps in all for ``pix_clk`` (8 ps in release 2.2, which had to stay a drop-in) and 20 ps for ``hclk`` at the tree stage's estimate, which sign-off's extraction reads about three times larger. The ungated part of the tree runs in every idle cycle, and these buffers took a large share of the idle power. A clock net counts as trunk when every load on it is a clock buffer, inverter or clock gate, and the trunk-layer check takes wire below Metal4 as pin access only within 2 um of a pin of its net. The static IR drop limit is 3% of the supply on each rail (36 mV at 1.20 V).

Every input that switches has a buffer beside its pin. The port-buffer step skips an input that already drives a single repair buffer, which timing-driven placement can leave hundreds of microns inside the block, so the tree stage moves each such buffer beside its pin. The tree stage then holds every input's port buffer, because repair after the tree would otherwise swap some of them for rebuffers hundreds of microns inside (eight ``hwdata`` bits in run banks-3), and hold repair puts its delay cells next to the held buffer. In release 2.2 ten AHB inputs kept a buffer 560 to 790 um away, and their views read the inputs' hold up to 13 ps optimistic (run power-4). Release 3.0's views match the block within 1.0 ps on every port (run banks-4).

Spare cells
-----------

The block carries spare cells so that a logic fix found after tape-out can be made in the metal and via layers alone, without new base masks. They sit in banks spread over the core and take no part in the function: every input is held by a tie cell, every output is open, and the layout flow keeps them out of the clock tree, resizing, buffering and removal.

Each bank holds the cells that a small logic change needs, in the masters that the logic itself uses where it has one:

.. list-table::
   :header-rows: 1

   * - kind
     - master
     - per bank
     - used for
   * - inverter
     - ``sg13g2_inv_2``
     - 2
     - a polarity fix, or a second stage of drive
   * - buffer
     - ``sg13g2_buf_2``
     - 2
     - hold delay on a fix path, or drive on a long fix net
   * - NAND, NOR
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - the terms of most fixes
   * - AND, OR
     - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - a missed term in an enable or a condition
   * - XOR, XNOR
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - a compare or a parity
   * - 2:1 mux
     - ``sg13g2_mux2_1``
     - 1
     - a choice between the old value and the fixed one
   * - AOI, OAI
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - two levels of logic in one cell
   * - flop
     - ``sg13g2_sdfrbpq_1``
     - 2
     - a flag or a delay stage, with the asynchronous active-low reset of the logic's flops
   * - clock gate
     - ``sg13g2_slgcp_1``
     - 1
     - the clock of the bank's spare flops
   * - clock buffer
     - ``sg13g2_buf_4``
     - 1
     - a split of a full clock net, as the tree's trunk buffer
   * - antenna diode
     - ``sg13g2_antennanp``
     - 2
     - left unconnected, for a long fix net
   * - tie
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 6 and 1
     - every spare input, at most 8 on a tie

A bank is 28 cells and 379 um2. Spare names start with ``spare_``, then the bank and the kind, so ``spare_b17_nand2_1`` is the second NAND of bank 17 and ``spare_b17_flop_0`` its first flop. Ties are ``spare_b17_tielo_N`` and ``spare_b17_tiehi_N`` on nets ``spare_b17_lo_N`` and ``spare_b17_hi_N``, with the flops' inputs on ties of their own. The flops' ``RESET_B`` is tied high and every other input low, ``CLK`` included. The diodes stay unconnected because a metal-only fix cannot place a new one, and a fix net of a few hundred microns to a spare input can break the antenna ratio.

The banks are placed after global placement, when the registers have their places. The core is cut into 200 um squares, and every square that holds registers gets one bank, at the register nearest the centre of that square's registers. A bank is then added at the register furthest from any bank until every register lies within 150 um of one, so that every unit, the lanes, the fitter and the solver included, has spares within reach. On release 2.0's layout the squares give 68 banks, one more is added for reach, and the worst distance is 139.5 um at global placement (releases 1.1 and 1.2 had 67 banks and no bank added). The budget follows from this plan: 69 banks of 28 cells are 1,932 cells and 26,165 um2, 0.74% of the core. A fix of the kind that a late finding needs (a missed term in an enable, an inverted condition, a flag held a cycle longer) takes two to six gates and one or two flops in one place, and a bank holds that. A larger fix draws on the neighbouring banks, about 200 um apart.

A spare flop never joins a clock net of the tree directly. The tree's nets are built to the kit's fanout limit of 8, so a ninth load fails the electrical check, and a net below another unit's root gate or below a register-level gate stops whenever that gate shuts. A fix therefore clocks its spare flops from the bank's spare clock gate, whose ``CLK`` joins a clock net with fewer than 8 loads below the root that clocks the registers the fix works with: one unit's root gate, or the ungated tree of ``pix_clk`` or ``hclk``. Its ``GATE`` takes the fix's enable, or the bank's tie-high net (``spare_bN_hi_M``) for a clock that always runs, and ``SCE`` stays low. Where a root has no such net near the bank, because its nets are all trunk or full, the spare gate takes the ungated ``pix_clk`` tree and the enable of that unit's root gate (the net on the root gate's ``GATE`` pin), so the spare flops run exactly when the unit does. The integration notes' spare map names, for each bank, the nearest such net of the root with the most registers within reach and of both ungated trees, and ``make spare_map`` lists every root for every bank. Where no net of the right root has a free load within reach, the bank's clock buffer splits the nearest full one: it takes two of the net's loads, and the net drives the buffer in their place, so the net keeps 7 loads and the buffer drives the two loads and the spare gate. A spare flop's ``RESET_B`` leaves its tie for the reset net of the registers that the fix works with, at a net with fewer than 8 loads, in the same way.

The spare clock gate delays the spare flops' clock by about 0.09 ns at the fast corners and 0.18 ns at the slow ones (at 4 fF), and a split moves its two loads later by the buffer's 0.06 to 0.12 ns. So a path into a spare flop needs about 0.09 ns more of its own delay for hold than a path into a flop on the tree, and each spare buffer on the path adds about 0.06 ns at the fast corners. A path out of a spare flop gains that much hold and loses about 0.2 ns of setup at the aged slow corner. The fix's own sign-off run holds every path to the same limits at all five corners, hold at fast aged included.

The spare flops stay outside the scan chains, with ``SCE`` and ``SCD`` tied low. The scan swap, the stitching, the chain check of the scan shift run and the floorplan check know them by the prefix ``spare_``, leave them out and report them apart. Full scan therefore covers the logic's flops, and the 138 spare flops are not scanned. A fix that uses a spare flop leaves the chain table as it is, and the faults of that flop go untested by scan. Linking it into a chain would change a chain's length and order, so such a fix must state that and update the chain table in the integration notes.

A metal-only fix may change Metal1 to Metal5, TopMetal1 and TopMetal2 and the vias between them (Via1 to Via4, TopVia1 and TopVia2), outside the cells' own shapes. It may not change any layer below Metal1 (the wells, Activ, GatPoly, the implants and the contacts), the cells' own Metal1, or the place and orientation of any cell, so the spares are used where they stand.

The first such fix was release 1.2, which added ``STICKY[5]`` (see Ratio fetch) on 37 spares of release 1.1, its 10 flops clocked by 7 spare clock gates. Release 2.0 carries that logic in the base layers, with its flops in the scan chains, and every bank holds its full stock again. A bank's one clock gate serves its two flops, and 1.2 took one gate in each of seven banks, so the stock per bank stays as planned.

The fix stage (``make fix``, in ``flow/fix.mk``) runs at the commit of the release that it fixes, which for release 2.2 is commit 1930b57. It starts from that release's final database and holds its DEF and GDS to the SHA-256 in the release record. Release 3.0's build does not include it, and its files stay in the tree unused. The fix itself is an RTL difference in ``eco/rtl.patch``, applied to a copy of ``rtl/`` and synthesized by the release's script, and ``rtl/`` stays the release's RTL until the next base-layer revision. The patch is derived from the two netlists and can take two kinds of change: a new register, and an output whose function changed. It cannot take a changed next state of an existing register, because the patch would have to cut that register's own data or enable input, and the stage stops with an error on such a change. A fix of that kind waits for a base-layer revision. A difference without a hunk derives an empty patch, uses no spare and changes no mask.
