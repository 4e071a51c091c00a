const
  REQUESTS: 2;
  OTHER_REQUESTS: 1;
  WALK_BUFFER: 2;
  WRITE_QUEUE: 2;

type
  slice_t: 0..1;
  axi_id_t: scalarset(2);
  walk_slot_t: scalarset(2);
  -- page 0 is mapped at reset, then changed by software and shot down, and
  -- page 1 is never mapped; they lie in different groups, so two walks can
  -- be in flight
  page_t: 0..1;
  sequence_t: 0..REQUESTS-1;
  count_t: 0..REQUESTS;
  mapping_t: enum { MAP_OLD, MAP_NEW, UNMAPPED };
  direction_t: enum { READ, WRITE };

  request_state_t: enum {
    UNUSED, QUEUED, LOOKUP, WALK, MERGED, TRANSLATED, FAULT, ISSUED, ANSWERED
  };

  request_t: record
    state: request_state_t;
    direction: direction_t;
    id: axi_id_t;
    page: page_t;
    after_flip: boolean;
    way_seen: mapping_t;
    mapping: mapping_t;
    walk_sent: boolean;
  end;

  way_write_t: record
    page: page_t;
    mapping: mapping_t;
  end;

  step_t: enum { SD_IDLE, SD_DRAIN, SD_FLIPPED, SD_SCAN_DONE };

  slice_state_t: record
    request: array[sequence_t] of request_t;
    accepted: count_t;
    way: array[page_t] of mapping_t;
    held: array[page_t] of mapping_t;
    write_queue: array[0..WRITE_QUEUE-1] of way_write_t;
    write_count: 0..WRITE_QUEUE;
    step: step_t;
    flipped: boolean;
    copy: array[direction_t] of array[axi_id_t] of count_t;
  end;

  walk_state_t: enum { WALK_FREE, WALK_READ };

  walk_t: record
    state: walk_state_t;
    page: page_t;
    mapping: mapping_t;
  end;

  walk_queue_t: record
    entry: array[0..WALK_BUFFER-1] of page_t;
    count: 0..WALK_BUFFER;
  end;

  engine_t: enum {
    ENGINE_IDLE, ENGINE_STOP, ENGINE_REQ, ENGINE_RESUMED, ENGINE_RELEASE, ENGINE_DONE
  };

  software_t: enum { SOFTWARE_IDLE, SOFTWARE_REMAPPED, SOFTWARE_STARTED };

var
  slice: array[slice_t] of slice_state_t;
  walk: array[walk_slot_t] of walk_t;
  walk_queue: array[slice_t] of walk_queue_t;
  engine: engine_t;
  software: software_t;
  table: array[page_t] of mapping_t;

-- slice 0 takes two requests and slice 1 one, so that two requests of one
-- slice meet on an ID, a page or the flip, and the slices meet in the walker
-- and the shootdown

function budget(s: slice_t): count_t;
begin
  if s = 0 then
    return REQUESTS;
  end;
  return OTHER_REQUESTS;
end;

-- order classes

function in_pmt(state: request_state_t): boolean;
begin
  return state = WALK | state = MERGED | state = TRANSLATED | state = FAULT;
end;

function outstanding(state: request_state_t): boolean;
begin
  return state != UNUSED & state != ANSWERED;
end;

function same_class(a: request_t; b: request_t): boolean;
begin
  return a.direction = b.direction & (a.direction = WRITE | a.id = b.id);
end;

function first_in_class(s: slice_t; n: sequence_t): boolean;
begin
  for m: sequence_t do
    if m < n & in_pmt(slice[s].request[m].state) then
      if same_class(slice[s].request[m], slice[s].request[n]) then
        return false;
      end;
    end;
  end;
  return true;
end;

function older_answered(s: slice_t; n: sequence_t): boolean;
begin
  for m: sequence_t do
    if m < n & outstanding(slice[s].request[m].state) then
      if slice[s].request[m].direction = slice[s].request[n].direction
         & slice[s].request[m].id = slice[s].request[n].id then
        return false;
      end;
    end;
  end;
  return true;
