// time sync with the view of wheel bank BANK limited to what the bank can present: in state WAIT_DONE, while
// idle, it reports no held time at or before G, times taken as serial numbers 1 to 2^31 - 1 after G, other than
// one of the last 2^16 times before the wrap. Such a time has bit 22 set. Outside the limit the bank is shown
// busy, so that the miter needs no assumption. The limit rests on two proofs on the original RTL: the bank
// holds it while G is steady (wheel_earliest), and the assertion below shows that G is steady in WAIT_DONE.
module timesync_constrained
  import evq_pkg::*;
#(
  parameter int BANK = 1
) (
  input  logic clk,
  input  logic rst,

  output logic [TIME_BITS-1:0] granted_time,
  output logic ts_req,
  output logic [TIME_BITS-1:0] ts_req_time,
  input  logic ts_gnt,
  input  logic [TIME_BITS-1:0] ts_gnt_time,

  input  logic [1:0] step_done_valid,
  input  logic [1:0][TIME_BITS-1:0] step_done_time,
  input  logic time_base_valid,
  input  logic [TIME_BITS-1:0] time_base_time,
  output logic time_base_ready,

  input  logic front_busy,
  input  logic core_busy,
  input  logic [1:0] late_valid,
  input  logic [WHEEL_BANKS-1:0] bank_idle,
  input  logic [WHEEL_BANKS-1:0] marker_space,
  input  logic [WHEEL_BANKS-1:0] event_issued,
  input  logic [WHEEL_BANKS-1:0] earliest_valid,
  input  logic [WHEEL_BANKS-1:0][TIME_BITS-1:0] earliest_time,
  input  logic clear_active,
  input  logic scrub_idle,
  input  logic [TIME_BITS-1:0] time_limit,

  output logic marker_go,
  output logic clear_start,
  output logic flush,
  output logic ingress_hold
);

  // G steady once it has not moved in the last two edges, other than by a reset or a time base load. Both clear
  // the banks, which also ends the lag of an earlier move
  logic [TIME_BITS-1:0] past_time;
  logic past_clear;
  logic moved;
  logic past_moved;
  logic steady;

  always_ff @(posedge clk) begin
    past_time <= granted_time;
    past_clear <= rst || flush;
    past_moved <= moved && !rst && !flush;
  end

  assign moved = (granted_time != past_time) && !past_clear;
  assign steady = !moved && !past_moved;

  // limit on the bank view
  logic waiting;
  logic [TIME_BITS-1:0] lead;
  logic held_behind;
  logic [WHEEL_BANKS-1:0] view_idle;

  // WAIT_DONE is the first state of the time sync's state_t
  assign waiting = u_timesync.state == 2'd0;
  assign lead = earliest_time[BANK] - granted_time;
  assign held_behind = waiting && bank_idle[BANK] && earliest_valid[BANK] && ((lead == '0) || lead[TIME_BITS-1])
                       && !(&earliest_time[BANK][TIME_BITS-1:16]);

  always_comb begin
    view_idle = bank_idle;
    view_idle[BANK] = bank_idle[BANK] && !held_behind;
  end

  // what the bank proof takes from the time sync: G is steady in WAIT_DONE, and a grant moves G forward only
  // after two steady cycles
  logic past_steady;

  always_ff @(posedge clk) begin
    past_steady <= steady;
  end

  always_comb begin
    assert (!waiting || steady);
    if (moved) begin
      assert (past_steady);
      assert (granted_time > past_time);
    end

    // held request and grant times lie after G
    if (u_timesync.state == 2'd2) begin
      assert (ts_req_time > granted_time);
    end
    if (u_timesync.state == 2'd3) begin
      assert (ts_req_time > granted_time);
      assert (u_timesync.grant_time > granted_time);
    end
  end

  evq_timesync u_timesync (
    .clk(clk),
    .rst(rst),
    .granted_time(granted_time),
    .ts_req(ts_req),
    .ts_req_time(ts_req_time),
    .ts_gnt(ts_gnt),
    .ts_gnt_time(ts_gnt_time),
    .step_done_valid(step_done_valid),
    .step_done_time(step_done_time),
    .time_base_valid(time_base_valid),
    .time_base_time(time_base_time),
    .time_base_ready(time_base_ready),
    .front_busy(front_busy),
    .core_busy(core_busy),
    .late_valid(late_valid),
    .bank_idle(view_idle),
    .marker_space(marker_space),
    .event_issued(event_issued),
    .earliest_valid(earliest_valid),
    .earliest_time(earliest_time),
    .clear_active(clear_active),
    .scrub_idle(scrub_idle),
    .time_limit(time_limit),
    .marker_go(marker_go),
    .clear_start(clear_start),
    .flush(flush),
    .ingress_hold(ingress_hold)
  );

endmodule
