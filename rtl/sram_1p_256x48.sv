// Single-port 256 x 48 SRAM with its own clock gate

module sram_1p_256x48 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data
);

  logic gated_clk;

  // Held off in test mode so the macro stays still during shift
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable & ~test_mode),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  RM_IHPSG13_1P_256x48_c2_bm_bist u_mem (
    .A_CLK       (gated_clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

endmodule
