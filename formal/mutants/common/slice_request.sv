// the slice with its wheel banks cut out, for what the time sync's request phase promises wheel bank BANK. The
// bank proof (wheel_earliest) takes the assertions below as its environment, in the same terms. The proof script
// leaves the banks' outputs free, and the pins are registered at the rising edge.
module slice_request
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
  logic marker_go;
  logic [TIME_BITS-1:0] granted_time;
  logic idle;
  logic result;
  logic earliest_valid;
  logic [TIME_BITS-1:0] earliest_time;
  logic asking;

  assign rst = u_slice.rst;
  assign flush = u_slice.flush;
  assign marker_go = u_slice.marker_go;
  assign granted_time = u_slice.granted_time;
  assign idle = u_slice.bank_idle[BANK];
  assign result = (|u_slice.result_lane[BANK]) || (|u_slice.result_lane[BANK+4]);
  assign earliest_valid = u_slice.earliest_valid[BANK];
  assign earliest_time = u_slice.earliest_time[BANK];

  // REQUEST and GRANTED are the last two states of the time sync's state_t
  assign asking = u_slice.u_timesync.state[1];

  // the cycle before this one, as the bank proof keeps it
  logic started;
  logic [TIME_BITS-1:0] past_time;
  logic past_rst;
  logic past_flush;
  logic past_idle;
  logic past_result;
  logic past_valid;
  logic [TIME_BITS-1:0] past_earliest;
  logic past_asking;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    past_time <= granted_time;
    past_rst <= rst;
    past_flush <= flush;
    past_idle <= idle;
    past_result <= result;
    past_valid <= earliest_valid;
    past_earliest <= earliest_time;
    past_asking <= asking;
  end

  logic moved;
  logic past_moved;
  logic steady;
  logic past_steady;

  assign moved = started && (granted_time != past_time) && !past_rst && !past_flush;
  assign steady = !moved && !past_moved;

  initial past_moved = 1'b0;
  initial past_steady = 1'b0;

  always_ff @(posedge clk) begin
    past_moved <= moved && !rst && !flush;
    past_steady <= steady;
  end

  // earliest time of the bank in the cycle that raised the request
  logic asked_valid;
  logic [TIME_BITS-1:0] asked_time;

  always_ff @(posedge clk) begin
    if (!asking) begin
      asked_valid <= earliest_valid;
      asked_time <= earliest_time;
    end
  end

  // the request phase, REQUEST and GRANTED
  always_comb begin
    if (started) begin
      if (asking && !past_asking) begin
        assert (past_idle && !past_result && past_steady && !past_rst && !past_flush);
        assert (!past_valid || (past_earliest > past_time));
      end
      if (asking) begin
        assert (!result && !flush && !marker_go);
        assert (granted_time == past_time);
      end
      if (past_rst || past_flush) begin
        assert (!asking);
      end
      if (moved) begin
        assert (past_asking && !asking);
        assert (!asked_valid || (granted_time <= asked_time));
      end
    end
  end

  // the slice stays drained through the phase
  always_comb begin
    if (started && asking) begin
      assert (!u_slice.front_busy && !(|u_slice.lane_busy) && !u_slice.crossbar_busy);
      assert (!(|u_slice.late_valid) && !u_slice.clear_active);
      assert (u_slice.ingress_hold);
      assert (!asked_valid || (u_slice.ts_req_time <= asked_time));
    end
  end

endmodule
