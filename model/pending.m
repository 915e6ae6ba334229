const
  ARCS: 4;
  NETS: 2;
  LANES: 2;
  DEPTH: 2;
  NOW: 0;
  LAST_TIME: 3;
  LAST_LIMIT: 2;
  write_register: false;

type
  net_t: scalarset(NETS);
  lane_t: scalarset(LANES);
  age_t: 1..ARCS;
  owner_t: 0..ARCS;
  time_t: 0..LAST_TIME;
  value_t: scalarset(2);
  mode_t: 0..LAST_LIMIT+1;
  difference_t: -LAST_TIME..LAST_TIME;

  entry_t: record
    valid: boolean;
    value: value_t;
    time: time_t;
    owner: owner_t;
  end;
  word_t: array[net_t] of entry_t;

  target_t: record
    elsewhere: boolean;
    net: net_t;
  end;

  arc_t: record
    age: age_t;
    target: target_t;
  end;

  queue_t: record
    count: 0..DEPTH;
    slot: array[0..DEPTH-1] of arc_t;
  end;

  stage_t: enum { empty, decision, scrub };

  read_t: record
    kind: stage_t;
    age: age_t;
    net: net_t;
    word: word_t;
  end;

  result_t: record
    kind: stage_t;
    net: net_t;
    write: boolean;
    word: word_t;
  end;

var
  pending: word_t;
  reference: word_t;
  lanes: array[lane_t] of queue_t;
  read: read_t;
  last: result_t;
  previous: result_t;
  next_age: 1..ARCS+1;
  arrived: array[lane_t] of boolean;
  undecided: array[age_t] of target_t;

-- entry helpers

function live(entry: entry_t): boolean;
begin
  return entry.valid & entry.time > NOW;
end;

function equal(a: entry_t; b: entry_t): boolean;
begin
  if a.valid != b.valid | a.value != b.value then
    return false;
  end;
  if a.valid then
    return a.time = b.time & a.owner = b.owner;
  end;
  return true;
end;

function settled(value: value_t): entry_t;
var entry: entry_t;
begin
  undefine entry;
  entry.valid := false;
  entry.value := value;
  return entry;
end;

function scheduled(value: value_t; time: time_t; owner: owner_t): entry_t;
var entry: entry_t;
begin
  entry.valid := true;
  entry.value := value;
  entry.time := time;
  entry.owner := owner;
  return entry;
end;

function scrubbed(entry: entry_t): entry_t;
begin
  if entry.valid & entry.time <= NOW then
    return settled(entry.value);
  end;
  return entry;
end;

-- decision table rows 1 to 6, mode 0 is transport and mode m > 0 inertial with limit m - 1

function decide(entry: entry_t; age: age_t; value: value_t; time: time_t; mode: mode_t): entry_t;
var difference: difference_t;
begin
  if value = entry.value then
    return entry;
  end;
  if !live(entry) then
    if time = NOW then
      return settled(value);
    end;
    return scheduled(value, time, age);
  end;
  difference := time - entry.time;
  if mode > 0 & difference < mode - 1 then
    return settled(value);
  end;
  if time <= entry.time then
    if time = NOW then
      return settled(value);
    end;
    return scheduled(value, time, age);
  end;
  return scheduled(value, time, age);
end;

-- forwarding from the two registered decisions

function names(result: result_t; net: net_t): boolean;
begin
  return result.kind = scrub | (result.kind = decision & result.net = net);
end;

function forwarded(net: net_t): entry_t;
begin
  if names(last, net) then
    return last.word[net];
  end;
  if names(previous, net) then
    return previous.word[net];
  end;
  return read.word[net];
end;

-- grant rule, an arc elsewhere targets one net of another bank

function same(a: target_t; b: target_t): boolean;
begin
  if a.elsewhere | b.elsewhere then
    return a.elsewhere = b.elsewhere;
  end;
  return a.net = b.net;
end;

function waiting_older(arc: arc_t): boolean;
begin
  return exists l: lane_t do
           exists s: 0..DEPTH-1 do
             s < lanes[l].count & same(lanes[l].slot[s].target, arc.target) & lanes[l].slot[s].age < arc.age
           endexists
         endexists;
end;

function eligible(l: lane_t; elsewhere: boolean): boolean;
begin
  return lanes[l].count > 0 & lanes[l].slot[0].target.elsewhere = elsewhere &
         !waiting_older(lanes[l].slot[0]);
end;

function granted(l: lane_t; elsewhere: boolean): boolean;
begin
  return eligible(l, elsewhere) &
         forall other: lane_t do
           other = l | !eligible(other, elsewhere) | lanes[l].slot[0].age < lanes[other].slot[0].age
         endforall;
end;

function busy(): boolean;
begin
  return read.kind = decision | last.kind = decision | previous.kind = decision;
end;

function finished(): boolean;
begin
  return next_age > ARCS & !busy() & forall l: lane_t do lanes[l].count = 0 endforall;
end;

procedure push(l: lane_t; target: target_t);
begin
  lanes[l].slot[lanes[l].count].age := next_age;
  lanes[l].slot[lanes[l].count].target := target;
  lanes[l].count := lanes[l].count + 1;
  undecided[next_age] := target;
  next_age := next_age + 1;
end;

procedure pop(l: lane_t);
begin
  for s := 0 to DEPTH-2 do
    lanes[l].slot[s] := lanes[l].slot[s+1];
  end;
  undefine lanes[l].slot[DEPTH-1];
  lanes[l].count := lanes[l].count - 1;
end;

-- start from any pair of entries, stale ones included
-- kind 0 is not valid, kind 1 + t is valid at time t

