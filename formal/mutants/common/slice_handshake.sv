// the slice with its wheel banks cut out, for the crossbar's handshake with wheel bank BANK that the bank proofs
// (wheel_credit, and wheel_offer for the readiness) take as their environment, in the same terms. The proof script
// leaves the banks' outputs free, and the pins are registered at the rising edge.
module slice_handshake
  import evq_pkg::*;
#(
  parameter int BANK = 1
) (
  input  logic clk,
  input  logic free_rst_n,
  input  logic free_ing0_valid,
  input  logic [63:0] free_ing0_data,
  input  logic free_ing1_valid,
  input  logic [63:0] free_ing1_data,
  input  logic [3:0] free_egress_ready,
  input  logic free_ts_gnt,
  input  logic [31:0] free_ts_gnt_time
);

  localparam int LANES = 3;

  logic rst_n;
  logic ing0_valid;
  logic [63:0] ing0_data;
  logic ing1_valid;
  logic [63:0] ing1_data;
  logic [3:0] egress_ready;
  logic ts_gnt;
  logic [31:0] ts_gnt_time;

  always_ff @(posedge clk) begin
    rst_n <= free_rst_n;
    ing0_valid <= free_ing0_valid;
    ing0_data <= free_ing0_data;
    ing1_valid <= free_ing1_valid;
    ing1_data <= free_ing1_data;
    egress_ready <= free_egress_ready;
    ts_gnt <= free_ts_gnt;
    ts_gnt_time <= free_ts_gnt_time;
  end

  evq #(
    .LANES(LANES)
  ) u_slice (
    .clk(clk),
    .rst_n(rst_n),
    .ing0_valid(ing0_valid),
    .ing0_ready(),
    .ing0_data(ing0_data),
    .ing1_valid(ing1_valid),
    .ing1_ready(),
    .ing1_data(ing1_data),
    .egr0_valid(),
    .egr0_ready(egress_ready[0]),
    .egr0_data(),
    .egr1_valid(),
    .egr1_ready(egress_ready[1]),
    .egr1_data(),
    .egr2_valid(),
    .egr2_ready(egress_ready[2]),
    .egr2_data(),
    .egr3_valid(),
    .egr3_ready(egress_ready[3]),
    .egr3_data(),
    .ts_req(),
    .ts_req_time(),
    .ts_gnt(ts_gnt),
    .ts_gnt_time(ts_gnt_time),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  clock_toggle u_toggle (
    .clk(clk)
  );

  // what the bank sees
  logic rst;
  logic flush;
  logic [1:0] grant;
  logic [1:0] deciding;
  logic [1:0] ready;
  logic [1:0] side_valid;

  assign rst = u_slice.rst;
  assign flush = u_slice.flush;
  assign grant = {u_slice.bank_grant[BANK+4], u_slice.bank_grant[BANK]};
  assign deciding = {u_slice.bank_deciding[BANK+4], u_slice.bank_deciding[BANK]};
  assign ready = {u_slice.bank_ready[BANK+4], u_slice.bank_ready[BANK]};
  assign side_valid = {|u_slice.result_lane[BANK+4], |u_slice.result_lane[BANK]};

  logic [LANES-1:0] decide_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_view
    assign decide_valid[lane] = u_slice.g_lane[lane].u_lane.decide_valid;
  end

  // the cycle before this one
  logic started;
  logic past_rst;
  logic [1:0] past_grant;
  logic [1:0] past_deciding;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    past_rst <= rst;
    past_grant <= grant;
    past_deciding <= deciding;
  end

  // a grant needs the bank ready, the pending bank decides in the next cycle and its result reaches the wheel bank
  // in the one after, and a flush finds nothing granted or deciding
  always_comb begin
    if (started) begin
      assert ((grant & ~ready) == '0);
      if (past_rst) begin
        assert ((deciding == '0) && (side_valid == '0));
      end
      else begin
        assert (deciding == past_grant);
        assert (side_valid == past_deciding);
      end
      if (flush) begin
        assert ((grant == '0) && (deciding == '0));
      end
    end
  end

  // deciding banks and their lanes
  always_comb begin
    if (started && !rst) begin
      for (int bank = 0; bank < PENDING_BANKS; bank++) begin
        assert (u_slice.bank_deciding[bank] == (|u_slice.u_crossbar.access_lane[bank]));
        for (int lane = 0; lane < LANES; lane++) begin
          if (u_slice.u_crossbar.access_lane[bank][lane]) begin
            assert (decide_valid[lane]);
          end
        end
      end
    end
  end

endmodule
