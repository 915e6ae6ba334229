// wheel bank in functional mode (scan_en low) with its inputs registered at the rising edge, so that they
// change only there, as the interface constraints have them
module wheel_registered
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
  output logic [63:0] egress_data
);

  logic rst;
  logic [TIME_BITS-1:0] granted_time;
  logic flush;
  logic [LANES-1:0][NET_BITS-1:0] result_target;
  logic [LANES-1:0][AGE_BITS-1:0] result_age;
  logic [LANES-1:0][1:0] result_kind;
  logic [LANES-1:0] result_value;
  logic [LANES-1:0][TIME_BITS-1:0] result_time;
  logic [LANES-1:0] result_in_window;
  logic [LANES-1:0][RECORD_BITS-1:0] result_record;
  logic [LANES-1:0][GEN_BITS-1:0] result_gen;
  logic [LANES-1:0] result_cancel;
  logic [LANES-1:0][RECORD_BITS-1:0] result_cancel_record;
  logic [LANES-1:0] result_give_back;
  logic [1:0][LANES-1:0] result_lane;
  logic low_request;
  logic [1:0] bank_grant;
  logic [1:0] bank_deciding;
  logic free_marker;
  logic marker_go;
  logic [1:0] late_valid;
  status_t [1:0] late_status;
  logic egress_ready;

  always_ff @(posedge clk) begin
    rst <= free_rst;
    granted_time <= free_granted_time;
    flush <= free_flush;
    result_target <= free_result_target;
    result_age <= free_result_age;
    result_kind <= free_result_kind;
    result_value <= free_result_value;
    result_time <= free_result_time;
    result_in_window <= free_result_in_window;
    result_record <= free_result_record;
    result_gen <= free_result_gen;
    result_cancel <= free_result_cancel;
    result_cancel_record <= free_result_cancel_record;
    result_give_back <= free_result_give_back;
    result_lane <= free_result_lane;
    low_request <= free_low_request;
    bank_grant <= free_bank_grant;
    bank_deciding <= free_bank_deciding;
    free_marker <= free_marker_go;
    late_valid <= free_late_valid;
    late_status <= free_late_status;
    egress_ready <= free_egress_ready;
  end

  // the time sync raises the marker only while every bank has space for it
  assign marker_go = free_marker && marker_space;

  evq_wheel_bank #(
    .LANES(LANES),
    .BANK(BANK)
  ) u_wheel (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .granted_time(granted_time),
    .flush(flush),
    .result_target(result_target),
    .result_age(result_age),
    .result_kind(result_kind),
    .result_value(result_value),
    .result_time(result_time),
    .result_in_window(result_in_window),
    .result_record(result_record),
    .result_gen(result_gen),
    .result_cancel(result_cancel),
    .result_cancel_record(result_cancel_record),
    .result_give_back(result_give_back),
    .result_lane(result_lane),
    .low_request(low_request),
    .bank_grant(bank_grant),
    .bank_deciding(bank_deciding),
    .bank_ready(bank_ready),
    .offer_valid(offer_valid),
    .offer_record(offer_record),
    .offer_gen(offer_gen),
    .marker_go(marker_go),
    .marker_space(marker_space),
    .late_valid(late_valid),
    .late_status(late_status),
    .late_take(late_take),
    .idle(idle),
    .busy(busy),
    .event_issued(event_issued),
    .earliest_valid(earliest_valid),
    .earliest_time(earliest_time),
    .egress_valid(egress_valid),
    .egress_ready(egress_ready),
    .egress_data(egress_data)
  );

endmodule
