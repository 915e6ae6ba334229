const
  RECORDS: 2;
  BUCKETS: 2;
  QUEUE: 2;
  ARCS: 2;
  LAST_TIME: 3;
  tie_records: false;

type
  slot_t: 0..RECORDS-1;
  link_t: 0..RECORDS;
  bucket_t: 0..BUCKETS-1;
  net_t: scalarset(2);
  stream_t: scalarset(2);
  time_t: 0..LAST_TIME;
  generation_t: 0..3;
  rank_t: 0..RECORDS+QUEUE-1;
  phase_t: enum { issue, answer, request };
  decision_t: enum { drop, cancel, direct, schedule };

  record_t: record
    time: time_t;
    net: net_t;
    generation: generation_t;
    next: link_t;
  end;

  entry_t: record
    due: boolean;
    net: net_t;
    time: time_t;
    slot: slot_t;
    generation: generation_t;
    rank: rank_t;
  end;

  arc_t: record
    valid: boolean;
    net: net_t;
    decision: decision_t;
    time: time_t;
    target: link_t;
  end;

  event_t: record
    net: net_t;
    time: time_t;
    rank: rank_t;
    cancelled: boolean;
  end;

var
  granted: time_t;
  records: array[slot_t] of record_t;
  generation: array[slot_t] of generation_t;
  free: array[slot_t] of boolean;
  heads: array[bucket_t] of link_t;
  far_head: link_t;
  far_minimum: time_t;
  walking: boolean;
  cursor: link_t;
  queue: array[0..QUEUE-1] of entry_t;
  queued: 0..QUEUE;
  in_flight: 0..ARCS;
  decided: arc_t;
  overflow: boolean;
  phase: phase_t;
  issued: boolean;
  owed: array[stream_t] of boolean;
  done: array[stream_t] of boolean;
  request_time: time_t;
  events: array[slot_t] of event_t;

-- bank state seen by the control logic

function bucket_of(time: time_t): bucket_t;
begin
  return time % BUCKETS;
end;

function bucket_time(bucket: bucket_t): time_t;
begin
  return granted + (bucket + BUCKETS - granted % BUCKETS) % BUCKETS;
end;

function holds_due(): boolean;
begin
  return heads[bucket_of(granted)] != RECORDS | walking |
         (far_head != RECORDS & far_minimum <= granted);
end;

function earliest(): time_t;
var time: time_t;
begin
  time := LAST_TIME;
  for b: bucket_t do
    if heads[b] != RECORDS & bucket_time(b) < time then
      time := bucket_time(b);
    end;
  end;
  if far_head != RECORDS & far_minimum < time then
    time := far_minimum;
  end;
  return time;
end;

function free_slot(): link_t;
begin
  for s: slot_t do
    if free[s] then
      return s;
    end;
  end;
  return RECORDS;
end;

-- held events, in decision order by rank

function held(): 0..RECORDS+QUEUE;
var count: 0..RECORDS+QUEUE;
begin
  count := 0;
  for s: slot_t do
    if !free[s] then
      count := count + 1;
    end;
  end;
  for q: 0..QUEUE-1 do
    if q < queued & queue[q].due then
      count := count + 1;
    end;
  end;
  return count;
end;

function live(s: slot_t): boolean;
begin
  return !free[s] & !events[s].cancelled;
end;

function held_due(): boolean;
begin
  return (exists s: slot_t do live(s) & events[s].time <= granted endexists) |
         (exists q: 0..QUEUE-1 do q < queued & queue[q].due endexists);
end;

function behind(net: net_t; time: time_t; rank: rank_t): boolean;
begin
  return (exists s: slot_t do
            live(s) & events[s].net = net &
            (events[s].time < time | (events[s].time = time & events[s].rank < rank))
          endexists) |
         (exists q: 0..QUEUE-1 do
            q < queued & queue[q].due & queue[q].net = net &
            (queue[q].time < time | (queue[q].time = time & queue[q].rank < rank))
          endexists);
end;