end;

function older_class_issued(s: slice_t; n: sequence_t): boolean;
begin
  for m: sequence_t do
    if m < n & outstanding(slice[s].request[m].state)
       & slice[s].request[m].state != ISSUED then
      if same_class(slice[s].request[m], slice[s].request[n]) then
        return false;
      end;
    end;
  end;
  return true;
end;

function walk_pending(s: slice_t; p: page_t): boolean;
begin
  for n: sequence_t do
    if slice[s].request[n].state = WALK then
      if slice[s].request[n].page = p then
        return true;
      end;
    end;
  end;
  return false;
end;

function unanswered(s: slice_t; d: direction_t; i: axi_id_t): count_t;
var total: count_t;
begin
  total := 0;
  for n: sequence_t do
    if outstanding(slice[s].request[n].state) then
      if slice[s].request[n].direction = d & slice[s].request[n].id = i then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function pre_flip_outstanding(s: slice_t): boolean;
begin
  for n: sequence_t do
    if outstanding(slice[s].request[n].state) then
      if !slice[s].request[n].after_flip then
        return true;
      end;
    end;
  end;
  return false;
end;

-- shootdown handshake levels

function sd_req(): boolean;
begin
  return engine = ENGINE_REQ | engine = ENGINE_RESUMED;
end;

function sd_scan_done(s: slice_t): boolean;
begin
  return slice[s].step = SD_SCAN_DONE;
end;

function sd_drained(s: slice_t): boolean;
begin
  if !sd_scan_done(s) then
    return false;
  end;
  for d: direction_t do
    for i: axi_id_t do
      if slice[s].copy[d][i] != 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

function walker_taking(): boolean;
begin
  return engine = ENGINE_IDLE | engine = ENGINE_RESUMED
       | engine = ENGINE_RELEASE | engine = ENGINE_DONE;
end;

function walk_in_flight(): boolean;
begin
  return exists w: walk_slot_t do walk[w].state != WALK_FREE end;
end;

function group_in_flight(p: page_t): boolean;
begin
  for w: walk_slot_t do
    if walk[w].state != WALK_FREE then
      if walk[w].page = p then
        return true;
      end;
    end;
  end;
  return false;
end;

-- responses on the west port

procedure answer(s: slice_t; n: sequence_t);
begin
  alias r: slice[s].request[n] do
    assert older_answered(s, n) "response overtakes an older one of its ID";
    cover "a response after the flip overtakes an older request of another ID"
      r.after_flip & exists i: axi_id_t do slice[s].copy[r.direction][i] > 0 end;
    if slice[s].copy[r.direction][r.id] > 0 then
      slice[s].copy[r.direction][r.id] := slice[s].copy[r.direction][r.id] - 1;
    end;
    undefine r;
    r.state := ANSWERED;
  end;
end;

procedure pop_walk_request(s: slice_t);
begin
  for k: 1..WALK_BUFFER-1 do
    if k < walk_queue[s].count then
      walk_queue[s].entry[k-1] := walk_queue[s].entry[k];
    end;
  end;
  walk_queue[s].count := walk_queue[s].count - 1;
  undefine walk_queue[s].entry[walk_queue[s].count];
end;

-- fill broadcast, taken by every slice in the same step

procedure take_fill(s: slice_t; p: page_t; m: mapping_t);
var waited: boolean;
begin
  assert slice[s].step = SD_IDLE | slice[s].step = SD_SCAN_DONE
    "fill reaches a slice between sd_req and its scan";
  waited := false;
  for n: sequence_t do
    alias r: slice[s].request[n] do
      if r.state = WALK | r.state = MERGED then
        if r.page = p then
          waited := true;
          if m = UNMAPPED then
            r.state := FAULT;
          else
            r.state := TRANSLATED;
            r.mapping := m;
          end;
          undefine r.walk_sent;
        end;
      end;
    end;
  end;

  -- a full queue drops the write, which only costs a later walk
  if waited & m != UNMAPPED & slice[s].write_count < WRITE_QUEUE then
    slice[s].write_queue[slice[s].write_count].page := p;
    slice[s].write_queue[slice[s].write_count].mapping := m;
    slice[s].write_count := slice[s].write_count + 1;
  end;

  for q: page_t do
    if q = p then
      slice[s].held[q] := m;
    else
      slice[s].held[q] := UNMAPPED;
    end;
  end;
