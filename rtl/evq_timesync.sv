module evq_timesync
  import evq_pkg::*;
(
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

  typedef enum logic [1:0] {
    WAIT_DONE,
    ROUND,
    REQUEST,
    GRANTED
  } state_t;

  localparam int CANDIDATES = WHEEL_BANKS + 1;

  state_t state;
  logic [1:0] seen;
  logic issued;
  logic quiet;
  logic held_last;
  logic [1:0] settle;
  logic [TIME_BITS-1:0] grant_time;

  // nothing in flight anywhere
  assign quiet = !front_busy && !core_busy && (&bank_idle) && !(|late_valid) && !clear_active;

  // earliest held time against the time limit
  logic [CANDIDATES-1:0] candidate_valid;
  logic [CANDIDATES-1:0][TIME_BITS-1:0] candidate_time;
  logic [CANDIDATES-1:0] pick;
  logic [TIME_BITS-1:0] request_time;
  logic request_ok;

  always_comb begin
    for (int bank = 0; bank < WHEEL_BANKS; bank++) begin
      candidate_valid[bank] = earliest_valid[bank];
      candidate_time[bank] = earliest_time[bank];
    end
    candidate_valid[WHEEL_BANKS] = 1'b1;
    candidate_time[WHEEL_BANKS] = time_limit;
  end

  always_comb begin
    request_time = '0;
    request_ok = 1'b1;
    for (int first = 0; first < CANDIDATES; first++) begin
      pick[first] = candidate_valid[first];
      for (int second = 0; second < CANDIDATES; second++) begin
        if (candidate_valid[second] && (second < first) && !(candidate_time[first] < candidate_time[second])) begin
          pick[first] = 1'b0;
        end
        if (candidate_valid[second] && (second > first) && (candidate_time[second] < candidate_time[first])) begin
          pick[first] = 1'b0;
        end
      end
      if (pick[first]) begin
        request_time = request_time | candidate_time[first];
      end
      if (candidate_valid[first] && !(candidate_time[first] > granted_time)) begin
        request_ok = 1'b0;
      end
    end
  end

  // round control
  logic both_seen;
  logic round_close;
  logic again;
  logic raise;
  logic grant_taken;

  assign both_seen = &seen;
  assign round_close = (state == ROUND) && (settle == 2'd0) && quiet && (&marker_space);
  assign again = (state == WAIT_DONE) && both_seen && quiet && issued && (&marker_space);
  assign raise = (state == WAIT_DONE) && both_seen && quiet && held_last && !issued && request_ok;
  assign marker_go = round_close || again;
  assign grant_taken = (state == REQUEST) && ts_gnt && (ts_gnt_time > granted_time);
  assign time_base_ready = time_base_valid && ((state == WAIT_DONE) || (state == ROUND)) && scrub_idle
                           && !core_busy && !clear_active && !marker_go && !raise;
  assign clear_start = time_base_ready;
  assign flush = time_base_ready;

  // once both step-done beats are in and the front has drained, ingress is held, so that no beat is taken at the
  // edge where the request rises
  assign ingress_hold = clear_active || clear_start || ts_req || (state == GRANTED)
                        || ((state == WAIT_DONE) && both_seen && !front_busy);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_DONE;
      granted_time <= '0;
      ts_req <= 1'b0;
      ts_req_time <= '0;
      seen <= '0;
      issued <= 1'b0;
      settle <= '0;
    end
    else if (time_base_ready) begin
      state <= WAIT_DONE;
      granted_time <= time_base_time;
      seen <= '0;
      issued <= 1'b0;
    end
    else begin
      for (int stream = 0; stream < 2; stream++) begin
        if (marker_go) begin
          seen[stream] <= 1'b0;
        end
        else if (step_done_valid[stream] && (step_done_time[stream] == granted_time)) begin
          seen[stream] <= 1'b1;
        end
      end
      issued <= (issued && !marker_go) || (|event_issued);
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      case (state)
        WAIT_DONE: begin
          if (raise) begin
            state <= REQUEST;
            ts_req <= 1'b1;
            ts_req_time <= request_time;
          end
        end
        ROUND: begin
          if (round_close) begin
            state <= WAIT_DONE;
          end
        end
        REQUEST: begin
          if (grant_taken) begin
            state <= GRANTED;
            ts_req <= 1'b0;
          end
        end
        default: begin
          state <= ROUND;
          settle <= 2'd2;
          granted_time <= (grant_time < ts_req_time) ? grant_time : ts_req_time;
        end
      endcase
    end
  end

  // the granted time is sampled in every request cycle and used only after a grant is taken, so the port goes
  // straight to the register without the grant compare in front of it
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_time <= '0;
    end
    else if (state == REQUEST) begin
      grant_time <= ts_gnt_time;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_last <= 1'b0;
    end
    else begin
      held_last <= ingress_hold;
    end
  end

endmodule
