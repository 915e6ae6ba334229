// registered wheel bank with the time sync's limits on G and the lanes' limits on results as assumptions, for the
// proof that an idle bank never reports a held time at or before G other than one of the last 2^16 times before
// the wrap. Times are compared as serial numbers, a time later than G lying 1 to 2^31 - 1 after it, so the proof
// covers the wrap of 2^32 as well. With QUEUE set the proof covers instead one insert queue entry, chosen
// freely, and the record that the bank writes from it, and the property proof takes that result as an
// assumption. The solver did not finish with all eight entries asserted at once.
module wheel_earliest
  import evq_pkg::*;
#(
  parameter int LANES = 3,
  parameter int BANK = 1,
  parameter bit QUEUE = 1'b0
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
  input  logic free_asking,
  input  logic [2:0] free_entry
);

  localparam logic [1:0] KIND_RECORD = 2'd1;
  localparam logic [TIME_BITS-1:0] DELAY_SPAN = TIME_BITS'(1) << DELAY_BITS;

  logic idle;
  logic earliest_valid;
  logic [TIME_BITS-1:0] earliest_time;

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
    .bank_ready(),
    .offer_valid(),
    .offer_record(),
    .offer_gen(),
    .marker_space(),
    .late_take(),
    .idle(idle),
    .busy(),
    .event_issued(),
    .earliest_valid(earliest_valid),
    .earliest_time(earliest_time),
    .egress_valid(),
    .egress_data()
  );

  clock_toggle u_toggle (
    .clk(clk)
  );

  logic rst;
  logic flush;
  logic [TIME_BITS-1:0] granted_time;
  logic [1:0] side_valid;

  assign rst = u_registered.rst;
  assign flush = u_registered.flush;
  assign granted_time = u_registered.granted_time;
  assign side_valid = u_registered.u_wheel.side_valid;

  // the cycle before this one
  logic started;
  logic [TIME_BITS-1:0] past_time;
  logic past_rst;
  logic past_flush;
  logic past_idle;
  logic past_valid;
  logic [TIME_BITS-1:0] past_earliest;
  logic past_result;
  logic past_asking;

  // the time sync in REQUEST or GRANTED, the phase that slice_request describes
  logic asking;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    past_time <= granted_time;
    past_rst <= rst;
    past_flush <= flush;
    past_idle <= idle;
    past_valid <= earliest_valid;
    past_earliest <= earliest_time;
    past_result <= |side_valid;
    past_asking <= asking;
    asking <= free_asking;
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

  // G moved at the last edge without a reset or flush to clear the bank, and G steady once no such move came in
  // the last two edges, as the registered scan needs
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

  always_comb begin
    if (!started) begin
      assume (free_rst);
    end

    // results from the lanes. A record's time is G plus a rise or fall delay of 1 to 2^16 - 1, it lies in the
    // window below 64, and the result register holds one lane per side
    for (int side = 0; side < 2; side++) begin
      assume ((u_registered.result_lane[side] & (u_registered.result_lane[side] - 1'b1)) == '0);
      if (side_valid[side] && (u_registered.u_wheel.side_insert[side].kind == KIND_RECORD)) begin
        assume ((u_registered.u_wheel.side_insert[side].event_time - granted_time) != '0);
        assume ((u_registered.u_wheel.side_insert[side].event_time - granted_time) < DELAY_SPAN);
        assume (u_registered.u_wheel.side_insert[side].in_window
                == ((u_registered.u_wheel.side_insert[side].event_time - granted_time) < TIME_BITS'(64)));
      end
    end

    // the crossbar grants a pending bank only against a credit, and a credit stands for one free entry of the
    // insert queue, so results never overfill it (insert_credit)
    assume (32'(u_registered.u_wheel.queue_count) + 32'(u_registered.u_wheel.first_valid)
            + 32'(u_registered.u_wheel.second_valid) - 32'(u_registered.u_wheel.queue_pop) <= INSERT_DEPTH);

    // the request phase as slice_request proves it. The request rises after a quiet cycle with G steady and
    // every held time after G, nothing reaches the bank while it lasts, and G moves only as it ends, to a time
    // at or before the earliest time of the raise
    if (started) begin
      if (asking && !past_asking) begin
        assume (past_idle && !past_result && past_steady && !past_rst && !past_flush);
        assume (!past_valid || (past_earliest > past_time));
      end
      if (asking) begin
        assume (!(|side_valid) && !flush && !u_registered.marker_go);
        assume (granted_time == past_time);
      end
      if (past_rst || past_flush) begin
        assume (!asking);
      end
      if (moved) begin
        assume (past_asking && !asking);
        assume (!asked_valid || (granted_time <= asked_time));
      end
    end

    // a grant moves G forward after two steady cycles (time_steady)
    if (moved) begin
      assume (past_steady);
      assume (granted_time > past_time);
    end
  end

  // an idle bank reports no time at or before G
  logic [TIME_BITS-1:0] lead;
  logic [TIME_BITS-1:0] far_lead;
  logic [3:0] queue_count;
  logic [2:0] queue_head;
  logic [TIME_BITS-1:0] head_lead;
  logic head_in_window;

  assign lead = earliest_time - granted_time;
  assign far_lead = u_registered.u_wheel.far_min - granted_time;
  assign queue_count = u_registered.u_wheel.queue_count;
  assign queue_head = u_registered.u_wheel.queue_head;
  assign head_lead = u_registered.u_wheel.head.event_time - granted_time;
  assign head_in_window = u_registered.u_wheel.head.in_window;

  // the start from zeros lasts until the first rising edge, and a reset or flush at the last edge cleared the
  // bank
  always_comb begin
    if (!started) begin
      assert (queue_count == '0);
      assert (queue_head == '0);
      assert (u_registered.u_wheel.queue_tail == '0);
      assert (!u_registered.u_wheel.far_valid);
      assert (!u_registered.u_wheel.settled);
      assert (!earliest_valid);
    end
    if (past_rst || past_flush) begin
      assert (queue_count == '0);
      assert (u_registered.u_wheel.bucket_valid == '0);
      assert (!u_registered.u_wheel.far_valid);
      assert (!u_registered.u_wheel.settled);
    end
    if (started) begin
      // nothing reaches the queue from an idle cycle without results
      if (past_idle && !past_result) begin
        assert (queue_count == '0);
      end
      assert (queue_count <= 4'(INSERT_DEPTH));
      if (asking) begin
        assert (queue_count == '0);
      end
      assert (u_registered.u_wheel.queue_tail == 3'(queue_head + queue_count[2:0]));
    end
  end

  if (!QUEUE) begin : g_earliest
    // a held time lies less than 2^16 after G, or among the last 2^16 times before the wrap and at or before G.
    // The far minimum is taken without regard to the wrap, so near the wrap a far record read back by the walk
    // may lie behind G
    function automatic logic held_time(input logic [TIME_BITS-1:0] event_time, input logic [TIME_BITS-1:0] now);
      return ((event_time - now) < DELAY_SPAN) || ((&event_time[TIME_BITS-1:16]) && (event_time <= now));
    endfunction

    // a held time below G unsigned has G among the last 2^16 times before the wrap
    function automatic logic below_wrap(input logic [TIME_BITS-1:0] event_time, input logic [TIME_BITS-1:0] now);
      return !(event_time < now) || (&now[TIME_BITS-1:16]);
    endfunction

    // bank state by short names
    logic [63:0] bucket_valid;
    logic far_valid;
    logic [TIME_BITS-1:0] far_min;
    logic dequeue_pending;
    logic walk_needed;
    logic walk_active;
    logic walk_pending;
    logic walk_link;
    logic [TIME_BITS-1:0] walk_time;

    assign bucket_valid = u_registered.u_wheel.bucket_valid;
    assign far_valid = u_registered.u_wheel.far_valid;
    assign far_min = u_registered.u_wheel.far_min;
    assign dequeue_pending = u_registered.u_wheel.dequeue_pending;
    assign walk_needed = u_registered.u_wheel.walk_needed;
    assign walk_active = u_registered.u_wheel.walk_active;
    assign walk_pending = u_registered.u_wheel.walk_pending;
    assign walk_link = u_registered.u_wheel.walk_link;
    assign walk_time = u_registered.u_wheel.walk_data.event_time;

    always_comb begin
      // the record written from the queue head, proved with QUEUE set
      if (u_registered.u_wheel.insert_write) begin
        assume ((head_lead != '0) && (head_lead < DELAY_SPAN));
        assume (head_in_window == (head_lead < TIME_BITS'(64)));
      end

      // a far record that the walk reads back keeps to the limit on held times. The cut array leaves the word
      // free, and this limit on it is not proved here
      if (walk_link) begin
        assume (held_time(walk_time, granted_time) && below_wrap(walk_time, granted_time));
      end
    end

    // walk and dequeue sequences, from zeros before the first edge
    always_comb begin
      if (!started) begin
        assert (!asking && (bucket_valid == '0) && !walk_needed && !walk_active && !walk_pending && !walk_link);
        assert (!dequeue_pending);
      end
      assert (walk_active == (walk_pending || walk_link));
      assert (!(walk_pending && walk_link));
      assert (!(walk_needed && walk_active));
      assert (!(dequeue_pending && walk_active));
      assert (!walk_needed || far_valid);
    end

    always_comb begin
      if (started && steady && idle && earliest_valid) begin
        assert (((lead != '0) && !lead[TIME_BITS-1]) || (&earliest_time[TIME_BITS-1:16]));
      end

      if (past_steady) begin
        assert (!past_moved);
      end

      // G holds through a walk or a dequeue, which start only after an idle cycle that ends a move
      if (started && (walk_active || dequeue_pending)) begin
        assert (steady);
      end

      // an idle cycle starts no dequeue or walk
      if (started && past_asking) begin
        assert (past_idle && !past_result);
      end
      if (started && past_idle) begin
        assert (!walk_active && !walk_pending && !dequeue_pending);
      end
      if (moved) begin
        assert (!u_registered.u_wheel.due_valid && !walk_needed && (queue_count == '0));
      end

      // a settled bank holds a time exactly while it holds a record, and under a steady G the scan's time. The
      // record linked at the last edge joins by an unsigned compare, which differs from the scan only when one of
      // the two times lies at or before G
      if (started && idle) begin
        assert (earliest_valid == ((|bucket_valid) || far_valid));
      end
      if (started && u_registered.u_wheel.settled && steady) begin
        assert (earliest_valid == u_registered.u_wheel.scan_valid);
        assert (!earliest_valid || (earliest_time == u_registered.u_wheel.scan_time)
                || (earliest_time <= granted_time));
      end

      // the bank stays idle through the request phase and keeps the earliest time of the raise
      if (started && asking) begin
        assert (steady && idle);
        assert (earliest_valid == asked_valid);
        assert (!asked_valid || (earliest_time == asked_time));
        assert (!asked_valid || (asked_time > granted_time));
      end

      if (started) begin
        // the registered copies of G
        assert (past_rst || (u_registered.u_wheel.now_bucket == past_time[5:0]));
        assert (u_registered.u_wheel.upper_mask == ({64{1'b1}} << past_time[5:0]));
        assert (u_registered.u_wheel.next_epoch == (past_time[TIME_BITS-1:6] + 1'b1));

        // far list. A far record that comes within the window is walked before anything else is linked
        if (!moved && far_valid && (far_lead < TIME_BITS'(64))) begin
          assert (walk_needed && !walk_active);
        end
        if (far_valid) begin
          assert (held_time(far_min, granted_time) && below_wrap(far_min, granted_time));
          if (steady && idle) begin
            assert (far_lead >= TIME_BITS'(64));
            if (earliest_valid && (earliest_time > granted_time)) begin
              assert (far_lead >= lead);
            end
          end
        end
      end
    end
  end
  else begin : g_entry
    // the entry is free and then held
    logic [2:0] chosen;
    logic live;
    logic record;
    logic [TIME_BITS-1:0] entry_lead;
    logic entry_in_window;

    always_ff @(posedge clk) begin
      chosen <= free_entry;
    end

    always_comb begin
      if (started) begin
        assume (free_entry == chosen);
      end
    end

    assign live = 4'(3'(chosen - queue_head)) < queue_count;

    // entries by constant index, then the chosen one
    logic [INSERT_DEPTH-1:0] entry_record;
    logic [INSERT_DEPTH-1:0][TIME_BITS-1:0] entry_time;
    logic [INSERT_DEPTH-1:0] entry_window;

    for (genvar entry = 0; entry < INSERT_DEPTH; entry++) begin : g_view
      assign entry_record[entry] = u_registered.u_wheel.queue[entry].kind == KIND_RECORD;
      assign entry_time[entry] = u_registered.u_wheel.queue[entry].event_time;
      assign entry_window[entry] = u_registered.u_wheel.queue[entry].in_window;
    end

    assign record = entry_record[chosen];
    assign entry_lead = entry_time[chosen] - granted_time;
    assign entry_in_window = entry_window[chosen];

    always_comb begin
      if (started && live && record) begin
        assert ((entry_lead != '0) && (entry_lead < DELAY_SPAN));
        assert (entry_in_window == (entry_lead < TIME_BITS'(64)));
      end
      if (u_registered.u_wheel.insert_write && (queue_head == chosen)) begin
        assert ((head_lead != '0) && (head_lead < DELAY_SPAN));
        assert (head_in_window == (head_lead < TIME_BITS'(64)));
      end
    end
  end

endmodule
