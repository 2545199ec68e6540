// Ratio fitter: least-squares sums of overlap pixels for the LG-to-HG gain and the OV-to-LG ratio.
// Each of the FIT_LANES lanes takes one pixel of every OV beat, tests it against the floors and
// the band around the nominal gains, and forms its product and square. The sums of a zone segment
// build up in flop accumulators and are flushed by read-modify-write into the two banks after the
// segment's last beat. The fitter also decides at rd_sof whether a frame is fitted, clears the
// banks after reset and gives the solver its port to the banks.

module ratio_fitter
  import hdr_pkg::*;
#(
  parameter int FIT_LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  config_t          cfg,
  // verilator lint_on UNUSEDSIGNAL

  // Beats at edge 3, lane values at edge 4
  input  logic             frame_start,
  input  logic             beat_valid,
  input  logic [8:0]       beat_column,
  input  logic [5:0]       beat_zone,
  input  logic             beat_row_parity,
  input  logic             beat_hg_written,
  input  logic             beat_lg_written,
  input  logic             beat_eol,
  input  logic             beat_eof,
  input  logic [3:0][12:0] fit_hg,
  input  logic [3:0][12:0] fit_lg,
  input  logic [3:0][12:0] fit_ov,
  input  logic [3:0]       fit_hg_unsat,
  input  logic [3:0]       fit_lg_unsat,

  // Solver access to the banks
  input  logic             solver_busy,
  input  logic             table_ready,
  input  logic             bank_request,
  input  logic             bank_write,
  input  logic [8:0]       bank_address,
  output logic [63:0]      bank_lg_read_data,
  output logic [63:0]      bank_ov_read_data,
  output logic             sums_ready,

  // Status events
  output logic             segment_dropped,
  output logic             frame_not_fitted,

  // Banks
  output logic             fb_lg_enable,
  output logic             fb_lg_write,
  output logic [8:0]       fb_lg_address,
  output logic [63:0]      fb_lg_write_data,
  input  logic [63:0]      fb_lg_read_data,
  output logic             fb_ov_enable,
  output logic             fb_ov_write,
  output logic [8:0]       fb_ov_address,
  output logic [63:0]      fb_ov_write_data,
  input  logic [63:0]      fb_ov_read_data
);

  // Ratio index: LG is the LG-to-HG fit in u_fb_lg, OV the OV-to-LG fit in u_fb_ov
  localparam int LG = 0;
  localparam int OV = 1;

  // Sum index within a bank entry pair
  localparam int PRODUCT = 0;
  localparam int SQUARE  = 1;

  // A segment holds at most 512 beats and two pixels of each column parity per beat, and every
  // product is below 4095^2, so 34 bits hold a segment's sum.
  localparam int SEGMENT_BITS = 34;

  // A flush occupies the bank port for FLUSH_STEPS cycles: reads at counts 11 to 8, writes at 7 to 4
  localparam int FLUSH_STEPS = 12;

  // Frame start, moved from edge 1 to edge 3 to line up with the beats
  logic frame_start_at2;
  logic frame_start_at3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_at2 <= 1'b0;
      frame_start_at3 <= 1'b0;
    end else begin
      frame_start_at2 <= frame_start;
      frame_start_at3 <= frame_start_at2;
    end
  end

  // Frame decision, taken when the rd_sof beat is at edge 3. A fitted frame takes beats up to
  // its rd_eof beat, so beats that follow rd_eof before the next rd_sof are not fitted.
  // The solver swaps the tables two edges earlier, so a solve that ends between the two edges
  // leaves its table ready and unswapped, and that frame must not be fitted either.
  logic frame_fitted;
  logic banks_clear;
  logic fitted_new;
  logic fitted_now;
  logic take;

  assign fitted_new = cfg.fit_enable && !solver_busy && !table_ready && banks_clear;
  assign fitted_now = frame_start_at3 ? fitted_new : frame_fitted;
  assign take       = beat_valid && fitted_now;

  // Segment end: last beat of a read, of a zone other than the last, or of the 512-beat buffer
  logic [8:0] zone_left;
  logic [8:0] zone_left_now;
  logic       zone_end;
  logic       segment_end;

  assign zone_left_now = (beat_column == '0) ? cfg.zone_width - 9'd1 : zone_left;
  assign zone_end      = (zone_left_now == '0) && (beat_zone[2:0] != 3'd7);
  assign segment_end   = beat_eol || beat_eof || zone_end || (beat_column == 9'd511);

  logic zone_clk;

  clock_gate u_zone_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (zone_clk)
  );

  always_ff @(posedge zone_clk or negedge rst_n) begin
    if (!rst_n) begin
      zone_left <= '0;
    end else begin
      zone_left <= zone_end ? cfg.zone_width - 9'd1 : zone_left_now - 9'd1;
    end
  end

  // Beat control, edges 4 to 8
  logic [8:4] valid_at;
  logic [8:4] last_at;
  logic [8:4] first_at;
  logic [6:4] eof_at;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_at <= '0;
    end else begin
      valid_at <= {valid_at[7:4], take};
    end
  end

  // The beat flags shift only while a taken beat is in edges 3 to 7, so each beat's flags move
  // with its valid bit. Every reader qualifies them with that bit.
  logic flag_clk;

  clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (take || (|valid_at[7:4])),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_at  <= '0;
      first_at <= '0;
      eof_at   <= '0;
    end else begin
      last_at  <= {last_at[7:4], segment_end};
      first_at <= {first_at[7:4], beat_column == '0};
      eof_at   <= {eof_at[5:4], beat_eof};
    end
  end

  // Beat data at edge 4. The root gate opens only from edge 5, so a gate of their own opens
  // for each beat that is taken.
  logic [1:0] column_at4;
  logic [5:0] zone_at4;
  logic       row_parity_at4;
  logic       hg_written_at4;
  logic       lg_written_at4;
  logic       take_clk;

  clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    column_at4     <= beat_column[1:0];
    zone_at4       <= beat_zone;
    row_parity_at4 <= beat_row_parity;
    hg_written_at4 <= beat_hg_written;
    lg_written_at4 <= beat_lg_written;
  end

  // Flush port schedule
  logic [3:0] flush_count;
  logic       flush_load;
  logic       flush_read;
  logic       flush_add;
  logic       flush_write;

  assign flush_load  = valid_at[8] && last_at[8] && (flush_count == '0);
  assign flush_read  = (flush_count >= 4'd8);
  assign flush_add   = (flush_count >= 4'd5) && (flush_count <= 4'd8);
  assign flush_write = (flush_count >= 4'd4) && (flush_count <= 4'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= '0;
    end else if (flush_load) begin
      flush_count <= 4'(FLUSH_STEPS - 1);
    end else if (flush_count != '0) begin
      flush_count <= flush_count - 4'd1;
    end
  end

  // Bank clearing after reset, and after a fitted frame that ended with no rd_eof
  logic       sweep_pending;
  logic       sweeping;
  logic [8:0] sweep_address;
  logic       sweep_start;
  logic       solving;

  assign sweep_start = sweep_pending && !sweeping && (valid_at == '0) && (flush_count == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_fitted     <= 1'b0;
      banks_clear      <= 1'b0;
      sweep_pending    <= 1'b1;
      sweeping         <= 1'b0;
      solving          <= 1'b0;
      sums_ready       <= 1'b0;
      segment_dropped  <= 1'b0;
      frame_not_fitted <= 1'b0;
    end else begin
      if (frame_start_at3) begin
        frame_fitted <= fitted_new;
        if (frame_fitted) begin
          sweep_pending <= 1'b1;
        end
        if (fitted_new) begin
          banks_clear <= 1'b0;
        end
      end
      if (take && beat_eof) begin
        frame_fitted <= 1'b0;
      end

      if (sweep_start) begin
        sweeping <= 1'b1;
      end else if (sweeping) begin
        if (sweep_address == 9'd511) begin
          sweeping      <= 1'b0;
          sweep_pending <= 1'b0;
          banks_clear   <= 1'b1;
        end
      end

      // The solver clears the banks as it reads them
      if (sums_ready) begin
        solving <= 1'b1;
      end else if (solving && !solver_busy) begin
        solving     <= 1'b0;
        banks_clear <= 1'b1;
      end

      // The frame's last beat is two edges from its flush, and that flush ends within
      // FLUSH_STEPS cycles, which the solver waits out before its first bank request.
      sums_ready       <= valid_at[6] && eof_at[6];
      segment_dropped  <= valid_at[8] && last_at[8] && (flush_count != '0);
      frame_not_fitted <= frame_start_at3 && cfg.fit_enable && !fitted_new;
    end
  end

  // Sweep address, clocked only through a sweep
  logic sweep_clk;

  clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_start || sweeping),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_address <= '0;
    end else begin
      sweep_address <= sweep_start ? 9'd0 : sweep_address + 9'd1;
    end
  end

  // Root clock gate, enabled a cycle ahead
  logic clock_enable;
  logic fit_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_enable <= 1'b0;
    end else begin
      clock_enable <= take || (valid_at != '0) || (flush_count != '0) || sweep_pending || solver_busy;
    end
  end

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (fit_clk)
  );

  // Beat data, edges 5 to 8
  logic [8:5][5:0] zone_at;
  logic [8:5]      row_parity_at;
  logic [8:5]      column_odd_at;

  always_ff @(posedge fit_clk) begin
    if (valid_at[4]) begin
      zone_at[5]       <= zone_at4;
      row_parity_at[5] <= row_parity_at4;
      column_odd_at[5] <= column_at4[0];
    end
    for (int stage = 6; stage <= 8; stage++) begin
      if (valid_at[stage-1]) begin
        zone_at[stage]       <= zone_at[stage-1];
        row_parity_at[stage] <= row_parity_at[stage-1];
        column_odd_at[stage] <= column_odd_at[stage-1];
      end
    end
  end

  // Edge 5: fit lane j takes pixel (j + n) mod 4 and checks the floors and saturation. A negative
  // measured value can never fall in the band, so it is refused here and the rest is unsigned.
  logic [11:0] select_hg [FIT_LANES];
  logic [11:0] select_lg [FIT_LANES];
  logic [11:0] select_ov [FIT_LANES];
  logic [1:0]  eligible_at5 [FIT_LANES];

  always_ff @(posedge fit_clk) begin
    for (int lane = 0; lane < FIT_LANES; lane++) begin
      if (valid_at[4]) begin
        select_hg[lane]        <= fit_hg[2'(lane) + column_at4][11:0];
        select_lg[lane]        <= fit_lg[2'(lane) + column_at4][11:0];
        select_ov[lane]        <= fit_ov[2'(lane) + column_at4][11:0];
        eligible_at5[lane][LG] <= hg_written_at4
                                  && lg_written_at4
                                  && fit_hg_unsat[2'(lane) + column_at4]
                                  && ($signed(fit_lg[2'(lane) + column_at4]) > $signed({1'b0, cfg.floor_lg}))
                                  && !fit_hg[2'(lane) + column_at4][12];
        eligible_at5[lane][OV] <= lg_written_at4
                                  && fit_lg_unsat[2'(lane) + column_at4]
                                  && ($signed(fit_ov[2'(lane) + column_at4]) > $signed({1'b0, cfg.floor_ov}))
                                  && !fit_lg[2'(lane) + column_at4][12];
      end
    end
  end

  // Each ratio compares a measured value against a reference scaled by its nominal gain: the LG
  // fit takes hg against lg * NOMINAL_GAIN, the OV fit lg against ov * NOMINAL_RATIO.
  logic [15:0] nominal [2];

  assign nominal[LG] = cfg.nominal_gain;
  assign nominal[OV] = cfg.nominal_ratio;

  // Edge 6: expected value e = reference * nominal
  logic [27:0] expected [FIT_LANES][2];
  logic [11:0] hg_at6 [FIT_LANES];
  logic [11:0] lg_at6 [FIT_LANES];
  logic [11:0] ov_at6 [FIT_LANES];
  logic [1:0]  eligible_at6 [FIT_LANES];

  always_ff @(posedge fit_clk) begin
    for (int lane = 0; lane < FIT_LANES; lane++) begin
      if (valid_at[5]) begin
        expected[lane][LG] <= select_lg[lane] * nominal[LG];
        expected[lane][OV] <= select_ov[lane] * nominal[OV];
        hg_at6[lane]       <= select_hg[lane];
        lg_at6[lane]       <= select_lg[lane];
        ov_at6[lane]       <= select_ov[lane];
        eligible_at6[lane] <= eligible_at5[lane];
      end
    end
  end

  // Edge 7: deviation |256 * measured - e| and band e * FIT_BAND
  logic [28:0] offset [FIT_LANES][2];
  logic [27:0] deviation [FIT_LANES][2];
  logic [35:0] band [FIT_LANES][2];
  logic [11:0] hg_at7 [FIT_LANES];
  logic [11:0] lg_at7 [FIT_LANES];
  logic [11:0] ov_at7 [FIT_LANES];
  logic [1:0]  eligible_at7 [FIT_LANES];

  always_comb begin
    for (int lane = 0; lane < FIT_LANES; lane++) begin
      offset[lane][LG] = {9'd0, hg_at6[lane], 8'd0} - {1'b0, expected[lane][LG]};
      offset[lane][OV] = {9'd0, lg_at6[lane], 8'd0} - {1'b0, expected[lane][OV]};
    end
  end

  always_ff @(posedge fit_clk) begin
    for (int lane = 0; lane < FIT_LANES; lane++) begin
      if (valid_at[6]) begin
        for (int ratio = 0; ratio < 2; ratio++) begin
          deviation[lane][ratio] <= offset[lane][ratio][28] ? 28'(-offset[lane][ratio]) : offset[lane][ratio][27:0];
          band[lane][ratio]      <= expected[lane][ratio] * cfg.fit_band;
        end
        hg_at7[lane]       <= hg_at6[lane];
        lg_at7[lane]       <= lg_at6[lane];
        ov_at7[lane]       <= ov_at6[lane];
        eligible_at7[lane] <= eligible_at6[lane];
      end
    end
  end

  // Edge 8: band test |256 * measured - e| * 256 <= e * FIT_BAND, products and squares
  logic [1:0]  in_band [FIT_LANES];
  logic [23:0] product [FIT_LANES][2][2];

  always_ff @(posedge fit_clk) begin
    for (int lane = 0; lane < FIT_LANES; lane++) begin
      if (valid_at[7]) begin
        for (int ratio = 0; ratio < 2; ratio++) begin
          in_band[lane][ratio] <= eligible_at7[lane][ratio] && ({deviation[lane][ratio], 8'd0} <= band[lane][ratio]);
        end
        product[lane][LG][PRODUCT] <= hg_at7[lane] * lg_at7[lane];
        product[lane][LG][SQUARE]  <= lg_at7[lane] * lg_at7[lane];
        product[lane][OV][PRODUCT] <= lg_at7[lane] * ov_at7[lane];
        product[lane][OV][SQUARE]  <= ov_at7[lane] * ov_at7[lane];
      end
    end
  end

  // Edge 9: segment accumulators per ratio, column parity and sum. Even fit lanes hold column
  // parity n[0] and odd ones the other, so the lanes are summed by index and then swapped.
  logic [24:0]             even_sum [2][2];
  logic [24:0]             odd_sum [2][2];
  logic [24:0]             addend [2][2][2];
  logic [SEGMENT_BITS-1:0] accumulator [2][2][2];
  logic [SEGMENT_BITS-1:0] segment_sum [2][2][2];

  always_comb begin
    for (int ratio = 0; ratio < 2; ratio++) begin
      for (int sum = 0; sum < 2; sum++) begin
        even_sum[ratio][sum] = '0;
        odd_sum[ratio][sum]  = '0;
        for (int lane = 0; lane < FIT_LANES; lane++) begin
          if (in_band[lane][ratio]) begin
            if (lane % 2 == 0) begin
              even_sum[ratio][sum] = even_sum[ratio][sum] + 25'(product[lane][ratio][sum]);
            end else begin
              odd_sum[ratio][sum] = odd_sum[ratio][sum] + 25'(product[lane][ratio][sum]);
            end
          end
        end
        addend[ratio][0][sum] = column_odd_at[8] ? odd_sum[ratio][sum] : even_sum[ratio][sum];
        addend[ratio][1][sum] = column_odd_at[8] ? even_sum[ratio][sum] : odd_sum[ratio][sum];
        for (int parity = 0; parity < 2; parity++) begin
          segment_sum[ratio][parity][sum] = (first_at[8] ? '0 : accumulator[ratio][parity][sum])
                                            + SEGMENT_BITS'(addend[ratio][parity][sum]);
        end
      end
    end
  end

  logic [SEGMENT_BITS-1:0] flush_sum [2][2][2];
  logic [5:0]              flush_zone;
  logic                    flush_row_parity;

  always_ff @(posedge fit_clk) begin
    if (valid_at[8]) begin
      for (int ratio = 0; ratio < 2; ratio++) begin
        for (int parity = 0; parity < 2; parity++) begin
          for (int sum = 0; sum < 2; sum++) begin
            accumulator[ratio][parity][sum] <= last_at[8] ? '0 : segment_sum[ratio][parity][sum];
            if (flush_load) begin
              flush_sum[ratio][parity][sum] <= segment_sum[ratio][parity][sum];
            end
          end
        end
      end
      if (flush_load) begin
        flush_zone       <= zone_at[8];
        flush_row_parity <= row_parity_at[8];
      end
    end
  end

  // Flush entries in order: parity 0 product and square, then parity 1
  logic [1:0] port_entry;
  logic [1:0] add_entry;
  logic [8:0] flush_address;

  assign port_entry    = ~flush_count[1:0];
  assign add_entry     = 2'(4'd8 - flush_count);
  assign flush_address = {flush_zone,
                          flush_row_parity ^ cfg.bayer_phase[1],
                          port_entry[1] ^ cfg.bayer_phase[0],
                          port_entry[0]};

  // Bank read data, registered at the macros with nothing in front
  logic [63:0] read_data [2];

  always_ff @(posedge fit_clk) begin
    read_data[LG] <= fb_lg_read_data;
    read_data[OV] <= fb_ov_read_data;
  end

  assign bank_lg_read_data = read_data[LG];
  assign bank_ov_read_data = read_data[OV];

  // Read-modify-write adds in two steps: the segment's 34 bits, then the carry into the rest
  logic [SEGMENT_BITS:0]    sum_low [2];
  logic [63:SEGMENT_BITS]   sum_high [2];

  always_ff @(posedge fit_clk) begin
    if (flush_add) begin
      for (int ratio = 0; ratio < 2; ratio++) begin
        sum_low[ratio]  <= {1'b0, read_data[ratio][SEGMENT_BITS-1:0]} + {1'b0, flush_sum[ratio][add_entry[1]][add_entry[0]]};
        sum_high[ratio] <= read_data[ratio][63:SEGMENT_BITS];
      end
    end
  end

  // Bank port: the solver, the clearing sweep or a flush, which never overlap
  logic        access;
  logic        access_write;
  logic        port_enable;
  logic        port_write;
  logic [8:0]  port_address;
  logic [63:0] write_data [2];

  assign access       = bank_request || sweeping || flush_read || flush_write;
  assign access_write = bank_request ? bank_write : (sweeping || flush_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write  <= 1'b0;
    end else begin
      port_enable <= access;
      port_write  <= access && access_write;
    end
  end

  always_ff @(posedge fit_clk) begin
    if (access) begin
      if (bank_request) begin
        port_address <= bank_address;
      end else if (sweeping) begin
        port_address <= sweep_address;
      end else begin
        port_address <= flush_address;
      end
    end
    if (access && access_write) begin
      for (int ratio = 0; ratio < 2; ratio++) begin
        if (flush_write) begin
          write_data[ratio] <= {sum_high[ratio] + (64-SEGMENT_BITS)'(sum_low[ratio][SEGMENT_BITS]), sum_low[ratio][SEGMENT_BITS-1:0]};
        end else begin
          write_data[ratio] <= '0;
        end
      end
    end
  end

  assign fb_lg_enable     = port_enable;
  assign fb_lg_write      = port_write;
  assign fb_lg_address    = port_address;
  assign fb_lg_write_data = write_data[LG];
  assign fb_ov_enable     = port_enable;
  assign fb_ov_write      = port_write;
  assign fb_ov_address    = port_address;
  assign fb_ov_write_data = write_data[OV];

endmodule
