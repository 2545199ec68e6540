// Shared types and register map of the HDR merge engine

package hdr_pkg;

  // Register offsets (byte addresses on haddr)
  localparam logic [11:0] ADDR_UPDATE       = 12'h000;
  localparam logic [11:0] ADDR_STATUS       = 12'h004;
  localparam logic [11:0] ADDR_STICKY       = 12'h008;
  localparam logic [11:0] ADDR_SOLVE_CYCLES = 12'h00C;
  localparam logic [11:0] ADDR_CONTROL      = 12'h040;
  localparam logic [11:0] ADDR_BLACK_BASE   = 12'h080;
  localparam logic [11:0] ADDR_SAT_HG       = 12'h0C0;
  localparam logic [11:0] ADDR_SAT_LG       = 12'h0C4;
  localparam logic [11:0] ADDR_FLOOR_LG     = 12'h0C8;
  localparam logic [11:0] ADDR_FLOOR_OV     = 12'h0CC;
  localparam logic [11:0] ADDR_THR_HL_BASE  = 12'h0D0;
  localparam logic [11:0] ADDR_THR_HL_SLOPE = 12'h0D4;
  localparam logic [11:0] ADDR_THR_LO_BASE  = 12'h0D8;
  localparam logic [11:0] ADDR_THR_LO_SLOPE = 12'h0DC;
  localparam logic [11:0] ADDR_RAMP_A_START = 12'h0E0;
  localparam logic [11:0] ADDR_RAMP_A_SLOPE = 12'h0E4;
  localparam logic [11:0] ADDR_RAMP_B_START = 12'h0E8;
  localparam logic [11:0] ADDR_RAMP_B_SLOPE = 12'h0EC;
  localparam logic [11:0] ADDR_SMOOTH       = 12'h0F0;
  localparam logic [11:0] ADDR_ENERGY_FLOOR = 12'h0F4;
  localparam logic [11:0] ADDR_GAIN_LIMITS  = 12'h0F8;
  localparam logic [11:0] ADDR_RATIO_LIMITS = 12'h0FC;
  localparam logic [11:0] ADDR_NOMINAL      = 12'h100;
  localparam logic [11:0] ADDR_FIT_BAND     = 12'h104;
  localparam logic [11:0] ADDR_ZONE         = 12'h108;
  localparam logic [11:0] ADDR_BAYER        = 12'h10C;

  // Configuration as the pixel side holds it in its shadow
  typedef struct packed {
    logic        fit_enable;
    logic        table_enable;
    logic [11:0] black_hg_0;
    logic [11:0] black_hg_1;
    logic [11:0] black_hg_2;
    logic [11:0] black_hg_3;
    logic [11:0] black_lg_0;
    logic [11:0] black_lg_1;
    logic [11:0] black_lg_2;
    logic [11:0] black_lg_3;
    logic [11:0] black_ov_0;
    logic [11:0] black_ov_1;
    logic [11:0] black_ov_2;
    logic [11:0] black_ov_3;
    logic [11:0] sat_hg;
    logic [11:0] sat_lg;
    logic [11:0] floor_lg;
    logic [11:0] floor_ov;
    logic [19:0] thr_hl_base;
    logic [7:0]  thr_hl_slope;
    logic [19:0] thr_lo_base;
    logic [7:0]  thr_lo_slope;
    logic [19:0] ramp_a_start;
    logic [11:0] ramp_a_slope;
    logic [19:0] ramp_b_start;
    logic [11:0] ramp_b_slope;
    logic [2:0]  smooth_shift;
    logic [31:0] energy_floor;
    logic [15:0] gain_min;
    logic [15:0] gain_max;
    logic [15:0] ratio_min;
    logic [15:0] ratio_max;
    logic [15:0] nominal_gain;
    logic [15:0] nominal_ratio;
    logic [7:0]  fit_band;
    logic [8:0]  zone_width;
    logic [10:0] zone_height;
    logic [1:0]  bayer_phase;
  } config_t;

  // Pixel-side status returned through the snapshot handshake. The late-gain flag came last and
  // leads the word, so that every older field keeps its bit index.
  typedef struct packed {
    logic        sticky_gains_late;
    logic [15:0] frame_count;
    logic [15:0] solve_cycles;
    logic        active_table;
    logic [1:0]  table_valid;
    logic        table_ready;
    logic        solver_busy;
    logic        shadow_loaded;
    logic        sticky_segment_dropped;
    logic        sticky_frame_not_fitted;
    logic        sticky_reloaded;
    logic        sticky_order_error;
    logic        sticky_read_too_long;
  } status_t;

endpackage
