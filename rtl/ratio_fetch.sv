// Ratio fetch: zone gains for the four lanes.
// Each zone needs two table entries in a row, one per column parity. We fetch a row's first zone
// when the row starts and every later zone while the one before it is merged, form the OV-to-HG
// gain from the two stored ratios, and park the result in a row set and a zone set. The first
// beat of a read or of a new zone then loads the lanes' own gain registers from the matching set.
// A lane load from a set that does not yet hold the zone's two entries raises gains_late.

module ratio_fetch
  import hdr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  config_t          cfg,

  // Row state
  input  logic             row_start,
  input  logic [2:0]       row_zone_y,
  input  logic             row_parity,

  // Events that make both sets stale
  input  logic             frame_start,
  input  logic             table_ready,
  input  logic             shadow_captured,

  // OV beat at edge 3
  input  logic             beat_valid,
  input  logic             beat_sol,
  input  logic [5:0]       beat_zone,

  // Active ratio table
  input  logic             active_valid,
  output logic             fetch_request,
  output logic [7:0]       fetch_address,
  input  logic [31:0]      fetch_read_data,

  // Lane gains at edge 4
  output logic [3:0][15:0] gain_lg,
  output logic [3:0][15:0] gain_ov,
  output logic             gains_late
);

  localparam logic SET_ROW  = 1'b0;
  localparam logic SET_ZONE = 1'b1;

  // Zone switch of the beat at edge 3
  logic [5:0] current_zone;
  logic       switch_zone;

  assign switch_zone = beat_valid && (beat_sol || (beat_zone != current_zone));

  // The zone and the lanes' gain copies change only on a zone switch
  logic lane_clk;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (switch_zone),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_zone <= '0;
    end else begin
      current_zone <= beat_zone;
    end
  end

  // Fetch triggers. A row's first zone is fetched as soon as the row state moves on, and again
  // when the row starts, because the table swaps only at a frame start. The first OV beat of a
  // row must therefore be sampled at least 5 cycles after the last OV beat of the row before it,
  // or after the rd_sof beat, which any HG and LG reads of 3 beats or more give.
  logic [3:0] row_seen;
  logic       row_bit;
  logic       row_trigger;
  logic       zone_trigger;
  logic [6:0] row_target;
  logic [6:0] zone_target;

  logic       row_moved;

  assign row_bit      = row_parity ^ cfg.bayer_phase[1];
  assign row_moved    = {row_zone_y, row_parity} != row_seen;
  assign row_trigger  = row_start || row_moved;
  assign zone_trigger = switch_zone && (beat_zone[2:0] != 3'd7);
  assign row_target   = {row_zone_y, 3'd0, row_bit};
  assign zone_target  = {beat_zone[5:3], beat_zone[2:0] + 3'd1, row_bit};

  // Request issue, two entries per fetch. A row fetch goes first and takes the place of the
  // second request of a zone fetch, because a zone prefetch that meets a row change is stale.
  logic       row_pending;
  logic       zone_pending;
  logic [6:0] row_prefix;
  logic [6:0] zone_prefix;
  logic       issue_second;
  logic       issue_set;
  logic [6:0] issue_prefix;
  logic       row_wanted;
  logic       zone_wanted;
  logic       issue_row;
  logic       issue_zone;
  logic [6:0] row_prefix_now;
  logic [6:0] zone_prefix_now;

  assign row_wanted      = row_trigger || row_pending;
  assign zone_wanted     = zone_trigger || zone_pending;
  assign issue_row       = row_wanted && (!issue_second || (issue_set == SET_ZONE));
  assign issue_zone      = !issue_second && !row_wanted && zone_wanted;
  assign row_prefix_now  = row_trigger ? row_target : row_prefix;
  assign zone_prefix_now = zone_trigger ? zone_target : zone_prefix;

  logic request_set;
  logic request_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_seen      <= '0;
      row_pending   <= 1'b0;
      zone_pending  <= 1'b0;
      issue_second  <= 1'b0;
      fetch_request <= 1'b0;
    end else begin
      row_seen      <= {row_zone_y, row_parity};
      row_pending   <= row_wanted && !issue_row;
      zone_pending  <= zone_wanted && !issue_zone;
      issue_second  <= issue_row || issue_zone;
      fetch_request <= issue_second || issue_row || issue_zone;
    end
  end

  // Pending targets, clocked by their triggers
  logic row_target_clk;
  logic zone_target_clk;

  clock_gate u_row_target_gate (
    .clk         (clk),
    .enable      (row_trigger),
    .test_enable (scan_en),
    .gated_clk   (row_target_clk)
  );

  clock_gate u_zone_target_gate (
    .clk         (clk),
    .enable      (zone_trigger),
    .test_enable (scan_en),
    .gated_clk   (zone_target_clk)
  );

  always_ff @(posedge row_target_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_prefix <= '0;
    end else begin
      row_prefix <= row_target;
    end
  end

  always_ff @(posedge zone_target_clk or negedge rst_n) begin
    if (!rst_n) begin
      zone_prefix <= '0;
    end else begin
      zone_prefix <= zone_target;
    end
  end

  // Request address and tags, clocked for each request issued
  logic issue_clk;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_row || issue_second || issue_zone),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_set     <= SET_ROW;
      issue_prefix  <= '0;
      fetch_address <= '0;
      request_set   <= SET_ROW;
      request_slot  <= 1'b0;
    end else if (issue_row) begin
      fetch_address <= {row_prefix_now, cfg.bayer_phase[0]};
      issue_prefix  <= row_prefix_now;
      issue_set     <= SET_ROW;
      request_set   <= SET_ROW;
      request_slot  <= 1'b0;
    end else if (issue_second) begin
      fetch_address <= {issue_prefix, !cfg.bayer_phase[0]};
      request_set   <= issue_set;
      request_slot  <= 1'b1;
    end else begin
      fetch_address <= {zone_prefix_now, cfg.bayer_phase[0]};
      issue_prefix  <= zone_prefix_now;
      issue_set     <= SET_ZONE;
      request_set   <= SET_ZONE;
      request_slot  <= 1'b0;
    end
  end

  // Return pipeline: read data arrive exactly three cycles after the request
  logic [3:1] return_valid;
  logic [3:1] return_set;
  logic [3:1] return_slot;
  logic       entry_valid;
  logic       root_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
      entry_valid  <= 1'b0;
      root_enable  <= 1'b0;
    end else begin
      return_valid <= {return_valid[2:1], fetch_request};
      entry_valid  <= return_valid[3];
      root_enable  <= return_valid[2] || return_valid[3];
    end
  end

  // The tags shift with their requests, and are read only with return_valid[3]
  logic return_clk;

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (fetch_request || (|return_valid[2:1])),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk or negedge rst_n) begin
    if (!rst_n) begin
      return_set  <= '0;
      return_slot <= '0;
    end else begin
      return_set  <= {return_set[2:1], request_set};
      return_slot <= {return_slot[2:1], request_slot};
    end
  end

  // Gain arithmetic on its own gated clock
  logic gated_clk;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Entry, or the nominal gains while the table is not in use
  logic        use_table;
  logic [15:0] entry_gain;
  logic [15:0] entry_ratio;
  logic        entry_set;
  logic        entry_slot;

  assign use_table = active_valid && cfg.table_enable;

  always_ff @(posedge gated_clk) begin
    if (return_valid[3]) begin
      entry_gain  <= use_table ? fetch_read_data[15:0] : cfg.nominal_gain;
      entry_ratio <= use_table ? fetch_read_data[31:16] : cfg.nominal_ratio;
      entry_set   <= return_set[3];
      entry_slot  <= return_slot[3];
    end
  end

  // OV-to-HG gain
  logic [31:0] ov_product;
  logic [15:0] ov_gain;

  assign ov_product = entry_gain * entry_ratio;
  assign ov_gain    = (ov_product[31:24] != 8'd0) ? 16'hFFFF : ov_product[23:8];

  // Row and zone sets, one entry per column parity
  logic [1:0][15:0] row_gain_lg;
  logic [1:0][15:0] row_gain_ov;
  logic [1:0][15:0] zone_gain_lg;
  logic [1:0][15:0] zone_gain_ov;

  always_ff @(posedge gated_clk) begin
    if (entry_valid && (entry_set == SET_ROW)) begin
      row_gain_lg[entry_slot] <= entry_gain;
      row_gain_ov[entry_slot] <= ov_gain;
    end
    if (entry_valid && (entry_set == SET_ZONE)) begin
      zone_gain_lg[entry_slot] <= entry_gain;
      zone_gain_ov[entry_slot] <= ov_gain;
    end
  end

  // Set valid flags. A set turns valid when its second entry is written. A row change, a table
  // swap and a shadow capture make both sets stale, and a zone fetch makes the zone set stale. The
  // row start fetches the row's first zone again, and that repeat leaves the flag as it is, since
  // at the tightest spacing it writes the set on the very edge at which the lanes load it.
  // The row state moves on three edges before the row's last OV beat reaches the lanes, so the row
  // change clears the flags two cycles later, once that beat has loaded. A fetch started before the
  // row change lands within the three edges after that clear, and it leaves the row flag clear.
  // A table swap can come three edges after the last OV beat of the frame before, one edge before
  // that beat loads the lanes, so the swap clears the flags a cycle late.
  logic       row_set_valid;
  logic       zone_set_valid;
  logic [5:1] row_moved_delay;
  logic       table_swapped;
  logic       sets_stale;
  logic       row_fetch_old;
  logic       entry_done;

  assign sets_stale    = row_moved_delay[2] || table_swapped || shadow_captured;
  assign row_fetch_old = |row_moved_delay[5:3];
  assign entry_done    = entry_valid && entry_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_moved_delay <= '0;
      table_swapped   <= 1'b0;
      row_set_valid   <= 1'b0;
      zone_set_valid  <= 1'b0;
    end else begin
      row_moved_delay <= {row_moved_delay[4:1], row_moved};
      table_swapped   <= frame_start && table_ready;
      row_set_valid   <= !sets_stale && (row_set_valid || (entry_done && (entry_set == SET_ROW) && !row_fetch_old));
      zone_set_valid  <= !sets_stale && !zone_trigger && (zone_set_valid || (entry_done && (entry_set == SET_ZONE)));
    end
  end

  assign gains_late = switch_zone && !(beat_sol ? row_set_valid : zone_set_valid);

  // Lane copies, loaded at edge 4 by the first beat of a read or of a zone. The root enable only
  // sees a beat once it has reached edge 3, so they run on the zone-switch gate above, which is
  // enabled from the edge-3 flops in the same cycle.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge lane_clk) begin
      gain_lg[lane] <= beat_sol ? row_gain_lg[lane % 2] : zone_gain_lg[lane % 2];
      gain_ov[lane] <= beat_sol ? row_gain_ov[lane % 2] : zone_gain_ov[lane % 2];
    end
  end

endmodule