end;

ruleset cached: 0..2 do
startstate "reset with page 0 in the ways of slice 0, both slices or none"
begin
  for s: slice_t do
    undefine slice[s];
    for n: sequence_t do
      slice[s].request[n].state := UNUSED;
    end;
    slice[s].accepted := 0;
    if s < cached then
      slice[s].way[0] := MAP_OLD;
    else
      slice[s].way[0] := UNMAPPED;
    end;
    slice[s].way[1] := UNMAPPED;
    slice[s].held[0] := UNMAPPED;
    slice[s].held[1] := UNMAPPED;
    slice[s].write_count := 0;
    slice[s].step := SD_IDLE;
    slice[s].flipped := false;
    for d: direction_t do
      for i: axi_id_t do
        slice[s].copy[d][i] := 0;
      end;
    end;
    undefine walk_queue[s];
    walk_queue[s].count := 0;
  end;
  for w: walk_slot_t do
    undefine walk[w];
    walk[w].state := WALK_FREE;
  end;
  engine := ENGINE_IDLE;
  software := SOFTWARE_IDLE;
  table[0] := MAP_OLD;
  table[1] := UNMAPPED;
end;
end;

-- cluster

ruleset s: slice_t; d: direction_t; i: axi_id_t; p: page_t do
  rule "cluster sends a request"
    slice[s].accepted < budget(s)
  ==>
  begin
    alias r: slice[s].request[slice[s].accepted] do
      r.state := QUEUED;
      r.direction := d;
      r.id := i;
      r.page := p;
      r.after_flip := slice[s].flipped;
    end;
    slice[s].accepted := slice[s].accepted + 1;
  end;
end;

-- slice lookup

ruleset s: slice_t; n: sequence_t do
  rule "lookup reads the ways"
    (slice[s].step = SD_IDLE | slice[s].step = SD_SCAN_DONE)
    & slice[s].write_count = 0
    & slice[s].request[n].state = QUEUED
    & !exists m: sequence_t do slice[s].request[m].state = LOOKUP end
    & !exists m: sequence_t do
        m < n & slice[s].request[m].state = QUEUED
        & slice[s].request[m].direction = slice[s].request[n].direction
      end
  ==>
  begin
    slice[s].request[n].state := LOOKUP;
    slice[s].request[n].way_seen := slice[s].way[slice[s].request[n].page];
  end;

  rule "lookup decides"
    slice[s].request[n].state = LOOKUP
  ==>
  begin
    alias r: slice[s].request[n] do
      if r.way_seen != UNMAPPED then
        r.state := TRANSLATED;
        r.mapping := r.way_seen;
      elsif slice[s].held[r.page] != UNMAPPED then
        cover "a late miss takes the held fill" true;
        r.state := TRANSLATED;
        r.mapping := slice[s].held[r.page];
      elsif walk_pending(s, r.page) then
        cover "a miss merges onto a walk-pending entry" true;
        r.state := MERGED;
      else
        r.state := WALK;
        r.walk_sent := false;
      end;
      undefine r.way_seen;
    end;
  end;

  rule "slice sends a walk request"
    slice[s].request[n].state = WALK
    & !slice[s].request[n].walk_sent
    & walk_queue[s].count < WALK_BUFFER
    & !exists m: sequence_t do
        m < n & slice[s].request[m].state = WALK & !slice[s].request[m].walk_sent
      end
  ==>
  begin
    alias r: slice[s].request[n] do
      walk_queue[s].entry[walk_queue[s].count] := r.page;
      walk_queue[s].count := walk_queue[s].count + 1;
      r.walk_sent := true;
    end;
  end;

  rule "translated request issues"
    slice[s].request[n].state = TRANSLATED
    & first_in_class(s, n)
  ==>
  begin
    assert older_class_issued(s, n) "request issues ahead of an older one of its class";
    slice[s].request[n].state := ISSUED;
  end;

  rule "slice answers a faulted request"
    slice[s].request[n].state = FAULT
    & first_in_class(s, n)
    & older_answered(s, n)
  ==>
  begin
    cover "faulted request answered after the flip with an older request outstanding"
      slice[s].copy[slice[s].request[n].direction][slice[s].request[n].id] = 0
      & exists i: axi_id_t do exists d: direction_t do slice[s].copy[d][i] > 0 end end;
    answer(s, n);
  end;
