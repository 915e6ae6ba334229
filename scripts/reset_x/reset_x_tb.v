`timescale 1ns/1ps
module reset_x_tb;
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  wire ing0_ready;
  wire ing1_ready;
  wire egr0_valid;
  wire egr1_valid;
  wire egr2_valid;
  wire egr3_valid;
  wire ts_req;
  integer reset_cycles;
  integer check_cycles;

  evq dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .ing0_valid(1'b0),
    .ing0_ready(ing0_ready),
    .ing0_data(64'd0),
    .ing1_valid(1'b0),
    .ing1_ready(ing1_ready),
    .ing1_data(64'd0),
    .egr0_valid(egr0_valid),
    .egr0_ready(1'b1),
    .egr1_valid(egr1_valid),
    .egr1_ready(1'b1),
    .egr2_valid(egr2_valid),
    .egr2_ready(1'b1),
    .egr3_valid(egr3_valid),
    .egr3_ready(1'b1),
    .ts_req(ts_req),
    .ts_gnt(1'b0),
    .ts_gnt_time(32'd0)
  );

  reset_x_macros macros ();

  task sample(input [8*5:1] phase);
    $display("%0s %b %b %b %b %b %b %b", phase, ing0_ready, ing1_ready, egr0_valid, egr1_valid, egr2_valid, egr3_valid, ts_req);
  endtask

  // outputs sampled and rst_n released 1 ns ahead of a rising edge
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles) || !$value$plusargs("check_cycles=%d", check_cycles))
      $fatal(1, "reset_cycles and check_cycles are needed");
    #1 sample("start");
    #3;
    repeat (reset_cycles) begin
      sample("reset");
      #1 clk = 1'b1;
      #5 clk = 1'b0;
      #4;
    end
    rst_n = 1'b1;
    repeat (check_cycles) begin
      sample("run");
      #1 clk = 1'b1;
      #5 clk = 1'b0;
      #4;
    end
    $finish;
  end
endmodule
