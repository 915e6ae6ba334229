module evq_reset_sync (
  input logic clk,
  input logic rst_n,
  output logic rst
);

  logic sample;
  logic stable;

  always_ff @(posedge clk) begin
    sample <= rst_n;
    stable <= sample;
  end

  assign rst = ~stable;

endmodule