end;

-- way write queue, one s1 slot each

ruleset s: slice_t do
  rule "way write"
    slice[s].write_count > 0
  ==>
  begin
    slice[s].way[slice[s].write_queue[0].page] := slice[s].write_queue[0].mapping;
    for k: 1..WRITE_QUEUE-1 do
      if k < slice[s].write_count then
        slice[s].write_queue[k-1] := slice[s].write_queue[k];
      end;
    end;
    slice[s].write_count := slice[s].write_count - 1;
    undefine slice[s].write_queue[slice[s].write_count];
  end;
end;

-- fabric, in order per ID and free across IDs

ruleset s: slice_t; d: direction_t; i: axi_id_t do
  rule "fabric answers"
    exists n: sequence_t do
      slice[s].request[n].state = ISSUED
      & slice[s].request[n].direction = d & slice[s].request[n].id = i
    end
  ==>
  var first: sequence_t;
  begin
    first := REQUESTS - 1;
    for n: sequence_t do
      if slice[s].request[n].state = ISSUED then
        if slice[s].request[n].direction = d & slice[s].request[n].id = i & n < first then
          first := n;
        end;
      end;
    end;
    answer(s, first);
  end;
end;

-- walker

ruleset s: slice_t do
  rule "walker merges a walk request"
    walker_taking()
    & walk_queue[s].count > 0
    & group_in_flight(walk_queue[s].entry[0])
  ==>
  begin
    cover "walker merges a request with a walk in flight" true;
    pop_walk_request(s);
  end;
end;

ruleset s: slice_t; w: walk_slot_t do
  rule "walker starts a walk and reads the tables"
    walker_taking()
    & walk_queue[s].count > 0
    & !group_in_flight(walk_queue[s].entry[0])
    & walk[w].state = WALK_FREE
  ==>
  begin
    walk[w].state := WALK_READ;
    walk[w].page := walk_queue[s].entry[0];
    walk[w].mapping := table[walk[w].page];
    pop_walk_request(s);
  end;
end;

ruleset w: walk_slot_t do
  rule "walker broadcasts the fill"
    walk[w].state = WALK_READ
  ==>
  begin
    assert engine != ENGINE_REQ "fill broadcast between sd_req and the end of every scan";
    cover "fill of the old mapping after the table change"
      walk[w].mapping = MAP_OLD & software != SOFTWARE_IDLE;
    cover "fill while sd_req is still high" engine = ENGINE_RESUMED;
    for s: slice_t do
      take_fill(s, walk[w].page, walk[w].mapping);
    end;
    undefine walk[w];
    walk[w].state := WALK_FREE;
  end;
end;

-- software and shootdown engine

ruleset m: mapping_t do
  rule "software changes page 0"
    software = SOFTWARE_IDLE & m != MAP_OLD
  ==>
  begin
    table[0] := m;
    software := SOFTWARE_REMAPPED;
  end;
end;

rule "engine takes the shootdown start"
  software = SOFTWARE_REMAPPED & engine = ENGINE_IDLE
==>
begin
  software := SOFTWARE_STARTED;
  engine := ENGINE_STOP;
end;

rule "engine raises sd_req"
  engine = ENGINE_STOP & !walk_in_flight()
==>
begin
  engine := ENGINE_REQ;
end;

rule "engine resumes walks"
  engine = ENGINE_REQ & forall s: slice_t do sd_scan_done(s) end
==>
begin
  engine := ENGINE_RESUMED;
end;

