module evq_tb;

  import evq_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 3;
  localparam int MARKER_SLACK = 8;
  localparam int IDLE_EXACT = 1500;
  localparam int HANG_CYCLES = 20000;
  localparam int RESERVED_NET = 1984;
  localparam int RESERVED_ARC = 1792;
  localparam int MAX_ERRORS = 20;
  localparam int BURST_ARCS = 256;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ing_valid [2];
  logic ing_ready [2];
  logic [63:0] ing_data [2];
  logic egr_valid [4];
  logic egr_ready [4];
  logic [63:0] egr_data [4];
  logic ts_req;
  logic [31:0] ts_req_time;
  logic ts_gnt;
  logic [31:0] ts_gnt_time;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  evq dut (
    .clk(clk),
    .rst_n(rst_n),
    .ing0_valid(ing_valid[0]),
    .ing0_ready(ing_ready[0]),
    .ing0_data(ing_data[0]),
    .ing1_valid(ing_valid[1]),
    .ing1_ready(ing_ready[1]),
    .ing1_data(ing_data[1]),
    .egr0_valid(egr_valid[0]),
    .egr0_ready(egr_ready[0]),
    .egr0_data(egr_data[0]),
    .egr1_valid(egr_valid[1]),
    .egr1_ready(egr_ready[1]),
    .egr1_data(egr_data[1]),
    .egr2_valid(egr_valid[2]),
    .egr2_ready(egr_ready[2]),
    .egr2_data(egr_data[2]),
    .egr3_valid(egr_valid[3]),
    .egr3_ready(egr_ready[3]),
    .egr3_data(egr_data[3]),
    .ts_req(ts_req),
    .ts_req_time(ts_req_time),
    .ts_gnt(ts_gnt),
    .ts_gnt_time(ts_gnt_time),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  real period_ns = 1.176;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  evq_model model;
  string test_name = "random";
  int seed = 1;
  longint cycle = '0;
  int errors = '0;
  longint cycle_limit = 400000;
  longint last_progress = '0;
  longint trace_from = -1;

  // ingress agent
  typedef struct packed {
    bit [63:0] data;
    bit [63:0] not_before;
    bit first;
    bit [1:0] kind;
  } beat_t;

  localparam bit [1:0] BEAT_PLAIN = 2'd0;
  localparam bit [1:0] BEAT_DONE = 2'd1;
  localparam bit [1:0] BEAT_BOGUS = 2'd2;

  beat_t send_q [2][$];
  beat_t shown [2] = '{default: '0};
  bit presenting [2] = '{default: '0};
  int bubble_percent = '0;
  bit bubble_inside = '0;
  longint last_busy_edge = '0;
  longint beat_count [2] = '{default: '0};

  // egress agent
  int ready_percent [4] = '{default: '0};
  longint valid_start [4] = '{default: '0};
  bit prev_valid [4] = '{default: '0};
  bit prev_fire [4] = '{default: '0};
  bit event_after_marker [4] = '{default: '0};
  int marker_count = '0;
  int status_count = '0;
  bit event_seen [int];

  // time controller
  localparam int GRANT_EXACT = 0;
  localparam int GRANT_NEXT = 1;
  localparam int GRANT_MIXED = 2;
  bit auto_grant = '0;
  int grant_mode = '0;
  int grant_delay_max = '0;
  int stray_percent = '0;
  bit grant_scheduled = '0;
  longint grant_edge = '0;
  bit [31:0] grant_time = '0;
  bit grant_bogus_first = '0;
  bit manual_grant = '0;
  bit [31:0] manual_time = '0;
  bit expect_req_low = '0;
  bit expect_req_high = '0;
  bit req_prev = '0;
  bit [31:0] req_time_prev = '0;
  bit [31:0] requested = '0;
  bit [31:0] request_base = '0;
  longint req_rise_edge = '0;
  longint grant_taken_edge = '0;
  int grants = '0;
  int ignored_grants = '0;
  longint history [$];
  longint limit_floor = '0;
  int exact_limit_checks = '0;
  longint round_trip_total = '0;
  int round_trips = '0;

  // step state
  int markers [4] = '{default: '0};
  longint marker_seen [int];
  bit virtual_marker = '0;
  int pairs_sent = '0;
  int done_taken [2] = '{default: '0};
  longint done_edge = '0;
  int step_events = '0;

  // cluster
  bit hold_done = '0;
  int reply_percent = '0;
  int reply_latency_max = '0;
  int reply_rounds = '0;
  int round_stim_max = '0;
  int round_stim_rounds = '0;
  int late_percent = '0;
  int bogus_done_percent = '0;
  int stim_bank_ceiling = '0;
  int net_high = '0;
  int stim_rounds_done = '0;
  int reply_map [int];
  bit [63:0] reply_map_beat [int];

  typedef struct packed {
    bit [63:0] release_at;
    bit [63:0] data;
    bit stream;
  } reply_t;

  reply_t replies [$];

  // burst agent
  bit burst_active = '0;
  longint burst_offered = '0;
  longint burst_taken = '0;
  longint burst_first_edge = '0;
  bit burst_waiting_req = '0;
  longint throughput_arcs = '0;
  longint throughput_cycles = '0;
  int bursts = '0;

  // latency probes
  int probe_net = '0;
  longint probe_edge = '0;
  int probe_zero_target = '0;
  longint probe_zero_edge = '0;
  int latency_record = '0;
  int latency_direct = '0;

  // reset bookkeeping
  bit in_reset = 1'b1;
  longint reset_fall = '0;
  longint reset_rise = '0;
  bit reset_released = '0;
  bit ready_seen = '0;
  int resets = '0;
  bit noise = '0;
  int stray_cycles = '0;
  bit offer_on_ready = '0;
  bit stray_on_ready = '0;

  // shadow tables
  bit [15:0] shadow_fanout [NETS] = '{default: '0};
  bit [10:0] shadow_target [ARCS] = '{default: '0};
  bit shadow_inertial [ARCS] = '{default: '0};
  bit [47:0] shadow_delay [ARCS][3] = '{default: '0};
  int fanout_queued [NETS / 4][2] = '{default: '0};

  // utilities
  function automatic int rnd(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  // Port values around resets come from a generator of their own, so that they leave the stimulus of every run
  // as it was. It is a plain xorshift, because Verilator draws $random(seed) from the same state as $urandom.
  bit [31:0] side_state = 32'h2545f491;

  function automatic int side_rnd(int low, int high);
    side_state ^= side_state << 13;
    side_state ^= side_state >> 17;
    side_state ^= side_state << 5;
    return low + int'(side_state % 32'(high - low + 1));
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d G %0d: %s", cycle, model.granted, text);
  endfunction

  function automatic void drain_model_errors();
    while (model.error_q.size() > 0)
      fail(model.error_q.pop_front());
  endfunction

  // beats
  function automatic void push(int stream, bit [63:0] data, bit first = 1'b1, bit [1:0] kind = BEAT_PLAIN,
                               longint not_before = 0);
    beat_t b;
    b.data = data;
    b.not_before = not_before;
    b.first = first;
    b.kind = kind;
    send_q[stream].push_back(b);
  endfunction

  function automatic bit [63:0] net_change_beat(int net, bit value, bit [31:0] time_value);
    return {3'd0, 11'(net), value, 17'd0, time_value};
  endfunction

  function automatic void send_net_change(int stream, int net, bit value, bit [31:0] time_value);
    push(stream, net_change_beat(net, value, time_value));
  endfunction

  function automatic void send_fanout_word(int stream, int word);
    if (fanout_queued[word][1 - stream] > 0)
      fail($sformatf("fanout word %0d loaded on stream %0d while a load of it waits on the other stream", word, stream));
    fanout_queued[word][stream]++;
    push(stream, {3'd1, 52'd0, 9'(word)});
    push(stream, {shadow_fanout[4 * word + 3], shadow_fanout[4 * word + 2], shadow_fanout[4 * word + 1],
                  shadow_fanout[4 * word]}, 1'b0);
  endfunction

  function automatic void set_fanout(int stream, int net, int count, int base);
    shadow_fanout[net] = {5'(count), 11'(base)};
    send_fanout_word(stream, net / 4);
  endfunction

  // The interface leaves the order of two loads of one word on different streams free, so setups that spread
  // their loads over both streams send every load of a word on the stream of that word.
  function automatic int word_stream(int net);
    return (net / 4) % 2;
  endfunction

  function automatic void send_delay(int stream, int arc);
    push(stream, {3'd2, shadow_target[arc], shadow_inertial[arc], 38'd0, 11'(arc)});
    for (int k = 0; k < 3; k++)
      push(stream, {16'd0, shadow_delay[arc][k]}, 1'b0);
  endfunction

  function automatic void set_arc(int stream, int arc, int target, bit inertial, int rise, int fall, int reject);
    shadow_target[arc] = 11'(target);
    shadow_inertial[arc] = inertial;
    for (int k = 0; k < 3; k++)
      shadow_delay[arc][k] = {16'(reject), 16'(fall), 16'(rise)};
    send_delay(stream, arc);
  endfunction

  function automatic void send_net_init(int stream, int net, bit value);
    push(stream, {3'd3, 11'(net), value, 49'd0});
  endfunction

  function automatic void send_time_base(int stream, bit [31:0] time_value, bit [1:0] select);
    push(stream, {3'd4, 27'd0, select, time_value});
  endfunction

  function automatic void send_step_done(int stream, bit [31:0] time_value, bit [1:0] kind = BEAT_DONE,
                                         longint not_before = 0);
    push(stream, {3'd5, 29'd0, time_value}, 1'b1, kind, not_before);
  endfunction

  // tables
  function automatic int fanout_size();
    int pick = rnd(0, 99);
    if (pick < 20) return 1;
    if (pick < 45) return 2;
    if (pick < 65) return 3;
    if (pick < 78) return 4;
    if (pick < 86) return 5;
    if (pick < 92) return 6;
    if (pick < 96) return 7;
    return 8;
  endfunction

  function automatic bit [15:0] random_delay(int low, int high, int zero_percent, int far_percent);
    if (chance(zero_percent))
      return 16'd0;
    if (chance(far_percent))
      return 16'(rnd(64, 3000));
    return 16'(rnd(low, high));
  endfunction

  // restricted tables keep nets at RESERVED_NET and above and arcs at RESERVED_ARC and above for directed cases
  function automatic void make_tables(bit restricted, int low, int high, int zero_percent, int far_percent,
                                      int inertial_percent);
    int nets = restricted ? RESERVED_NET : NETS;
    int arcs = restricted ? RESERVED_ARC : ARCS;
    for (int n = 0; n < NETS; n++) begin
      int count = fanout_size();
      shadow_fanout[n] = {5'(count), 11'(rnd(0, arcs - count))};
      if (!restricted)
        shadow_fanout[n][10:0] = 11'($urandom);
      if (n >= nets)
        shadow_fanout[n] = 16'd0;
    end
    for (int a = 0; a < ARCS; a++) begin
      bit [15:0] rise = random_delay(low, high, zero_percent, far_percent);
      bit [15:0] fall = random_delay(low, high, zero_percent, far_percent);
      bit [15:0] reject = 16'(rnd(0, 12));
      shadow_target[a] = 11'(rnd(0, nets - 1));
      shadow_inertial[a] = chance(inertial_percent);
      shadow_delay[a][1] = {reject, fall, rise};
      shadow_delay[a][0] = {reject > 2 ? reject - 16'd2 : reject, fall > 1 ? fall - 16'd1 : fall,
                            rise > 2 ? rise - 16'd2 : rise};
      shadow_delay[a][2] = {reject + 16'd3, fall + 16'd2, rise + 16'd1};
      if (a >= arcs)
        shadow_delay[a] = '{default: 48'd0};
    end
  endfunction

  function automatic void send_tables();
    for (int w = 0; w < NETS / 4; w++)
      send_fanout_word(w % 2, w);
    for (int a = 0; a < ARCS; a++)
      send_delay(a % 2, a);
  endfunction

  // one bench cycle: everything is sampled and driven at the falling edge, so the rising edge sees stable inputs
  event cycle_done;

  always @(negedge clk) begin
    cycle++;
    monitor();
    drive();
    transfer();
    drain_model_errors();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: cycle limit %0d reached", cycle_limit));
      finish();
    end
    if (cycle - last_progress > HANG_CYCLES) begin
      fail("watchdog: no progress, the slice hangs");
      finish();
    end
    if (errors >= MAX_ERRORS)
      finish();
    ->cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  function automatic bit queues_empty();
    return send_q[0].size() == 0 && send_q[1].size() == 0 && !presenting[0] && !presenting[1] &&
           replies.size() == 0;
  endfunction

  function automatic int rounds_complete();
    int m = markers[0];
    for (int k = 1; k < 4; k++)
      if (markers[k] < m)
        m = markers[k];
    return m + int'(virtual_marker);
  endfunction

  function automatic int pairs_taken();
    return done_taken[0] < done_taken[1] ? done_taken[0] : done_taken[1];
  endfunction

  // checks on what the slice shows at this edge
  function automatic void monitor();
    bit [31:0] g = model.granted;

    if (noise)
      return;

    for (int k = 0; k < 4; k++)
      if (egr_valid[k] && !(prev_valid[k] && !prev_fire[k])) begin
        valid_start[k] = cycle;
        if (egr_data[k][63:61] == 3'd1 && !in_reset)
          if (!marker_seen.exists(markers[k] + 1) || marker_seen[markers[k] + 1] > cycle)
            marker_seen[markers[k] + 1] = cycle;
      end

    if (in_reset) begin
      if (cycle >= reset_fall + 3 && !ready_seen) begin
        if ((ing_ready[0] || ing_ready[1]) && !reset_released)
          fail("ingress ready high during reset or the pending clear");
        if (ts_req)
          fail("ts_req high during reset or the pending clear");
        for (int k = 0; k < 4; k++)
          if (egr_valid[k])
            fail($sformatf("egress %0d valid during reset or the pending clear", k));
      end
      if (reset_released) begin
        if ((ing_ready[0] || ing_ready[1]) && cycle <= reset_rise + 128)
          fail($sformatf("ingress ready %0d cycles after reset release, the clear takes 128", cycle - reset_rise));
        if (ing_ready[0] && ing_ready[1]) begin
          in_reset = 0;
          ready_seen = 1;
          last_progress = cycle;
        end
        else if (cycle > reset_rise + 131)
          fail("ingress ready still low 131 cycles after reset release");
      end
      req_prev = 0;
      for (int k = 0; k < 4; k++) begin
        prev_valid[k] = egr_valid[k];
        prev_fire[k] = 0;
      end
      return;
    end

    if (ts_req && (ing_ready[0] || ing_ready[1]))
      fail("ingress ready high while ts_req is high");

    if (expect_req_low && ts_req)
      fail("ts_req still high after a grant");
    if (expect_req_high && !ts_req)
      fail("ts_req fell after an ignored grant");
    if (req_prev && !ts_req && !expect_req_low)
      fail("ts_req fell without a grant");
    if (req_prev && ts_req && ts_req_time != req_time_prev)
      fail($sformatf("ts_req_time moved from %0d to %0d while ts_req is high", req_time_prev, ts_req_time));
    expect_req_low = 0;
    expect_req_high = 0;

    if (ts_req && !req_prev)
      request_rise();

    req_prev = ts_req;
    req_time_prev = ts_req_time;
  endfunction

  // the round is over: check the step and the requested time
  function automatic void request_rise();
    bit [31:0] g = model.granted;
    bit [31:0] earliest;
    bit held;
    bit limit_ok = 0;
    int m = markers[0];

    last_progress = cycle;
    req_rise_edge = cycle;
    if (trace_from >= 0 && cycle >= trace_from)
      $display("trace %0d request %0d", cycle, ts_req_time);
    requested = ts_req_time;
    request_base = g;

    for (int k = 1; k < 4; k++)
      if (markers[k] != m)
        fail($sformatf("ts_req with %0d markers on stream 0 and %0d on stream %0d", m, markers[k], k));
    if (!virtual_marker && m == 0)
      fail("ts_req after a grant without a step marker");
    if (pairs_taken() < m + int'(virtual_marker))
      fail($sformatf("ts_req before step-done on both streams (markers %0d, pairs %0d)", m, pairs_taken()));
    for (int k = 0; k < 4; k++)
      if (event_after_marker[k])
        fail($sformatf("ts_req with an event after the last marker on stream %0d", k));
    if (model.events_left() != 0)
      model.report_events_left();
    model.report_status_older(model.step);

    if (ts_req_time <= g)
      fail($sformatf("ts_req_time %0d not later than the granted time %0d", ts_req_time, g));

    if (model.has_ambiguous())
      model.resolve(ts_req_time);
    held = model.earliest_held(earliest);

    // the limit is a granted time at the start of a completed scrubber pass plus 2^17
    if (held && ts_req_time == earliest) begin
      foreach (history[i])
        if (history[i] + LIMIT_SPAN >= longint'(earliest))
          limit_ok = 1;
      if (!limit_ok)
        fail($sformatf("ts_req_time %0d is the earliest held time but beyond every possible time limit", earliest));
    end
    else begin
      foreach (history[i])
        if (history[i] + LIMIT_SPAN == longint'(ts_req_time))
          limit_ok = 1;
      if (held && ts_req_time > earliest)
        fail($sformatf("ts_req_time %0d later than the earliest held time %0d", ts_req_time, earliest));
      else if (!limit_ok)
        fail($sformatf("ts_req_time %0d is neither the earliest held time (%s %0d) nor a time limit",
                       ts_req_time, held ? "held" : "none", earliest));
      else if (longint'(ts_req_time) < limit_floor)
        fail($sformatf("time limit %0d went back from %0d", ts_req_time, limit_floor));
      else
        limit_floor = ts_req_time;
    end

    // an idle slice has finished a scrubber pass at this granted time
    if (cycle - last_busy_edge >= IDLE_EXACT) begin
      longint limit = longint'(g) + LIMIT_SPAN;
      longint expected = held && longint'(earliest) < limit ? longint'(earliest) : limit;
      exact_limit_checks++;
      if (longint'(ts_req_time) != expected)
        fail($sformatf("idle slice requests %0d, expected %0d", ts_req_time, expected));
    end

    if (grant_taken_edge > 0) begin
      round_trip_total += cycle - grant_taken_edge;
      round_trips++;
    end

    if (burst_waiting_req) begin
      burst_waiting_req = 0;
      throughput_cycles += cycle - burst_first_edge;
      throughput_arcs += burst_taken;
      bursts++;
    end

    if (probe_edge > 0) begin
      latency_record = int'(cycle - probe_edge);
      probe_edge = 0;
    end
  endfunction

  function automatic void new_step(bit by_grant);
    marker_seen.delete();
    for (int k = 0; k < 4; k++) begin
      markers[k] = 0;
      event_after_marker[k] = 0;
    end
    virtual_marker = !by_grant;
    pairs_sent = 0;
    done_taken[0] = 0;
    done_taken[1] = 0;
    step_events = 0;
    stim_rounds_done = 0;
    if (replies.size() != 0)
      fail("replies still pending when the step ended");
  endfunction

  // stimulus a round may add
  function automatic bit stim_room();
    for (int b = 0; b < 4; b++)
      if (model.held_count(b) > stim_bank_ceiling)
        return 0;
    return 1;
  endfunction

  function automatic bit [31:0] stim_time();
    bit [31:0] g = model.granted;
    if (chance(late_percent))
      return chance(50) ? g + 32'(rnd(1, 5)) : g - 32'(rnd(1, 5));
    return g;
  endfunction

  function automatic void add_reply(int net, bit value, int latency);
    reply_t r;
    r.release_at = cycle + latency;
    r.data = net_change_beat(net, value, stim_time());
    r.stream = 1'(rnd(0, 1));
    replies.push_back(r);
  endfunction

  function automatic void drive();
    bit [31:0] g = model.granted;

    if (noise) begin
      drive_noise();
      return;
    end

    // replies due now
    for (int i = 0; i < replies.size(); i++)
      if (replies[i].release_at <= cycle) begin
        push(replies[i].stream, replies[i].data);
        replies.delete(i);
        i--;
      end

    // burst offers
    if (burst_active && !in_reset)
      for (int s = 0; s < 2; s++)
        if (!presenting[s] && send_q[s].size() == 0 && burst_offered < BURST_ARCS) begin
          int net = rnd(0, net_high - 1);
          send_net_change(s, net, 1'(rnd(0, 1)), g);
          burst_offered += model.fanout_count[net];
        end
    if (burst_active && burst_offered >= BURST_ARCS) begin
      burst_active = 0;
      burst_waiting_req = 1;
      hold_done = 0;
    end

    // cluster: fresh stimulus once a round is complete, then the step-done pair
    if (!in_reset && !ts_req && !hold_done && pairs_sent < rounds_complete() && stim_rounds_done < rounds_complete()) begin
      stim_rounds_done = rounds_complete();
      if (stim_rounds_done <= round_stim_rounds && stim_room() && round_stim_max > 0)
        repeat (rnd(0, round_stim_max))
          add_reply(rnd(0, net_high - 1), 1'(rnd(0, 1)), rnd(0, reply_latency_max));
    end
    if (!in_reset && !ts_req && !hold_done && pairs_sent < rounds_complete() && replies.size() == 0) begin
      pairs_sent++;
      for (int s = 0; s < 2; s++) begin
        if (chance(bogus_done_percent))
          send_step_done(s, chance(50) ? g + 1 : g - 1, BEAT_BOGUS);
        send_step_done(s, g, BEAT_DONE, cycle + rnd(0, 3));
      end
    end

    // ingress
    for (int s = 0; s < 2; s++) begin
      if (!presenting[s] && send_q[s].size() > 0 && send_q[s][0].not_before <= cycle && (!in_reset || reset_released)
          && !(offer_on_ready && !ing_ready[s]))
        if (!(chance(bubble_percent) && (send_q[s][0].first || bubble_inside))) begin
          shown[s] = send_q[s].pop_front();
          presenting[s] = 1;
        end
      ing_valid[s] = presenting[s];
      ing_data[s] = presenting[s] ? shown[s].data : 64'(0);
    end

    // egress
    for (int k = 0; k < 4; k++)
      egr_ready[k] = in_reset ? 1'(side_rnd(0, 1)) : chance(ready_percent[k]);

    // time controller, with stray grants around the end of a reset
    ts_gnt = 0;
    ts_gnt_time = 32'($urandom);
    if (stray_cycles > 0 || (stray_on_ready && ing_ready[0] && ing_ready[1])) begin
      if (stray_cycles > 0)
        stray_cycles--;
      else
        stray_on_ready = 0;
      ts_gnt = 1;
      ts_gnt_time = 32'(side_rnd(1, 1000));
    end
    if (in_reset)
      return;
    if (ts_req && auto_grant && !grant_scheduled) begin
      grant_scheduled = 1;
      grant_edge = cycle + rnd(0, grant_delay_max);
      grant_bogus_first = 0;
      case (grant_mode)
        GRANT_EXACT: grant_time = requested;
        GRANT_NEXT: begin
          grant_time = g + 32'(rnd(1, 3));
          if (grant_time > requested)
            grant_time = requested;
        end
        default: begin
          int pick = rnd(0, 99);
          grant_time = requested;
          if (pick < 12 && requested - g > 1)
            grant_time = g + 32'(rnd(1, int'(requested - g) - 1 > 50 ? 50 : int'(requested - g) - 1));
          else if (pick < 24)
            grant_time = requested + 32'(rnd(1, 1000));
          else if (pick < 34)
            grant_bogus_first = 1;
        end
      endcase
    end
    if (ts_req && manual_grant) begin
      manual_grant = 0;
      ts_gnt = 1;
      ts_gnt_time = manual_time;
    end
    else if (ts_req && grant_scheduled && cycle >= grant_edge) begin
      ts_gnt = 1;
      ts_gnt_time = grant_bogus_first ? g - 32'(rnd(0, 2)) : grant_time;
    end
    else if (!ts_req && chance(stray_percent)) begin
      ts_gnt = 1;
      ts_gnt_time = g + 32'(rnd(1, 5));
    end
  endfunction

  // random beats and port values with no checks, used ahead of a reset so that the reset starts from a state that
  // the stimulus has scrambled. Table loads are left out, so the loaded tables stay as they are.
  function automatic void drive_noise();
    for (int s = 0; s < 2; s++) begin
      if (!presenting[s] && chance(70)) begin
        bit [63:0] d = {$urandom, $urandom};
        case (rnd(0, 5))
          0, 1: d[63:61] = 3'd0;
          2: d[63:61] = 3'd3;
          3: d[63:61] = 3'd4;
          4: d[63:61] = 3'd5;
          default: d[63:61] = 3'(rnd(6, 7));
        endcase
        shown[s].data = d;
        presenting[s] = 1;
      end
      ing_valid[s] = presenting[s];
      ing_data[s] = presenting[s] ? shown[s].data : {$urandom, $urandom};
    end
    for (int k = 0; k < 4; k++)
      egr_ready[k] = 1'(rnd(0, 1));
    ts_gnt = chance(20);
    ts_gnt_time = chance(50) ? 32'($urandom) : 32'(rnd(0, 200));
  endfunction

  // handshakes that the next rising edge completes
  function automatic void transfer();
    bit [31:0] g;

    if (noise) begin
      for (int s = 0; s < 2; s++)
        if (ing_valid[s] && ing_ready[s])
          presenting[s] = 0;
      return;
    end

    for (int k = 0; k < 4; k++) begin
      bit fire = egr_valid[k] && egr_ready[k];
      prev_valid[k] = egr_valid[k];
      prev_fire[k] = fire;
      if (fire && !in_reset)
        egress_beat(k, egr_data[k]);
    end

    for (int s = 0; s < 2; s++)
      if (ing_valid[s] && ing_ready[s]) begin
        ingress_beat(s, shown[s]);
        presenting[s] = 0;
      end

    g = model.granted;
    if (ts_gnt && req_prev && !in_reset) begin
      if (ts_gnt_time > g) begin
        bit [31:0] next = ts_gnt_time < requested ? ts_gnt_time : requested;
        grants++;
        grant_scheduled = 0;
        expect_req_low = 1;
        grant_taken_edge = cycle + 1;
        last_busy_edge = cycle + 1;
        last_progress = cycle;
        if (trace_from >= 0 && cycle >= trace_from)
          $display("trace %0d grant %0d", cycle + 1, next);
        model.advance(next);
        history.push_back(longint'(next));
        new_step(1);
      end
      else begin
        ignored_grants++;
        expect_req_high = 1;
        grant_bogus_first = 0;
      end
    end
  endfunction

  function automatic void ingress_beat(int stream, beat_t b);
    bit [63:0] d = b.data;
    longint edge_index = cycle + 1;
    bit data_beat = model.data_left[stream] > 0;

    last_progress = cycle;
    beat_count[stream]++;
    if (trace_from >= 0 && cycle >= trace_from)
      $display("trace %0d in%0d %h G %0d", edge_index, stream, d, model.granted);
    if (!data_beat && d[63:61] != 3'd5)
      last_busy_edge = edge_index + 40;
    if (!data_beat && d[63:61] == 3'd0) begin
      if (burst_active || burst_waiting_req) begin
        if (burst_taken == 0)
          burst_first_edge = edge_index;
        burst_taken += model.fanout_count[d[60:50]];
      end
      if (int'(d[60:50]) == probe_net)
        probe_edge = edge_index;
      if (probe_zero_target >= 0 && model.fanout_count[d[60:50]] != 0 &&
          int'(model.arc_target[model.fanout_base[d[60:50]]]) == probe_zero_target)
        probe_zero_edge = edge_index;
    end
    if (!data_beat && d[63:61] == 3'd5 && b.kind == BEAT_DONE && d[31:0] == model.granted)
      done_taken[stream]++;
    if (!data_beat && d[63:61] == 3'd5)
      done_edge = edge_index;
    model.ingest(stream, d, edge_index);
    if (data_beat && model.data_left[stream] == 0 && model.header[stream][63:61] == 3'd1)
      fanout_queued[model.header[stream][8:0]][stream]--;
    if (!data_beat && d[63:61] == 3'd4) begin
      history.push_back(longint'(d[31:0]));
      limit_floor = 0;
      new_step(0);
    end
  endfunction

  function automatic void egress_beat(int k, bit [63:0] d);
    last_progress = cycle;
    if (trace_from >= 0 && cycle >= trace_from)
      $display("trace %0d out%0d %h G %0d", cycle + 1, k, d, model.granted);
    case (d[63:61])
      3'd0: begin
        event_seen[int'(d[60:50])] = 1;
        if (req_prev)
          fail($sformatf("event on stream %0d while ts_req is high", k));
        model.check_event(k, d);
        // a due-now event decided ahead of a time base may leave after it, with the old G and outside the new rounds
        if (d[31:0] == model.granted)
          event_after_marker[k] = 1;
        step_events++;
        if (int'(d[60:50]) == probe_zero_target && probe_zero_edge > 0) begin
          latency_direct = int'(valid_start[k] - probe_zero_edge);
          probe_zero_edge = 0;
        end
        if (reply_map.exists(int'(d[60:50])))
          push(reply_map[int'(d[60:50])], reply_map_beat[int'(d[60:50])]);
        else if (markers[k] + int'(virtual_marker) < reply_rounds && chance(reply_percent) && stim_room())
          add_reply(rnd(0, net_high - 1), 1'(rnd(0, 1)), rnd(0, reply_latency_max));
      end
      3'd1: begin
        marker_count++;
        if (d[60:32] != 0)
          fail($sformatf("marker on stream %0d has unnamed bits set: %h", k, d));
        if (d[31:0] != model.granted)
          fail($sformatf("marker on stream %0d for time %0d, granted %0d", k, d[31:0], model.granted));
        if (req_prev)
          fail($sformatf("marker on stream %0d while ts_req is high", k));
        markers[k]++;
        if (pairs_taken() < markers[k] - 1 + int'(virtual_marker))
          fail($sformatf("marker %0d on stream %0d without step-done after the previous one", markers[k], k));
        model.check_marker(k, marker_seen.exists(markers[k]) ? marker_seen[markers[k]] : valid_start[k],
                           MARKER_SLACK);
        event_after_marker[k] = 0;
      end
      3'd2: begin
        status_count++;
        model.check_status(k, d);
      end
      default: fail($sformatf("egress beat of type %0d on stream %0d: %h", d[63:61], k, d));
    endcase
  endfunction

  // reset of a given length. First beats 1 offers a net change and a net init from the release on, so that they
  // wait through the pending clear, and 2 offers them in the first cycle of ready. Stray grants come in the three
  // cycles after the release and in the first cycle of ready.
  task automatic apply_reset(int length, int first_beats, bit align = 1'b1);
    if (align)
      tick();
    noise = 0;
    rst_n = 0;
    in_reset = 1;
    reset_fall = cycle;
    reset_released = 0;
    ready_seen = 0;
    resets++;
    for (int s = 0; s < 2; s++) begin
      send_q[s].delete();
      presenting[s] = 0;
      ing_valid[s] = 0;
      model.data_left[s] = 0;
    end
    replies.delete();
    fanout_queued = '{default: '0};
    ts_gnt = 0;
    grant_scheduled = 0;
    manual_grant = 0;
    burst_active = 0;
    burst_waiting_req = 0;
    probe_edge = 0;
    probe_zero_edge = 0;
    for (int k = 0; k < 4; k++)
      egr_ready[k] = 1;
    model.reset();
    history.delete();
    history.push_back(0);
    limit_floor = 0;
    new_step(0);
    req_prev = 0;
    expect_req_low = 0;
    expect_req_high = 0;
    hold_done = 1;
    grant_taken_edge = 0;
    last_busy_edge = cycle;
    ticks(length);
    rst_n = 1;
    reset_rise = cycle;
    reset_released = 1;
    last_progress = cycle;
    stray_cycles = 3;
    stray_on_ready = 1;
    offer_on_ready = first_beats == 2;
    if (first_beats != 0)
      first_access();
    while (in_reset)
      tick();
    offer_on_ready = 0;
  endtask

  // a zero-delay arc on stream 0 and a net init of a net that the arc does not touch on stream 1
  function automatic void first_access();
    int net = first_net();
    int target = model.arc_target[model.fanout_base[net]];
    int init;
    bit clash;
    do begin
      init = rnd(0, RESERVED_NET - 1);
      clash = 0;
      for (int i = 0; i < model.fanout_count[net]; i++)
        if (model.arc_target[(model.fanout_base[net] + i) % ARCS] == init)
          clash = 1;
    end while (clash);
    send_net_change(0, net, ~model.pending_value[target], 0);
    send_net_init(1, init, 1'(rnd(0, 1)));
  endfunction

  // a net whose first arc has no delay, so the beat taken first is seen at the egress
  function automatic int first_net();
    for (int n = 0; n < RESERVED_NET; n++)
      if (model.fanout_count[n] != 0 && model.arc_rise[model.fanout_base[n]] == 0 &&
          model.arc_fall[model.fanout_base[n]] == 0)
        return n;
    return 0;
  endfunction

  // wait helpers
  task automatic wait_quiet();
    longint start = cycle;
    while (!queues_empty())
      tick();
    ticks(40);
  endtask

  // the slice waits for step-done and the bench holds it back
  task automatic wait_reply_phase();
    hold_done = 1;
    while (!(!ts_req && !in_reset && rounds_complete() > pairs_sent && queues_empty() && !burst_active))
      tick();
  endtask

  task automatic release_step();
    hold_done = 0;
  endtask

  task automatic wait_request();
    longint seen = req_rise_edge;
    if (ts_req && !in_reset && !expect_req_low)
      return;
    while (req_rise_edge == seen)
      tick();
  endtask

  task automatic grant_now(bit [31:0] time_value);
    auto_grant = 0;
    grant_scheduled = 0;
    wait_request();
    manual_time = time_value;
    manual_grant = 1;
    tick();
    tick();
  endtask

  task automatic wait_grants(int count);
    int target = grants + count;
    while (grants < target)
      tick();
  endtask

  // run empty steps until the wheel is empty and the slice requests its time limit
  task automatic drain_wheel();
    bit [31:0] earliest;
    int saved = reply_percent;
    int saved_stim = round_stim_max;
    reply_percent = 0;
    round_stim_max = 0;
    hold_done = 0;
    while (1) begin
      auto_grant = 0;
      grant_scheduled = 0;
      wait_request();
      if (!model.earliest_held(earliest))
        break;
      auto_grant = 1;
      wait_grants(1);
    end
    reply_percent = saved;
    round_stim_max = saved_stim;
  endtask

  // boot: reset, tables, and a reply phase at G = 0
  task automatic boot(int reset_length, bit restricted, int low, int high, int zero_percent, int far_percent,
                      int inertial_percent);
    make_tables(restricted, low, high, zero_percent, far_percent, inertial_percent);
    apply_reset(reset_length, 1'b0);
    send_tables();
    wait_quiet();
  endtask

  task automatic defaults();
    bubble_percent = 0;
    bubble_inside = 0;
    for (int k = 0; k < 4; k++)
      ready_percent[k] = 100;
    auto_grant = 1;
    grant_mode = GRANT_NEXT;
    grant_delay_max = 3;
    stray_percent = 0;
    hold_done = 1;
    reply_percent = 0;
    reply_latency_max = 10;
    reply_rounds = 2;
    round_stim_max = 0;
    round_stim_rounds = 1;
    late_percent = 0;
    bogus_done_percent = 0;
    stim_bank_ceiling = 70;
    net_high = RESERVED_NET;
    probe_net = -1;
    probe_zero_target = -1;
    latency_record = -1;
    latency_direct = -1;
  endtask

  // closed loop for a number of grants
  task automatic closed_loop(int steps);
    hold_done = 0;
    auto_grant = 1;
    wait_grants(steps);
  endtask

  // directed helpers
  function automatic void chain(int stream, int source, int arc, int target, bit inertial, int rise, int fall,
                                int reject);
    set_fanout(stream, source, 1, arc);
    set_arc(stream, arc, target, inertial, rise, fall, reject);
  endfunction

  function automatic bit toward(int target);
    return ~model.pending_value[target];
  endfunction

  task automatic settle();
    drain_wheel();
    grant_now(model.granted + 1);
    wait_reply_phase();
  endtask

  // an arc sequence on one target, each arc from its own source
  typedef struct packed {
    bit value;
    bit [15:0] delay;
    bit inertial;
    bit [15:0] reject;
  } step_arc_t;

  // latency
  task automatic test_latency();
    int worst = 0;
    int worst_direct = 0;
    boot(12, 1, 1, 32, 0, 0, 75);
    for (int i = 0; i < 4; i++) begin
      chain(0, RESERVED_NET + i, RESERVED_ARC + i, RESERVED_NET + 32 + i, 0, 1, 1, 0);
      chain(1, RESERVED_NET + 8 + i, RESERVED_ARC + 8 + i, RESERVED_NET + 40 + i, 0, 0, 0, 0);
    end
    wait_quiet();
    grant_mode = GRANT_NEXT;
    release_step();
    for (int trial = 0; trial < 8; trial++) begin
      int i = trial % 4;
      wait_reply_phase();
      probe_net = RESERVED_NET + i;
      latency_record = -1;
      send_net_change(trial % 2, probe_net, toward(RESERVED_NET + 32 + i), model.granted);
      release_step();
      wait_request();
      if (requested != request_base + 1)
        fail($sformatf("lone one-unit arc requests %0d, expected %0d", requested, request_base + 1));
      if (latency_record < 0)
        fail("latency probe not measured");
      if (latency_record > worst)
        worst = latency_record;
      probe_net = -1;
    end
    for (int trial = 0; trial < 8; trial++) begin
      int i = trial % 4;
      wait_reply_phase();
      probe_zero_target = RESERVED_NET + 40 + i;
      latency_direct = -1;
      send_net_change(trial % 2, RESERVED_NET + 8 + i, toward(RESERVED_NET + 40 + i), model.granted);
      release_step();
      while (latency_direct < 0)
        tick();
      if (latency_direct > worst_direct)
        worst_direct = latency_direct;
      probe_zero_target = -1;
    end
    $display("direct path: egress valid %0d cycles after the handshake (at most 9)", worst_direct);
    if (worst_direct > 9)
      fail($sformatf("zero-delay event egress valid after %0d cycles, at most 9", worst_direct));
    $display("FIGURE event_latency_cycles %0d", worst);
    if (worst > 10)
      fail($sformatf("event latency %0d cycles, at most 10", worst));
    low_bank_burst();
    closed_loop(4);
  endtask

  // An arc to pending bank 4, then a net change of 31 arcs to banks 0 and 4 one beat behind it on the same stream.
  // Every arc repeats its net's value, so each decision is dropped and hands its credit and offer back two edges
  // after the grant, and wheel bank 0 never runs short of either. Bank 0 then decides an arc in every cycle from
  // the one after the lead arc's grant to its last arc: first behind a grant of bank 4 alone, then behind grants
  // of both banks while the arcs alternate, then behind grants of bank 0 alone.
  task automatic low_bank_burst();
    int lone = RESERVED_NET + 16;
    int lead = RESERVED_NET + 17;
    int source = RESERVED_NET + 18;
    int arc = RESERVED_ARC + 32;
    int lows = 0;
    int reference;
    settle();
    chain(0, lone, arc, 1024, 0, 1, 1, 0);
    chain(0, lead, arc + 1, 1028, 0, 1, 1, 0);
    send_net_init(0, 1024, 0);
    send_net_init(0, 1028, 0);
    set_fanout(0, source, 31, arc + 8);
    for (int i = 0; i < 31; i++) begin
      bit high = i < 12 && i % 2 == 0;
      int target = 1032 + 8 * i + (high ? 4 : 0);
      set_arc(0, arc + 8 + i, target, 0, 1, 1, 0);
      send_net_init(0, target, 0);
      lows += int'(!high);
    end
    wait_quiet();

    // lone arc to bank 0
    probe_net = lone;
    latency_record = -1;
    send_net_change(0, lone, 0, model.granted);
    release_step();
    wait_request();
    reference = latency_record;
    grant_now(model.granted + 1);
    wait_reply_phase();

    // lead arc and burst
    probe_net = lead;
    latency_record = -1;
    send_net_change(0, lead, 0, model.granted);
    send_net_change(0, source, 0, model.granted);
    release_step();
    wait_request();
    probe_net = -1;
    $display("low bank burst: %0d cycles for %0d arcs to bank 0, lone arc %0d", latency_record, lows, reference);

    // Bank 0 takes one grant a cycle and its first arc comes a beat behind the lead, so its last decision lands
    // lows cycles after a lone arc's. Grants of two cycles hold credits, at most four of the eight.
    if (latency_record > reference + lows)
      fail($sformatf("low bank burst took %0d cycles, at most %0d: bank 0 missed a cycle between its grants",
                     latency_record, reference + lows));
  endtask

  // reference workload
  task automatic test_workload();
    real figure;
    boot(12, 0, 1, 32, 0, 0, 75);
    net_high = NETS;
    grant_mode = GRANT_EXACT;
    grant_delay_max = 0;
    release_step();
    for (int b = 0; b < 24; b++) begin
      wait_reply_phase();
      burst_taken = 0;
      burst_offered = 0;
      burst_active = 1;
      while (burst_active || burst_waiting_req)
        tick();
      drain_wheel();
      grant_now(model.granted + 1);
    end
    figure = real'(throughput_arcs) / (real'(LANES) * real'(throughput_cycles));
    $display("workload: %0d bursts, %0d arcs in %0d cycles", bursts, throughput_arcs, throughput_cycles);
    $display("FIGURE arcs_per_lane_cycle %0.3f", figure);
    // a sanity floor well under the goal, so that a datapath that stops packing arcs fails the run
    if (figure < 0.5)
      fail($sformatf("workload rate %0.3f arcs per lane cycle, under the floor of 0.5", figure));
  endtask

  // sequences of arcs on single targets
  task automatic run_sequences(step_arc_t sequences [$][$], bit mixed_streams);
    int source = RESERVED_NET;
    int arc = RESERVED_ARC;
    int target = RESERVED_NET + 48;
    int sources [$];
    wait_reply_phase();
    foreach (sequences[j]) begin
      foreach (sequences[j][e]) begin
        step_arc_t a = sequences[j][e];
        chain(0, source, arc, target, a.inertial, a.delay, a.delay, a.reject);
        sources.push_back(source);
        source++;
        arc++;
      end
      send_net_init(0, target, 0);
      target++;
    end
    wait_quiet();
    source = 0;
    foreach (sequences[j])
      foreach (sequences[j][e]) begin
        send_net_change(mixed_streams ? e % 2 : 0, sources[source], sequences[j][e].value, model.granted);
        source++;
      end
    release_step();
    wait_request();
    settle();
  endtask

  function automatic step_arc_t arc_of(bit value, int delay, bit inertial, int reject);
    step_arc_t a;
    a.value = value;
    a.delay = 16'(delay);
    a.inertial = inertial;
    a.reject = 16'(reject);
    return a;
  endfunction

  // arcs from a few sources hammer one target per bank, back to back and one apart
  task automatic hammer(bit inertial_mix, int steps);
    int targets [4];
    int arc = RESERVED_ARC + 64;
    wait_reply_phase();
    auto_grant = 1;
    for (int k = 0; k < 4; k++)
      targets[k] = RESERVED_NET + 52 + k;
    for (int s = 0; s < 12; s++) begin
      int count = rnd(1, 4);
      set_fanout(word_stream(RESERVED_NET + 32 + s), RESERVED_NET + 32 + s, count, arc);
      for (int i = 0; i < count; i++) begin
        set_arc(s % 2, arc, targets[rnd(0, 3)], inertial_mix && chance(70), rnd(0, 10), rnd(0, 10), rnd(0, 8));
        arc++;
      end
    end
    wait_quiet();
    for (int t = 0; t < steps; t++) begin
      wait_reply_phase();
      if (stim_room())
        repeat (rnd(4, 14))
          send_net_change(rnd(0, 1), RESERVED_NET + 32 + rnd(0, 11), 1'(rnd(0, 1)), model.granted);
      release_step();
      wait_grants(1);
    end
  endtask

  task automatic background(int steps);
    reply_percent = 25;
    round_stim_max = 6;
    closed_loop(steps);
    reply_percent = 0;
    round_stim_max = 0;
  endtask

  task automatic test_inertial();
    step_arc_t sequences [$][$];
    boot(12, 1, 1, 32, 5, 0, 75);
    background(10);
    sequences.push_back('{arc_of(1, 10, 1, 5), arc_of(0, 30, 1, 5)});
    sequences.push_back('{arc_of(1, 10, 1, 5), arc_of(0, 12, 1, 5)});
    sequences.push_back('{arc_of(1, 10, 1, 5), arc_of(0, 15, 1, 5)});
    sequences.push_back('{arc_of(1, 10, 1, 5), arc_of(0, 8, 1, 5)});
    sequences.push_back('{arc_of(1, 10, 1, 0), arc_of(0, 10, 1, 0)});
    sequences.push_back('{arc_of(1, 10, 1, 5), arc_of(0, 0, 1, 5)});
    sequences.push_back('{arc_of(1, 10, 1, 5), arc_of(0, 30, 1, 5), arc_of(1, 32, 1, 5)});
    sequences.push_back('{arc_of(1, 10, 1, 5), arc_of(0, 20, 1, 5), arc_of(1, 22, 1, 5), arc_of(0, 40, 1, 5)});
    sequences.push_back('{arc_of(1, 5, 0, 0), arc_of(0, 7, 0, 0), arc_of(1, 8, 1, 2), arc_of(0, 5, 0, 0)});
    sequences.push_back('{arc_of(1, 5, 0, 0), arc_of(0, 7, 0, 0), arc_of(1, 0, 0, 0), arc_of(0, 5, 0, 0)});
    run_sequences(sequences, 0);
    run_sequences(sequences, 1);
    for (int trial = 0; trial < 6; trial++) begin
      sequences.delete();
      for (int j = 0; j < 4; j++) begin
        step_arc_t run [$];
        bit value = 1;
        repeat (rnd(2, 4)) begin
          run.push_back(arc_of(value, rnd(0, 12), chance(80), rnd(0, 8)));
          value = chance(80) ? ~value : value;
        end
        sequences.push_back(run);
      end
      run_sequences(sequences, trial % 2);
    end
    hammer(1, 30);
    background(10);
  endtask

  // ranges of one net change share delay banks with younger ones and target one net
  task automatic shared_ranges(int trials);
    int x = RESERVED_NET + 60;
    int y = RESERVED_NET + 61;
    for (int trial = 0; trial < trials; trial++) begin
      int sources [3];
      wait_reply_phase();
      for (int r = 0; r < 3; r++) begin
        int base = RESERVED_ARC + 160 + 8 * r;
        sources[r] = RESERVED_NET + 44 + r;
        set_fanout(0, sources[r], 3, base);
        for (int i = 0; i < 3; i++)
          set_arc(0, base + i, i == 1 ? y : x, trial >= trials / 2 && chance(50), rnd(1, 20), rnd(1, 20), rnd(0, 6));
      end
      wait_quiet();
      for (int r = 0; r < 3; r++)
        send_net_change(trial % 3 == 0 ? 0 : r % 2, sources[r], r == 1 ? ~toward(x) : toward(x), model.granted);
      release_step();
      wait_request();
      settle();
    end
  endtask

  // a record of one time rewritten 128 times per net, one net per pending bank and wheel bank in each pass: every
  // event cancels the one before (row 5), so the decisions of one pending bank use every record of its wheel bank
  // and exactly one event per net is left at the end
  task automatic record_turnover();
    for (int pass = 0; pass < 2; pass++) begin
      settle();
      for (int b = 0; b < 4; b++)
        chain(0, RESERVED_NET + 24 + b, RESERVED_ARC + 216 + b, RESERVED_NET + 16 + 4 * pass + b, 0, 10, 10, 0);
      wait_quiet();
      for (int k = 0; k < 128; k++)
        for (int b = 0; b < 4; b++)
          send_net_change(b % 2, RESERVED_NET + 24 + b, 1'(k % 2) ^ toward(RESERVED_NET + 16 + 4 * pass + b),
                          model.granted);
      release_step();
      wait_request();
      for (int b = 0; b < 4; b++)
        if (model.held_count(b) != 128)
          fail($sformatf("record turnover left %0d records in bank %0d", model.held_count(b), b));
    end
    settle();
  endtask

  task automatic test_transport();
    step_arc_t sequences [$][$];
    boot(12, 1, 1, 32, 5, 0, 20);
    background(10);
    sequences.push_back('{arc_of(1, 10, 0, 0), arc_of(0, 20, 0, 0), arc_of(1, 5, 0, 0), arc_of(0, 7, 0, 0)});
    sequences.push_back('{arc_of(1, 10, 0, 0), arc_of(0, 11, 0, 0)});
    sequences.push_back('{arc_of(1, 10, 0, 0), arc_of(0, 10, 0, 0)});
    sequences.push_back('{arc_of(1, 10, 0, 0), arc_of(0, 0, 0, 0)});
    sequences.push_back('{arc_of(1, 10, 0, 0), arc_of(0, 4, 0, 0), arc_of(1, 12, 0, 0)});
    sequences.push_back('{arc_of(1, 10, 0, 0), arc_of(0, 20, 0, 0), arc_of(1, 5, 0, 0), arc_of(0, 10, 0, 0)});
    run_sequences(sequences, 0);
    run_sequences(sequences, 1);
    shared_ranges(8);
    record_turnover();
    hammer(0, 30);
    background(10);
  endtask

  // a zero-delay arc meets a net whose record at G is still in its bank
  task automatic due_now_behind_record();
    int source = RESERVED_NET + 20;
    int zero = RESERVED_NET + 21;
    int x = RESERVED_NET;
    int y = RESERVED_NET + 1;
    int saved_mode = grant_mode;
    bit [31:0] due;
    settle();
    set_fanout(0, source, 17, RESERVED_ARC + 128);
    for (int i = 0; i < 16; i++)
      set_arc(0, RESERVED_ARC + 128 + i, RESERVED_NET + 4 * i, 0, 5, 5, 0);
    set_arc(0, RESERVED_ARC + 144, y, 0, 5, 5, 0);
    chain(0, zero, RESERVED_ARC + 150, x, 0, 0, 0, 0);
    for (int i = 0; i < 16; i++)
      send_net_init(0, RESERVED_NET + 4 * i, 0);
    send_net_init(0, y, 0);
    wait_quiet();
    send_net_change(0, source, 1, model.granted);
    due = model.granted + 5;
    reply_map[y] = 0;
    reply_map_beat[y] = net_change_beat(zero, 0, due);
    release_step();
    grant_mode = GRANT_EXACT;
    wait_request();
    ready_percent[0] = 0;
    auto_grant = 1;
    wait_grants(1);
    if (model.granted != due)
      fail($sformatf("directed due-now case granted %0d, expected %0d", model.granted, due));
    ticks(40);
    ready_percent[0] = 100;
    wait_request();
    reply_map.delete();
    grant_mode = saved_mode;
  endtask

  // bank 0 holds records at G behind a stalled stream 0, so due-now events fill its insert queue and the next arc
  // to the bank waits at its lane head. Arcs to the other banks pass it, then a younger arc to the same net arrives.
  // Both must be decided in ingress order however many arcs went by in between. Net 800 shares wheel bank 0 and
  // pending bank 0 with the eight record nets. With middle set a third arc to the net comes halfway through the
  // passing arcs, so ages that wrap would block the three in a circle.
  task automatic waiting_head_order(int passing, bit middle = 1'b0);
    int records = RESERVED_NET + 40;
    int dues = RESERVED_NET + 41;
    int older = RESERVED_NET + 42;
    int younger = RESERVED_NET + 43;
    int between = RESERVED_NET + 44;
    int net = 800;
    int arc = RESERVED_ARC;
    bit [31:0] due;
    bit [31:0] expected;
    settle();
    set_fanout(0, records, 8, arc);
    set_fanout(0, dues, 8, arc + 8);
    for (int k = 0; k < 8; k++) begin
      set_arc(0, arc + k, RESERVED_NET + 8 * k, 0, 5, 5, 0);
      set_arc(0, arc + 8 + k, RESERVED_NET + 8 * k, 0, 0, 0, 0);
      send_net_init(0, RESERVED_NET + 8 * k, 0);
    end
    chain(0, older, arc + 16, net, 0, 10, 10, 0);
    chain(0, younger, arc + 17, net, 0, 20, 20, 0);
    chain(0, between, arc + 18, net, 0, 15, 15, 0);
    send_net_init(0, net, 0);

    // passing arcs go to banks 1 to 3, one net each, and repeat the net's value
    for (int f = 0; f < passing / 8; f++) begin
      set_fanout(word_stream(RESERVED_NET + 48 + f), RESERVED_NET + 48 + f, 8, arc + 24 + 8 * f);
      for (int i = 0; i < 8; i++) begin
        int target = 1001 + 4 * (8 * f + i) + i % 3;
        set_arc(f % 2, arc + 24 + 8 * f + i, target, 0, 3, 3, 0);
        send_net_init(f % 2, target, 0);
      end
    end
    wait_quiet();

    due = model.granted + 5;
    send_net_change(0, records, 1, model.granted);
    release_step();
    wait_request();
    ready_percent[0] = 0;
    grant_now(due);
    send_net_change(0, dues, 0, model.granted);
    send_net_change(0, older, 1, model.granted);
    for (int f = 0; f < passing / 8; f++) begin
      if (middle && f == passing / 16)
        send_net_change(0, between, 0, model.granted);
      send_net_change(0, RESERVED_NET + 48 + f, 0, model.granted);
    end
    send_net_change(0, younger, middle, model.granted);
    wait_quiet();
    ticks(60);
    ready_percent[0] = 100;
    release_step();
    wait_request();
    grant_now(due + 10);
    wait_reply_phase();
    release_step();
    wait_request();
    expected = middle ? due + 15 : due + 20;
    if (requested != expected)
      fail($sformatf("waiting head: request %0d, expected the next arc's record on net %0d at %0d", requested, net,
                     expected));
    settle();
  endtask

  // one net change hands out six arcs, three a cycle, so the fourth lands behind the first in its lane and the
  // sixth two lanes on. The first waits for wheel bank 0 as in the case above. The fourth and the sixth go to one
  // net in pending bank 1, which stays ready, so the sixth heads its lane while the older fourth is queued behind
  // the waiting head. Ingress order leaves the fourth's record, and the sixth repeats its value and is dropped.
  // A trial hands out 22 arcs and so moves the lane rotation by one, which puts the pair on every lane in three.
  task automatic queued_arc_order(int trials);
    int records = RESERVED_NET + 40;
    int dues = RESERVED_NET + 41;
    int source = RESERVED_NET + 56;
    int arc = RESERVED_ARC;
    int fanout = RESERVED_ARC + 232;
    int net = 809;
    int targets [6] = '{808, 810, 811, net, 813, net};
    int delays [6] = '{30, 40, 40, 10, 40, 20};
    bit [31:0] due;
    for (int k = 0; k < 4; k++)
      ready_percent[k] = 100;
    for (int trial = 0; trial < trials; trial++) begin
      settle();
      set_fanout(0, records, 8, arc);
      set_fanout(0, dues, 8, arc + 8);
      for (int k = 0; k < 8; k++) begin
        set_arc(0, arc + k, RESERVED_NET + 8 * k, 0, 5, 5, 0);
        set_arc(0, arc + 8 + k, RESERVED_NET + 8 * k, 0, 0, 0, 0);
        send_net_init(0, RESERVED_NET + 8 * k, 0);
      end
      set_fanout(0, source, 6, fanout);
      for (int i = 0; i < 6; i++) begin
        set_arc(0, fanout + i, targets[i], 0, delays[i], delays[i], 0);
        send_net_init(0, targets[i], 0);
      end
      wait_quiet();

      // stall stream 0 with records at G, then fill the bank with due-now events
      due = model.granted + 5;
      send_net_change(0, records, 1, model.granted);
      release_step();
      wait_request();
      ready_percent[0] = 0;
      grant_now(due);
      send_net_change(0, dues, 0, model.granted);
      send_net_change(0, source, 1, model.granted);
      wait_quiet();
      ticks(60);
      ready_percent[0] = 100;
      release_step();
      wait_request();
      if (requested != due + 10)
        fail($sformatf("queued arc: request %0d, expected the older arc's record on net %0d at %0d", requested, net,
                       due + 10));
    end
    settle();
  endtask

  // A head that waits for wheel bank 0 keeps its lane while the arcs behind it are dealt to the lanes in turn, so
  // the third, sixth and ninth arc after it queue behind it and fill its lane. Of twelve zero-delay arcs to banks 1
  // to 3 that follow the head, exactly those three must be missing from the egress while the wait lasts. A trial
  // hands out 29 arcs, so three trials put the head on every lane.
  task automatic lane_rotation(int trials);
    int records = RESERVED_NET + 40;
    int dues = RESERVED_NET + 41;
    int head = RESERVED_NET + 42;
    int arc = RESERVED_ARC;
    int passing = 12;
    int net = 800;
    for (int k = 0; k < 4; k++)
      ready_percent[k] = 100;
    for (int trial = 0; trial < trials; trial++) begin
      bit [31:0] due;
      settle();
      set_fanout(0, records, 8, arc);
      set_fanout(0, dues, 8, arc + 8);
      for (int k = 0; k < 8; k++) begin
        set_arc(0, arc + k, RESERVED_NET + 8 * k, 0, 5, 5, 0);
        set_arc(0, arc + 8 + k, RESERVED_NET + 8 * k, 0, 0, 0, 0);
        send_net_init(0, RESERVED_NET + 8 * k, 0);
      end
      chain(0, head, arc + 16, net, 0, 10, 10, 0);
      send_net_init(0, net, 0);
      for (int p = 0; p < passing; p++) begin
        chain(word_stream(RESERVED_NET + 48 + p), RESERVED_NET + 48 + p, arc + 24 + p, 1001 + 4 * p + p % 3, 0, 0, 0,
              0);
        send_net_init(0, 1001 + 4 * p + p % 3, 0);
      end
      wait_quiet();

      // stall stream 0 with records at G and fill bank 0's insert queue with due-now events
      due = model.granted + 5;
      send_net_change(0, records, 1, model.granted);
      release_step();
      wait_request();
      ready_percent[0] = 0;
      grant_now(due);
      send_net_change(0, dues, 0, model.granted);
      send_net_change(0, head, 1, model.granted);
      for (int p = 0; p < passing; p++)
        send_net_change(0, RESERVED_NET + 48 + p, 1, model.granted);
      event_seen.delete();
      wait_quiet();
      for (int p = 0; p < passing; p++) begin
        bit held = p == 2 || p == 5 || p == 8;
        if (event_seen.exists(1001 + 4 * p + p % 3) == held)
          fail($sformatf("lane rotation: arc %0d after the waiting head %s while the head waits", p + 1,
                         held ? "was issued" : "was held"));
      end
      ready_percent[0] = 100;
      release_step();
      wait_request();
      grant_now(due + 10);
      wait_reply_phase();
      release_step();
      wait_request();
    end
    settle();
  endtask

  task automatic test_rotation();
    boot(12, 1, 0, 24, 10, 2, 60);
    background(4);
    lane_rotation(3);
    background(4);
  endtask

  task automatic test_backpressure();
    boot(12, 1, 0, 24, 10, 2, 60);
    reply_latency_max = 20;
    for (int phase = 0; phase < 8; phase++) begin
      for (int k = 0; k < 4; k++)
        ready_percent[k] = rnd(1, 10) * 10;
      background(8);
    end
    due_now_behind_record();
    for (int k = 0; k < 4; k++)
      ready_percent[k] = 25;
    due_now_behind_record();
    for (int k = 0; k < 4; k++)
      ready_percent[k] = 100;
    waiting_head_order(16);
    waiting_head_order(48);
    waiting_head_order(48, 1'b1);
    for (int k = 0; k < 4; k++)
      ready_percent[k] = rnd(2, 10) * 10;
    background(10);
    queued_arc_order(3);
    lane_rotation(3);
  endtask

  // the waiting head cases alone, 48 passing arcs being more than half of the 64 arc ages
  task automatic test_long_wait();
    boot(12, 1, 0, 24, 10, 2, 60);
    background(4);
    waiting_head_order(16);
    waiting_head_order(48);
    waiting_head_order(48, 1'b1);
    background(4);
  endtask

  // step-done taken before the round's marker does not count
  task automatic early_step_done();
    int source = RESERVED_NET + 22;
    settle();
    set_fanout(0, source, 16, RESERVED_ARC + 128);
    for (int i = 0; i < 16; i++) begin
      set_arc(0, RESERVED_ARC + 128 + i, RESERVED_NET + 4 * i, 0, 5, 5, 0);
      send_net_init(0, RESERVED_NET + 4 * i, 0);
    end
    wait_quiet();
    send_net_change(0, source, 1, model.granted);
    release_step();
    wait_request();
    ready_percent[0] = 0;
    hold_done = 1;
    grant_mode = GRANT_EXACT;
    auto_grant = 1;
    wait_grants(1);
    send_step_done(0, model.granted, BEAT_BOGUS);
    send_step_done(1, model.granted, BEAT_BOGUS);
    ticks(40);
    if (markers[1] != 0 || markers[2] != 0 || markers[3] != 0)
      fail("marker sent while a bank still holds records at G");
    ready_percent[0] = 100;
    while (rounds_complete() == 0)
      tick();
    ticks(30);
    if (ts_req)
      fail("ts_req rose on step-done beats taken before the marker");
    release_step();
    wait_request();
  endtask

  // one record per step, 63 units ahead and granted exactly, so that its bucket walks down through the wrapped
  // window of each bank in turn. The inertial limit is wider than the delay, and the pending entry of the target
  // holds the time of the record just issued, which is not live.
  task automatic bucket_walk();
    for (int b = 0; b < 4; b++) begin
      int source = RESERVED_NET + 24 + b;
      int target = RESERVED_NET + 36 + b;
      settle();
      chain(0, source, RESERVED_ARC + 208 + b, target, 1, 63, 63, 100);
      // two scrubber passes at this time move the time limit out of the way
      wait_quiet();
      ticks(400);
      for (int k = 0; k < 65; k++) begin
        bit [31:0] expected = model.granted + 32'd63;
        send_net_change(k % 2, source, toward(target), model.granted);
        // step-done follows late, so the request carries the bank's scan and not the time of the insert
        while (!queues_empty())
          tick();
        ticks(15);
        release_step();
        wait_request();
        if (requested != expected)
          fail($sformatf("bank %0d holds one record at %0d, request %0d", b, expected, requested));
        grant_now(expected);
        wait_reply_phase();
      end
      release_step();
    end
  endtask

  // step-done for G on both streams with a time base right behind it on stream 0. Once the time base is taken it
  // is in flight, so the next request needs step-done at the new time.
  task automatic time_base_behind_done();
    bit [31:0] next;
    for (int k = 0; k < 4; k++) begin
      settle();
      next = model.granted + 32'(700 * (k + 1));
      pairs_sent++;
      send_step_done(1, model.granted);
      send_step_done(0, model.granted);
      send_time_base(0, next, 2'd1);
      if (k % 2 == 1)
        send_net_init(1, RESERVED_NET + 58, 1'(k / 2));
      while (model.granted != next) begin
        tick();
        if (ts_req && model.granted != next)
          grant_now(model.granted + 1);
      end
      ticks(150);
      release_step();
      wait_request();
    end
  endtask

  // a quiet net across a large time advance, then an inertial arc. The same source drives one net in word 0 and
  // one in word 127 of every pending bank, so that every scrubber has to reach both ends of its bank.
  task automatic quiet_net_alias();
    int source = RESERVED_NET + 30;
    int x = RESERVED_NET + 62;
    bit [31:0] target;
    settle();
    set_fanout(0, source, 17, RESERVED_ARC + 184);
    for (int k = 0; k < 16; k++) begin
      set_arc(0, RESERVED_ARC + 184 + k, k < 8 ? 1024 + k : 1008 + k, 1, 10, 10, 2000);
      send_net_init(0, k < 8 ? 1024 + k : 1008 + k, 0);
    end
    set_arc(0, RESERVED_ARC + 200, x, 1, 10, 10, 2000);
    send_net_init(0, x, 0);
    wait_quiet();
    send_net_change(0, source, 1, model.granted);
    target = model.granted + 10 + 32'd524288 - 32'd1000;
    release_step();
    drain_wheel();
    while (model.granted != target) begin
      bit [31:0] next;
      wait_request();
      next = requested < target ? requested : target;
      grant_now(next);
      wait_reply_phase();
      ticks(IDLE_EXACT + 100);
      if (model.granted != target)
        release_step();
    end
    send_net_change(0, source, 0, model.granted);
    release_step();
    drain_wheel();
  endtask

  // G just below 2^32 under a time limit of 2^32 - 1, and an arc on bank 3 whose event time wraps to 8. The held
  // time is then not later than G, so ts_req must stay low. The slice keeps ingress held from then on, and only a
  // reset frees it. The case runs while at most one scrubber pass has ended at the new G, because the limit wraps
  // at the second one and holds ts_req low by itself.
  task automatic time_wrap();
    int source = RESERVED_NET + 59;
    int target = RESERVED_NET + 63;
    bit [31:0] base = 32'hfffdffff;
    settle();
    chain(0, source, RESERVED_ARC + 250, target, 0, 40, 40, 0);
    send_net_init(0, target, 0);
    wait_quiet();
    send_time_base(0, base, 2'd1);
    while (model.granted != base)
      tick();
    ticks(200);
    release_step();
    wait_request();
    if (requested != 32'hffffffff)
      fail($sformatf("request %0d after the time base, expected the limit 4294967295", requested));
    grant_now(32'hffffffe0);
    wait_reply_phase();

    send_net_change(0, source, 1, model.granted);
    release_step();
    ticks(300);
    if (ts_req)
      fail("ts_req high while an event at the wrapped time 8 is held");

    apply_reset(12, 0);
  endtask

  task automatic test_timesync();
    boot(12, 1, 0, 20, 15, 1, 60);
    reply_latency_max = 60;
    reply_rounds = 3;
    late_percent = 3;
    bogus_done_percent = 20;
    grant_mode = GRANT_MIXED;
    grant_delay_max = 8;
    stray_percent = 2;
    reply_percent = 60;
    round_stim_max = 6;
    closed_loop(60);
    reply_percent = 0;
    round_stim_max = 0;

    // idle slice: nothing held, the request carries the time limit
    drain_wheel();
    grant_now(model.granted + 1);
    wait_reply_phase();
    ticks(IDLE_EXACT + 100);
    release_step();
    wait_request();
    if (requested != request_base + 32'd131072)
      fail($sformatf("idle slice requests %0d, expected %0d", requested, request_base + 32'd131072));
    grant_now(requested);
    wait_reply_phase();
    release_step();
    wait_request();

    grant_mode = GRANT_NEXT;
    quiet_net_alias();
    due_now_behind_record();
    early_step_done();
    bucket_walk();
    time_base_behind_done();

    grant_mode = GRANT_MIXED;
    reply_percent = 60;
    round_stim_max = 6;
    reply_latency_max = 120;
    closed_loop(30);

    grant_mode = GRANT_NEXT;
    reply_percent = 0;
    round_stim_max = 0;
    time_wrap();
  endtask

  // far list, a full bank, overflow status
  task automatic test_farlist_overflow();
    int delays [8] = '{63, 64, 65, 100, 1000, 30000, 65535, 127};
    boot(12, 1, 1, 32, 0, 3, 50);
    background(6);
    grant_mode = GRANT_EXACT;

    // far delays
    settle();
    for (int i = 0; i < 8; i++)
      chain(word_stream(RESERVED_NET + i), RESERVED_NET + i, RESERVED_ARC + i, RESERVED_NET + 32 + i, 0, delays[i],
            delays[7 - i], 0);
    wait_quiet();
    for (int i = 0; i < 8; i++)
      send_net_change(i % 2, RESERVED_NET + i, toward(RESERVED_NET + 32 + i), model.granted);
    release_step();
    drain_wheel();
    grant_mode = GRANT_NEXT;
    grant_now(model.granted + 1);
    wait_reply_phase();
    for (int i = 0; i < 8; i++)
      send_net_change(i % 2, RESERVED_NET + i, toward(RESERVED_NET + 32 + i), model.granted);
    release_step();
    closed_loop(40);
    grant_mode = GRANT_EXACT;

    // fill bank 0 with 128 records from 8 sources of 16 arcs
    settle();
    for (int j = 0; j < 8; j++) begin
      set_fanout(0, RESERVED_NET + j, 16, 16 * j);
      for (int i = 0; i < 16; i++)
        set_arc(0, 16 * j + i, 4 * (16 * j + i), 0, 20 + 16 * j + i, 20 + 16 * j + i, 0);
    end
    set_fanout(0, RESERVED_NET + 8, 4, 128);
    set_arc(0, 128, 512, 0, 5, 5, 0);
    set_arc(0, 129, 513, 0, 5, 5, 0);
    set_arc(0, 130, 516, 1, 5, 5, 0);
    set_arc(0, 131, 0, 0, 50, 50, 0);
    chain(0, RESERVED_NET + 9, 140, 0, 0, 10, 10, 0);
    chain(0, RESERVED_NET + 10, 141, 4, 1, 22, 22, 5);
    chain(0, RESERVED_NET + 11, 142, 8, 0, 0, 0, 0);
    for (int n = 0; n < 640; n++)
      send_net_init(n % 2, n, 0);
    wait_quiet();
    model.overflow_allowed = 1;
    for (int j = 0; j < 8; j++)
      send_net_change(j % 2, RESERVED_NET + j, 1, model.granted);
    release_step();
    wait_request();
    if (model.held_count(0) != 128)
      fail($sformatf("fill left %0d records in bank 0", model.held_count(0)));
    grant_now(model.granted + 1);
    wait_reply_phase();
    // bank 0 is full and holds nothing at G: rows 3, 5 and 6 overflow, row 4 and a direct issue still act
    send_net_change(0, RESERVED_NET + 8, 1, model.granted);
    send_net_change(0, RESERVED_NET + 9, 0, model.granted);
    send_net_change(1, RESERVED_NET + 10, 0, model.granted);
    send_net_change(1, RESERVED_NET + 11, 0, model.granted);
    release_step();
    wait_request();
    if (model.overflow_count < 3)
      fail($sformatf("directed overflow case expected overflow, model counted %0d", model.overflow_count));
    drain_wheel();
    model.overflow_allowed = 0;

    // a full bank with records at G: new arcs wait for the dequeue
    grant_now(model.granted + 1);
    wait_reply_phase();
    for (int j = 0; j < 8; j++)
      for (int i = 0; i < 16; i++)
        set_arc(0, 16 * j + i, 4 * (16 * j + i), 0, j == 0 && i < 10 ? 20 : 40 + 16 * j + i,
                j == 0 && i < 10 ? 20 : 40 + 16 * j + i, 0);
    set_fanout(0, RESERVED_NET + 8, 6, 132);
    for (int i = 0; i < 6; i++)
      set_arc(0, 132 + i, 600 + 4 * i, 0, 30, 30, 0);
    for (int n = 0; n < 640; n++)
      send_net_init(n % 2, n, 0);
    wait_quiet();
    for (int j = 0; j < 8; j++)
      send_net_change(j % 2, RESERVED_NET + j, 1, model.granted);
    release_step();
    wait_request();
    reply_map[RESERVED_NET + 1] = 1;
    reply_map_beat[RESERVED_NET + 1] = net_change_beat(RESERVED_NET + 8, 1, model.granted + 20);
    chain(0, RESERVED_NET + 12, 143, RESERVED_NET + 1, 0, 19, 19, 0);
    grant_now(model.granted + 1);
    wait_reply_phase();
    send_net_change(0, RESERVED_NET + 12, toward(RESERVED_NET + 1), model.granted);
    release_step();
    wait_request();
    ready_percent[0] = 0;
    auto_grant = 1;
    wait_grants(1);
    ticks(30);
    ready_percent[0] = 100;
    wait_request();
    reply_map.delete();
    drain_wheel();
    grant_mode = GRANT_NEXT;
    grant_now(model.granted + 1);
    background(6);

    // far list churn: delays around the window edge, cancels and small steps so that walks meet inserts
    wait_reply_phase();
    for (int s = 0; s < 12; s++) begin
      int count = rnd(1, 4);
      set_fanout(word_stream(RESERVED_NET + 32 + s), RESERVED_NET + 32 + s, count, RESERVED_ARC + 64 + 4 * s);
      for (int i = 0; i < count; i++)
        set_arc(s % 2, RESERVED_ARC + 64 + 4 * s + i, RESERVED_NET + 48 + rnd(0, 15), chance(50), rnd(40, 200),
                rnd(40, 200), rnd(0, 30));
    end
    wait_quiet();
    for (int t = 0; t < 60; t++) begin
      wait_reply_phase();
      if (t % 4 == 0)
        for (int k = 0; k < 4; k++)
          ready_percent[k] = rnd(3, 10) * 10;
      if (stim_room())
        repeat (rnd(2, 10))
          send_net_change(rnd(0, 1), RESERVED_NET + 32 + rnd(0, 11), 1'(rnd(0, 1)), model.granted);
      release_step();
      auto_grant = 1;
      grant_mode = t % 3 == 0 ? GRANT_EXACT : GRANT_NEXT;
      wait_grants(1);
    end
    for (int k = 0; k < 4; k++)
      ready_percent[k] = 100;
    drain_wheel();
    grant_now(model.granted + 1);
    far_walk_beside_buckets();
    give_back_full_bank();
    grant_now(model.granted + 1);
  endtask

  // every bank holds one record in each bucket from G + 1 to G + 63 and seven far records behind them. Each
  // exact grant then walks the far list while the other buckets are full, and the walk may only link its own
  // bucket.
  task automatic far_walk_beside_buckets();
    int saved_mode = grant_mode;
    settle();
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 3; s++)
        set_fanout(0, RESERVED_NET + 16 + 3 * b + s, s == 0 ? 24 : 23, 200 + 70 * b + (s == 0 ? 0 : 1 + 23 * s));
      for (int r = 0; r < 70; r++) begin
        set_arc(r % 2, 200 + 70 * b + r, 4 * (256 + r) + b, 0, r + 1, r + 1, 0);
        send_net_init(r % 2, 4 * (256 + r) + b, 0);
      end
    end
    wait_quiet();
    for (int b = 0; b < 4; b++)
      for (int s = 0; s < 3; s++)
        send_net_change(s % 2, RESERVED_NET + 16 + 3 * b + s, 1, model.granted);
    release_step();
    grant_mode = GRANT_EXACT;
    drain_wheel();
    grant_mode = saved_mode;
  endtask

  // bank 1 holds 127 records, so its last free record sits in an offer slot. An arc that is dropped (row 1) takes
  // that offer and gives the record back while the next arc to the bank waits for it. The record is free again,
  // so the waiting arc must be scheduled and not dropped.
  task automatic give_back_full_bank();
    settle();
    for (int j = 0; j < 8; j++) begin
      set_fanout(0, RESERVED_NET + j, j == 7 ? 15 : 16, 16 * j);
      for (int i = 0; i < 16; i++)
        set_arc(j % 2, 16 * j + i, 4 * (16 * j + i) + 1, 0, 300, 300, 0);
    end
    for (int k = 0; k < 128; k++)
      send_net_init(k % 2, 4 * k + 1, 0);
    wait_quiet();
    for (int j = 0; j < 8; j++)
      send_net_change(j % 2, RESERVED_NET + j, 1, model.granted);
    release_step();
    wait_request();
    if (model.held_count(1) != 127)
      fail($sformatf("fill left %0d records in bank 1", model.held_count(1)));
    for (int trial = 0; trial < 4; trial++) begin
      int dropped = 601 + 4 * (trial % 2) + 16 * trial;
      bit [31:0] due;
      grant_now(model.granted + 1);
      wait_reply_phase();
      set_fanout(trial % 2, RESERVED_NET + 13, 2, 150);
      set_arc(trial % 2, 150, dropped, 0, 5, 5, 0);
      set_arc(trial % 2, 151, dropped + 8, 0, 5, 5, 0);
      chain(trial % 2, RESERVED_NET + 14, 152, dropped, 0, 0, 0, 0);
      send_net_init(0, dropped, 0);
      send_net_init(1, dropped + 8, 0);
      wait_quiet();
      send_net_change(trial % 2, RESERVED_NET + 14, 1, model.granted);
      wait_quiet();
      due = model.granted + 5;
      send_net_change(trial / 2, RESERVED_NET + 13, 1, model.granted);
      release_step();
      wait_request();
      if (model.held_count(1) != 128 || requested != due)
        fail($sformatf("arc behind a given-back record: bank 1 holds %0d, request %0d, expected %0d",
                       model.held_count(1), requested, due));
      grant_now(due);
      wait_reply_phase();
      release_step();
    end
    drain_wheel();
  endtask

  // the give-back case of test=farlist_overflow alone
  task automatic test_give_back();
    boot(12, 1, 1, 32, 0, 3, 50);
    background(4);
    grant_mode = GRANT_NEXT;
    give_back_full_bank();
    grant_now(model.granted + 1);
  endtask

  // configuration packets
  task automatic test_configuration();
    int s = RESERVED_NET + 24;
    int x = RESERVED_NET + 56;
    int race_source = RESERVED_NET + 25;
    int race_target = RESERVED_NET + 57;
    int base_arc = RESERVED_ARC + 220;
    bit [1:0] selects [4] = '{2'd0, 2'd2, 2'd3, 2'd1};
    boot(12, 1, 1, 32, 5, 0, 50);
    background(8);

    // delay select through time base, with a net change right behind it on the same stream
    foreach (selects[k]) begin
      bit [31:0] next;
      settle();
      next = model.granted + 32'(1000 * (k + 1));
      chain(0, s + 1, base_arc + 3, x + 1, 0, 7, 7, 0);
      send_net_change(0, s + 1, toward(x + 1), model.granted);
      send_time_base(0, next, selects[k]);
      set_fanout(0, s, 1, base_arc);
      shadow_target[base_arc] = 11'(x);
      shadow_inertial[base_arc] = 0;
      shadow_delay[base_arc][0] = {16'd0, 16'd4, 16'd3};
      shadow_delay[base_arc][1] = {16'd0, 16'd6, 16'd5};
      shadow_delay[base_arc][2] = {16'd0, 16'd11, 16'd9};
      send_delay(0, base_arc);
      send_net_change(0, s, toward(x), next);
      while (model.granted != next)
        tick();
      ticks(200);
      release_step();
      wait_request();
      case (selects[k])
        2'd0: next = next + (model.pending_value[x] ? 3 : 4);
        2'd1: next = next + (model.pending_value[x] ? 5 : 6);
        default: next = next + (model.pending_value[x] ? 9 : 11);
      endcase
      if (requested != next)
        fail($sformatf("delay select %0d: request %0d, expected %0d", selects[k], requested, next));
    end
    background(6);

    // net init against arcs on the same stream
    settle();
    chain(0, s, base_arc, x, 0, 7, 7, 0);
    send_net_init(0, x, 1);
    send_net_change(0, s, 1, model.granted);
    send_net_change(0, s, 0, model.granted);
    send_net_init(0, x, 0);
    send_net_change(0, s, 1, model.granted);
    release_step();
    wait_request();
    settle();

    // each net change below repeats the value that its net init just set, so the arc is dropped and nothing is held
    for (int k = 0; k < 4; k++) begin
      send_net_init(k % 2, x, 1'(k % 2 == 0));
      send_net_change(k % 2, s, 1'(k % 2 == 0), model.granted);
      wait_quiet();
      release_step();
      wait_request();
      if (requested == request_base + 7)
        fail($sformatf("net init of net %0d to %0d had no effect, its value repeated by an arc was scheduled", x,
                       k % 2 == 0));
      settle();
    end

    // table loads between net changes of one stream, reserved beats and late net changes among them
    for (int k = 0; k < 6; k++) begin
      int stream = k % 2;
      set_arc(stream, base_arc, x, k % 3 == 0, rnd(1, 9), rnd(1, 9), 2);
      push(stream, {3'd6, 61'd0});
      send_net_change(stream, s, toward(x), model.granted);
      set_fanout(stream, s, 2, base_arc + 1);
      set_arc(stream, base_arc + 1, x, 0, rnd(1, 9), rnd(1, 9), 0);
      set_arc(stream, base_arc + 2, x + 1, 0, rnd(0, 9), rnd(0, 9), 0);
      push(stream, {3'd7, 61'd5});
      send_net_change(stream, s, 1'(k % 2), k % 3 == 1 ? model.granted + 3 : model.granted);
      set_fanout(stream, s, 1, base_arc);
      wait_quiet();
    end
    release_step();
    wait_request();
    settle();

    // configuration on one stream against unrelated net changes on the other, beats with gaps
    bubble_percent = 20;
    bubble_inside = 1;
    for (int k = 0; k < 30; k++) begin
      int arc = RESERVED_ARC + rnd(0, 199);
      set_arc(0, arc, RESERVED_NET + rnd(0, 63), chance(50), rnd(0, 30), rnd(0, 30), rnd(0, 6));
      if (k % 5 == 0)
        set_fanout(0, RESERVED_NET + rnd(32, 43), rnd(0, 4), RESERVED_ARC + rnd(0, 190));
      if (k % 7 == 0)
        send_net_init(0, RESERVED_NET + rnd(48, 63), 1'(rnd(0, 1)));
      send_net_change(1, rnd(0, RESERVED_NET - 1), 1'(rnd(0, 1)), model.granted);
      send_net_change(1, rnd(0, RESERVED_NET - 1), 1'(rnd(0, 1)), model.granted);
    end
    for (int k = 0; k < 8; k++)
      send_net_change(0, RESERVED_NET + rnd(32, 43), 1'(rnd(0, 1)), model.granted);
    release_step();
    wait_request();
    bubble_percent = 0;
    bubble_inside = 0;
    settle();

    // a delay load against a lookup of the same arc on the other stream: either order is allowed
    chain(0, race_source, base_arc + 5, race_target, 0, 12, 12, 0);
    send_net_init(0, race_target, 0);
    wait_quiet();
    model.race_arc = base_arc + 5;
    model.race_rise = 16'(12 ^ 20);
    model.race_fall = 16'(12 ^ 20);
    set_arc(0, base_arc + 5, race_target, 0, 20, 20, 0);
    send_net_change(1, race_source, 1, model.granted);
    release_step();
    wait_request();
    if (model.has_ambiguous())
      fail("race case unresolved by the request");
    model.race_arc = -1;
    settle();
    background(8);
  endtask

  // The hang cases below end each form on the rise of ts_req. It must come within HANG_BOUND cycles of the later of
  // the form's first offer and its last step-done handshake, which covers the decisions of 64 net changes or one
  // clear of 128 cycles with room to spare. A slice that misses it is reported and reset, so the next form still
  // runs. A request that does come must also follow the last step-done handshake within gap cycles.
  localparam int HANG_BOUND = 400;
  localparam int CLEAR_CYCLES = 128;

  task automatic expect_request(string name, longint start, int gap, bit [31:0] expected, output bit risen);
    longint seen = req_rise_edge;
    risen = 0;
    while (req_rise_edge == seen) begin
      if (cycle - (done_edge > start ? done_edge : start) > HANG_BOUND) begin
        fail($sformatf("%s: ts_req still low %0d cycles after the first offer or the last step-done beat (ready %0d %0d, valid %0d %0d, beats queued %0d %0d)",
                       name, HANG_BOUND, ing_ready[0], ing_ready[1], ing_valid[0], ing_valid[1], send_q[0].size(),
                       send_q[1].size()));
        apply_reset(12, 0);
        return;
      end
      tick();
    end
    risen = 1;
    $display("%s: ts_req %0d cycles after the last step-done beat, time %0d", name, req_rise_edge - done_edge,
             requested);
    if (req_rise_edge - done_edge > gap)
      fail($sformatf("%s: ts_req rose %0d cycles after the last step-done beat, at most %0d", name,
                     req_rise_edge - done_edge, gap));
    if (requested != expected)
      fail($sformatf("%s: ts_req_time %0d, expected %0d", name, requested, expected));
  endtask

  // lone offer: wheel bank 0 keeps one or two free records while arcs to its pending banks 0 and 4 meet in the lanes
  localparam int LONE_DELAY = 2900;
  localparam int LONE_G = 103;
  localparam int LONE_DROP = 1600;
  localparam int LONE_DUE = 1616;
  localparam int LONE_NET = 1632;
  localparam int LONE_MIX = 1637;
  localparam int LONE_TARGET = 1408;

  // The step-done beats are taken while arcs of the last net changes still wait in the range queue and the lanes,
  // and with a single free record wheel bank 0 decides one of them every two or three cycles.
  localparam int LONE_GAP = 120;

  // even sources reach pending bank 0 and odd ones pending bank 4
  function automatic int lone_target(int j);
    return 8 * (160 + j) + 4 * (j % 2);
  endfunction

  task automatic lone_offer_tables();
    int delays [5] = '{10, 30, 31, 32, 33};
    for (int j = 0; j < 8; j++) begin
      set_fanout(0, RESERVED_NET + j, 16, 16 * j);
      for (int i = 0; i < 16; i++)
        set_arc(j % 2, 16 * j + i, 4 * (16 * j + i), 0, LONE_DELAY, LONE_DELAY, 0);
    end
    for (int j = 0; j < 16; j++) begin
      chain(word_stream(LONE_DROP + j), LONE_DROP + j, RESERVED_ARC + j, lone_target(j), 0, 7 + j, 7 + j, 0);
      chain(word_stream(LONE_DUE + j), LONE_DUE + j, RESERVED_ARC + 16 + j, lone_target(j), 0, 0, 0, 0);
    end
    for (int k = 0; k < 5; k++)
      chain(word_stream(LONE_NET + k), LONE_NET + k, RESERVED_ARC + 32 + k, LONE_TARGET, 0, delays[k], delays[k], 0);
    for (int k = 0; k < 2; k++) begin
      set_fanout(word_stream(LONE_MIX + k), LONE_MIX + k, 5, RESERVED_ARC + 40 + 8 * k);
      for (int i = 0; i < 5; i++)
        set_arc(word_stream(LONE_MIX + k), RESERVED_ARC + 40 + 8 * k + i, i < 3 ? lone_target((i + 1) % 3) : LONE_TARGET,
                0, k == 0 ? 20 + i : 0, k == 0 ? 20 + i : 0, 0);
    end
    wait_quiet();
  endtask

  // Drops on both streams, with sources picked at random and taken back to back. Form 1 repeats the targets'
  // values, form 2 sends zero-delay arcs with random values, and form 3 adds one net of pending bank 0 that takes
  // the last two records and then overflows four times.
  function automatic void lone_offer_stimulus(int form, longint not_before);
    for (int i = 0; i < (form == 3 ? 40 : 64); i++) begin
      int j = rnd(0, 15);
      if (form == 3 && i % 8 == 3 && i < 32)
        push(0, net_change_beat(LONE_NET + 1 + i / 8, 1, model.granted), 1'b1, BEAT_PLAIN, not_before);
      else if (form == 2)
        push(j % 2, net_change_beat(LONE_DUE + j, 1'(rnd(0, 1)), model.granted), 1'b1, BEAT_PLAIN, not_before);
      else
        push(j % 2, net_change_beat(LONE_DROP + j, 0, model.granted), 1'b1, BEAT_PLAIN, not_before);
    end
  endfunction

  // With dealt set, one net change first puts five arcs alone in the lanes, dealt in turn: one to bank 4, two to
  // bank 0, and two to one net of bank 0. The younger of these lands at a lane head behind the first arc to bank 0,
  // while the older one waits behind the arc to bank 4, which needs the lone offer. Form 3 always starts so, after
  // one of the two free records has gone to the same net, and there the older arc takes the last record.
  task automatic lone_offer(int form, bit dealt);
    string name = $sformatf("lone offer %0d", form);
    int records = form == 3 ? 126 : 127;
    int events;
    int dues;
    int statuses;
    int overflows;
    longint start;
    bit risen;
    if (dealt)
      name = {name, " dealt"};
    apply_reset(12, 0);
    set_fanout(0, RESERVED_NET + 7, records - 112, 112);
    wait_quiet();
    for (int j = 0; j < 8; j++)
      send_net_change(j % 2, RESERVED_NET + j, 1, model.granted);
    release_step();
    wait_request();
    if (model.held_count(0) != records || requested != LONE_DELAY)
      fail($sformatf("%s: fill left %0d records in bank 0 and requests %0d", name, model.held_count(0), requested));
    grant_now(LONE_G);
    wait_reply_phase();

    events = model.issued_count;
    dues = model.due_count;
    statuses = status_count;
    overflows = model.overflow_count;
    model.overflow_allowed = form == 3;
    start = cycle;
    if (form == 3)
      send_net_change(0, LONE_NET, 1, model.granted);
    if (dealt)
      push(0, net_change_beat(form == 2 ? LONE_MIX + 1 : LONE_MIX, form == 2, model.granted), 1'b1, BEAT_PLAIN,
           start + 10);
    lone_offer_stimulus(form, dealt ? start + 20 : start);
    release_step();
    expect_request(name, start, LONE_GAP, form == 3 ? LONE_G + 10 : LONE_DELAY, risen);
    model.overflow_allowed = 0;
    if (!risen)
      return;

    case (form)
      1: if (model.issued_count != events || status_count != statuses || model.held_count(0) != 127)
        fail($sformatf("%s: %0d events, %0d status beats, %0d records, expected none, none and 127", name,
                       model.issued_count - events, status_count - statuses, model.held_count(0)));
      2: if (model.due_count == dues || model.issued_count - events != model.due_count - dues ||
             status_count != statuses)
        fail($sformatf("%s: %0d events for %0d due-now decisions, %0d status beats", name,
                       model.issued_count - events, model.due_count - dues, status_count - statuses));
      default: if (model.overflow_count - overflows != 4 || status_count - statuses != 4 ||
                   model.issued_count != events || model.held_count(0) != 128)
        fail($sformatf("%s: %0d overflows, %0d status beats, %0d events, %0d records, expected 4, 4, 0 and 128", name,
                       model.overflow_count - overflows, status_count - statuses, model.issued_count - events,
                       model.held_count(0)));
    endcase
  endtask

  task automatic test_lone_offer();
    boot(12, 1, 0, 24, 10, 2, 60);
    lone_offer_tables();
    for (int form = 1; form <= 3; form++)
      for (int dealt = form == 3; dealt < 2; dealt++)
        lone_offer(form, 1'(dealt));
  endtask

  // step-done against time bases
  localparam int ORDER_SOURCE = RESERVED_NET + 8;
  localparam int ORDER_GAP = 12;

  task automatic open_round(bit [31:0] g);
    release_step();
    wait_request();
    grant_now(g);
    wait_reply_phase();
  endtask

  task automatic wait_ready(int stream, bit level);
    longint start = cycle;
    while (ing_ready[stream] != level) begin
      if (cycle - start > 2000) begin
        fail($sformatf("ingress ready %0d never went %0d", stream, level));
        return;
      end
      tick();
    end
  endtask

  // step-done for the new G right behind a time base on stream 0, then on stream 1 after the clear
  task automatic done_behind_time_base();
    bit [31:0] g;
    bit risen;
    open_round(model.granted + 100);
    g = model.granted + 975;
    send_time_base(0, g, 2'd1);
    send_step_done(0, g);
    wait_ready(1, 0);
    wait_ready(1, 1);
    send_step_done(1, g);
    expect_request("time base A", cycle, ORDER_GAP, g + 32'(LIMIT_SPAN), risen);
  endtask

  // a time base on stream 0 and step-done for its time on stream 1 taken in one cycle, so the time base is older
  task automatic done_beside_time_base();
    bit [31:0] g;
    bit risen;
    longint start;
    int low_run = 0;
    open_round(model.granted + 100);
    g = model.granted + 950;
    start = cycle;
    send_time_base(0, g, 2'd1);
    send_step_done(1, g);

    // the held beat toggles ready for a cycle or two, so the clear is the first long stretch of ready low
    while (low_run < 16) begin
      if (cycle - start > 2000) begin
        fail("time base E: the clear did not start");
        return;
      end
      low_run = ing_ready[0] ? 0 : low_run + 1;
      tick();
    end
    wait_ready(0, 1);
    send_step_done(0, g);
    expect_request("time base E", cycle, ORDER_GAP, g + 32'(LIMIT_SPAN), risen);
  endtask

  // a second time base on stream 1 sent during the first one's clear, and step-done for its time on stream 0 a
  // cycle after the second is taken
  task automatic done_after_waiting_time_base();
    bit [31:0] first;
    bit [31:0] second;
    bit risen;
    longint taken;
    open_round(model.granted + 100);
    first = model.granted + 1000;
    second = first + 555;
    send_time_base(1, first, 2'd1);
    wait_ready(0, 0);
    taken = beat_count[1];
    send_time_base(1, second, 2'd1);
    while (beat_count[1] == taken)
      tick();
    send_step_done(0, second);
    wait_ready(0, 1);
    ticks(200);
    send_step_done(1, second);
    expect_request("time base F", cycle, ORDER_GAP, second + 32'(LIMIT_SPAN), risen);
  endtask

  // 31 zero-delay arcs to wheel bank 2 wait behind a stalled egress 2 while a time base and, spacing cycles after
  // it, step-done for its time follow on the same stream
  task automatic done_behind_waiting_time_base(int spacing);
    int stream = spacing % 2;
    longint start;
    longint taken;
    bit [31:0] g;
    bit risen;
    open_round(model.granted + 100);
    g = model.granted + 1000;
    ready_percent[2] = 0;
    start = cycle;
    taken = beat_count[stream];
    send_net_change(stream, ORDER_SOURCE, toward(1282), model.granted);
    send_time_base(stream, g, 2'd1);
    while (beat_count[stream] < taken + 2)
      tick();
    send_step_done(stream, g, BEAT_DONE, cycle + spacing);
    while (cycle < start + 100)
      tick();
    ready_percent[2] = 100;
    wait_ready(1 - stream, 0);
    wait_ready(1 - stream, 1);
    send_step_done(1 - stream, g);
    expect_request($sformatf("time base B spacing %0d", spacing), cycle, ORDER_GAP, g + 32'(LIMIT_SPAN), risen);
  endtask

  // two time bases on stream 0, the second gap cycles after the first is taken, and step-done for the second on
  // both streams from the first clear on. With in_flight set the first waits for arcs as above.
  task automatic time_base_pair(int gap, bit in_flight);
    longint start = cycle;
    longint taken;
    bit [31:0] first;
    bit [31:0] second;
    bit risen;
    string name;
    open_round(model.granted + 100);
    first = model.granted + 1000;
    second = first + 777;
    taken = beat_count[0];
    if (in_flight) begin
      ready_percent[2] = 0;
      start = cycle;
      send_net_change(0, ORDER_SOURCE, toward(1282), model.granted);
      taken++;
    end
    send_time_base(0, first, 2'd1);
    while (beat_count[0] <= taken)
      tick();
    push(0, {3'd4, 27'd0, 2'd1, second}, 1'b1, BEAT_PLAIN, cycle + gap + 1);
    if (in_flight) begin
      while (cycle < start + 100)
        tick();
      ready_percent[2] = 100;
    end
    wait_ready(1, 0);
    send_step_done(0, second);
    send_step_done(1, second);
    name = $sformatf("time base C gap %0d", gap);
    if (in_flight)
      name = {name, " behind arcs"};
    expect_request(name, cycle, CLEAR_CYCLES + ORDER_GAP, second + 32'(LIMIT_SPAN), risen);
  endtask

  // a second time base on stream 0 and step-done for it on stream 1 wait through the first clear and are taken in
  // one edge as it ends, before the time base reaches the configuration unit
  task automatic time_base_in_clear();
    bit [31:0] first;
    bit [31:0] second;
    bit risen;
    open_round(model.granted + 100);
    first = model.granted + 1000;
    second = first + 777;
    send_time_base(0, first, 2'd1);
    wait_ready(1, 0);
    send_time_base(0, second, 2'd1);
    send_step_done(1, second);
    wait_ready(1, 1);
    ticks(200);
    send_step_done(0, second);
    expect_request("time base D", cycle, ORDER_GAP, second + 32'(LIMIT_SPAN), risen);
  endtask

  // Arcs to wheel bank 2 wait behind a stalled egress 2 until the range queue is full, so the last of five net
  // changes waits at the head of its stream with a time base and step-done behind it. Step-done on the other stream
  // is taken after the time base, while two beats are older and the first is a net change. Once that net change
  // leaves, the time base heads its stream for a cycle before the configuration unit turns busy.
  task automatic time_base_behind_waiting_change(int stream);
    longint start;
    longint taken;
    bit [31:0] g;
    bit risen;
    open_round(model.granted + 100);
    g = model.granted + 1000;
    ready_percent[2] = 0;
    start = cycle;
    taken = beat_count[stream];
    for (int k = 0; k < 5; k++)
      send_net_change(stream, ORDER_SOURCE, toward(1282), model.granted);
    send_time_base(stream, g, 2'd1);
    send_step_done(stream, g);
    while (beat_count[stream] < taken + 6 && cycle < start + 100)
      tick();
    if (beat_count[stream] < taken + 6)
      fail("time base behind a waiting net change: the time base was not taken while the arcs waited");
    send_step_done(1 - stream, g);
    while (cycle < start + 100)
      tick();
    ready_percent[2] = 100;

    // the last step-done beat is taken as the time base leaves, ahead of the decisions of most arcs and the clear
    expect_request($sformatf("time base B behind a waiting net change on stream %0d", stream), cycle, HANG_BOUND,
                   g + 32'(LIMIT_SPAN), risen);
  endtask

  // the case of a step-done beat taken after a time base that waits behind a net change, alone
  task automatic test_step_done_behind_change();
    boot(12, 1, 0, 24, 10, 2, 60);
    set_fanout(0, ORDER_SOURCE, 31, RESERVED_ARC + 64);
    for (int i = 0; i < 31; i++)
      set_arc(i % 2, RESERVED_ARC + 64 + i, 1282 + 4 * i, 0, 0, 0, 0);
    wait_quiet();
    time_base_behind_waiting_change(0);
    time_base_behind_waiting_change(1);
  endtask

  task automatic test_step_done_order();
    boot(12, 1, 0, 24, 10, 2, 60);
    set_fanout(0, ORDER_SOURCE, 31, RESERVED_ARC + 64);
    for (int i = 0; i < 31; i++)
      set_arc(i % 2, RESERVED_ARC + 64 + i, 1282 + 4 * i, 0, 0, 0, 0);
    wait_quiet();
    done_behind_time_base();
    done_beside_time_base();
    for (int spacing = 1; spacing <= 7; spacing++)
      done_behind_waiting_time_base(spacing);
    for (int gap = 0; gap < 4; gap++)
      time_base_pair(gap, 0);
    time_base_pair(4, 1);
    time_base_in_clear();
    done_after_waiting_time_base();
    time_base_behind_waiting_change(0);
    time_base_behind_waiting_change(1);
  endtask

  task automatic traffic_settings();
    reply_percent = 30;
    round_stim_max = 6;
    reply_latency_max = 30;
    late_percent = 2;
    bogus_done_percent = 10;
    grant_mode = GRANT_MIXED;
    stray_percent = 1;
    for (int k = 0; k < 4; k++)
      ready_percent[k] = rnd(5, 10) * 10;
  endtask

  // the slice runs on random beats with checks off, so that the next reset starts from a scrambled state
  task automatic scramble(int cycles);
    rst_n = 1;
    noise = 1;
    ticks(cycles);
  endtask

  function automatic int reset_cycles(bit minimum);
    return minimum ? 8 : rnd(8, 20);
  endfunction

  // a delay load and a net change through the loaded arc on one stream, with a reset asserted in each cycle from
  // the first handshake of the load on. The cut load is sent again, and the arc's event must come at the new delay.
  task automatic reset_across_ingress(bit minimum);
    int source = RESERVED_NET + 4;
    int arc = RESERVED_ARC + 240;
    int target = RESERVED_NET + 36;
    for (int offset = 0; offset < 10; offset++) begin
      int stream = offset % 2;
      int delay = 3 + offset;
      longint start;
      settle();
      chain(stream, source, arc, target, 0, 20, 20, 0);
      send_net_init(stream, target, 0);
      wait_quiet();
      start = beat_count[stream];
      set_arc(stream, arc, target, 0, delay, delay, 0);
      send_net_change(stream, source, 1, model.granted);
      while (beat_count[stream] == start)
        tick();
      ticks(offset);
      apply_reset(reset_cycles(minimum), 1 + offset % 2, 1'b0);
      send_delay(stream, arc);
      send_net_init(stream, target, 0);
      wait_quiet();
      send_net_change(stream, source, 1, model.granted);
      release_step();
      drain_wheel();
    end
    settle();
  endtask

  // a zero-delay event whose egress waits two cycles for ready, with a reset asserted in each cycle from the rise
  // of valid to two cycles after the transfer
  task automatic reset_across_egress(bit minimum);
    int source = first_net();
    int target = model.arc_target[model.fanout_base[source]];
    int k = target % 4;
    for (int offset = 0; offset < 6; offset++) begin
      settle();
      ready_percent[k] = 0;
      send_net_change(offset % 2, source, toward(target), model.granted);
      release_step();
      while (!egr_valid[k])
        tick();
      for (int c = 0; c < offset; c++) begin
        if (c == 2)
          ready_percent[k] = 100;
        tick();
      end
      apply_reset(reset_cycles(minimum), 1 + offset % 2, 1'b0);
      ready_percent[k] = 100;
      release_step();
      closed_loop(2);
    end
  endtask

  // a reset while both streams deliver a burst of net changes
  task automatic reset_in_burst(bit minimum);
    longint start;
    int beats = rnd(10, 60);
    wait_reply_phase();
    start = beat_count[0] + beat_count[1];
    burst_taken = 0;
    burst_offered = 0;
    burst_active = 1;
    while (beat_count[0] + beat_count[1] < start + beats)
      tick();
    apply_reset(reset_cycles(minimum), 1, 1'b0);
    traffic_settings();
    release_step();
    closed_loop(3);
  endtask

  // Resets in traffic, across transfers and from scrambled states. With minimum set every reset lasts exactly the
  // minimum of 8 cycles and the run starts from random beats instead of a reset.
  task automatic test_reset(bit minimum);
    if (minimum)
      scramble(rnd(200, 500));
    boot(minimum ? 8 : 12, 1, 0, 24, 10, 1, 60);
    traffic_settings();
    for (int r = 0; r < 3; r++) begin
      if (r == 0) begin
        bit [31:0] next;
        settle();
        next = model.granted + 32'd500;
        send_time_base(0, next, 2'd0);
        while (model.granted != next)
          tick();
        ticks(200);
        release_step();
      end
      closed_loop(rnd(6, 14));
      ticks(rnd(0, 25));
      apply_reset(reset_cycles(minimum), 1 + r % 2);
      traffic_settings();
      // reset selects the typical delays again
      if (r == 0) begin
        wait_quiet();
        for (int a = 0; a < 512; a++)
          send_delay(a % 2, a);
      end
      release_step();
    end
    closed_loop(4);

    for (int k = 0; k < 4; k++)
      ready_percent[k] = 100;
    grant_mode = GRANT_NEXT;
    reset_across_ingress(minimum);
    reset_across_egress(minimum);
    traffic_settings();
    for (int b = 0; b < 3; b++)
      reset_in_burst(minimum);

    // a scrambled state in mid-run, then traffic again
    if (minimum) begin
      settle();
      scramble(rnd(100, 300));
      apply_reset(8, 2);
      traffic_settings();
      release_step();
    end
    closed_loop(10);
  endtask

  task automatic test_random();
    boot(12, 1, 0, 40, 8, 2, 60);
    for (int chunk = 0; chunk < 8; chunk++) begin
      traffic_settings();
      reply_percent = rnd(0, 60);
      round_stim_max = rnd(0, 10);
      reply_latency_max = rnd(0, 80);
      bubble_percent = rnd(0, 20);
      grant_delay_max = rnd(0, 10);
      closed_loop(15);
      if (chunk % 3 == 2) begin
        bit [31:0] next;
        settle();
        next = model.granted + 32'(rnd(1, 100000));
        send_time_base(chunk % 2, next, 2'd1);
        while (model.granted != next)
          tick();
        ticks(200);
        release_step();
      end
    end
    bubble_percent = 0;
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "configuration": test_configuration();
      "inertial": test_inertial();
      "transport": test_transport();
      "backpressure": test_backpressure();
      "long_wait": test_long_wait();
      "timesync": begin
        test_timesync();
        defaults();
        test_step_done_order();
      end
      "farlist_overflow": begin
        test_farlist_overflow();
        defaults();
        test_lone_offer();
      end
      "reset_mid": test_reset(0);
      "reset_min": test_reset(1);
      "random": test_random();
      "rotation": test_rotation();
      "give_back": test_give_back();
      "lone_offer": test_lone_offer();
      "step_done_order": test_step_done_order();
      "step_done_behind_change": test_step_done_behind_change();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  function automatic void finish();
    drain_model_errors();
    $display("summary %s seed %0d: cycles %0d grants %0d (ignored %0d) net changes %0d arcs %0d", test_name, seed,
             cycle, grants, ignored_grants, model.net_change_count, model.arc_count);
    $display("summary rows 1..6: %0d %0d %0d %0d %0d %0d, due-now %0d, events %0d, markers %0d",
             model.row_count[1], model.row_count[2], model.row_count[3], model.row_count[4], model.row_count[5],
             model.row_count[6], model.due_count, model.issued_count, marker_count);
    $display("summary status %0d (overflow %0d, late %0d), configuration packets %0d, resets %0d, exact limits %0d",
             status_count, model.overflow_count, model.late_count, model.config_count, resets, exact_limit_checks);
    if (round_trips > 0)
      $display("summary round trip from grant to ts_req: %0d cycles mean over %0d steps",
               round_trip_total / round_trips, round_trips);
    if (errors > 0)
      $display("BENCH FAIL (%0d errors)", errors);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  initial begin
    scan_en = 0;
    scan_in = 0;
    ts_gnt = 0;
    ts_gnt_time = 0;
    for (int s = 0; s < 2; s++) begin
      ing_valid[s] = 0;
      ing_data[s] = 0;
    end
    for (int k = 0; k < 4; k++)
      egr_ready[k] = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%d", trace_from));
    void'($urandom(seed));
    side_state = side_state ^ 32'(seed);
    model = new();
    defaults();
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    run_test();
    auto_grant = 0;
    grant_scheduled = 0;
    reply_percent = 0;
    round_stim_max = 0;
    hold_done = 0;
    wait_request();
    drain_model_errors();
    if (model.events_left() != 0)
      model.report_events_left();
    model.report_status_older(model.step + 1);
    finish();
  end

endmodule
