HDR merge engine interface
==========================

This is what is seen at the ports and registers of ``hdr_merge``. The arithmetic behind the pixel values, the fitter and the solver is in the HDR merge engine specification, and the numbers here are the ones a testbench needs.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``pix_clk``
     - in
     - 1
     -
     - west
     - pixel clock, 8.00 ns (125 MHz), 8.70 ns for the 115 MHz part
   * - ``pix_rst_n``
     - in
     - 1
     - async
     - west
     - pixel-domain reset, active low, released through a synchronizer
   * - ``rd_valid``
     - in
     - 1
     - ``pix_clk``
     - north
     - a beat is present
   * - ``rd_data``
     - in
     - 48
     - ``pix_clk``
     - north
     - four 12-bit raw codes, sample k in bits 12k+11:12k
   * - ``rd_capture``
     - in
     - 2
     - ``pix_clk``
     - north
     - 0 HG, 1 LG, 2 OV (3 is treated as a protocol error and the beat discarded)
   * - ``rd_sol``, ``rd_eol``
     - in
     - 1
     - ``pix_clk``
     - north
     - first and last beat of a read
   * - ``rd_sof``, ``rd_eof``
     - in
     - 1
     - ``pix_clk``
     - north
     - first beat of row 0, last beat of the frame
   * - ``px_valid``
     - out
     - 1
     - ``pix_clk``
     - south
     - a merged beat is present
   * - ``px_data``
     - out
     - 80
     - ``pix_clk``
     - south
     - four 20-bit pixels, pixel k in bits 20k+19:20k
   * - ``px_sol``, ``px_eol``, ``px_sof``, ``px_eof``
     - out
     - 1
     - ``pix_clk``
     - south
     - markers of the merged beat
   * - ``hclk``
     - in
     - 1
     -
     - west
     - fabric clock, 20.0 ns
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - west
     - fabric reset, active low, asserted at any time, released synchronously to ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hready``, ``hwdata[31:0]``
     - in
     -
     - ``hclk``
     - west
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - west
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - west
     - both 0 in functional mode, both 1 in scan shift
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - see chains
     - west
     - scan chains 0 to 6 on ``pix_clk``, chain 7 on ``hclk``

While ``px_valid`` is low the four markers are low and ``px_data`` holds the last merged beat, so the output bus does not toggle between beats. ``px_data`` is 0 from the assertion of ``pix_rst_n`` until the next merged beat. Outside a read data phase ``hrdata`` carries no meaning either. No control output (``px_valid``, the markers, ``hreadyout``, ``hresp``) is ever unknown once both resets have been applied.

``pix_rst_n`` may be asserted at any time, and so may ``hresetn``, which is released synchronously to ``hclk``. From the assertion of ``hresetn`` on, ``hreadyout`` is high and ``hresp`` low. ``hresetn`` must stay low for at least two ``hclk`` cycles, so that two rising edges of a running ``hclk`` sample it low, and a one-cycle pulse is not a valid input.

In the RTL the scan outputs are tied low. Scan is inserted after the floorplan and the chains are stitched by location.

Registers
---------