rule "engine drops sd_req"
  engine = ENGINE_RESUMED & forall s: slice_t do sd_drained(s) end
==>
begin
  for s: slice_t do
    assert !pre_flip_outstanding(s) "sd_drained while a request from before the flip is unanswered";
  end;
  engine := ENGINE_RELEASE;
end;

rule "engine completes the shootdown"
  engine = ENGINE_RELEASE & forall s: slice_t do !sd_scan_done(s) end
==>
begin
  engine := ENGINE_DONE;
end;

-- slice shootdown steps

ruleset s: slice_t do
  rule "slice sees sd_req"
    slice[s].step = SD_IDLE & sd_req()
  ==>
  begin
    assert !slice[s].flipped "sd_req seen twice";
    slice[s].step := SD_DRAIN;
  end;

  rule "slice flips its epoch"
    slice[s].step = SD_DRAIN
    & slice[s].write_count = 0
    & !exists n: sequence_t do slice[s].request[n].state = LOOKUP end
  ==>
  begin
    slice[s].held[0] := UNMAPPED;
    slice[s].held[1] := UNMAPPED;
    slice[s].flipped := true;
    for d: direction_t do
      for i: axi_id_t do
        slice[s].copy[d][i] := unanswered(s, d, i);
      end;
    end;
    cover "flip with requests of both IDs outstanding"
      forall i: axi_id_t do exists d: direction_t do slice[s].copy[d][i] > 0 end end;
    slice[s].step := SD_FLIPPED;
  end;

  rule "slice scans its sets"
    slice[s].step = SD_FLIPPED
  ==>
  begin
    slice[s].way[0] := UNMAPPED;
    slice[s].step := SD_SCAN_DONE;
  end;

  rule "slice sees sd_req fall"
    slice[s].step = SD_SCAN_DONE & !sd_req()
  ==>
  begin
    slice[s].step := SD_IDLE;
  end;
end;

-- The run ends here. Any other state without an enabled rule is reported as
-- a deadlock, and since every rule uses up a request, a walk request, a walk,
-- a way write or a shootdown step, every run reaches such a state.

rule "every request answered and the shootdown complete"
  engine = ENGINE_DONE
  & forall s: slice_t do
      slice[s].accepted = budget(s)
      & forall n: sequence_t do
          slice[s].request[n].state = ANSWERED | n >= budget(s)
        end
    end
==>
begin
end;

-- properties

invariant "sd_req falls only after every slice has scanned"
  !sd_req() ->
    forall s: slice_t do
      slice[s].step = SD_IDLE | slice[s].step = SD_SCAN_DONE
    end;

invariant "no way, held fill or way write keeps the old page after the scan"
  forall s: slice_t do
    (slice[s].flipped ->
       slice[s].held[0] != MAP_OLD
       & forall k: 0..WRITE_QUEUE-1 do
           k < slice[s].write_count -> slice[s].write_queue[k].mapping != MAP_OLD
         end)
    & (slice[s].flipped & slice[s].step != SD_FLIPPED -> slice[s].way[0] != MAP_OLD)
  end;

invariant "no request accepted after the flip uses the old mapping"
  forall s: slice_t do
    forall n: sequence_t do
      (slice[s].request[n].state = TRANSLATED | slice[s].request[n].state = ISSUED)
      -> (slice[s].request[n].after_flip -> slice[s].request[n].mapping != MAP_OLD)
    end
  end;

invariant "no old translation is outstanding once the shootdown has completed"
  (engine = ENGINE_RELEASE | engine = ENGINE_DONE) ->
    forall s: slice_t do
      forall n: sequence_t do
        (slice[s].request[n].state = TRANSLATED | slice[s].request[n].state = ISSUED)
        -> slice[s].request[n].mapping != MAP_OLD
      end
    end;

invariant "an unmapped page is never translated"
  forall s: slice_t do
    forall n: sequence_t do
      (slice[s].request[n].state = TRANSLATED | slice[s].request[n].state = ISSUED)
      -> slice[s].request[n].page = 0 & slice[s].request[n].mapping != UNMAPPED
    end
  end;
