module evq_wheel_bank
  import evq_pkg::*;
#(
  parameter int LANES = 4,
  parameter int BANK = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [TIME_BITS-1:0] granted_time,
  input  logic flush,

  input  logic [LANES-1:0][NET_BITS-1:0] result_target,
  input  logic [LANES-1:0][AGE_BITS-1:0] result_age,
  input  logic [LANES-1:0][1:0] result_kind,
  input  logic [LANES-1:0] result_value,
  input  logic [LANES-1:0][TIME_BITS-1:0] result_time,
  input  logic [LANES-1:0] result_in_window,
  input  logic [LANES-1:0][RECORD_BITS-1:0] result_record,
  input  logic [LANES-1:0][GEN_BITS-1:0] result_gen,
  input  logic [LANES-1:0] result_cancel,
  input  logic [LANES-1:0][RECORD_BITS-1:0] result_cancel_record,
  input  logic [LANES-1:0] result_give_back,
  input  logic [1:0][LANES-1:0] result_lane,

  input  logic low_request,
  input  logic [1:0] bank_grant,
  input  logic [1:0] bank_deciding,
  output logic [1:0] bank_ready,
  output logic [1:0] offer_valid,
  output logic [1:0][RECORD_BITS-1:0] offer_record,
  output logic [1:0][GEN_BITS-1:0] offer_gen,

  input  logic marker_go,
  output logic marker_space,
  input  logic [1:0] late_valid,
  input  status_t [1:0] late_status,
  output logic [1:0] late_take,

  output logic idle,
  output logic busy,
  output logic event_issued,
  output logic earliest_valid,
  output logic [TIME_BITS-1:0] earliest_time,

  output logic egress_valid,
  input  logic egress_ready,
  output logic [63:0] egress_data
);

  localparam int RECORDS = 128;
  localparam int FIFO_DEPTH = 4;
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_RECORD = 2'd1;
  localparam logic [1:0] KIND_DUE = 2'd2;
  localparam logic [1:0] KIND_OVERFLOW = 2'd3;

  typedef struct packed {
    logic [1:0] kind;
    logic [NET_BITS-1:0] net;
    logic value;
    logic [TIME_BITS-1:0] event_time;
    logic in_window;
    logic [RECORD_BITS-1:0] record;
    logic [GEN_BITS-1:0] gen;
  } insert_t;

  typedef struct packed {
    logic [9:0] spare;
    logic has_next;
    logic [RECORD_BITS-1:0] next;
    logic [GEN_BITS-1:0] gen;
    logic [NET_BITS-1:0] net;
    logic value;
    logic [TIME_BITS-1:0] event_time;
  } record_t;

  function automatic logic [63:0] event_beat(input logic [NET_BITS-1:0] net, input logic value,
                                             input logic [TIME_BITS-1:0] event_time);
    logic [63:0] beat;
    beat = '0;
    beat[63:61] = BEAT_EVENT;
    beat[60:50] = net;
    beat[49] = value;
    beat[31:0] = event_time;
    return beat;
  endfunction

  function automatic logic [63:0] status_beat(input logic [2:0] code, input logic [NET_BITS-1:0] net,
                                              input logic value, input logic [TIME_BITS-1:0] event_time);
    logic [63:0] beat;
    beat = event_beat(net, value, event_time);
    beat[63:61] = BEAT_STATUS;
    beat[47:45] = code;
    return beat;
  endfunction

  // priority encoders as balanced trees, log depth
  function automatic logic [6:0] lowest_set(input logic [127:0] bits);
    logic found [128];
    logic [6:0] index [128];
    for (int position = 0; position < 128; position++) begin
      found[position] = bits[position];
      index[position] = 7'(position);
    end
    for (int width = 64; width >= 1; width = width / 2) begin
      for (int node = 0; node < width; node++) begin
        index[node] = found[2 * node] ? index[2 * node] : index[2 * node + 1];
        found[node] = found[2 * node] | found[2 * node + 1];
      end
    end
    return found[0] ? index[0] : 7'd0;
  endfunction

  function automatic logic [6:0] highest_set(input logic [127:0] bits);
    logic found [128];
    logic [6:0] index [128];
    for (int position = 0; position < 128; position++) begin
      found[position] = bits[position];
      index[position] = 7'(position);
    end
    for (int width = 64; width >= 1; width = width / 2) begin
      for (int node = 0; node < width; node++) begin
        index[node] = found[2 * node + 1] ? index[2 * node + 1] : index[2 * node];
        found[node] = found[2 * node] | found[2 * node + 1];
      end
    end
    return found[0] ? index[0] : 7'd0;
  endfunction

  function automatic logic [5:0] first_bucket(input logic [63:0] bits);
    logic found [64];
    logic [5:0] index [64];
    for (int position = 0; position < 64; position++) begin
      found[position] = bits[position];
      index[position] = 6'(position);
    end
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int node = 0; node < width; node++) begin
        index[node] = found[2 * node] ? index[2 * node] : index[2 * node + 1];
        found[node] = found[2 * node] | found[2 * node + 1];
      end
    end
    return found[0] ? index[0] : 6'd0;
  endfunction

  // local copy of G[5:0], a cycle late. The bucket of the old G is empty when G moves, so the late cycle
  // dequeues nothing
  logic [5:0] now_bucket;

  always_ff @(posedge clk) begin
    if (rst) begin
      now_bucket <= '0;
    end
    else begin
      now_bucket <= granted_time[5:0];
    end
  end

  // decisions of pending banks BANK (low) and BANK + 4 (high)
  logic [1:0] side_valid;
  logic [1:0][AGE_BITS-1:0] side_age;
  logic [1:0] side_cancel;
  logic [1:0][RECORD_BITS-1:0] side_cancel_record;
  logic [1:0] side_give_back;
  logic [1:0][RECORD_BITS-1:0] side_record;
  insert_t [1:0] side_insert;

  always_comb begin
    side_valid = '0;
    side_age = '0;
    side_cancel = '0;
    side_cancel_record = '0;
    side_give_back = '0;
    side_record = '0;
    side_insert = '0;
    // result_lane is one-hot per side, registered by the crossbar at the grant
    for (int side = 0; side < 2; side++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (result_lane[side][lane]) begin
          side_valid[side] = 1'b1;
        end
        side_age[side] = side_age[side] | ({AGE_BITS{result_lane[side][lane]}} & result_age[lane]);
        side_cancel[side] = side_cancel[side] | (result_lane[side][lane] & result_cancel[lane]);
        side_cancel_record[side] = side_cancel_record[side]
                                   | ({RECORD_BITS{result_lane[side][lane]}} & result_cancel_record[lane]);
        side_give_back[side] = side_give_back[side] | (result_lane[side][lane] & result_give_back[lane]);
        side_record[side] = side_record[side] | ({RECORD_BITS{result_lane[side][lane]}} & result_record[lane]);
        side_insert[side].kind = side_insert[side].kind | ({2{result_lane[side][lane]}} & result_kind[lane]);
        side_insert[side].net = side_insert[side].net | ({NET_BITS{result_lane[side][lane]}} & result_target[lane]);
        side_insert[side].value = side_insert[side].value | (result_lane[side][lane] & result_value[lane]);
        side_insert[side].event_time = side_insert[side].event_time
                                       | ({TIME_BITS{result_lane[side][lane]}} & result_time[lane]);
        side_insert[side].in_window = side_insert[side].in_window
                                      | (result_lane[side][lane] & result_in_window[lane]);
        side_insert[side].record = side_insert[side].record
                                   | ({RECORD_BITS{result_lane[side][lane]}} & result_record[lane]);
        side_insert[side].gen = side_insert[side].gen | ({GEN_BITS{result_lane[side][lane]}} & result_gen[lane]);
      end
    end
  end

  // record array read data
  record_t read_record;
  logic [63:0] read_data;
  assign read_record = read_data;

  // bucket heads and far list
  logic [63:0] bucket_valid;
  logic [RECORD_BITS-1:0] bucket_head [64];
  logic far_valid;
  logic [RECORD_BITS-1:0] far_head;
  logic [TIME_BITS-1:0] far_min;
  logic due_valid;
  logic [RECORD_BITS-1:0] due_head;
  logic holds_due;

  assign due_valid = bucket_valid[now_bucket];
  assign due_head = bucket_head[now_bucket];

  // dequeue and far walk state
  logic dequeue_pending;
  logic [RECORD_BITS-1:0] dequeue_record;
  logic walk_needed;
  logic walk_active;
  logic walk_pending;
  logic walk_link;
  logic [RECORD_BITS-1:0] walk_record;
  record_t walk_data;
  logic [TIME_BITS-1:0] far_ahead;

  assign holds_due = due_valid || dequeue_pending || walk_needed || walk_active;

  // insert queue
  insert_t queue [INSERT_DEPTH];
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;
  insert_t head;
  logic queue_pop;

  assign head = queue[queue_head];

  // egress fifo and output register
  logic [63:0] fifo [FIFO_DEPTH];
  logic [1:0] fifo_read;
  logic [1:0] fifo_write;
  logic [2:0] fifo_count;
  logic other_space;

  assign other_space = (fifo_count < 3'(FIFO_DEPTH)) && !dequeue_pending;
  assign marker_space = other_space;

  // far walk, two cycles a record: the record read out is registered and relinked in the next cycle
  logic walk_start;
  logic walk_step;
  logic walk_in_window;
  logic walk_continue;

  assign far_ahead = far_min - granted_time;
  assign walk_start = walk_needed && !walk_active && !dequeue_pending && !flush;
  assign walk_step = walk_link && !flush;
  assign walk_in_window = (walk_data.event_time - granted_time) < TIME_BITS'(64);
  assign walk_continue = walk_step && walk_data.has_next;

  // next states that the registered readiness below reads too
  logic walk_needed_next;
  logic walk_active_next;

  assign walk_needed_next = far_valid && (far_ahead < TIME_BITS'(64)) && !walk_start && !walk_active;
  assign walk_active_next = walk_start || (walk_active && !(walk_step && !walk_data.has_next));

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      walk_needed <= 1'b0;
      walk_active <= 1'b0;
      walk_pending <= 1'b0;
      walk_link <= 1'b0;
    end
    else begin
      walk_needed <= walk_needed_next;
      walk_active <= walk_active_next;
      walk_pending <= walk_start || walk_continue;
      walk_link <= walk_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_record <= far_head;
    end
    else if (walk_continue) begin
      walk_record <= walk_data.next;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_pending) begin
      walk_data <= read_record;
    end
  end

  // dequeue of bucket G
  logic dequeue_space;
  logic dequeue_start;
  logic dequeue_step;
  logic dequeue_continue;
  logic dequeue_issue;
  logic [RECORD_BITS-1:0] dequeue_address;
  logic [GEN_BITS-1:0] generation [RECORDS];
  logic dequeue_live;

  assign dequeue_space = fifo_count <= 3'd2;
  assign dequeue_start = !dequeue_pending && due_valid && !walk_needed && !walk_active && dequeue_space && !flush;
  assign dequeue_step = dequeue_pending && !flush;
  assign dequeue_continue = dequeue_step && read_record.has_next && dequeue_space;
  assign dequeue_issue = dequeue_start || dequeue_continue;
  assign dequeue_address = dequeue_pending ? read_record.next : due_head;
  assign dequeue_live = dequeue_step && (read_record.gen == generation[dequeue_record]);

  always_ff @(posedge clk) begin
    if (rst) begin
      dequeue_pending <= 1'b0;
    end
    else begin
      dequeue_pending <= dequeue_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (dequeue_issue) begin
      dequeue_record <= dequeue_address;
    end
  end

  // insert of the queue head
  logic insert_write;
  logic due_send;
  logic overflow_send;

  assign insert_write = (queue_count != 0) && (head.kind == KIND_RECORD) && !walk_needed && !walk_active && !flush;
  assign due_send = (queue_count != 0) && (head.kind == KIND_DUE) && !holds_due && other_space && !marker_go && !flush;
  assign overflow_send = (queue_count != 0) && (head.kind == KIND_OVERFLOW) && other_space && !marker_go && !flush;
  assign queue_pop = insert_write || due_send || overflow_send;

  // record array ports
  logic read_enable;
  logic [RECORD_BITS-1:0] read_address;
  logic write_enable;
  logic [RECORD_BITS-1:0] write_address;
  record_t write_record;
  logic [5:0] walk_bucket;

  assign walk_bucket = walk_data.event_time[5:0];
  assign read_enable = walk_start || walk_continue || dequeue_issue;
  assign read_address = walk_start ? far_head : (walk_continue ? walk_data.next : dequeue_address);
  assign write_enable = walk_step || insert_write;
  assign write_address = walk_step ? walk_record : head.record;

  always_comb begin
    write_record = '0;
    if (walk_step) begin
      write_record.gen = walk_data.gen;
      write_record.net = walk_data.net;
      write_record.value = walk_data.value;
      write_record.event_time = walk_data.event_time;
      if (walk_in_window) begin
        write_record.has_next = bucket_valid[walk_bucket];
        write_record.next = bucket_head[walk_bucket];
      end
      else begin
        write_record.has_next = far_valid;
        write_record.next = far_head;
      end
    end
    else begin
      write_record.gen = head.gen;
      write_record.net = head.net;
      write_record.value = head.value;
      write_record.event_time = head.event_time;
      if (head.in_window) begin
        write_record.has_next = bucket_valid[head.event_time[5:0]];
        write_record.next = bucket_head[head.event_time[5:0]];
      end
      else begin
        write_record.has_next = far_valid;
        write_record.next = far_head;
      end
    end
  end

  evq_sram_2p u_records (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_record),
    .write_mask('1),
    .scan_en(scan_en)
  );

  // bucket heads
  logic [63:0] bucket_valid_next;

  always_comb begin
    bucket_valid_next = bucket_valid;
    for (int bucket = 0; bucket < 64; bucket++) begin
      if (dequeue_step && (6'(bucket) == now_bucket)) begin
        bucket_valid_next[bucket] = read_record.has_next;
      end
      else if (insert_write && head.in_window && (6'(bucket) == head.event_time[5:0])) begin
        bucket_valid_next[bucket] = 1'b1;
      end
      else if (walk_step && walk_in_window && (6'(bucket) == walk_bucket)) begin
        bucket_valid_next[bucket] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      bucket_valid <= '0;
    end
    else begin
      bucket_valid <= bucket_valid_next;
    end
  end

  for (genvar bucket = 0; bucket < 64; bucket++) begin : g_bucket
    always_ff @(posedge clk) begin
      if (dequeue_step && (6'(bucket) == now_bucket)) begin
        bucket_head[bucket] <= read_record.next;
      end
      else if (insert_write && head.in_window && (6'(bucket) == head.event_time[5:0])) begin
        bucket_head[bucket] <= head.record;
      end
      else if (walk_step && walk_in_window && (6'(bucket) == walk_bucket)) begin
        bucket_head[bucket] <= walk_record;
      end
    end
  end

  // far list
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      far_valid <= 1'b0;
    end
    else if (walk_start) begin
      far_valid <= 1'b0;
    end
    else if ((walk_step && !walk_in_window) || (insert_write && !head.in_window)) begin
      far_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_step && !walk_in_window) begin
      far_head <= walk_record;
      if (!far_valid || (walk_data.event_time < far_min)) begin
        far_min <= walk_data.event_time;
      end
    end
    else if (insert_write && !head.in_window) begin
      far_head <= head.record;
      if (!far_valid || (head.event_time < far_min)) begin
        far_min <= head.event_time;
      end
    end
  end

  // record offers, free map and generations
  logic [127:0] free_map;
  logic free_any;
  logic [6:0] free_low;
  logic [6:0] free_high;
  logic [1:0] slot_valid;
  logic [1:0][RECORD_BITS-1:0] slot_record;
  logic [1:0][GEN_BITS-1:0] slot_gen;
  logic [1:0] offer_slot;
  logic [1:0] take;
  logic [1:0] slot_taken;
  logic [1:0] fill;
  logic record_pending;
  logic [3:0] credit;

  // a record put in a slot leaves the free map one edge later, so the grant does not reach the map. Until then
  // the registered fill masks it from the encoders
  logic [1:0] filled;
  logic [127:0] free_view;

  always_comb begin
    free_view = free_map;
    for (int slot = 0; slot < 2; slot++) begin
      if (filled[slot]) begin
        free_view[slot_record[slot]] = 1'b0;
      end
    end
  end

  assign free_any = |free_view;
  assign free_low = lowest_set(free_view);
  assign free_high = highest_set(free_view);

  // the crossbar's low request, registered here: set when in the last cycle a lane head that the same-net rule lets
  // go waited for the low pending bank. It comes from the lanes' compares late, so it only selects between forms
  // decided for either value at the edge
  logic low_request_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_request_seen <= 1'b0;
    end
    else begin
      low_request_seen <= low_request;
    end
  end

  // the low pending bank takes slot 0 first. A lone offer goes to the low side while the registered low request is
  // set and to the high side while it is clear, so no record is offered to both sides
  always_comb begin
    offer_slot[0] = slot_valid[0] ? 1'b0 : 1'b1;
    offer_valid[0] = (&slot_valid) || ((|slot_valid) && low_request_seen);
    offer_slot[1] = (&slot_valid) ? 1'b1 : (slot_valid[0] ? 1'b0 : 1'b1);
    offer_valid[1] = (&slot_valid) || ((|slot_valid) && !low_request_seen);
    for (int side = 0; side < 2; side++) begin
      offer_record[side] = slot_record[offer_slot[side]];
      offer_gen[side] = slot_gen[offer_slot[side]];
    end
  end

  assign take[0] = bank_grant[0] && offer_valid[0];
  assign take[1] = bank_grant[1] && offer_valid[1];

  always_comb begin
    slot_taken = '0;
    for (int side = 0; side < 2; side++) begin
      if (take[side]) begin
        slot_taken[offer_slot[side]] = 1'b1;
      end
    end
    fill[0] = (!slot_valid[0] || slot_taken[0]) && free_any;
    fill[1] = (!slot_valid[1] || slot_taken[1]) && free_any && !(fill[0] && (free_low == free_high));
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      slot_valid <= '0;
      filled <= '0;
    end
    else begin
      for (int slot = 0; slot < 2; slot++) begin
        slot_valid[slot] <= fill[slot] || (slot_valid[slot] && !slot_taken[slot]);
      end
      filled <= fill;
    end
  end

  always_ff @(posedge clk) begin
    if (fill[0]) begin
      slot_record[0] <= free_low;
      slot_gen[0] <= generation[free_low];
    end
    if (fill[1]) begin
      slot_record[1] <= free_high;
      slot_gen[1] <= generation[free_high];
    end
  end

  logic [127:0] free_map_next;

  always_comb begin
    free_map_next = free_map;
    for (int record = 0; record < RECORDS; record++) begin
      if ((filled[0] && (slot_record[0] == 7'(record))) || (filled[1] && (slot_record[1] == 7'(record)))) begin
        free_map_next[record] = 1'b0;
      end
      if (dequeue_step && (dequeue_record == 7'(record))) begin
        free_map_next[record] = 1'b1;
      end
      for (int side = 0; side < 2; side++) begin
        if (side_valid[side] && side_give_back[side] && (side_record[side] == 7'(record))) begin
          free_map_next[record] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      free_map <= '1;
    end
    else begin
      free_map <= free_map_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int record = 0; record < RECORDS; record++) begin
        generation[record] <= '0;
      end
    end
    else begin
      for (int record = 0; record < RECORDS; record++) begin
        for (int side = 0; side < 2; side++) begin
          if (side_valid[side] && side_cancel[side] && (side_cancel_record[side] == 7'(record))) begin
            generation[record] <= generation[record] + 1'b1;
          end
        end
      end
    end
  end

  // an arc without a record waits while one can still come free. A record masked from the encoders sits in a
  // valid slot, so the unmasked map serves here
  assign record_pending = (|slot_valid) || (|free_map) || (|bank_deciding) || (|side_valid) || holds_due;
  // both pending banks can be granted in one cycle, so the high one waits for a second credit
  logic [1:0] ready_rule;

  assign ready_rule[0] = (credit >= 4'd1) && (offer_valid[0] || !record_pending);
  assign ready_rule[1] = (credit >= 4'd2) && (offer_valid[1] || !record_pending);

  // insert queue credits
  logic [1:0] unused_credit;
  logic [3:0] credit_base;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      unused_credit[side] = side_valid[side] && (side_insert[side].kind == KIND_NONE);
    end
  end

  assign credit_base = credit + 4'(queue_pop) + 4'(unused_credit[0]) + 4'(unused_credit[1]);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      credit <= 4'(INSERT_DEPTH);
    end
    else begin
      credit <= credit_base - 4'(bank_grant[0]) - 4'(bank_grant[1]);
    end
  end

  // registered readiness. The grant rule reads bank_ready across the die, so the rule above is decided a cycle
  // ahead from the next state, once for each grant pattern that this edge can bring (bit 0 the low pending bank,
  // bit 1 the high one) and for either value of the low request registered at this edge, which the crossbar's
  // request of this cycle then picks at the register. The pattern granted picks the result in the next cycle. Banks
  // deciding in the next cycle are the pattern, and results come back in the next cycle from the banks deciding now
  logic due_valid_next;
  logic holds_due_next;
  logic [127:0] free_kept;
  logic free_next_any;
  logic [3:0][1:0] pattern_taken;
  logic [3:0][1:0] pattern_fill;
  logic [3:0][1:0] pattern_slots;
  logic [3:0][3:0] pattern_credit;
  logic [3:0] pattern_pending;
  logic [1:0][3:0] ready_low_view;
  logic [1:0][3:0] ready_high_view;
  logic [3:0] ready_low_next;
  logic [3:0] ready_high_next;

  // the late inputs (SRAM read data, lane results, the low request) enter last
  always_comb begin
    due_valid_next = bucket_valid[granted_time[5:0]];
    if (walk_step && walk_in_window && (walk_bucket == granted_time[5:0])) begin
      due_valid_next = 1'b1;
    end
    if (insert_write && head.in_window && (head.event_time[5:0] == granted_time[5:0])) begin
      due_valid_next = 1'b1;
    end
    if (dequeue_step && (now_bucket == granted_time[5:0])) begin
      due_valid_next = read_record.has_next;
    end
  end

  always_comb begin
    for (int record = 0; record < RECORDS; record++) begin
      free_kept[record] = free_map[record]
                          && !(filled[0] && (slot_record[0] == 7'(record)))
                          && !(filled[1] && (slot_record[1] == 7'(record)));
    end
  end

  assign holds_due_next = due_valid_next || dequeue_issue || walk_needed_next || walk_active_next;
  assign free_next_any = (|free_kept) || dequeue_step || (side_valid[0] && side_give_back[0])
                         || (side_valid[1] && side_give_back[1]);

  always_comb begin
    for (int pattern = 0; pattern < 4; pattern++) begin
      pattern_credit[pattern] = credit_base - 4'(pattern[0]) - 4'(pattern[1]);
    end
    for (int pattern = 0; pattern < 4; pattern++) begin
      pattern_taken[pattern] = '0;
      for (int side = 0; side < 2; side++) begin
        if (pattern[side] && offer_valid[side]) begin
          pattern_taken[pattern][offer_slot[side]] = 1'b1;
        end
      end
      pattern_fill[pattern][0] = (!slot_valid[0] || pattern_taken[pattern][0]) && free_any;
      pattern_fill[pattern][1] = (!slot_valid[1] || pattern_taken[pattern][1]) && free_any
                                 && !(pattern_fill[pattern][0] && (free_low == free_high));
      pattern_slots[pattern] = pattern_fill[pattern] | (slot_valid & ~pattern_taken[pattern]);
      pattern_pending[pattern] = (|pattern_slots[pattern]) || free_next_any || (pattern != 0) || (|bank_deciding)
                                 || holds_due_next;
      for (int request = 0; request < 2; request++) begin
        ready_low_view[request][pattern] = (pattern_credit[pattern] >= 4'd1)
                                           && ((&pattern_slots[pattern])
                                               || ((|pattern_slots[pattern]) && (request == 1))
                                               || !pattern_pending[pattern]);
        ready_high_view[request][pattern] = (pattern_credit[pattern] >= 4'd2)
                                            && ((&pattern_slots[pattern])
                                                || ((|pattern_slots[pattern]) && (request == 0))
                                                || !pattern_pending[pattern]);
      end
    end
  end

  assign ready_low_next = low_request ? ready_low_view[1] : ready_low_view[0];
  assign ready_high_next = low_request ? ready_high_view[1] : ready_high_view[0];

  logic [3:0] ready_low;
  logic [3:0] ready_high;
  logic [1:0] grant_seen;

  // reset and flush leave every record free and none offered, so the rule reads not ready in the next cycle
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      ready_low <= '0;
      ready_high <= '0;
    end
    else begin
      ready_low <= ready_low_next;
      ready_high <= ready_high_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_seen <= '0;
    end
    else begin
      grant_seen <= bank_grant;
    end
  end

  assign bank_ready[0] = ready_low[grant_seen];
  assign bank_ready[1] = ready_high[grant_seen];

  // the registered form equals the rule, and no record goes to both sides, in every cycle once a reset has acted
  // (simulation check; synthesis and the formal cases read the RTL without assertions)
  logic rule_armed;

  initial rule_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      rule_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rule_armed && !rst) begin
      assert (bank_ready == ready_rule);
      assert (!(take[0] && take[1] && (offer_slot[0] == offer_slot[1])));
    end
  end

  // insert queue writes in decision order
  logic [1:0] insert_valid;
  logic high_first;
  insert_t first_insert;
  insert_t second_insert;
  logic first_valid;
  logic second_valid;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      insert_valid[side] = side_valid[side] && (side_insert[side].kind != KIND_NONE);
    end
    high_first = insert_valid[1] && (!insert_valid[0] || (6'(side_age[0] - side_age[1]) < 6'd32));
    first_insert = high_first ? side_insert[1] : side_insert[0];
    second_insert = high_first ? side_insert[0] : side_insert[1];
    first_valid = |insert_valid;
    second_valid = &insert_valid;
  end

  for (genvar entry = 0; entry < INSERT_DEPTH; entry++) begin : g_queue
    logic entry_clk;
    logic first_here;
    logic second_here;

    assign first_here = first_valid && (queue_tail == 3'(entry));
    assign second_here = second_valid && (3'(queue_tail + 3'd1) == 3'(entry));

    evq_clock_gate u_gate (
      .clk(clk),
      .enable(first_here || second_here),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    insert_t stored;

    always_ff @(posedge entry_clk) begin
      if (first_here) begin
        stored <= first_insert;
      end
      else begin
        stored <= second_insert;
      end
    end

    assign queue[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end
    else begin
      queue_head <= queue_head + 3'(queue_pop);
      queue_tail <= queue_tail + 3'(first_valid) + 3'(second_valid);
      queue_count <= queue_count + 4'(first_valid) + 4'(second_valid) - 4'(queue_pop);
    end
  end

  // egress source for this cycle
  logic beat_valid;
  logic [63:0] beat;
  logic [1:0] late_pick;

  always_comb begin
    late_take = '0;
    late_pick = '0;
    for (int stream = 1; stream >= 0; stream--) begin
      if (late_valid[stream] && (late_status[stream].net[1:0] == 2'(BANK))) begin
        late_pick = '0;
        late_pick[stream] = 1'b1;
      end
    end
    beat_valid = 1'b0;
    beat = '0;
    if (dequeue_live) begin
      beat_valid = 1'b1;
      beat = event_beat(read_record.net, read_record.value, read_record.event_time);
    end
    else if (marker_go) begin
      beat_valid = 1'b1;
      beat[63:61] = BEAT_MARKER;
      beat[31:0] = granted_time;
    end
    else if (due_send) begin
      beat_valid = 1'b1;
      beat = event_beat(head.net, head.value, head.event_time);
    end
    else if (overflow_send) begin
      beat_valid = 1'b1;
      beat = status_beat(STATUS_OVERFLOW, head.net, head.value, head.event_time);
    end
    else if ((|late_pick) && other_space && !flush) begin
      beat_valid = 1'b1;
      late_take = late_pick;
      if (late_pick[1]) begin
        beat = status_beat(late_status[1].code, late_status[1].net, late_status[1].value, late_status[1].time_value);
      end
      else begin
        beat = status_beat(late_status[0].code, late_status[0].net, late_status[0].value, late_status[0].time_value);
      end
    end
  end

  assign event_issued = dequeue_live || due_send;

  // egress fifo, bypassed while empty
  logic load_output;
  logic fifo_pop;
  logic bypass;
  logic fifo_push;

  assign load_output = !egress_valid || egress_ready;
  assign fifo_pop = load_output && (fifo_count != 0);
  assign bypass = beat_valid && !egress_valid && (fifo_count == 0);
  assign fifo_push = beat_valid && !bypass;

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic entry_clk;
    logic write_here;

    assign write_here = fifo_push && (fifo_write == 2'(entry));

    evq_clock_gate u_gate (
      .clk(clk),
      .enable(write_here),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= beat;
    end

    assign fifo[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end
    else begin
      fifo_read <= fifo_read + 2'(fifo_pop);
      fifo_write <= fifo_write + 2'(fifo_push);
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      egress_valid <= 1'b0;
      egress_data <= '0;
    end
    else if (fifo_pop) begin
      egress_valid <= 1'b1;
      egress_data <= fifo[fifo_read];
    end
    else if (bypass) begin
      egress_valid <= 1'b1;
      egress_data <= beat;
    end
    else if (load_output) begin
      egress_valid <= 1'b0;
    end
  end

  // earliest held time, registered
  logic [63:0] upper_valid;
  logic [5:0] upper_bucket;
  logic [5:0] wrap_bucket;

  // the mask and the next epoch follow G a cycle late, and G never changes within two cycles of a request
  logic [63:0] upper_mask;
  logic [TIME_BITS-7:0] next_epoch;

  always_ff @(posedge clk) begin
    upper_mask <= {64{1'b1}} << granted_time[5:0];
    next_epoch <= granted_time[TIME_BITS-1:6] + 1'b1;
  end

  assign upper_valid = bucket_valid & upper_mask;
  assign upper_bucket = first_bucket(upper_valid);
  assign wrap_bucket = first_bucket(bucket_valid);

  logic scan_valid;
  logic [TIME_BITS-1:0] scan_time;

  always_comb begin
    if (|upper_valid) begin
      scan_valid = 1'b1;
      scan_time = {granted_time[TIME_BITS-1:6], upper_bucket};
    end
    else if (|bucket_valid) begin
      scan_valid = 1'b1;
      scan_time = {next_epoch, wrap_bucket};
    end
    else begin
      scan_valid = far_valid;
      scan_time = far_min;
    end
  end

  // a record linked at this edge joins the scan of the old state, so the time is exact once the bank is settled
  always_ff @(posedge clk) begin
    if (rst) begin
      earliest_valid <= 1'b0;
      earliest_time <= '0;
    end
    else if (insert_write && (!scan_valid || (head.event_time < scan_time))) begin
      earliest_valid <= 1'b1;
      earliest_time <= head.event_time;
    end
    else begin
      earliest_valid <= scan_valid;
      earliest_time <= scan_time;
    end
  end

  // dequeue, walk and flush change the held set without that update
  logic settled;

  always_ff @(posedge clk) begin
    if (rst) begin
      settled <= 1'b0;
    end
    else begin
      settled <= !(dequeue_step || walk_step || walk_pending || walk_start || flush);
    end
  end

  assign idle = (queue_count == 0) && !holds_due && settled;
  assign busy = queue_count != 0;

endmodule