All registers are 32 bits wide at word addresses. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - reset
     - description
   * - 0x000
     - ``UPDATE``
     - R/W
     - [0] busy / update, [1] clear sticky (write only), [2] dirty (read only)
     - 0
     - writing 1 to bit 0 requests a configuration transfer, and bit 0 reads 1 while ``req`` or ``ack`` is high. Bit 2 is set by every accepted cfg write and cleared by writing 1 to bit 0, and a write of 0 to bit 0 leaves it set
   * - 0x004
     - ``STATUS``
     - RO
     - [0] active table, [1] table 0 valid, [2] table 1 valid, [3] table ready, [4] solver busy, [5] shadow loaded, [31:16] frame count
     - 0
     - pixel-side state, through the snapshot. The frame count counts the frames whose ``rd_eof`` beat was accepted since ``pix_rst_n``, modulo 65,536
   * - 0x008
     - ``STICKY``
     - RO
     - [0] ``SEGMENT_DROPPED``, [1] ``FRAME_NOT_FITTED``, [2] ``RELOADED``, [3] ``ORDER_ERROR``, [4] ``READ_TOO_LONG``, [5] ``GAINS_LATE``
     - 0
     - cleared by ``pix_rst_n`` or by an update with ``UPDATE[1]`` set
   * - 0x00C
     - ``SOLVE_CYCLES``
     - RO
     - [15:0]
     - 0
     - cycles from the last solve's ``rd_eof`` beat to its last table write, saturating
   * - 0x040
     - ``CONTROL``
     - R/W, cfg
     - [0] ``FIT_ENABLE``, [1] ``TABLE_ENABLE``
     - 0x3
     - fitting, and use of the fitted tables
   * - 0x080 + 4 (4c + ch)
     - ``BLACK`` c, ch
     - R/W, cfg
     - [11:0]
     - 0
     - black level of capture c (0 HG, 1 LG, 2 OV) and channel ch
   * - 0x0C0
     - ``SAT_HG``
     - R/W, cfg
     - [11:0]
     - 4000
     - HG raw code at or above which HG is saturated
   * - 0x0C4
     - ``SAT_LG``
     - R/W, cfg
     - [11:0]
     - 4000
     - LG raw code at or above which LG is saturated
   * - 0x0C8
     - ``FLOOR_LG``
     - R/W, cfg
     - [11:0]
     - 64
     - lg must exceed it to enter the LG-to-HG fit
   * - 0x0CC
     - ``FLOOR_OV``
     - R/W, cfg
     - [11:0]
     - 16
     - ov must exceed it to enter the OV-to-LG fit
   * - 0x0D0
     - ``THR_HL_BASE``
     - R/W, cfg
     - [19:0]
     - 256
     - HG against scaled LG, threshold at level 0 (HG units)
   * - 0x0D4
     - ``THR_HL_SLOPE``
     - R/W, cfg
     - [7:0]
     - 16
     - its growth with level, in 1/256
   * - 0x0D8
     - ``THR_LO_BASE``
     - R/W, cfg
     - [19:0]
     - 1024
     - scaled LG against scaled OV, threshold at level 0
   * - 0x0DC
     - ``THR_LO_SLOPE``
     - R/W, cfg
     - [7:0]
     - 32
     - its growth with level, in 1/256
   * - 0x0E0
     - ``RAMP_A_START``
     - R/W, cfg
     - [19:0]
     - 2048
     - level where the HG to LG ramp starts
   * - 0x0E4
     - ``RAMP_A_SLOPE``
     - R/W, cfg
     - [11:0]
     - 256
     - its slope, in weight codes per 4096 HG units
   * - 0x0E8
     - ``RAMP_B_START``
     - R/W, cfg
     - [19:0]
     - 32768
     - level where the LG to OV ramp starts
   * - 0x0EC
     - ``RAMP_B_SLOPE``
     - R/W, cfg
     - [11:0]
     - 16
     - its slope
   * - 0x0F0
     - ``SMOOTH_SHIFT``
     - R/W, cfg
     - [2:0]
     - 2
     - the solver moves a ratio by 1/2^n of its change each frame
   * - 0x0F4
     - ``ENERGY_FLOOR``
     - R/W, cfg
     - [31:0]
     - 4096
     - a ratio whose square sum is at or below max(floor, 1) keeps its value
   * - 0x0F8
     - ``GAIN_LIMITS``
     - R/W, cfg
     - [15:0] ``GAIN_MIN``, [31:16] ``GAIN_MAX``
     - 0x2000_0100
     - clamp of the fitted ``G_LG``
   * - 0x0FC
     - ``RATIO_LIMITS``
     - R/W, cfg
     - [15:0] ``RATIO_MIN``, [31:16] ``RATIO_MAX``
     - 0x4000_0100
     - clamp of the fitted ``R_OV``
   * - 0x100
     - ``NOMINAL``
     - R/W, cfg
     - [15:0] ``NOMINAL_GAIN``, [31:16] ``NOMINAL_RATIO``
     - 0x1000_0400
     - gains without a valid table, and the fit band's centre
   * - 0x104
     - ``FIT_BAND``
     - R/W, cfg
     - [7:0]
     - 64
     - half-width of the fit band in 1/256 of the nominal
   * - 0x108
     - ``ZONE``
     - R/W, cfg
     - [8:0] ``ZONE_WIDTH`` (beats), [26:16] ``ZONE_HEIGHT`` (rows)
     - 0x00C0_003C
     - a value below 16 (width) or 2 (height) is stored as that minimum
   * - 0x10C
     - ``BAYER_PHASE``
     - R/W, cfg
     - [0] column phase, [1] row phase
     - 0
     - Bayer channel phase