procedure retire(rank: rank_t);
begin
  for s: slot_t do
    if !free[s] & events[s].rank > rank then
      events[s].rank := events[s].rank - 1;
    end;
  end;
  for q: 0..QUEUE-1 do
    if q < queued & queue[q].due & queue[q].rank > rank then
      queue[q].rank := queue[q].rank - 1;
    end;
  end;
end;

procedure send(net: net_t; time: time_t; rank: rank_t);
begin
  assert "order" time = granted & !behind(net, time, rank);
  issued := true;
  retire(rank);
end;

procedure pop();
begin
  for q := 0 to QUEUE-2 do
    queue[q] := queue[q+1];
  end;
  undefine queue[QUEUE-1];
  queued := queued - 1;
end;

procedure link(s: slot_t);
var bucket: bucket_t;
begin
  if records[s].time <= granted + BUCKETS - 1 then
    bucket := bucket_of(records[s].time);
    records[s].next := heads[bucket];
    heads[bucket] := s;
  else
    if far_head = RECORDS then
      far_minimum := records[s].time;
    elsif records[s].time < far_minimum then
      far_minimum := records[s].time;
    end;
    records[s].next := far_head;
    far_head := s;
  end;
end;

-- places of a record slot

function on_chain(head: link_t; s: slot_t): 0..RECORDS+1;
var
  count: 0..RECORDS+1;
  at: link_t;
begin
  count := 0;
  at := head;
  for step := 0 to RECORDS do
    if at != RECORDS then
      if at = s then
        count := count + 1;
      end;
      at := records[at].next;
    end;
  end;
  return count;
end;

function places(s: slot_t): 0..3*RECORDS+QUEUE+4;
var count: 0..3*RECORDS+QUEUE+4;
begin
  count := on_chain(far_head, s);
  if walking then
    count := count + on_chain(cursor, s);
  end;
  for b: bucket_t do
    count := count + on_chain(heads[b], s);
  end;
  for q: 0..QUEUE-1 do
    if q < queued & !queue[q].due & queue[q].slot = s then
      count := count + 1;
    end;
  end;
  if free[s] then
    count := count + 1;
  end;
  return count;
end;

startstate "reset"
begin
  granted := 0;
  undefine records;
  undefine events;
  for s: slot_t do
    generation[s] := 0;
    free[s] := true;
  end;
  for b: bucket_t do
    heads[b] := RECORDS;
  end;
  far_head := RECORDS;
  undefine far_minimum;
  walking := false;
  cursor := RECORDS;
  undefine queue;
  queued := 0;
  in_flight := 0;
  undefine decided;
  decided.valid := false;
  overflow := false;
  phase := answer;
  issued := false;
  for t: stream_t do
    owed[t] := true;
    done[t] := false;
  end;
  undefine request_time;
end;

-- cluster

function idle(): boolean;
begin
  return in_flight = 0 & !decided.valid;
end;

ruleset t: stream_t do
  rule "net change"
    phase != request & !done[t] & in_flight + (decided.valid ? 1 : 0) < ARCS
  ==>
  begin
    in_flight := in_flight + 1;
  end;

  rule "step done"
    owed[t]
  ==>
  begin
    owed[t] := false;
    done[t] := true;
  end;
end;

-- decided arcs, target is the pending record that the decision cancels

ruleset net: net_t; decision: decision_t; time: time_t; target: link_t do
  rule "decide"
    in_flight > 0 & !decided.valid &
    (decision != drop | (time = 0 & target = RECORDS)) &
    (decision != cancel | (time = 0 & target != RECORDS)) &
    (decision != direct | time = granted) &
    (decision != schedule | time > granted) &
    (target = RECORDS | (live(target) & events[target].net = net & events[target].time > granted)) &
    (decision != schedule | tie_records |
     !exists s: slot_t do s != target & live(s) & events[s].net = net & events[s].time = time endexists)
  ==>
  begin
    in_flight := in_flight - 1;
    decided.valid := true;
    decided.net := net;
    decided.decision := decision;
    decided.time := time;
    decided.target := target;
  end;
end;

-- a decision that needs a record waits while the bank holds an event at or before G

