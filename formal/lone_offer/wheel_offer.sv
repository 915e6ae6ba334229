// registered wheel bank with every input free, for the lone-offer rule of the bank in every cycle. When both sides
// are offered a record, the offers come from the two slots, so no record is taken by both sides. With READY set the
// crossbar's handshake is assumed as wheel_credit assumes it, and the registered readiness is proved equal to the
// rule once a reset has acted.
module wheel_offer
  import evq_pkg::*;
#(
  parameter int LANES = 3,
  parameter int BANK = 1,
  parameter bit READY = 1'b0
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
  input  logic free_egress_ready
);

  logic [1:0] bank_ready;
  logic [1:0] offer_valid;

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
    .offer_record(),
    .offer_gen(),
    .marker_space(),
    .late_take(),
    .idle(),
    .busy(),
    .event_issued(),
    .earliest_valid(),
    .earliest_time(),
    .egress_valid(),
    .egress_data()
  );

  clock_toggle u_toggle (
    .clk(clk)
  );

  logic rst;
  logic flush;
  logic [1:0] grant;
  logic [1:0] deciding;
  logic [1:0] side_valid;
  logic [1:0] offer_slot;

  assign rst = u_registered.rst;
  assign flush = u_registered.flush;
  assign grant = u_registered.bank_grant;
  assign deciding = u_registered.bank_deciding;
  assign side_valid = u_registered.u_wheel.side_valid;
  assign offer_slot = u_registered.u_wheel.offer_slot;

  // the cycle before this one, and a reset seen
  logic started;
  logic armed;
  logic past_rst;
  logic [1:0] past_grant;
  logic [1:0] past_deciding;

  initial started = 1'b0;
  initial armed = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    armed <= armed || rst;
    past_rst <= rst;
    past_grant <= grant;
    past_deciding <= deciding;
  end

  always_comb begin
    if (!started) begin
      assume (free_rst);
    end
  end

  // offers
  always_comb begin
    assert (!(&offer_valid) || (offer_slot[0] != offer_slot[1]));
  end

  // crossbar handshake and readiness
  if (READY) begin : g_ready
    always_comb begin
      if (started) begin
        if (past_rst) begin
          assume (deciding == '0);
          assume (side_valid == '0);
        end
        else begin
          assume (deciding == past_grant);
          assume (side_valid == past_deciding);
        end
        if (flush) begin
          assume ((grant == '0) && (deciding == '0));
        end
      end
    end

    always_comb begin
      if (armed) begin
        assert (bank_ready == u_registered.u_wheel.ready_rule);
      end
    end
  end

endmodule