ruleset first_kind: 0..LAST_TIME+1; first_value: value_t;
        second_kind: 0..LAST_TIME+1; second_value: value_t do
  startstate "entries"
  var
    kind: 0..LAST_TIME+1;
    value: value_t;
    done: boolean;
  begin
    done := false;
    for n: net_t do
      if done then
        kind := second_kind;
        value := second_value;
      else
        kind := first_kind;
        value := first_value;
      end;
      done := true;
      if kind = 0 then
        pending[n] := settled(value);
      else
        pending[n] := scheduled(value, kind - 1, 0);
      end;
    end;
    reference := pending;
    undefine lanes;
    for l: lane_t do
      lanes[l].count := 0;
    end;
    undefine read;
    read.kind := empty;
    undefine last;
    last.kind := empty;
    undefine previous;
    previous.kind := empty;
    next_age := 1;
    undefine undecided;
    for l: lane_t do
      arrived[l] := false;
    end;
  end;
end;

-- arcs reach the lane queues in age order, at most one a lane a cycle

ruleset l: lane_t; net: net_t; elsewhere: boolean do
  rule "arrive"
    next_age <= ARCS & !arrived[l] & lanes[l].count < DEPTH
  ==>
  var target: target_t;
  begin
    target.elsewhere := elsewhere;
    if elsewhere then
      undefine target.net;
    else
      target.net := net;
    end;
    push(l, target);
    arrived[l] := true;
  end;
end;

-- one clock cycle

ruleset scrub_request: boolean; value: value_t; time: time_t; mode: mode_t do
  rule "cycle"
    !finished() &
    (read.kind = decision | (time = 0 & mode = 0)) &
    (!scrub_request | !exists l: lane_t do eligible(l, false) endexists) &
    (next_age <= ARCS | busy() | exists l: lane_t do eligible(l, false) | eligible(l, true) endexists)
  ==>
  var
    seen: entry_t;
    word: word_t;
    stored: word_t;
    result: result_t;
    writer: result_t;
    fetch: read_t;
    grants: 0..LANES;
    elsewhere_grants: 0..LANES;
    net_grants: array[net_t] of 0..LANES;
    local: array[lane_t] of boolean;
    remote: array[lane_t] of boolean;
  begin
    stored := pending;

    -- decision
    undefine result;
    result.kind := empty;
    if read.kind = decision then
      assert "order" forall a: age_t do
        a >= read.age | isundefined(undecided[a].elsewhere) | undecided[a].elsewhere |
        undecided[a].net != read.net
      endforall;
      undefine undecided[read.age];
      seen := forwarded(read.net);
      assert "data" equal(seen, reference[read.net]);
      result.kind := decision;
      result.net := read.net;
      result.word[read.net] := decide(seen, read.age, value, time, mode);
      result.write := value != seen.value;
      reference[read.net] := decide(reference[read.net], read.age, value, time, mode);
    elsif read.kind = scrub then
      for n: net_t do
        word[n] := forwarded(n);
        assert "data" equal(word[n], reference[n]);
        result.word[n] := scrubbed(word[n]);
        reference[n] := scrubbed(reference[n]);
      end;
      result.kind := scrub;
      result.write := true;
    end;

    -- write
    if write_register then
      writer := previous;
    else
      writer := last;
    end;
    if writer.kind = decision & writer.write then
      pending[writer.net] := writer.word[writer.net];
    elsif writer.kind = scrub then
      pending := writer.word;
    end;

    -- grant and read
    grants := 0;
    elsewhere_grants := 0;
    for n: net_t do
      net_grants[n] := 0;
    end;
    for l: lane_t do
      local[l] := granted(l, false);
      remote[l] := granted(l, true);
      if local[l] then
        grants := grants + 1;
        net_grants[lanes[l].slot[0].target.net] := net_grants[lanes[l].slot[0].target.net] + 1;
      end;
      if remote[l] then
        elsewhere_grants := elsewhere_grants + 1;
      end;
    end;
    assert "ownership" grants <= 1 & elsewhere_grants <= 1 & forall n: net_t do net_grants[n] <= 1 endforall;
    undefine fetch;
    fetch.kind := empty;
    for l: lane_t do
      if local[l] then
        fetch.kind := decision;
        fetch.age := lanes[l].slot[0].age;
        fetch.net := lanes[l].slot[0].target.net;
        fetch.word[fetch.net] := stored[fetch.net];
        pop(l);
      elsif remote[l] then
        assert "order" forall a: age_t do
          a >= lanes[l].slot[0].age | isundefined(undecided[a].elsewhere) | !undecided[a].elsewhere
        endforall;
        undefine undecided[lanes[l].slot[0].age];
        pop(l);
      end;
    end;
    if fetch.kind = empty & scrub_request then
      fetch.kind := scrub;
      fetch.word := stored;
    end;

    for l: lane_t do
      arrived[l] := false;
    end;

    previous := last;
    last := result;
    read := fetch;
  end;
end;

rule "finished"
  finished()
==>
begin
end;

-- every entry agrees with the reference once its write has landed

invariant "data"
  forall n: net_t do
    (names(last, n) -> equal(last.word[n], reference[n])) &
    (!names(last, n) & write_register & names(previous, n) -> equal(previous.word[n], reference[n])) &
    (!names(last, n) & (!write_register | !names(previous, n)) -> equal(pending[n], reference[n]))
  endforall;

invariant "ownership"
  read.kind != decision | forall l: lane_t do
    forall s: 0..DEPTH-1 do
      s >= lanes[l].count | lanes[l].slot[s].age != read.age
    endforall
  endforall;

