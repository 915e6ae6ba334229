// crossbar with its lane inputs limited to what the lanes can present: the head is queue slot 0 when that slot
// holds an arc, otherwise the arriving arc. Inputs outside the limit are replaced by an idle set, so that the
// miter needs no assumption. The limits themselves are proved on the lanes and the expander.
module crossbar_constrained
  import evq_pkg::*;
#(
  parameter int LANES = 3,
  parameter bit ARRIVING_AGES = 1'b0,
  parameter bit AGE_ORDER = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [TIME_BITS-1:0] granted_time,
  input  logic [AGE_BITS-1:0] age_base,

  input  logic [LANES-1:0][LANE_DEPTH:0] entry_valid,
  input  logic [LANES-1:0][LANE_DEPTH:0][NET_BITS-1:0] entry_target,
  input  logic [LANES-1:0][LANE_DEPTH:0][AGE_BITS-1:0] entry_age,
  output logic [LANES-1:0] grant,
  output logic [LANES-1:0] offer_valid,
  output logic [LANES-1:0][RECORD_BITS-1:0] offer_record,
  output logic [LANES-1:0][GEN_BITS-1:0] offer_gen,

  output logic [LANES-1:0][31:0] pending_read,
  output logic [LANES-1:0][31:0] pending_recent,
  output logic [LANES-1:0][31:0] pending_older,
  output logic [LANES-1:0][1:0] pending_use,

  input  logic [LANES-1:0][NET_BITS-1:0] result_target,
  input  logic [LANES-1:0] result_write,
  input  logic [LANES-1:0][31:0] result_entry,

  input  logic [PENDING_BANKS-1:0] bank_ready,
  input  logic [PENDING_BANKS-1:0] bank_offer_valid,
  input  logic [PENDING_BANKS-1:0][RECORD_BITS-1:0] bank_offer_record,
  input  logic [PENDING_BANKS-1:0][GEN_BITS-1:0] bank_offer_gen,
  output logic [WHEEL_BANKS-1:0] low_request,
  output logic [PENDING_BANKS-1:0] bank_grant,
  output logic [PENDING_BANKS-1:0] bank_deciding,
  output logic [PENDING_BANKS-1:0][LANES-1:0] result_lane,

  input  logic net_init_valid,
  input  logic [NET_BITS-1:0] net_init_net,
  input  logic net_init_value,
  output logic net_init_ready,

  input  logic scrub_stop,
  input  logic clear_start,
  output logic clear_active,
  output logic scrub_idle,
  output logic [TIME_BITS-1:0] time_limit,
  output logic busy
);

  // limits on the lane view
  logic allowed;

  always_comb begin
    allowed = 1'b1;
    if (ARRIVING_AGES) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int other = 0; other < LANES; other++) begin
          if ((other != lane) && entry_valid[lane][LANE_DEPTH] && entry_valid[other][LANE_DEPTH]
              && (entry_age[lane][LANE_DEPTH] == entry_age[other][LANE_DEPTH])) begin
            allowed = 1'b0;
          end
        end
      end
    end
    if (AGE_ORDER) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int slot = 0; slot <= LANE_DEPTH; slot++) begin
          // every held age lies within 31 after the base
          if (entry_valid[lane][slot] && ((entry_age[lane][slot] - age_base) >= AGE_BITS'(32))) begin
            allowed = 1'b0;
          end
          // a lane holds its arcs oldest first
          for (int later = slot + 1; later <= LANE_DEPTH; later++) begin
            if (entry_valid[lane][slot] && entry_valid[lane][later]
                && ((entry_age[lane][later] - age_base) <= (entry_age[lane][slot] - age_base))) begin
              allowed = 1'b0;
            end
          end
        end
      end
    end
  end

  logic [LANES-1:0][LANE_DEPTH:0] view_valid;
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0][NET_BITS-1:0] head_target;
  logic [LANES-1:0][AGE_BITS-1:0] head_age;

  always_comb begin
    view_valid = allowed ? entry_valid : '0;
    for (int lane = 0; lane < LANES; lane++) begin
      head_valid[lane] = view_valid[lane][0] || view_valid[lane][LANE_DEPTH];
      head_target[lane] = view_valid[lane][0] ? entry_target[lane][0] : entry_target[lane][LANE_DEPTH];
      head_age[lane] = view_valid[lane][0] ? entry_age[lane][0] : entry_age[lane][LANE_DEPTH];
    end
  end

  evq_crossbar #(
    .LANES(LANES)
  ) u_crossbar (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .granted_time(granted_time),
    .entry_valid(view_valid),
    .entry_target(entry_target),
    .entry_age(entry_age),
    .head_valid(head_valid),
    .head_target(head_target),
    .head_age(head_age),
    .grant(grant),
    .offer_valid(offer_valid),
    .offer_record(offer_record),
    .offer_gen(offer_gen),
    .pending_read(pending_read),
    .pending_recent(pending_recent),
    .pending_older(pending_older),
    .pending_use(pending_use),
    .result_target(result_target),
    .result_write(result_write),
    .result_entry(result_entry),
    .bank_ready(bank_ready),
    .bank_offer_valid(bank_offer_valid),
    .bank_offer_record(bank_offer_record),
    .bank_offer_gen(bank_offer_gen),
    .low_request(low_request),
    .bank_grant(bank_grant),
    .bank_deciding(bank_deciding),
    .result_lane(result_lane),
    .net_init_valid(net_init_valid),
    .net_init_net(net_init_net),
    .net_init_value(net_init_value),
    .net_init_ready(net_init_ready),
    .scrub_stop(scrub_stop),
    .clear_start(clear_start),
    .clear_active(clear_active),
    .scrub_idle(scrub_idle),
    .time_limit(time_limit),
    .busy(busy)
  );

endmodule
