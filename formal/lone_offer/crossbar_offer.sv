// crossbar with every input free and the head taken from the lane view as the lanes present it (lanes_env), for
// the grant rule in every cycle. The low request stands for exactly the heads of a low pending bank that the
// same-net rule lets go, every grant goes to a valid head that the rule lets go and whose bank is ready, and no
// blocked head is granted. Which side takes a lone offer is the wheel bank's choice (wheel_offer).
module crossbar_offer
  import evq_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [TIME_BITS-1:0] granted_time,

  input  logic [LANES-1:0][LANE_DEPTH:0] entry_valid,
  input  logic [LANES-1:0][LANE_DEPTH:0][NET_BITS-1:0] entry_target,
  input  logic [LANES-1:0][LANE_DEPTH:0][AGE_BITS-1:0] entry_age,

  input  logic [LANES-1:0][NET_BITS-1:0] result_target,
  input  logic [LANES-1:0] result_write,
  input  logic [LANES-1:0][31:0] result_entry,

  input  logic [PENDING_BANKS-1:0] bank_ready,
  input  logic [PENDING_BANKS-1:0] bank_offer_valid,
  input  logic [PENDING_BANKS-1:0][RECORD_BITS-1:0] bank_offer_record,
  input  logic [PENDING_BANKS-1:0][GEN_BITS-1:0] bank_offer_gen,

  input  logic net_init_valid,
  input  logic [NET_BITS-1:0] net_init_net,
  input  logic net_init_value,

  input  logic scrub_stop,
  input  logic clear_start
);

  // lane heads
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0][NET_BITS-1:0] head_target;
  logic [LANES-1:0][AGE_BITS-1:0] head_age;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_valid[lane] = entry_valid[lane][0] || entry_valid[lane][LANE_DEPTH];
      head_target[lane] = entry_valid[lane][0] ? entry_target[lane][0] : entry_target[lane][LANE_DEPTH];
      head_age[lane] = entry_valid[lane][0] ? entry_age[lane][0] : entry_age[lane][LANE_DEPTH];
    end
  end

  logic [WHEEL_BANKS-1:0] low_request;
  logic [LANES-1:0] grant;
  logic [PENDING_BANKS-1:0] bank_grant;

  evq_crossbar #(
    .LANES(LANES)
  ) u_crossbar (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .granted_time(granted_time),
    .entry_valid(entry_valid),
    .entry_target(entry_target),
    .entry_age(entry_age),
    .head_valid(head_valid),
    .head_target(head_target),
    .head_age(head_age),
    .grant(grant),
    .offer_valid(),
    .offer_record(),
    .offer_gen(),
    .pending_read(),
    .pending_recent(),
    .pending_older(),
    .pending_use(),
    .result_target(result_target),
    .result_write(result_write),
    .result_entry(result_entry),
    .bank_ready(bank_ready),
    .bank_offer_valid(bank_offer_valid),
    .bank_offer_record(bank_offer_record),
    .bank_offer_gen(bank_offer_gen),
    .low_request(low_request),
    .bank_grant(bank_grant),
    .bank_deciding(),
    .result_lane(),
    .net_init_valid(net_init_valid),
    .net_init_net(net_init_net),
    .net_init_value(net_init_value),
    .net_init_ready(),
    .scrub_stop(scrub_stop),
    .clear_start(clear_start),
    .clear_active(),
    .scrub_idle(),
    .time_limit(),
    .busy()
  );

  // same-net rule, written out from the lane view: another lane holds an older arc to the head's net. It is
  // stated for queue slot 0 and for the arriving arc and picked by the queue state, since the solver did not
  // finish at five lanes with the rule stated on the picked head.
  function automatic logic older(input logic [AGE_BITS-1:0] first, input logic [AGE_BITS-1:0] second);
    logic [AGE_BITS-1:0] distance;
    distance = second - first;
    return (distance != '0) && !distance[AGE_BITS-1];
  endfunction

  logic [LANES-1:0][1:0] slot_held;
  logic [LANES-1:0] held_back;
  logic [WHEEL_BANKS-1:0] low_waiting;

  always_comb begin
    slot_held = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int pick = 0; pick < 2; pick++) begin
        for (int other = 0; other < LANES; other++) begin
          for (int slot = 0; slot <= LANE_DEPTH; slot++) begin
            if ((other != lane) && entry_valid[other][slot]
                && (entry_target[other][slot] == entry_target[lane][pick * LANE_DEPTH])
                && older(entry_age[other][slot], entry_age[lane][pick * LANE_DEPTH])) begin
              slot_held[lane][pick] = 1'b1;
            end
          end
        end
      end
      held_back[lane] = entry_valid[lane][0] ? slot_held[lane][0] : slot_held[lane][1];
    end
  end

  always_comb begin
    low_waiting = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (head_valid[lane] && !held_back[lane] && !head_target[lane][2]) begin
        low_waiting[head_target[lane][1:0]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < WHEEL_BANKS; bank++) begin
      assert (low_request[bank] == low_waiting[bank]);
      assert (!bank_grant[bank] || low_request[bank]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      assert (!grant[lane] || (head_valid[lane] && bank_ready[head_target[lane][2:0]]));
      assert (!(held_back[lane] && grant[lane]));
    end
  end

endmodule
