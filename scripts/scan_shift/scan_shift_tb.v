`timescale 1ns/1ps
module scan_shift_tb;
  reg clk = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;
  integer pattern;
  integer trace;

  evq dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ing0_valid(1'b0),
    .ing0_data(64'd0),
    .ing1_valid(1'b0),
    .ing1_data(64'd0),
    .egr0_ready(1'b1),
    .egr1_ready(1'b1),
    .egr2_ready(1'b1),
    .egr3_ready(1'b1),
    .ts_gnt(1'b0),
    .ts_gnt_time(32'd0)
  );

  // one line of scan_in for each cycle, scan_out sampled ahead of the rising edge
  initial begin
    pattern = $fopen("pattern.txt", "r");
    trace = $fopen("scan_out.txt", "w");
    while ($fscanf(pattern, "%b\n", scan_in) == 1) begin
      #4 $fdisplay(trace, "%b", scan_out);
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $fclose(trace);
    $finish;
  end
endmodule
