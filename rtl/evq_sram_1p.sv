module evq_sram_1p (
  input logic clk,
  input logic enable,
  input logic write,
  input logic [7:0] address,
  input logic [63:0] write_data,
  output logic [63:0] read_data,
  input logic scan_en
);

  // no access while scan shifts
  logic macro_enable;

  assign macro_enable = enable & ~scan_en;

  fakeram_256x64 u_sram (
    .clk(clk),
    .ce_in(macro_enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
