// HDR merge engine: three captures per row merged into four 20-bit linear pixels per cycle.
// The row sequencer parks the HG and LG reads in line buffers until the OV read arrives, and
// four merge lanes then scale, compare and blend the captures with gains that the fitter and
// solver estimate per zone from the image itself. Registers live on hclk and reach the pixel
// side only through the shadow in cfg_sync.

module hdr_merge
  import hdr_pkg::*;
#(
  parameter int FIT_LANES = 1
) (
  // Clocks and resets
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // Readout
  input  logic        rd_valid,
  input  logic [47:0] rd_data,
  input  logic [1:0]  rd_capture,
  input  logic        rd_sol,
  input  logic        rd_eol,
  input  logic        rd_sof,
  input  logic        rd_eof,

  // Merged output
  output logic        px_valid,
  output logic [79:0] px_data,
  output logic        px_sol,
  output logic        px_eol,
  output logic        px_sof,
  output logic        px_eof,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Pixel-domain reset
  logic pix_reset_n;

  reset_sync u_pix_reset (
    .clk       (pix_clk),
    .rst_n_in  (pix_rst_n),
    .test_mode (test_mode),
    .rst_n_out (pix_reset_n)
  );

  // Shadow configuration
  config_t shadow;
  logic    shadow_loaded;
  logic    shadow_captured;

  // Row sequencer outputs
  logic [1:0]       lb_hg_bank_enable;
  logic             lb_hg_write;
  logic [7:0]       lb_hg_address;
  logic [47:0]      lb_hg_write_data;
  logic [1:0][47:0] lb_hg_read_data;
  logic [1:0]       lb_lg_bank_enable;
  logic             lb_lg_write;
  logic [7:0]       lb_lg_address;
  logic [47:0]      lb_lg_write_data;
  logic [1:0][47:0] lb_lg_read_data;

  logic        beat_valid;
  logic [47:0] beat_hg_raw;
  logic [47:0] beat_lg_raw;
  logic [47:0] beat_ov_raw;
  logic [8:0]  beat_column;
  logic [5:0]  beat_zone;
  logic        beat_row_parity;
  logic        beat_row_first;
  logic        beat_row_second;
  logic        beat_hg_written;
  logic        beat_lg_written;
  logic        beat_prev1_reached;
  logic        beat_prev2_reached;
  logic        beat_sol;
  logic        beat_eol;
  logic        beat_eof;

  logic        frame_start;
  logic        row_start;
  logic [2:0]  row_zone_y;
  logic        row_parity;
  logic        lane_clock_enable;
  logic        pipeline_empty;
  logic        frame_open;
  logic [15:0] frame_count;
  logic        order_error;
  logic        read_too_long;

  row_sequencer u_seq (
    .clk                (pix_clk),
    .rst_n              (pix_reset_n),
    .scan_en            (scan_en),
    .cfg                (shadow),
    .shadow_loaded      (shadow_loaded),
    .rd_valid           (rd_valid),
    .rd_data            (rd_data),
    .rd_capture         (rd_capture),
    .rd_sol             (rd_sol),
    .rd_eol             (rd_eol),
    .rd_sof             (rd_sof),
    .rd_eof             (rd_eof),
    .lb_hg_bank_enable  (lb_hg_bank_enable),
    .lb_hg_write        (lb_hg_write),
    .lb_hg_address      (lb_hg_address),
    .lb_hg_write_data   (lb_hg_write_data),
    .lb_hg_read_data    (lb_hg_read_data),
    .lb_lg_bank_enable  (lb_lg_bank_enable),
    .lb_lg_write        (lb_lg_write),
    .lb_lg_address      (lb_lg_address),
    .lb_lg_write_data   (lb_lg_write_data),
    .lb_lg_read_data    (lb_lg_read_data),
    .beat_valid         (beat_valid),
    .beat_hg_raw        (beat_hg_raw),
    .beat_lg_raw        (beat_lg_raw),
    .beat_ov_raw        (beat_ov_raw),
    .beat_column        (beat_column),
    .beat_zone          (beat_zone),
    .beat_row_parity    (beat_row_parity),
    .beat_row_first     (beat_row_first),
    .beat_row_second    (beat_row_second),
    .beat_hg_written    (beat_hg_written),
    .beat_lg_written    (beat_lg_written),
    .beat_prev1_reached (beat_prev1_reached),
    .beat_prev2_reached (beat_prev2_reached),
    .beat_sol           (beat_sol),
    .beat_eol           (beat_eol),
    .beat_eof           (beat_eof),
    .frame_start        (frame_start),
    .row_start          (row_start),
    .row_zone_y         (row_zone_y),
    .row_parity         (row_parity),
    .lane_clock_enable  (lane_clock_enable),
    .pipeline_empty     (pipeline_empty),
    .frame_open         (frame_open),
    .frame_count        (frame_count),
    .order_error        (order_error),
    .read_too_long      (read_too_long),
    .px_valid           (px_valid),
    .px_sol             (px_sol),
    .px_eol             (px_eol),
    .px_sof             (px_sof),
    .px_eof             (px_eof)
  );

  // Line buffers
  line_buffer u_lb_hg (
    .clk        (pix_clk),
    .test_mode  (test_mode),
    .enable     (lb_hg_bank_enable),
    .write      (lb_hg_write),
    .address    (lb_hg_address),
    .write_data (lb_hg_write_data),
    .read_data  (lb_hg_read_data)
  );

  line_buffer u_lb_lg (
    .clk        (pix_clk),
    .test_mode  (test_mode),
    .enable     (lb_lg_bank_enable),
    .write      (lb_lg_write),
    .address    (lb_lg_address),
    .write_data (lb_lg_write_data),
    .read_data  (lb_lg_read_data)
  );

  // Lanes and weight filter share one root gate
  logic lane_clk;

  clock_gate u_lane_gate (
    .clk         (pix_clk),
    .enable      (lane_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Ratio fetch and solver
  logic [3:0][15:0] gain_lg;
  logic [3:0][15:0] gain_ov;
  logic        fetch_request;
  logic [7:0]  fetch_address;
  logic [31:0] fetch_read_data;
  logic        active_valid;
  logic        active_table;
  logic [1:0]  table_valid;
  logic        table_ready;
  logic        solver_busy;
  logic [15:0] solve_cycles;
  logic        gains_late;

  ratio_fetch u_fetch (
    .clk             (pix_clk),
    .rst_n           (pix_reset_n),
    .scan_en         (scan_en),
    .cfg             (shadow),
    .row_start       (row_start),
    .row_zone_y      (row_zone_y),
    .row_parity      (row_parity),
    .frame_start     (frame_start),
    .table_ready     (table_ready),
    .shadow_captured (shadow_captured),
    .beat_valid      (beat_valid),
    .beat_sol        (beat_sol),
    .beat_zone       (beat_zone),
    .active_valid    (active_valid),
    .fetch_request   (fetch_request),
    .fetch_address   (fetch_address),
    .fetch_read_data (fetch_read_data),
    .gain_lg         (gain_lg),
    .gain_ov         (gain_ov),
    .gains_late      (gains_late)
  );

  // Merge lanes
  logic [3:0][12:0] fit_hg;
  logic [3:0][12:0] fit_lg;
  logic [3:0][12:0] fit_ov;
  logic [3:0]   fit_hg_unsat;
  logic [3:0]   fit_lg_unsat;
  logic [3:0][7:0]  weight_raw;
  logic [3:0]   weight_hg_sat;
  logic [3:0]   weight_lg_sat;
  logic [3:0][7:0]  weight_filtered;
  logic [3:0][19:0] pixel;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    merge_lane #(
      .LANE (lane)
    ) u_lane (
      .clk             (lane_clk),
      .rst_n           (pix_reset_n),
      .cfg             (shadow),
      .beat_valid      (beat_valid),
      .hg_raw          (beat_hg_raw[12*lane +: 12]),
      .lg_raw          (beat_lg_raw[12*lane +: 12]),
      .ov_raw          (beat_ov_raw[12*lane +: 12]),
      .row_parity      (beat_row_parity),
      .hg_written      (beat_hg_written),
      .lg_written      (beat_lg_written),
      .gain_lg         (gain_lg[lane]),
      .gain_ov         (gain_ov[lane]),
      .fit_hg          (fit_hg[lane]),
      .fit_lg          (fit_lg[lane]),
      .fit_ov          (fit_ov[lane]),
      .fit_hg_unsat    (fit_hg_unsat[lane]),
      .fit_lg_unsat    (fit_lg_unsat[lane]),
      .weight_raw      (weight_raw[lane]),
      .weight_hg_sat   (weight_hg_sat[lane]),
      .weight_lg_sat   (weight_lg_sat[lane]),
      .weight_filtered (weight_filtered[lane]),
      .pixel           (pixel[lane])
    );

    assign px_data[20*lane +: 20] = pixel[lane];
  end

  // Weight filter and its two row buffers
  logic        wb_read_enable;
  logic [8:0]  wb_read_address;
  logic [31:0] wb_0_read_data;
  logic [31:0] wb_1_read_data;
  logic        wb_0_write_enable;
  logic        wb_1_write_enable;
  logic [8:0]  wb_write_address;
  logic [31:0] wb_write_data;

  weight_filter u_wf (
    .clk                (lane_clk),
    .rst_n              (pix_reset_n),
    .beat_valid         (beat_valid),
    .beat_column        (beat_column),
    .beat_row_parity    (beat_row_parity),
    .beat_row_first     (beat_row_first),
    .beat_row_second    (beat_row_second),
    .beat_prev1_reached (beat_prev1_reached),
    .beat_prev2_reached (beat_prev2_reached),
    .weight_raw         (weight_raw),
    .weight_hg_sat      (weight_hg_sat),
    .weight_lg_sat      (weight_lg_sat),
    .weight_filtered    (weight_filtered),
    .wb_read_enable     (wb_read_enable),
    .wb_read_address    (wb_read_address),
    .wb_0_read_data     (wb_0_read_data),
    .wb_1_read_data     (wb_1_read_data),
    .wb_0_write_enable  (wb_0_write_enable),
    .wb_1_write_enable  (wb_1_write_enable),
    .wb_write_address   (wb_write_address),
    .wb_write_data      (wb_write_data)
  );

  sram_2p_512x32 u_wb_0 (
    .clk           (pix_clk),
    .test_mode     (test_mode),
    .read_enable   (wb_read_enable),
    .read_address  (wb_read_address),
    .read_data     (wb_0_read_data),
    .write_enable  (wb_0_write_enable),
    .write_address (wb_write_address),
    .write_data    (wb_write_data)
  );

  sram_2p_512x32 u_wb_1 (
    .clk           (pix_clk),
    .test_mode     (test_mode),
    .read_enable   (wb_read_enable),
    .read_address  (wb_read_address),
    .read_data     (wb_1_read_data),
    .write_enable  (wb_1_write_enable),
    .write_address (wb_write_address),
    .write_data    (wb_write_data)
  );

  // Ratio fitter and its banks
  logic        bank_request;
  logic        bank_write;
  logic [8:0]  bank_address;
  logic [63:0] bank_lg_read_data;
  logic [63:0] bank_ov_read_data;
  logic        sums_ready;
  logic        segment_dropped;
  logic        frame_not_fitted;

  logic        fb_lg_enable;
  logic        fb_lg_write;
  logic [8:0]  fb_lg_address;
  logic [63:0] fb_lg_write_data;
  logic [63:0] fb_lg_read_data;
  logic        fb_ov_enable;
  logic        fb_ov_write;
  logic [8:0]  fb_ov_address;
  logic [63:0] fb_ov_write_data;
  logic [63:0] fb_ov_read_data;

  ratio_fitter #(
    .FIT_LANES (FIT_LANES)
  ) u_fitter (
    .clk               (pix_clk),
    .rst_n             (pix_reset_n),
    .scan_en           (scan_en),
    .cfg               (shadow),
    .frame_start       (frame_start),
    .beat_valid        (beat_valid),
    .beat_column       (beat_column),
    .beat_zone         (beat_zone),
    .beat_row_parity   (beat_row_parity),
    .beat_hg_written   (beat_hg_written),
    .beat_lg_written   (beat_lg_written),
    .beat_eol          (beat_eol),
    .beat_eof          (beat_eof),
    .fit_hg            (fit_hg),
    .fit_lg            (fit_lg),
    .fit_ov            (fit_ov),
    .fit_hg_unsat      (fit_hg_unsat),
    .fit_lg_unsat      (fit_lg_unsat),
    .solver_busy       (solver_busy),
    .table_ready       (table_ready),
    .bank_request      (bank_request),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .bank_lg_read_data (bank_lg_read_data),
    .bank_ov_read_data (bank_ov_read_data),
    .sums_ready        (sums_ready),
    .segment_dropped   (segment_dropped),
    .frame_not_fitted  (frame_not_fitted),
    .fb_lg_enable      (fb_lg_enable),
    .fb_lg_write       (fb_lg_write),
    .fb_lg_address     (fb_lg_address),
    .fb_lg_write_data  (fb_lg_write_data),
    .fb_lg_read_data   (fb_lg_read_data),
    .fb_ov_enable      (fb_ov_enable),
    .fb_ov_write       (fb_ov_write),
    .fb_ov_address     (fb_ov_address),
    .fb_ov_write_data  (fb_ov_write_data),
    .fb_ov_read_data   (fb_ov_read_data)
  );

  sram_1p_512x64 u_fb_lg (
    .clk        (pix_clk),
    .test_mode  (test_mode),
    .enable     (fb_lg_enable),
    .write      (fb_lg_write),
    .address    (fb_lg_address),
    .write_data (fb_lg_write_data),
    .read_data  (fb_lg_read_data)
  );

  sram_1p_512x64 u_fb_ov (
    .clk        (pix_clk),
    .test_mode  (test_mode),
    .enable     (fb_ov_enable),
    .write      (fb_ov_write),
    .address    (fb_ov_address),
    .write_data (fb_ov_write_data),
    .read_data  (fb_ov_read_data)
  );

  // Ratio solver and the two tables
  logic        rt_0_enable;
  logic        rt_0_write;
  logic [7:0]  rt_0_address;
  logic [31:0] rt_0_write_data;
  logic [31:0] rt_0_read_data;
  logic        rt_1_enable;
  logic        rt_1_write;
  logic [7:0]  rt_1_address;
  logic [31:0] rt_1_write_data;
  logic [31:0] rt_1_read_data;

  ratio_solver u_solver (
    .clk               (pix_clk),
    .rst_n             (pix_reset_n),
    .scan_en           (scan_en),
    .cfg               (shadow),
    .frame_start       (frame_start),
    .beat_valid        (beat_valid),
    .beat_eof          (beat_eof),
    .sums_ready        (sums_ready),
    .bank_request      (bank_request),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .bank_lg_read_data (bank_lg_read_data),
    .bank_ov_read_data (bank_ov_read_data),
    .fetch_request     (fetch_request),
    .fetch_address     (fetch_address),
    .fetch_read_data   (fetch_read_data),
    .active_valid      (active_valid),
    .active_table      (active_table),
    .table_valid       (table_valid),
    .table_ready       (table_ready),
    .solver_busy       (solver_busy),
    .solve_cycles      (solve_cycles),
    .rt_0_enable       (rt_0_enable),
    .rt_0_write        (rt_0_write),
    .rt_0_address      (rt_0_address),
    .rt_0_write_data   (rt_0_write_data),
    .rt_0_read_data    (rt_0_read_data),
    .rt_1_enable       (rt_1_enable),
    .rt_1_write        (rt_1_write),
    .rt_1_address      (rt_1_address),
    .rt_1_write_data   (rt_1_write_data),
    .rt_1_read_data    (rt_1_read_data)
  );

  sram_1p_256x32 u_rt_0 (
    .clk        (pix_clk),
    .test_mode  (test_mode),
    .enable     (rt_0_enable),
    .write      (rt_0_write),
    .address    (rt_0_address),
    .write_data (rt_0_write_data),
    .read_data  (rt_0_read_data)
  );

  sram_1p_256x32 u_rt_1 (
    .clk        (pix_clk),
    .test_mode  (test_mode),
    .enable     (rt_1_enable),
    .write      (rt_1_write),
    .address    (rt_1_address),
    .write_data (rt_1_write_data),
    .read_data  (rt_1_read_data)
  );

  // Registers and the configuration crossing
  logic    handshake_reset_n;
  logic    config_reset_n;
  logic    reset_settled;
  config_t registers;
  logic    update_request;
  logic    clear_sticky_request;
  logic    dirty;
  logic    update_busy;
  logic    reload_busy;
  status_t status_pix;
  status_t status_hclk;
  logic    capture_window;

  assign capture_window = !frame_open && pipeline_empty && !solver_busy;

  ahb_regs u_regs (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hburst               (hburst),
    .hprot                (hprot),
    .hmastlock            (hmastlock),
    .hready               (hready),
    .hwdata               (hwdata),
    .hrdata               (hrdata),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .handshake_reset_n    (handshake_reset_n),
    .config_reset_n       (config_reset_n),
    .reset_settled        (reset_settled),
    .registers            (registers),
    .update_request       (update_request),
    .clear_sticky_request (clear_sticky_request),
    .dirty                (dirty),
    .update_busy          (update_busy),
    .reload_busy          (reload_busy),
    .status               (status_hclk)
  );

  cfg_sync u_cfg (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .handshake_reset_n    (handshake_reset_n),
    .config_reset_n       (config_reset_n),
    .reset_settled        (reset_settled),
    .registers            (registers),
    .update_request       (update_request),
    .clear_sticky_request (clear_sticky_request),
    .dirty                (dirty),
    .update_busy          (update_busy),
    .reload_busy          (reload_busy),
    .status_hclk          (status_hclk),
    .pix_clk              (pix_clk),
    .pix_rst_n            (pix_reset_n),
    .scan_en              (scan_en),
    .capture_window       (capture_window),
    .shadow               (shadow),
    .shadow_loaded        (shadow_loaded),
    .shadow_captured      (shadow_captured),
    .status_pix           (status_pix)
  );

  // Pixel-side status
  always_comb begin
    status_pix                         = '0;
    status_pix.frame_count             = frame_count;
    status_pix.solve_cycles            = solve_cycles;
    status_pix.active_table            = active_table;
    status_pix.table_valid             = table_valid;
    status_pix.table_ready             = table_ready;
    status_pix.solver_busy             = solver_busy;
    status_pix.sticky_segment_dropped  = segment_dropped;
    status_pix.sticky_frame_not_fitted = frame_not_fitted;
    status_pix.sticky_order_error      = order_error;
    status_pix.sticky_read_too_long    = read_too_long;
    status_pix.sticky_gains_late       = gains_late;
  end

endmodule
