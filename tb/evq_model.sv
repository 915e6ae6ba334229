package evq_model_pkg;

  localparam int NETS = 2048;
  localparam int ARCS = 2048;
  localparam int RECORDS = 128;
  localparam int STREAMS = 4;
  localparam longint LIMIT_SPAN = 64'd131072;

  typedef struct packed {
    bit [2:0] code;
    bit [10:0] net;
    bit value;
    bit [31:0] time_value;
    bit [63:0] cycle;
    bit [31:0] step;
  } status_t;

  typedef struct packed {
    bit value;
    bit [31:0] time_value;
    bit [63:0] cycle;
  } due_t;

  class record_c;
    bit [10:0] net;
    bit value;
    bit [31:0] time_value;
    bit live;
    // a record whose arc raced a delay load on the other stream carries both possible times
    bit ambiguous;
    bit [31:0] other_time;
  endclass

  class evq_model;

    // tables as loaded
    bit [4:0] fanout_count[NETS];
    bit [10:0] fanout_base[NETS];
    bit [15:0] arc_rise[ARCS];
    bit [15:0] arc_fall[ARCS];
    bit [15:0] arc_reject[ARCS];
    bit [10:0] arc_target[ARCS];
    bit arc_inertial[ARCS];
    bit [1:0] delay_select;

    bit [31:0] granted;
    int step;

    // pending state, full-width time
    bit pending_valid[NETS];
    bit pending_value[NETS];
    bit [31:0] pending_time[NETS];
    record_c pending_record[NETS];

    // records held per wheel bank, live or cancelled
    record_c wheel[STREAMS][$];

    // expected egress of the current step
    bit record_expect[NETS][$];
    due_t due_expect[NETS][$];
    int records_left[STREAMS];
    int due_left[STREAMS];
    status_t status_expect[STREAMS][$];

    // packet assembly per ingress stream
    bit [63:0] header[2];
    int data_left[2];
    int data_count[2];
    bit [63:0] data_beat[2][3];

    // race of a delay load against a lookup on the other stream, the fields hold old xor new delay
    int race_arc;
    bit [15:0] race_rise;
    bit [15:0] race_fall;

    // statistics
    int row_count[7];
    int overflow_count;
    int late_count;
    int arc_count;
    int net_change_count;
    int due_count;
    int issued_count;
    int config_count;
    int ambiguous_count;

    bit overflow_allowed;
    string error_q[$];

    function new();
      for (int n = 0; n < NETS; n++) begin
        fanout_count[n] = 0;
        fanout_base[n] = 0;
      end
      for (int a = 0; a < ARCS; a++) begin
        arc_rise[a] = 0;
        arc_fall[a] = 0;
        arc_reject[a] = 0;
        arc_target[a] = 0;
        arc_inertial[a] = 0;
      end
      race_arc = -1;
      race_rise = 0;
      race_fall = 0;
      overflow_allowed = 0;
      step = 0;
      for (int r = 0; r < 7; r++)
        row_count[r] = 0;
      overflow_count = 0;
      late_count = 0;
      arc_count = 0;
      net_change_count = 0;
      due_count = 0;
      issued_count = 0;
      config_count = 0;
      ambiguous_count = 0;
      reset();
    endfunction

    function void error(string text);
      error_q.push_back(text);
    endfunction

    // reset keeps the tables
    function void reset();
      granted = 0;
      delay_select = 2'd1;
      step++;
      for (int n = 0; n < NETS; n++) begin
        pending_valid[n] = 0;
        pending_value[n] = 0;
        pending_time[n] = 0;
        pending_record[n] = null;
        record_expect[n].delete();
        due_expect[n].delete();
      end
      for (int b = 0; b < STREAMS; b++) begin
        wheel[b].delete();
        records_left[b] = 0;
        due_left[b] = 0;
        status_expect[b].delete();
      end
      for (int s = 0; s < 2; s++) begin
        data_left[s] = 0;
        data_count[s] = 0;
      end
    endfunction

    function int held_count(int bank);
      return wheel[bank].size();
    endfunction

    function bit earliest_held(output bit [31:0] earliest);
      bit found = 0;
      earliest = '1;
      for (int b = 0; b < STREAMS; b++)
        foreach (wheel[b][i])
          if (!found || wheel[b][i].time_value < earliest) begin
            earliest = wheel[b][i].time_value;
            found = 1;
          end
      return found;
    endfunction

    function bit has_ambiguous();
      for (int b = 0; b < STREAMS; b++)
        foreach (wheel[b][i])
          if (wheel[b][i].ambiguous)
            return 1;
      return 0;
    endfunction

    // the observed request picks one time for every ambiguous record
    function void resolve(bit [31:0] requested);
      for (int b = 0; b < STREAMS; b++)
        foreach (wheel[b][i]) begin
          record_c r = wheel[b][i];
          if (r.ambiguous) begin
            if (r.other_time == requested && r.time_value != requested) begin
              if (pending_record[r.net] == r)
                pending_time[r.net] = r.other_time;
              r.time_value = r.other_time;
            end
            if (r.other_time == requested || r.time_value == requested)
              r.ambiguous = 0;
          end
        end
    endfunction

    // request the slice may send: candidates for the limit come from the bench
    function bit [31:0] earliest_or(bit [31:0] limit);
      bit [31:0] earliest;
      if (earliest_held(earliest) && earliest < limit)
        return earliest;
      return limit;
    endfunction

    // grant: the records of the new time become expected egress and leave the wheel
    function void advance(bit [31:0] new_time);
      granted = new_time;
      step++;
      for (int b = 0; b < STREAMS; b++) begin
        record_c keep[$];
        foreach (wheel[b][i]) begin
          record_c r = wheel[b][i];
          if (r.ambiguous && (r.time_value <= granted || r.other_time <= granted))
            error($sformatf("grant to %0d with an unresolved record of net %0d", granted, r.net));
          if (r.time_value < granted)
            error($sformatf("grant to %0d passes a held record of net %0d at %0d", granted, r.net, r.time_value));
          if (r.time_value <= granted) begin
            if (r.live) begin
              record_expect[r.net].push_back(r.value);
              records_left[b]++;
            end
          end
          else
            keep.push_back(r);
        end
        wheel[b] = keep;
      end
    endfunction

    function void expect_status(bit [2:0] code, bit [10:0] net, bit value, bit [31:0] time_value, longint cycle);
      status_t s;
      s.code = code;
      s.net = net;
      s.value = value;
      s.time_value = time_value;
      s.cycle = cycle;
      s.step = step;
      status_expect[net[1:0]].push_back(s);
    endfunction

    function void due_now(bit [10:0] net, bit value, longint cycle);
      due_t d;
      d.value = value;
      d.time_value = granted;
      d.cycle = cycle;
      due_expect[net].push_back(d);
      due_left[net[1:0]]++;
      due_count++;
    endfunction

    function record_c new_record(bit [10:0] net, bit value, bit [31:0] time_value);
      record_c r = new;
      r.net = net;
      r.value = value;
      r.time_value = time_value;
      r.live = 1;
      r.ambiguous = 0;
      wheel[net[1:0]].push_back(r);
      return r;
    endfunction

    // one arc against the pending entry of its target, rows 1 to 6
    function void decide(int arc, bit value, longint cycle);
      bit [10:0] net = arc_target[arc];
      bit [31:0] delay = value ? arc_rise[arc] : arc_fall[arc];
      bit [31:0] event_time = granted + delay;
      bit [31:0] other_time = event_time;
      bit live = pending_valid[net] && pending_time[net] > granted;
      bit [31:0] pending = pending_time[net];
      longint difference = longint'(event_time) - longint'(pending);
      bit needs_record = 0;
      int row;

      if (arc == race_arc)
        other_time = granted + (value ? arc_rise[arc] ^ race_rise : arc_fall[arc] ^ race_fall);

      arc_count++;
      if (value == pending_value[net])
        row = 1;
      else if (!live && event_time == granted)
        row = 2;
      else if (!live)
        row = 3;
      else if (arc_inertial[arc] && difference < longint'(arc_reject[arc]))
        row = 4;
      else if (event_time <= pending)
        row = 5;
      else
        row = 6;

      if (other_time != event_time && row != 3)
        error($sformatf("race arc %0d decided by row %0d, the bench expects row 3", arc, row));

      needs_record = (row == 3) || (row == 6) || (row == 5 && event_time != granted);
      if (needs_record && wheel[net[1:0]].size() >= RECORDS) begin
        if (!overflow_allowed)
          error($sformatf("stimulus fills wheel bank %0d outside the overflow test", net[1:0]));
        overflow_count++;
        expect_status(3'd1, net, value, event_time, cycle);
        return;
      end

      row_count[row]++;
      case (row)
        1: ;
        2: begin
          due_now(net, value, cycle);
          pending_valid[net] = 0;
          pending_value[net] = value;
        end
        4: begin
          pending_record[net].live = 0;
          pending_valid[net] = 0;
          pending_value[net] = value;
        end
        default: begin
          if (row == 5)
            pending_record[net].live = 0;
          if (event_time == granted) begin
            due_now(net, value, cycle);
            pending_valid[net] = 0;
            pending_value[net] = value;
          end
          else begin
            record_c r = new_record(net, value, event_time);
            if (other_time != event_time) begin
              r.ambiguous = 1;
              r.other_time = other_time;
              ambiguous_count++;
            end
            pending_valid[net] = 1;
            pending_value[net] = value;
            pending_time[net] = event_time;
            pending_record[net] = r;
          end
        end
      endcase
    endfunction

    function void net_change(bit [10:0] net, bit value, bit [31:0] time_value, longint cycle);
      net_change_count++;
      if (time_value != granted) begin
        late_count++;
        expect_status(3'd2, net, value, time_value, cycle);
      end
      for (int i = 0; i < fanout_count[net]; i++)
        decide((fanout_base[net] + i) % ARCS, value, cycle);
    endfunction

    // due-now events decided ahead of a time base are still sent with the old G and stay expected
    function void time_base(bit [31:0] time_value, bit [1:0] select);
      for (int n = 0; n < NETS; n++) begin
        if (record_expect[n].size() != 0)
          error($sformatf("time base taken with records of net %0d outstanding", n));
        pending_valid[n] = 0;
      end
      for (int b = 0; b < STREAMS; b++)
        wheel[b].delete();
      granted = time_value;
      delay_select = select;
      step++;
    endfunction

    // beats in ingress order, stream 0 first within a cycle
    function void ingest(int stream, bit [63:0] beat, longint cycle);
      if (data_left[stream] > 0) begin
        data_beat[stream][data_count[stream]] = beat;
        data_count[stream]++;
        data_left[stream]--;
        if (data_left[stream] == 0)
          apply(stream);
        return;
      end
      header[stream] = beat;
      data_count[stream] = 0;
      case (beat[63:61])
        3'd0: net_change(beat[60:50], beat[49], beat[31:0], cycle);
        3'd1: data_left[stream] = 1;
        3'd2: data_left[stream] = 3;
        3'd3: begin
          config_count++;
          pending_valid[beat[60:50]] = 0;
          pending_value[beat[60:50]] = beat[49];
        end
        3'd4: begin
          config_count++;
          time_base(beat[31:0], beat[33:32]);
        end
        default: ;
      endcase
    endfunction

    function void apply(int stream);
      bit [63:0] h = header[stream];
      config_count++;
      if (h[63:61] == 3'd1) begin
        for (int k = 0; k < 4; k++) begin
          bit [15:0] entry = data_beat[stream][0][16*k +: 16];
          fanout_count[{h[8:0], k[1:0]}] = entry[15:11];
          fanout_base[{h[8:0], k[1:0]}] = entry[10:0];
        end
      end
      else begin
        int pick = delay_select == 2'd0 ? 0 : delay_select == 2'd1 ? 1 : 2;
        bit [63:0] w = data_beat[stream][pick];
        arc_rise[h[10:0]] = w[15:0];
        arc_fall[h[10:0]] = w[31:16];
        arc_reject[h[10:0]] = w[47:32];
        arc_target[h[10:0]] = h[60:50];
        arc_inertial[h[10:0]] = h[49];
      end
    endfunction

    // egress scoreboard
    function void check_event(int stream, bit [63:0] beat);
      bit [10:0] net = beat[60:50];
      bit value = beat[49];
      int found = -1;
      issued_count++;
      if (beat[48:32] != 0)
        error($sformatf("stream %0d event beat %h has unnamed bits set", stream, beat));
      if (net[1:0] != stream[1:0]) begin
        error($sformatf("event of net %0d on stream %0d", net, stream));
        return;
      end
      foreach (record_expect[net][i])
        if (record_expect[net][i] == value && found < 0)
          found = i;
      if (found >= 0) begin
        if (beat[31:0] != granted)
          error($sformatf("event of net %0d value %0d at time %0d, granted time %0d", net, value, beat[31:0], granted));
        record_expect[net].delete(found);
        records_left[stream]--;
        return;
      end
      if (record_expect[net].size() != 0) begin
        error($sformatf("event of net %0d value %0d ahead of its record of value %0d at %0d",
                        net, value, record_expect[net][0], granted));
        return;
      end
      if (due_expect[net].size() != 0 && due_expect[net][0].value == value) begin
        if (beat[31:0] != due_expect[net][0].time_value)
          error($sformatf("event of net %0d value %0d at time %0d, decided at %0d", net, value, beat[31:0],
                          due_expect[net][0].time_value));
        void'(due_expect[net].pop_front());
        due_left[stream]--;
        return;
      end
      error($sformatf("unexpected event net %0d value %0d time %0d on stream %0d", net, value, beat[31:0], stream));
    endfunction

    function void check_status(int stream, bit [63:0] beat);
      bit [10:0] net = beat[60:50];
      int found = -1;
      if (beat[48] != 0 || beat[44:32] != 0)
        error($sformatf("stream %0d status beat %h has unnamed bits set", stream, beat));
      foreach (status_expect[stream][i]) begin
        status_t s = status_expect[stream][i];
        if (found < 0 && s.code == beat[47:45] && s.net == net && s.value == beat[49] && s.time_value == beat[31:0])
          found = i;
      end
      if (found >= 0)
        status_expect[stream].delete(found);
      else
        error($sformatf("unexpected status beat code %0d net %0d value %0d time %0d on stream %0d",
                        beat[47:45], net, beat[49], beat[31:0], stream));
    endfunction

    // a marker may not pass a record of its round, nor a due-now event that was decided well before it
    function void check_marker(int stream, longint shown, int slack);
      if (records_left[stream] != 0)
        error($sformatf("marker on stream %0d while %0d records at %0d are outstanding", stream,
                        records_left[stream], granted));
      if (due_left[stream] != 0)
        for (int n = stream; n < NETS; n += 4)
          foreach (due_expect[n][i])
            if (due_expect[n][i].cycle + slack <= shown)
              error($sformatf("marker on stream %0d passes the due-now event of net %0d value %0d taken at cycle %0d",
                              stream, n, due_expect[n][i].value, due_expect[n][i].cycle));
    endfunction

    function int events_left();
      int total = 0;
      for (int b = 0; b < STREAMS; b++)
        total += records_left[b] + due_left[b];
      return total;
    endfunction

    function void report_events_left();
      for (int n = 0; n < NETS; n++) begin
        foreach (record_expect[n][i])
          error($sformatf("record event net %0d value %0d at %0d never issued", n, record_expect[n][i], granted));
        foreach (due_expect[n][i])
          error($sformatf("due-now event net %0d value %0d at %0d never issued", n, due_expect[n][i].value, granted));
        record_expect[n].delete();
        due_expect[n].delete();
      end
      for (int b = 0; b < STREAMS; b++) begin
        records_left[b] = 0;
        due_left[b] = 0;
      end
    endfunction

    function void report_status_older(int before_step);
      for (int b = 0; b < STREAMS; b++) begin
        status_t keep[$];
        foreach (status_expect[b][i])
          if (int'(status_expect[b][i].step) < before_step)
            error($sformatf("status code %0d net %0d value %0d time %0d never sent", status_expect[b][i].code,
                            status_expect[b][i].net, status_expect[b][i].value, status_expect[b][i].time_value));
          else
            keep.push_back(status_expect[b][i]);
        status_expect[b] = keep;
      end
    endfunction

    function int status_left();
      int total = 0;
      for (int b = 0; b < STREAMS; b++)
        total += status_expect[b].size();
      return total;
    endfunction

  endclass

endpackage
