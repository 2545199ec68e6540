// Line buffer of 512 beats in two 256 x 48 banks: even columns in bank 0, odd columns in bank 1

module line_buffer (
  input  logic             clk,
  input  logic             test_mode,
  input  logic [1:0]       enable,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [47:0]      write_data,
  output logic [1:0][47:0] read_data
);

  sram_1p_256x48 u_bank_0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (enable[0]),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data[0])
  );

  sram_1p_256x48 u_bank_1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (enable[1]),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data[1])
  );

endmodule
