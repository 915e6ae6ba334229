// registered wheel bank with two extra outputs for the egress fifo miter. Entry 0 is shown as the next rising edge
// will see it, so that a write at either clock edge gives the same view. Egress data is masked from the first read
// of entry 0 in a cycle that also writes it, and that event is an output of its own, so the miter compares it as
// well. The assertions prove on the original RTL that the event never happens.
module wheel_egress_view
  import evq_pkg::*;
#(
  parameter int LANES = 3,
  parameter int BANK = 0
) (
  input  logic clk,
  input  logic free_rst,
  input  logic [TIME_BITS-1:0] free_granted_time,
  input  logic free_flush,
  input  logic [LANES-1:0][NET_BITS-1:0] free_result_target,
  input  logic [LANES-1:0][AGE_BITS-1:0] free_result_age,
  input  logic [LANES-1:0][1:0] free_result_kind,
  input  logic [LANES-1:0] free_result_value,
  input  logic [LANES-1:0][TIME_BITS-1:0] free_result_time,
  input  logic [LANES-1:0] free_result_in_window,
  input  logic [LANES-1:0][RECORD_BITS-1:0] free_result_record,
  input  logic [LANES-1:0][GEN_BITS-1:0] free_result_gen,
  input  logic [LANES-1:0] free_result_cancel,
  input  logic [LANES-1:0][RECORD_BITS-1:0] free_result_cancel_record,
  input  logic [LANES-1:0] free_result_give_back,
  input  logic [1:0][LANES-1:0] free_result_lane,
  input  logic free_low_request,
  input  logic [1:0] free_bank_grant,
  input  logic [1:0] free_bank_deciding,
  input  logic free_marker_go,
  input  logic [1:0] free_late_valid,
  input  status_t [1:0] free_late_status,
  input  logic free_egress_ready,

  output logic [1:0] bank_ready,
  output logic [1:0] offer_valid,
  output logic [1:0][RECORD_BITS-1:0] offer_record,
  output logic [1:0][GEN_BITS-1:0] offer_gen,
  output logic marker_space,
  output logic [1:0] late_take,
  output logic idle,
  output logic busy,
  output logic event_issued,
  output logic earliest_valid,
  output logic [TIME_BITS-1:0] earliest_time,
  output logic egress_valid,
  output logic [63:0] egress_data,
  output logic [63:0] entry_view,
  output logic order_broken
);

  logic [63:0] wheel_data;

  wheel_registered #(
    .LANES(LANES),
    .BANK(BANK)
  ) u_registered (
    .clk(clk),
    .free_rst(free_rst),
    .free_granted_time(free_granted_time),
    .free_flush(free_flush),
    .free_result_target(free_result_target),
    .free_result_age(free_result_age),
    .free_result_kind(free_result_kind),
    .free_result_value(free_result_value),
    .free_result_time(free_result_time),
    .free_result_in_window(free_result_in_window),
    .free_result_record(free_result_record),
    .free_result_gen(free_result_gen),
    .free_result_cancel(free_result_cancel),
    .free_result_cancel_record(free_result_cancel_record),
    .free_result_give_back(free_result_give_back),
    .free_result_lane(free_result_lane),
    .free_low_request(free_low_request),
    .free_bank_grant(free_bank_grant),
    .free_bank_deciding(free_bank_deciding),
    .free_marker_go(free_marker_go),
    .free_late_valid(free_late_valid),
    .free_late_status(free_late_status),
    .free_egress_ready(free_egress_ready),
    .bank_ready(bank_ready),
    .offer_valid(offer_valid),
    .offer_record(offer_record),
    .offer_gen(offer_gen),
    .marker_space(marker_space),
    .late_take(late_take),
    .idle(idle),
    .busy(busy),
    .event_issued(event_issued),
    .earliest_valid(earliest_valid),
    .earliest_time(earliest_time),
    .egress_valid(egress_valid),
    .egress_data(wheel_data)
  );

  // fifo state of the bank
  logic writing;
  logic reading;
  logic [2:0] count;
  logic [1:0] read_index;
  logic [1:0] write_index;
  logic pushing;
  logic dequeuing;

  assign writing = u_registered.u_wheel.g_fifo[0].write_here;
  assign reading = u_registered.u_wheel.fifo_pop && (u_registered.u_wheel.fifo_read == 2'd0);
  assign count = u_registered.u_wheel.fifo_count;
  assign read_index = u_registered.u_wheel.fifo_read;
  assign write_index = u_registered.u_wheel.fifo_write;
  assign pushing = u_registered.u_wheel.fifo_push;
  assign dequeuing = u_registered.u_wheel.dequeue_pending;

  // entry 0 as the rising edge sees it
  assign entry_view = (!clk && writing) ? u_registered.u_wheel.beat : u_registered.u_wheel.fifo[0];

  // read and write of entry 0 in one cycle
  initial order_broken = 1'b0;

  always_ff @(posedge clk) begin
    if (reading && writing) begin
      order_broken <= 1'b1;
    end
  end

  assign egress_data = order_broken ? '0 : wheel_data;

  // fifo limits, proved from a start of zeros as the miter has it
  always_comb begin
    assert (count <= 3'd4);
    assert (2'(write_index - read_index) == count[1:0]);
    assert (!dequeuing || (count <= 3'd3));
    assert (!pushing || (count <= 3'd3));
    assert (!(reading && writing));
    assert (!order_broken);
  end

endmodule
