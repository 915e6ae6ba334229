// registered wheel bank with the time sync's limits on G and the lanes' limits on results as assumptions, for the
// proof that an idle bank never reports a held time at or before G. Times are compared as serial numbers, a
// time later than G lying 1 to 2^31 - 1 after it, so the proof covers the wrap of 2^32 as well. With QUEUE set
// the proof covers instead one insert queue entry, chosen freely, and the record that the bank writes from it,
// and the property proof takes that result as an assumption. The solver did not finish with all eight entries
// asserted at once.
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
    // insert queue, so results never overfill it
    assume (32'(u_registered.u_wheel.queue_count) + 32'(u_registered.u_wheel.first_valid)
            + 32'(u_registered.u_wheel.second_valid) - 32'(u_registered.u_wheel.queue_pop) <= INSERT_DEPTH);

    // a far record that the walk reads back lies at or after G and within the delay span. The cut array
    // leaves the word free, and this limit on it is not proved here
    if (u_registered.u_wheel.walk_link) begin
      assume ((u_registered.u_wheel.walk_data.event_time - granted_time) < DELAY_SPAN);
    end

    // G moves at a reset, at a time base load (with flush), or at a grant. A grant follows a request raised while
    // the slice was quiet, so the bank was idle with no result in flight and kept its earliest time. The new G
    // lies after the old one and at or before every held time, and G had not moved for two cycles before
    if (moved) begin
      assume (past_steady);
      assume (past_idle && !past_result);
      assume (granted_time > past_time);
      assume (!past_valid || (past_earliest > past_time));
      assume (!past_valid || (granted_time <= past_earliest));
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
      assert (u_registered.u_wheel.queue_tail == 3'(queue_head + queue_count[2:0]));
    end
  end

  if (!QUEUE) begin : g_earliest
    always_comb begin
      // the record written from the queue head, proved with QUEUE set
      if (u_registered.u_wheel.insert_write) begin
        assume ((head_lead != '0) && (head_lead < DELAY_SPAN));
        assume (head_in_window == (head_lead < TIME_BITS'(64)));
      end

      if (started && steady && idle && earliest_valid) begin
        assert ((lead != '0) && !lead[TIME_BITS-1]);
      end

      if (started) begin
        // the registered copies of G
        assert (past_rst || (u_registered.u_wheel.now_bucket == past_time[5:0]));
        assert (u_registered.u_wheel.upper_mask == ({64{1'b1}} << past_time[5:0]));
        assert (u_registered.u_wheel.next_epoch == (past_time[TIME_BITS-1:6] + 1'b1));

        // far list
        if (u_registered.u_wheel.far_valid) begin
          assert (far_lead < DELAY_SPAN);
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
