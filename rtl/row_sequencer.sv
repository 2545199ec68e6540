// Row sequencer: readout port, row state and line buffers.
// HG and LG beats are written as raw codes into the line buffers at their column, and every OV
// beat reads both buffers back at its column, so the three captures of a pixel reach edge 3
// together with the row, zone and marker information of the beat. The sequencer also keeps the
// read order and frame state, and runs the valid and marker pipeline through to the output.

module row_sequencer
  import hdr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  config_t     cfg,
  input  logic        shadow_loaded,

  // Readout
  input  logic        rd_valid,
  input  logic [47:0] rd_data,
  input  logic [1:0]  rd_capture,
  input  logic        rd_sol,
  input  logic        rd_eol,
  input  logic        rd_sof,
  input  logic        rd_eof,

  // Line buffers
  output logic [1:0]       lb_hg_bank_enable,
  output logic             lb_hg_write,
  output logic [7:0]       lb_hg_address,
  output logic [47:0]      lb_hg_write_data,
  input  logic [1:0][47:0] lb_hg_read_data,
  output logic [1:0]       lb_lg_bank_enable,
  output logic             lb_lg_write,
  output logic [7:0]       lb_lg_address,
  output logic [47:0]      lb_lg_write_data,
  input  logic [1:0][47:0] lb_lg_read_data,

  // OV beat at edge 3
  output logic        beat_valid,
  output logic [47:0] beat_hg_raw,
  output logic [47:0] beat_lg_raw,
  output logic [47:0] beat_ov_raw,
  output logic [8:0]  beat_column,
  output logic [5:0]  beat_zone,
  output logic        beat_row_parity,
  output logic        beat_row_first,
  output logic        beat_row_second,
  output logic        beat_hg_written,
  output logic        beat_lg_written,
  output logic        beat_prev1_reached,
  output logic        beat_prev2_reached,
  output logic        beat_sol,
  output logic        beat_eol,
  output logic        beat_eof,

  // Frame and row state
  output logic        frame_start,
  output logic        row_start,
  output logic [2:0]  row_zone_y,
  output logic        row_parity,
  output logic        lane_clock_enable,
  output logic        pipeline_empty,
  output logic        frame_open,
  output logic [15:0] frame_count,
  output logic        order_error,
  output logic        read_too_long,

  // Output valid and markers at edge 11
  output logic        px_valid,
  output logic        px_sol,
  output logic        px_eol,
  output logic        px_sof,
  output logic        px_eof
);

  localparam logic [1:0] CAPTURE_HG = 2'd0;
  localparam logic [1:0] CAPTURE_LG = 2'd1;
  localparam logic [1:0] CAPTURE_OV = 2'd2;

  // Port registers
  logic        port_valid;
  logic [47:0] port_data;
  logic [1:0]  port_capture;
  logic        port_sol;
  logic        port_eol;
  logic        port_sof;
  logic        port_eof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data    <= rd_data;
    port_capture <= rd_capture;
    port_sol     <= rd_sol;
    port_eol     <= rd_eol;
    port_sof     <= rd_sof;
    port_eof     <= rd_eof;
  end

  // Sequencer state
  logic        armed;
  logic [9:0]  next_column;
  logic [8:0]  zone_beat;
  logic [2:0]  zone_x;
  logic [10:0] zone_row;
  logic [2:0]  zone_y;
  logic [1:0]  row_count;
  logic        row_odd;
  logic        row_fresh;
  logic        sof_pending;
  logic [1:0]  expected;
  logic [9:0]  hg_length;
  logic [9:0]  lg_length;
  logic [9:0]  prev1_length;
  logic [9:0]  prev2_length;

  // Beat decode
  logic [9:0] column;
  logic       enabled;
  logic       port_active;
  logic       accept;
  logic       accept_ov;
  logic       accept_hg;
  logic       accept_lg;
  logic       frame_begin;
  logic       row_end;

  assign column      = port_sol ? 10'd0 : next_column;
  assign enabled     = armed || (port_sof && shadow_loaded);
  assign port_active = port_valid && enabled;
  assign accept      = port_valid && enabled && (port_capture != 2'd3) && !column[9];
  assign accept_hg   = accept && (port_capture == CAPTURE_HG);
  assign accept_lg   = accept && (port_capture == CAPTURE_LG);
  assign accept_ov   = accept && (port_capture == CAPTURE_OV);
  assign frame_begin = accept && port_sof;
  assign row_end     = accept_ov && port_eol;

  // Row state as the beat sees it, cleared first by a frame start
  logic [9:0]  row_hg_length;
  logic [9:0]  row_lg_length;
  logic [10:0] row_zone_row;
  logic [2:0]  row_zone_y_now;
  logic [1:0]  row_count_now;
  logic        row_odd_now;
  logic [1:0]  expected_now;

  assign row_hg_length  = frame_begin ? 10'd0 : hg_length;
  assign row_lg_length  = frame_begin ? 10'd0 : lg_length;
  assign row_zone_row   = frame_begin ? 11'd0 : zone_row;
  assign row_zone_y_now = frame_begin ? 3'd0 : zone_y;
  assign row_count_now  = frame_begin ? 2'd0 : row_count;
  assign row_odd_now    = frame_begin ? 1'b0 : row_odd;
  assign expected_now   = frame_begin ? CAPTURE_HG : expected;

  // Capture expected after a read that this beat starts
  logic [1:0] expected_after;

  always_comb begin
    case (port_capture)
      CAPTURE_HG: expected_after = CAPTURE_LG;
      CAPTURE_LG: expected_after = CAPTURE_OV;
      default:    expected_after = CAPTURE_HG;
    endcase
  end

  // Zone column of the beat
  logic [8:0] zone_beat_now;
  logic [2:0] zone_x_now;
  logic       zone_step;

  assign zone_beat_now = port_sol ? 9'd0 : zone_beat;
  assign zone_x_now    = port_sol ? 3'd0 : zone_x;
  assign zone_step     = ({1'b0, zone_beat_now} + 10'd1) >= {1'b0, cfg.zone_width};

  // Zone row after this row
  logic row_step;

  assign row_step = ({1'b0, row_zone_row} + 12'd1) >= {1'b0, cfg.zone_height};

  // Row state and stage 1 are clocked only by accepted beats
  logic accept_clk;

  clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed        <= 1'b0;
      next_column  <= '0;
      zone_beat    <= '0;
      zone_x       <= '0;
      zone_row     <= '0;
      zone_y       <= '0;
      row_count    <= '0;
      row_odd      <= 1'b0;
      row_fresh    <= 1'b1;
      sof_pending  <= 1'b0;
      expected     <= CAPTURE_HG;
      hg_length    <= '0;
      lg_length    <= '0;
      prev1_length <= '0;
      prev2_length <= '0;
      frame_open   <= 1'b0;
      frame_count  <= '0;
    end else begin
      armed       <= 1'b1;
      next_column <= column + 10'd1;
      zone_beat   <= zone_step ? 9'd0 : zone_beat_now + 9'd1;
      zone_x      <= (zone_step && (zone_x_now != 3'd7)) ? zone_x_now + 3'd1 : zone_x_now;
      row_fresh   <= row_end;

      if (accept_ov) begin
        sof_pending <= 1'b0;
      end else if (port_sof) begin
        sof_pending <= 1'b1;
      end

      expected    <= port_sol ? expected_after : expected_now;

      if (row_end) begin
        hg_length    <= '0;
        lg_length    <= '0;
        prev1_length <= column + 10'd1;
        prev2_length <= prev1_length;
        row_count    <= (row_count_now == 2'd2) ? 2'd2 : row_count_now + 2'd1;
        row_odd      <= !row_odd_now;
        zone_row     <= row_step ? 11'd0 : row_zone_row + 11'd1;
        zone_y       <= (row_step && (row_zone_y_now != 3'd7)) ? row_zone_y_now + 3'd1 : row_zone_y_now;
      end else begin
        hg_length    <= accept_hg ? column + 10'd1 : row_hg_length;
        lg_length    <= accept_lg ? column + 10'd1 : row_lg_length;
        row_count    <= row_count_now;
        row_odd      <= row_odd_now;
        zone_row     <= row_zone_row;
        zone_y       <= row_zone_y_now;
      end

      if (port_eof) begin
        frame_open  <= 1'b0;
        frame_count <= frame_count + 16'd1;
      end else if (port_sof) begin
        frame_open  <= 1'b1;
      end
    end
  end

  assign row_zone_y = zone_y;
  assign row_parity = row_odd;

  // Events
  logic order_event;
  logic too_long_event;

  assign order_event    = port_valid && enabled && ((port_capture == 2'd3) || (accept && port_sol && (port_capture != expected_now)));
  assign too_long_event = port_valid && enabled && (port_capture != 2'd3) && column[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start   <= 1'b0;
      row_start     <= 1'b0;
      order_error   <= 1'b0;
      read_too_long <= 1'b0;
    end else begin
      frame_start   <= frame_begin;
      row_start     <= accept && (row_fresh || port_sof);
      order_error   <= order_event;
      read_too_long <= too_long_event;
    end
  end

  // Valid pipeline, ungated so that it always drains
  logic [11:1] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[10:1], accept_ov};
    end
  end

  assign beat_valid = stage_valid[3];
  assign px_valid   = stage_valid[11];

  // Root gate of the lanes: open for every edge from 4 to 11 of an OV beat
  logic pipeline_busy;
  logic sequencer_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_clock_enable <= 1'b0;
      sequencer_enable  <= 1'b0;
      pipeline_busy     <= 1'b0;
    end else begin
      lane_clock_enable <= |stage_valid[9:2];
      sequencer_enable  <= accept_ov || stage_valid[1];
      pipeline_busy     <= port_active || (|stage_valid[10:1]);
    end
  end

  // Only beats that the sequencer takes count as busy. After pix_rst_n every beat is discarded
  // until the reload, and readout need never pause for it.
  assign pipeline_empty = !port_active && !pipeline_busy;

  // Stage 1: line-buffer accesses
  logic lb_hg_enable;
  logic lb_lg_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_hg_enable <= 1'b0;
      lb_hg_write  <= 1'b0;
      lb_lg_enable <= 1'b0;
      lb_lg_write  <= 1'b0;
    end else begin
      lb_hg_enable <= accept_hg || accept_ov;
      lb_hg_write  <= accept_hg;
      lb_lg_enable <= accept_lg || accept_ov;
      lb_lg_write  <= accept_lg;
    end
  end

  logic [8:0]  column_1;
  logic [47:0] data_1;

  always_ff @(posedge accept_clk) begin
    column_1 <= column[8:0];
    data_1   <= port_data;
  end

  // Even columns in bank 0, odd columns in bank 1, so that every row of two or more beats uses both
  assign lb_hg_bank_enable = {lb_hg_enable & column_1[0], lb_hg_enable & ~column_1[0]};
  assign lb_lg_bank_enable = {lb_lg_enable & column_1[0], lb_lg_enable & ~column_1[0]};
  assign lb_hg_address     = column_1[8:1];
  assign lb_lg_address     = column_1[8:1];
  assign lb_hg_write_data  = data_1;
  assign lb_lg_write_data  = data_1;

  // Stage 1: row information and markers, read only for an OV beat
  logic [5:0] zone_1;
  logic       row_odd_1;
  logic       row_first_1;
  logic       row_second_1;
  logic       hg_written_1;
  logic       lg_written_1;
  logic       prev1_reached_1;
  logic       prev2_reached_1;

  always_ff @(posedge accept_clk) begin
    zone_1          <= {row_zone_y_now, zone_x_now};
    row_odd_1       <= row_odd_now;
    row_first_1     <= row_count_now == 2'd0;
    row_second_1    <= row_count_now == 2'd1;
    hg_written_1    <= (column < row_hg_length);
    lg_written_1    <= (column < row_lg_length);
    prev1_reached_1 <= (column < prev1_length);
    prev2_reached_1 <= (column < prev2_length);
  end

  // Markers of the OV beat, stages 1 to 10
  logic [10:1] marker_sol;
  logic [10:1] marker_eol;
  logic [10:1] marker_sof;
  logic [10:1] marker_eof;

  always_ff @(posedge accept_clk) begin
    marker_sol[1] <= port_sol;
    marker_eol[1] <= port_eol;
    marker_sof[1] <= port_sof || sof_pending;
    marker_eof[1] <= port_eof;
  end

  // The markers shift together while any OV beat is in stages 1 to 9, so each beat's markers
  // move with its valid bit. A stage without a beat then holds stale markers, which every
  // reader qualifies with the valid bit.
  logic marker_clk;

  clock_gate u_marker_gate (
    .clk         (clk),
    .enable      (|stage_valid[9:1]),
    .test_enable (scan_en),
    .gated_clk   (marker_clk)
  );

  always_ff @(posedge marker_clk) begin
    marker_sol[10:2] <= marker_sol[9:1];
    marker_eol[10:2] <= marker_eol[9:1];
    marker_sof[10:2] <= marker_sof[9:1];
    marker_eof[10:2] <= marker_eof[9:1];
  end

  assign beat_sol = marker_sol[3];
  assign beat_eol = marker_eol[3];
  assign beat_eof = marker_eof[3];

  // Output markers, low whenever px_valid is low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_sol <= 1'b0;
      px_eol <= 1'b0;
      px_sof <= 1'b0;
      px_eof <= 1'b0;
    end else begin
      px_sol <= stage_valid[10] && marker_sol[10];
      px_eol <= stage_valid[10] && marker_eol[10];
      px_sof <= stage_valid[10] && marker_sof[10];
      px_eof <= stage_valid[10] && marker_eof[10];
    end
  end

  // Stages 2 and 3 run on their own gated clock, open only while an OV beat is at stage 0 or 1
  logic gated_clk;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (sequencer_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  logic [47:0] data_2;
  logic [8:0]  column_2;
  logic [5:0]  zone_2;
  logic        row_odd_2;
  logic        row_first_2;
  logic        row_second_2;
  logic        hg_written_2;
  logic        lg_written_2;
  logic        prev1_reached_2;
  logic        prev2_reached_2;

  always_ff @(posedge gated_clk) begin
    if (stage_valid[1]) begin
      data_2          <= data_1;
      column_2        <= column_1;
      zone_2          <= zone_1;
      row_odd_2       <= row_odd_1;
      row_first_2     <= row_first_1;
      row_second_2    <= row_second_1;
      hg_written_2    <= hg_written_1;
      lg_written_2    <= lg_written_1;
      prev1_reached_2 <= prev1_reached_1;
      prev2_reached_2 <= prev2_reached_1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid[2]) begin
      beat_ov_raw        <= data_2;
      beat_column        <= column_2;
      beat_zone          <= zone_2;
      beat_row_parity    <= row_odd_2;
      beat_row_first     <= row_first_2;
      beat_row_second    <= row_second_2;
      beat_hg_written    <= hg_written_2;
      beat_lg_written    <= lg_written_2;
      beat_prev1_reached <= prev1_reached_2;
      beat_prev2_reached <= prev2_reached_2;
    end
  end

  // Line-buffer read data, registered beside the macros behind the bank select
  // The select is the bank enable of the read, so a bank enabled out of turn corrupts the data.
  logic [1:0] lb_hg_select;
  logic [1:0] lb_lg_select;

  always_ff @(posedge gated_clk) begin
    lb_hg_select <= lb_hg_bank_enable;
    lb_lg_select <= lb_lg_bank_enable;
  end

  always_ff @(posedge gated_clk) begin
    beat_hg_raw <= ({48{lb_hg_select[0]}} & lb_hg_read_data[0]) | ({48{lb_hg_select[1]}} & lb_hg_read_data[1]);
    beat_lg_raw <= ({48{lb_lg_select[0]}} & lb_lg_read_data[0]) | ({48{lb_lg_select[1]}} & lb_lg_read_data[1]);
  end

endmodule
