module evq_lane
  import evq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [TIME_BITS-1:0] granted_time,

  input  logic arc_valid,
  input  arc_t arc,
  input  logic [TIME_BITS-1:0] arc_time,
  output logic lane_release,

  output logic [LANE_DEPTH:0] entry_valid,
  output logic [LANE_DEPTH:0][NET_BITS-1:0] entry_target,
  output logic [LANE_DEPTH:0][AGE_BITS-1:0] entry_age,
  output logic head_valid,
  output logic [NET_BITS-1:0] head_target,
  output logic [AGE_BITS-1:0] head_age,

  input  logic grant,
  input  logic offer_valid,
  input  logic [RECORD_BITS-1:0] offer_record,
  input  logic [GEN_BITS-1:0] offer_gen,

  input  logic [31:0] pending_read,
  input  logic [31:0] pending_recent,
  input  logic [31:0] pending_older,
  input  logic [1:0] pending_use,

  output logic result_valid,
  output logic [NET_BITS-1:0] result_target,
  output logic [AGE_BITS-1:0] result_age,
  output logic result_write,
  output logic [31:0] result_entry,
  output logic [1:0] result_kind,
  output logic result_value,
  output logic [TIME_BITS-1:0] result_time,
  output logic result_in_window,
  output logic [RECORD_BITS-1:0] result_record,
  output logic [GEN_BITS-1:0] result_gen,
  output logic result_cancel,
  output logic [RECORD_BITS-1:0] result_cancel_record,
  output logic result_give_back,

  output logic busy
);

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_RECORD = 2'd1;
  localparam logic [1:0] KIND_DUE = 2'd2;
  localparam logic [1:0] KIND_OVERFLOW = 2'd3;

  typedef struct packed {
    logic [AGE_BITS-1:0] age;
    logic [NET_BITS-1:0] target;
    logic value;
    logic inertial;
    logic [TIME_BITS-1:0] event_time;
    logic [PENDING_TIME_BITS-1:0] limit;
    logic due;
    logic in_window;
  } lane_entry_t;

  // event time of the arriving arc
  logic [DELAY_BITS-1:0] arriving_delay;
  lane_entry_t arriving;

  assign arriving_delay = arc.value ? arc.rise : arc.fall;
  assign arriving.age = arc.age;
  assign arriving.target = arc.target;
  assign arriving.value = arc.value;
  assign arriving.inertial = arc.inertial;
  assign arriving.event_time = arc_time;
  assign arriving.limit = arc_time[PENDING_TIME_BITS-1:0] - PENDING_TIME_BITS'(arc.reject);
  assign arriving.due = arriving_delay == '0;
  assign arriving.in_window = arriving_delay[DELAY_BITS-1:6] == '0;

  // arc queue, head in slot 0
  lane_entry_t [LANE_DEPTH-1:0] queue;
  logic [2:0] count;
  logic shift;
  logic store;
  logic [2:0] store_slot;
  logic [LANE_DEPTH-1:0] load;
  lane_entry_t head;

  assign head_valid = (count != 0) || arc_valid;
  assign head = (count != 0) ? queue[0] : arriving;
  assign head_target = head.target;
  assign head_age = head.age;
  assign lane_release = grant;

  assign shift = grant && (count != 0);
  assign store = arc_valid && !(grant && (count == 0));
  assign store_slot = shift ? count - 3'd1 : count;

  always_comb begin
    for (int slot = 0; slot < LANE_DEPTH; slot++) begin
      load[slot] = (store && (store_slot == 3'(slot))) || (shift && (3'(slot) < count - 3'd1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end
    else begin
      count <= count + 3'(store) - 3'(shift);
    end
  end

  for (genvar slot = 0; slot < LANE_DEPTH; slot++) begin : g_slot
    logic slot_clk;

    evq_clock_gate u_gate (
      .clk(clk),
      .enable(load[slot]),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    lane_entry_t stored;

    always_ff @(posedge slot_clk) begin
      if (store && (store_slot == 3'(slot))) begin
        stored <= arriving;
      end
      else if (slot < LANE_DEPTH - 1) begin
        stored <= queue[(slot + 1) % LANE_DEPTH];
      end
    end

    assign queue[slot] = stored;
  end

  // queue view for the grant rule, the arriving arc last
  always_comb begin
    for (int slot = 0; slot < LANE_DEPTH; slot++) begin
      entry_valid[slot] = 3'(slot) < count;
      entry_target[slot] = queue[slot].target;
      entry_age[slot] = queue[slot].age;
    end
    entry_valid[LANE_DEPTH] = arc_valid;
    entry_target[LANE_DEPTH] = arc.target;
    entry_age[LANE_DEPTH] = arc.age;
  end

  // decision stage
  logic decide_clk;
  logic decide_valid;
  lane_entry_t decide;
  logic decide_offer_valid;
  logic [RECORD_BITS-1:0] decide_offer_record;
  logic [GEN_BITS-1:0] decide_offer_gen;
  logic [PENDING_TIME_BITS-1:0] decide_limit;

  evq_clock_gate u_decide_gate (
    .clk(clk),
    .enable(grant),
    .test_enable(scan_en),
    .gated_clk(decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    decide <= head;
    decide_limit <= head.limit;
    decide_offer_valid <= offer_valid;
    decide_offer_record <= offer_record;
    decide_offer_gen <= offer_gen;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_valid <= 1'b0;
    end
    else begin
      decide_valid <= grant;
    end
  end

  // pending entry compares, one set for each source of the entry
  logic [2:0][31:0] candidate;
  logic [2:0] candidate_live;
  logic [2:0] candidate_narrow;
  logic [2:0] candidate_earlier;
  logic [2:0] candidate_same;
  logic [1:0] pick;
  logic [RECORD_BITS-1:0] pending_record;
  logic live;
  logic narrow;
  logic earlier;
  logic same;
  logic reject_row;
  logic need_record;
  logic overflow;
  logic direct;

  assign candidate[0] = pending_read;
  assign candidate[1] = pending_recent;
  assign candidate[2] = pending_older;

  // pulse compare, T - Tp below r with T - r carried by the arc so that one subtraction follows the read
  always_comb begin
    for (int source = 0; source < 3; source++) begin
      logic [PENDING_TIME_BITS-1:0] pending_time;
      logic [PENDING_TIME_BITS-1:0] ahead;
      logic [PENDING_TIME_BITS-1:0] difference;
      logic [PENDING_TIME_BITS-1:0] beyond;
      pending_time = candidate[source][18:0];
      ahead = pending_time - granted_time[PENDING_TIME_BITS-1:0];
      difference = decide.event_time[PENDING_TIME_BITS-1:0] - pending_time;
      beyond = decide_limit - pending_time;
      candidate_live[source] = candidate[source][29] && (ahead != '0) && !ahead[PENDING_TIME_BITS-1];
      candidate_narrow[source] = difference[18] || beyond[18];
      candidate_earlier[source] = difference[18] || (decide.event_time[PENDING_TIME_BITS-1:0] == pending_time);
      candidate_same[source] = decide.value == candidate[source][28];
    end
  end

  // forwarded write of this edge first, then the held one, then the array word
  assign pick = pending_use[0] ? 2'd1 : (pending_use[1] ? 2'd2 : 2'd0);
  assign live = candidate_live[pick];
  assign narrow = candidate_narrow[pick];
  assign earlier = candidate_earlier[pick];
  assign same = candidate_same[pick];
  assign pending_record = candidate[pick][27:21];

  // rows 1 to 6
  assign reject_row = live && decide.inertial && narrow;
  assign need_record = !same && !decide.due && !reject_row;
  assign overflow = need_record && !decide_offer_valid;
  assign direct = !same && decide.due && !reject_row;

  logic [1:0] kind;
  logic [31:0] new_entry;

  always_comb begin
    if (overflow) begin
      kind = KIND_OVERFLOW;
    end
    else if (need_record) begin
      kind = KIND_RECORD;
    end
    else if (direct) begin
      kind = KIND_DUE;
    end
    else begin
      kind = KIND_NONE;
    end
  end

  always_comb begin
    new_entry = '0;
    new_entry[29] = need_record;
    new_entry[28] = decide.value;
    new_entry[27:21] = decide_offer_record;
    new_entry[20:19] = decide_offer_gen;
    new_entry[18:0] = decide.event_time[PENDING_TIME_BITS-1:0];
  end

  // result register
  logic result_clk;

  evq_clock_gate u_result_gate (
    .clk(clk),
    .enable(decide_valid),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end
    else begin
      result_valid <= decide_valid;
    end
  end

  always_ff @(posedge result_clk) begin
    result_target <= decide.target;
    result_age <= decide.age;
    result_write <= !same && !overflow;
    result_entry <= new_entry;
    result_kind <= kind;
    result_value <= decide.value;
    result_time <= decide.event_time;
    result_in_window <= decide.in_window;
    result_record <= decide_offer_record;
    result_gen <= decide_offer_gen;
    result_cancel <= live && !same && (reject_row || earlier) && !overflow;
    result_cancel_record <= pending_record;
    result_give_back <= decide_offer_valid && !need_record;
  end

  assign busy = head_valid || decide_valid || result_valid;

endmodule
