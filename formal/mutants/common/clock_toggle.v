// the clock changes at every step of a multiclock proof, so that the induction depth counts edges
module clock_toggle (
  input clk
);

  reg last_clk;

  initial last_clk = 1'b1;

  always @($global_clock)
    last_clk <= clk;

  always @*
    assume (clk != last_clk);

endmodule
