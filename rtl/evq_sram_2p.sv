module evq_sram_2p (
  input logic clk,
  input logic read_enable,
  input logic [6:0] read_address,
  output logic [63:0] read_data,
  input logic write_enable,
  input logic [6:0] write_address,
  input logic [63:0] write_data,
  input logic [63:0] write_mask,
  input logic scan_en
);

  // no access while scan shifts
  logic macro_read;
  logic macro_write;

  assign macro_read = read_enable & ~scan_en;
  assign macro_write = write_enable & ~scan_en;

  fakeregfile_128x64 u_sram (
    .rclk(clk),
    .ren_in(macro_read),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wclk(clk),
    .wen_in(macro_write),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