rule "apply"
  decided.valid &
  (decided.decision = drop | decided.decision = cancel | queued < QUEUE) &
  (decided.decision != schedule | free_slot() != RECORDS | (!holds_due() & !overflow))
==>
var s: link_t;
begin
  s := free_slot();
  if decided.decision = schedule & s = RECORDS then
    overflow := true;
  else
    if decided.target != RECORDS then
      generation[decided.target] := (generation[decided.target] + 1) % 4;
      events[decided.target].cancelled := true;
    end;
    if decided.decision = direct then
      queue[queued].due := true;
      queue[queued].net := decided.net;
      queue[queued].time := decided.time;
      queue[queued].rank := held();
      queued := queued + 1;
    elsif decided.decision = schedule then
      events[s].net := decided.net;
      events[s].time := decided.time;
      events[s].rank := held();
      events[s].cancelled := false;
      free[s] := false;
      queue[queued].due := false;
      queue[queued].net := decided.net;
      queue[queued].time := decided.time;
      queue[queued].slot := s;
      queue[queued].generation := generation[s];
      queued := queued + 1;
    end;
  end;
  undefine decided;
  decided.valid := false;
end;

-- insert queue head

rule "link"
  queued > 0 & !queue[0].due
==>
var s: slot_t;
begin
  s := queue[0].slot;
  records[s].time := queue[0].time;
  records[s].net := queue[0].net;
  records[s].generation := queue[0].generation;
  link(s);
  pop();
end;

rule "direct"
  queued > 0 & queue[0].due & !holds_due()
==>
begin
  send(queue[0].net, queue[0].time, queue[0].rank);
  pop();
end;

-- dequeue bucket G

rule "dequeue"
  heads[bucket_of(granted)] != RECORDS
==>
var s: slot_t;
begin
  s := heads[bucket_of(granted)];
  heads[bucket_of(granted)] := records[s].next;
  if records[s].generation != generation[s] then
    assert "data" events[s].cancelled;
    retire(events[s].rank);
  else
    assert "data" !events[s].cancelled;
    send(records[s].net, records[s].time, events[s].rank);
  end;
  free[s] := true;
  undefine records[s];
  undefine events[s];
end;

-- far list walk

rule "walk start"
  !walking & far_head != RECORDS & far_minimum <= granted + BUCKETS - 1
==>
begin
  walking := true;
  cursor := far_head;
  far_head := RECORDS;
  undefine far_minimum;
end;

rule "walk step"
  walking
==>
var s: slot_t;
begin
  s := cursor;
  cursor := records[s].next;
  link(s);
  if cursor = RECORDS then
    walking := false;
  end;
end;

-- rounds and time

rule "marker"
  phase = issue & !holds_due() & queued = 0 & idle()
==>
begin
  assert "order" !held_due();
  phase := answer;
  issued := false;
  for t: stream_t do
    owed[t] := true;
    done[t] := false;
  end;
end;

rule "round"
  phase = answer & issued & idle() & forall t: stream_t do done[t] endforall
==>
begin
  phase := issue;
end;

rule "request"
  phase = answer & !issued & idle() & forall t: stream_t do done[t] endforall &
  !holds_due() & queued = 0 & earliest() > granted
==>
begin
  assert "order" !held_due();
  phase := request;
  request_time := earliest();
end;

ruleset time: time_t do
  rule "grant"
    phase = request & time > granted
  ==>
  begin
    if time < request_time then
      granted := time;
    else
      granted := request_time;
    end;
    undefine request_time;
    phase := issue;
    for t: stream_t do
      done[t] := false;
    end;
    assert "order" forall s: slot_t do free[s] | events[s].time >= granted endforall;
  end;
end;

rule "status"
  overflow
==>
begin
  overflow := false;
end;

rule "finished"
  phase = answer & !issued & idle() & forall t: stream_t do done[t] endforall &
  granted = LAST_TIME & queued = 0 & !overflow & forall s: slot_t do free[s] endforall
==>
begin
end;

invariant "ownership"
  forall s: slot_t do
    places(s) = 1 & (free[s] = isundefined(events[s].net))
  endforall;
