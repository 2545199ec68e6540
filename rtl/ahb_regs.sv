// AHB-Lite register file of the HDR merge engine.
// A transfer is decoded in its address phase and completes in its data phase, where reads are
// selected from the register flops, so a read right after a write returns the new value. Writes
// to the configuration are refused with ERROR while an update is in flight and held with wait
// states while the pixel side reloads after its own reset. At hresetn the fields clear two cycles
// after req, which gives the pixel side time to see req fall before they change.

module ahb_regs
  import hdr_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,
  input  logic        scan_en,

  // AHB-Lite slave
  input  logic        hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // Configuration transfer
  output logic        handshake_reset_n,
  output logic        config_reset_n,
  output logic        reset_settled,
  output config_t     registers,
  output logic        update_request,
  output logic        clear_sticky_request,
  output logic        dirty,
  input  logic        update_busy,
  input  logic        reload_busy,
  input  status_t     status
);

  localparam config_t CONFIG_RESET = '{
    fit_enable    : 1'b1,
    table_enable  : 1'b1,
    black_hg_0    : 12'd0,
    black_hg_1    : 12'd0,
    black_hg_2    : 12'd0,
    black_hg_3    : 12'd0,
    black_lg_0    : 12'd0,
    black_lg_1    : 12'd0,
    black_lg_2    : 12'd0,
    black_lg_3    : 12'd0,
    black_ov_0    : 12'd0,
    black_ov_1    : 12'd0,
    black_ov_2    : 12'd0,
    black_ov_3    : 12'd0,
    sat_hg        : 12'd4000,
    sat_lg        : 12'd4000,
    floor_lg      : 12'd64,
    floor_ov      : 12'd16,
    thr_hl_base   : 20'd256,
    thr_hl_slope  : 8'd16,
    thr_lo_base   : 20'd1024,
    thr_lo_slope  : 8'd32,
    ramp_a_start  : 20'd2048,
    ramp_a_slope  : 12'd256,
    ramp_b_start  : 20'd32768,
    ramp_b_slope  : 12'd16,
    smooth_shift  : 3'd2,
    energy_floor  : 32'd4096,
    gain_min      : 16'h0100,
    gain_max      : 16'h2000,
    ratio_min     : 16'h0100,
    ratio_max     : 16'h4000,
    nominal_gain  : 16'h0400,
    nominal_ratio : 16'h1000,
    fit_band      : 8'd64,
    zone_width    : 9'd60,
    zone_height   : 11'd192,
    bayer_phase   : 2'd0
  };

  localparam logic [9:0] WORD_UPDATE       = ADDR_UPDATE[11:2];
  localparam logic [9:0] WORD_STATUS       = ADDR_STATUS[11:2];
  localparam logic [9:0] WORD_STICKY       = ADDR_STICKY[11:2];
  localparam logic [9:0] WORD_SOLVE_CYCLES = ADDR_SOLVE_CYCLES[11:2];
  localparam logic [9:0] WORD_CONTROL      = ADDR_CONTROL[11:2];
  localparam logic [9:0] WORD_BLACK        = ADDR_BLACK_BASE[11:2];
  localparam logic [9:0] WORD_SAT_HG       = ADDR_SAT_HG[11:2];
  localparam logic [9:0] WORD_SAT_LG       = ADDR_SAT_LG[11:2];
  localparam logic [9:0] WORD_FLOOR_LG     = ADDR_FLOOR_LG[11:2];
  localparam logic [9:0] WORD_FLOOR_OV     = ADDR_FLOOR_OV[11:2];
  localparam logic [9:0] WORD_THR_HL_BASE  = ADDR_THR_HL_BASE[11:2];
  localparam logic [9:0] WORD_THR_HL_SLOPE = ADDR_THR_HL_SLOPE[11:2];
  localparam logic [9:0] WORD_THR_LO_BASE  = ADDR_THR_LO_BASE[11:2];
  localparam logic [9:0] WORD_THR_LO_SLOPE = ADDR_THR_LO_SLOPE[11:2];
  localparam logic [9:0] WORD_RAMP_A_START = ADDR_RAMP_A_START[11:2];
  localparam logic [9:0] WORD_RAMP_A_SLOPE = ADDR_RAMP_A_SLOPE[11:2];
  localparam logic [9:0] WORD_RAMP_B_START = ADDR_RAMP_B_START[11:2];
  localparam logic [9:0] WORD_RAMP_B_SLOPE = ADDR_RAMP_B_SLOPE[11:2];
  localparam logic [9:0] WORD_SMOOTH       = ADDR_SMOOTH[11:2];
  localparam logic [9:0] WORD_ENERGY_FLOOR = ADDR_ENERGY_FLOOR[11:2];
  localparam logic [9:0] WORD_GAIN_LIMITS  = ADDR_GAIN_LIMITS[11:2];
  localparam logic [9:0] WORD_RATIO_LIMITS = ADDR_RATIO_LIMITS[11:2];
  localparam logic [9:0] WORD_NOMINAL      = ADDR_NOMINAL[11:2];
  localparam logic [9:0] WORD_FIT_BAND     = ADDR_FIT_BAND[11:2];
  localparam logic [9:0] WORD_ZONE         = ADDR_ZONE[11:2];
  localparam logic [9:0] WORD_BAYER        = ADDR_BAYER[11:2];

  // Registered fabric reset and the delayed configuration clear
  // hresetn may assert at any point of the cycle, so one flop samples it and both the handshake
  // and the field clear take it from there. Flops that sampled the port apart could see the
  // assertion an edge apart, and req could then fall only one cycle before the fields clear.
  logic [2:0] clear_delay;

  always_ff @(posedge hclk) begin
    clear_delay <= {clear_delay[1:0], hresetn};
  end

  // The handshake clears on the edges that see clear_delay[0] low, and the fields load their reset
  // values on the edges that see clear_delay[2] low, two cycles later. The last is the third edge
  // after hresetn rises. Test mode takes both resets straight from the port, without the delay.
  // The wait states over the clear read the flops themselves, so that no path runs from the port
  // through this choice to hreadyout.
  assign handshake_reset_n = test_mode ? hresetn : clear_delay[0];
  assign config_reset_n    = test_mode ? hresetn : clear_delay[2];
  assign reset_settled     = &clear_delay;

  // Address phase
  logic [9:0] address_word;
  logic       address_config;

  assign address_word = haddr[11:2];

  always_comb begin
    address_config = 1'b0;
    if (address_word == WORD_CONTROL) begin
      address_config = 1'b1;
    end
    if (address_word >= WORD_BLACK && address_word <= WORD_BLACK + 10'd11) begin
      address_config = 1'b1;
    end
    if (address_word >= WORD_SAT_HG && address_word <= WORD_BAYER) begin
      address_config = 1'b1;
    end
  end

  logic       data_valid;
  logic       data_write;
  logic       data_size_error;
  logic       data_config;
  logic       data_update;
  logic [9:0] data_word;

  // Every flop that reaches hrdata, hreadyout or hresp takes hresetn synchronously, but the reset
  // flag of the response below. Through a clear pin, the path from the port to these outputs would
  // need both 10 ns port budgets at once.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_valid <= 1'b0;
    end else if (hready) begin
      data_valid <= hsel && htrans[1];
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_write      <= 1'b0;
      data_size_error <= 1'b0;
      data_config     <= 1'b0;
      data_update     <= 1'b0;
      data_word       <= '0;
    end else if (hready && hsel && htrans[1]) begin
      data_write      <= hwrite;
      data_size_error <= hsize != 3'd2;
      data_config     <= address_config;
      data_update     <= address_word == WORD_UPDATE;
      data_word       <= address_word;
    end
  end

  // Data phase response
  logic config_write;
  logic refuse;
  logic data_ready;
  logic data_error;
  logic error_first;
  logic error_second;
  logic complete;
  logic write_done;

  assign config_write = data_write && (data_config || data_update);
  assign refuse       = data_size_error || (config_write && update_busy);

  always_comb begin
    data_ready  = 1'b1;
    data_error  = 1'b0;
    error_first = 1'b0;
    complete    = 1'b0;
    if (data_valid) begin
      if (error_second) begin
        data_error = 1'b1;
      end else if (!reset_settled) begin
        data_ready = 1'b0;
      end else if (refuse) begin
        data_ready  = 1'b0;
        data_error  = 1'b1;
        error_first = 1'b1;
      end else if (config_write && reload_busy) begin
        data_ready = 1'b0;
      end else begin
        complete = 1'b1;
      end
    end
  end

  // Response in reset
  // hresetn can assert between edges, in a wait state or an ERROR, and the bus must see hreadyout
  // high and hresp low from then on. A flag that the port clears directly overrides the data phase
  // until the first edge after the release. The path from the port through its clear to the outputs
  // is asynchronous and is not timed.
  logic bus_released;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bus_released <= 1'b0;
    end else begin
      bus_released <= 1'b1;
    end
  end

  assign hreadyout = data_ready || !bus_released;
  assign hresp     = data_error && bus_released;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  assign write_done = complete && data_write;

  // Update request and dirty flag
  logic dirty_flag;

  assign update_request       = write_done && data_update && hwdata[0];
  assign clear_sticky_request = update_request && hwdata[1];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      dirty_flag <= 1'b0;
    end else if (update_request) begin
      dirty_flag <= 1'b0;
    end else if (write_done && data_config) begin
      dirty_flag <= 1'b1;
    end
  end

  // A configuration write in its data phase counts as dirty, so an automatic reload granted on
  // the edge that performs the write cannot load a half-written set.
  assign dirty = dirty_flag || (data_valid && config_write);

  // Configuration fields
  // Their gate opens for a configuration write and for every edge of the delayed clear.
  logic field_enable;
  logic field_clk;

  assign field_enable = (write_done && data_config) || !config_reset_n;

  clock_gate u_field_gate (
    .clk         (hclk),
    .enable      (field_enable),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (!config_reset_n) begin
      registers <= CONFIG_RESET;
    end else begin
      case (data_word)
        WORD_CONTROL: begin
          registers.fit_enable   <= hwdata[0];
          registers.table_enable <= hwdata[1];
        end
        WORD_BLACK + 10'd0:  registers.black_hg_0 <= hwdata[11:0];
        WORD_BLACK + 10'd1:  registers.black_hg_1 <= hwdata[11:0];
        WORD_BLACK + 10'd2:  registers.black_hg_2 <= hwdata[11:0];
        WORD_BLACK + 10'd3:  registers.black_hg_3 <= hwdata[11:0];
        WORD_BLACK + 10'd4:  registers.black_lg_0 <= hwdata[11:0];
        WORD_BLACK + 10'd5:  registers.black_lg_1 <= hwdata[11:0];
        WORD_BLACK + 10'd6:  registers.black_lg_2 <= hwdata[11:0];
        WORD_BLACK + 10'd7:  registers.black_lg_3 <= hwdata[11:0];
        WORD_BLACK + 10'd8:  registers.black_ov_0 <= hwdata[11:0];
        WORD_BLACK + 10'd9:  registers.black_ov_1 <= hwdata[11:0];
        WORD_BLACK + 10'd10: registers.black_ov_2 <= hwdata[11:0];
        WORD_BLACK + 10'd11: registers.black_ov_3 <= hwdata[11:0];
        WORD_SAT_HG:         registers.sat_hg <= hwdata[11:0];
        WORD_SAT_LG:         registers.sat_lg <= hwdata[11:0];
        WORD_FLOOR_LG:       registers.floor_lg <= hwdata[11:0];
        WORD_FLOOR_OV:       registers.floor_ov <= hwdata[11:0];
        WORD_THR_HL_BASE:    registers.thr_hl_base <= hwdata[19:0];
        WORD_THR_HL_SLOPE:   registers.thr_hl_slope <= hwdata[7:0];
        WORD_THR_LO_BASE:    registers.thr_lo_base <= hwdata[19:0];
        WORD_THR_LO_SLOPE:   registers.thr_lo_slope <= hwdata[7:0];
        WORD_RAMP_A_START:   registers.ramp_a_start <= hwdata[19:0];
        WORD_RAMP_A_SLOPE:   registers.ramp_a_slope <= hwdata[11:0];
        WORD_RAMP_B_START:   registers.ramp_b_start <= hwdata[19:0];
        WORD_RAMP_B_SLOPE:   registers.ramp_b_slope <= hwdata[11:0];
        WORD_SMOOTH:         registers.smooth_shift <= hwdata[2:0];
        WORD_ENERGY_FLOOR:   registers.energy_floor <= hwdata;
        WORD_GAIN_LIMITS: begin
          registers.gain_min <= hwdata[15:0];
          registers.gain_max <= hwdata[31:16];
        end
        WORD_RATIO_LIMITS: begin
          registers.ratio_min <= hwdata[15:0];
          registers.ratio_max <= hwdata[31:16];
        end
        WORD_NOMINAL: begin
          registers.nominal_gain  <= hwdata[15:0];
          registers.nominal_ratio <= hwdata[31:16];
        end
        WORD_FIT_BAND:       registers.fit_band <= hwdata[7:0];
        WORD_ZONE: begin
          registers.zone_width  <= (hwdata[8:0] < 9'd16) ? 9'd16 : hwdata[8:0];
          registers.zone_height <= (hwdata[26:16] < 11'd2) ? 11'd2 : hwdata[26:16];
        end
        WORD_BAYER:          registers.bayer_phase <= hwdata[1:0];
        default: ;
      endcase
    end
  end

  // Read data
  always_comb begin
    hrdata = '0;
    case (data_word)
      WORD_UPDATE:         hrdata = {29'd0, dirty_flag, 1'b0, update_busy || reload_busy};
      WORD_STATUS:         hrdata = {status.frame_count, 10'd0, status.shadow_loaded, status.solver_busy,
                                     status.table_ready, status.table_valid, status.active_table};
      WORD_STICKY:         hrdata = {26'd0, status.sticky_gains_late, status.sticky_read_too_long,
                                     status.sticky_order_error, status.sticky_reloaded,
                                     status.sticky_frame_not_fitted, status.sticky_segment_dropped};
      WORD_SOLVE_CYCLES:   hrdata = {16'd0, status.solve_cycles};
      WORD_CONTROL:        hrdata = {30'd0, registers.table_enable, registers.fit_enable};
      WORD_BLACK + 10'd0:  hrdata = {20'd0, registers.black_hg_0};
      WORD_BLACK + 10'd1:  hrdata = {20'd0, registers.black_hg_1};
      WORD_BLACK + 10'd2:  hrdata = {20'd0, registers.black_hg_2};
      WORD_BLACK + 10'd3:  hrdata = {20'd0, registers.black_hg_3};
      WORD_BLACK + 10'd4:  hrdata = {20'd0, registers.black_lg_0};
      WORD_BLACK + 10'd5:  hrdata = {20'd0, registers.black_lg_1};
      WORD_BLACK + 10'd6:  hrdata = {20'd0, registers.black_lg_2};
      WORD_BLACK + 10'd7:  hrdata = {20'd0, registers.black_lg_3};
      WORD_BLACK + 10'd8:  hrdata = {20'd0, registers.black_ov_0};
      WORD_BLACK + 10'd9:  hrdata = {20'd0, registers.black_ov_1};
      WORD_BLACK + 10'd10: hrdata = {20'd0, registers.black_ov_2};
      WORD_BLACK + 10'd11: hrdata = {20'd0, registers.black_ov_3};
      WORD_SAT_HG:         hrdata = {20'd0, registers.sat_hg};
      WORD_SAT_LG:         hrdata = {20'd0, registers.sat_lg};
      WORD_FLOOR_LG:       hrdata = {20'd0, registers.floor_lg};
      WORD_FLOOR_OV:       hrdata = {20'd0, registers.floor_ov};
      WORD_THR_HL_BASE:    hrdata = {12'd0, registers.thr_hl_base};
      WORD_THR_HL_SLOPE:   hrdata = {24'd0, registers.thr_hl_slope};
      WORD_THR_LO_BASE:    hrdata = {12'd0, registers.thr_lo_base};
      WORD_THR_LO_SLOPE:   hrdata = {24'd0, registers.thr_lo_slope};
      WORD_RAMP_A_START:   hrdata = {12'd0, registers.ramp_a_start};
      WORD_RAMP_A_SLOPE:   hrdata = {20'd0, registers.ramp_a_slope};
      WORD_RAMP_B_START:   hrdata = {12'd0, registers.ramp_b_start};
      WORD_RAMP_B_SLOPE:   hrdata = {20'd0, registers.ramp_b_slope};
      WORD_SMOOTH:         hrdata = {29'd0, registers.smooth_shift};
      WORD_ENERGY_FLOOR:   hrdata = registers.energy_floor;
      WORD_GAIN_LIMITS:    hrdata = {registers.gain_max, registers.gain_min};
      WORD_RATIO_LIMITS:   hrdata = {registers.ratio_max, registers.ratio_min};
      WORD_NOMINAL:        hrdata = {registers.nominal_ratio, registers.nominal_gain};
      WORD_FIT_BAND:       hrdata = {24'd0, registers.fit_band};
      WORD_ZONE:           hrdata = {5'd0, registers.zone_height, 7'd0, registers.zone_width};
      WORD_BAYER:          hrdata = {30'd0, registers.bayer_phase};
      default:             hrdata = '0;
    endcase
  end

endmodule