"cfg" marks a configuration register. Its value reaches the pixel side only through an update, and a write to it is refused while an update is busy.

``STATUS``, ``STICKY`` and ``SOLVE_CYCLES`` are a snapshot of the pixel side, taken continuously (see the specification, Status). A change on the pixel side is returned by every read whose data phase ends 12 or more ``hclk`` cycles (240 ns) after the ``pix_clk`` edge that makes it. For ``ORDER_ERROR`` and ``READ_TOO_LONG`` that is the second edge after the one that samples the beat, and for the frame count the first. After ``hresetn`` the three registers read 0 until the first snapshot, and then the pixel side's state, which ``hresetn`` does not clear. A read whose data phase ends 8 or more ``hclk`` cycles after the first edge that samples ``hresetn`` high returns that snapshot. While ``pix_rst_n`` is low, and until the first snapshot after its release (a hold-off of 15 ``pix_clk`` cycles, then the lag above), they show the last snapshot taken before the reset.

Transfers
---------

Every transfer completes in its data phase with OKAY and no wait state, except in the cases below.

.. list-table::
   :header-rows: 1

   * - case
     - response
   * - any transfer with ``hsize`` other than 2
     - ERROR, not performed
   * - write to a cfg register or to ``UPDATE`` while ``UPDATE[0]`` reads busy because of an update
     - ERROR, not performed
   * - write to a cfg register or to ``UPDATE`` during an automatic reload after ``pix_rst_n``
     - wait states until the handshake is idle, then performed with OKAY
   * - any transfer whose data phase falls within three ``hclk`` cycles after ``hresetn`` is released
     - wait states until that window ends, then performed with OKAY
   * - read of an unmapped address, write to an unmapped or read-only address
     - OKAY, read data 0, write ignored

An ERROR response takes two cycles: ``hreadyout`` low with ``hresp`` high, then ``hreadyout`` and ``hresp`` high.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a read directly after a write to the same register
     - the read returns the value just written
   * - a status read directly after an ``UPDATE`` write
     - ``UPDATE[0]`` reads busy
   * - a cfg write in the data phase that follows an ``UPDATE`` write
     - ERROR, because the decision is taken in the data phase
   * - an ``UPDATE`` while a frame is in progress
     - the shadow is captured after the frame's last beat has left the pipeline and the solver is idle
   * - ``pix_rst_n`` after software has written some cfg registers without ``UPDATE``
     - no reload until ``UPDATE`` is written; nothing is merged until then
   * - ``hresetn`` while ``req`` is high
     - ``req`` falls at the second ``hclk`` edge of the reset, at whatever point of the cycle it is asserted; fields clear two cycles later, after the pixel side has seen ``req`` fall; the shadow keeps its values
   * - the merge's fetches and the solver's reads of the active table
     - the merge goes first and the solver waits
   * - the fitter's last flush and the solver on the banks
     - the solver starts after the last flush has finished
   * - a segment end while a flush is busy
     - the segment is not fitted and ``SEGMENT_DROPPED`` is set
   * - ``rd_sof`` while the solver runs
     - the frame is merged on the old table, not fitted, and no solve follows it; ``FRAME_NOT_FITTED`` is set
   * - ``rd_sof`` with a new table ready
     - the tables swap before the frame's first fetch
   * - the last line-buffer write of a read and the first read of the next
     - they fall on different cycles, because writes and reads are issued at the same pipeline stage
   * - ``pix_rst_n`` during a frame
     - the output goes idle at once, beats are discarded until the reload and the next ``rd_sof``

Frame timing
------------

At 1920 x 1536 and 40 frames per second on the 115 MHz part, or 43 frames per second on the 125 MHz part with the same blanking in cycles, a row of three 480-beat reads takes 1440 cycles with blanking, and the ratio table must be rewritten within 16 blanking rows (23,040 cycles) after ``rd_eof``. The merge latency is exactly 11 ``pix_clk`` cycles, from the edge that samples an OV beat at ``rd_data`` to the edge that launches its pixel at ``px_data``.
