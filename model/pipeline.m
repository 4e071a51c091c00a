const
  PMT_DEPTH: 2;
  SKID_DEPTH: 2;
  -- s4 and the fabric together hold this many reads and writes without a
  -- response
  ISSUE_DEPTH: 2;
  WRITE_ISSUE_DEPTH: 1;
  WRITE_QUEUE: 2;

  -- the page that software changes and shoots down
  SHOT: 1;

  -- rules that close the two faults found in the earlier text, false gives
  -- the earlier text
  ALTERNATE_LAST_ENTRY: true;
  ARRIVING_FILL_ANY_STATUS: true;

type
  read_id_t: scalarset(2);
  -- one group of two pages: page 1 is mapped until software changes it and
  -- shoots it down, page 0 stays mapped, and writes go to page 1 only
  page_t: 0..1;
  pmt_index_t: 0..PMT_DEPTH-1;
  pmt_count_t: 0..PMT_DEPTH;
  skid_count_t: 0..SKID_DEPTH;
  issue_count_t: 0..ISSUE_DEPTH;
  held_count_t: 0..2*SKID_DEPTH+3;
  margin_t: -(2*SKID_DEPTH+5)..PMT_DEPTH;
  mapping_t: enum { MAP_OLD, MAP_NEW, UNMAPPED };
  direction_t: enum { READ, WRITE };

  request_t: record
    direction: direction_t;
    id: read_id_t;
    page: page_t;
    after_flip: boolean;
    watched: boolean;
    younger: boolean;
  end;

  skid_t: record
    entry: array[0..SKID_DEPTH-1] of request_t;
    count: skid_count_t;
  end;

  way_write_t: record
    page: page_t;
    mapping: mapping_t;
  end;

  slot_t: enum { EMPTY, LOOKUP, WAY_WRITE, SCAN };

  stage_t: record
    slot: slot_t;
    request: request_t;
    way_seen: mapping_t;
    write: way_write_t;
  end;

  entry_state_t: enum { WALK, MERGED, TRANSLATED, FAULT, REPORTED, ANSWERED };

  entry_t: record
    state: entry_state_t;
    request: request_t;
    mapping: mapping_t;
    walk_request: boolean;
  end;

  step_t: enum { SD_IDLE, SD_DRAIN, SD_SCAN, SD_SCAN_DONE };
  top_t: enum { TOP_IDLE, TOP_STOP, TOP_REQ, TOP_RESUMED, TOP_RELEASE, TOP_DONE };

var
  skid: array[direction_t] of skid_t;
  s1: stage_t;
  s2: stage_t;
  s3: stage_t;
  pmt: array[pmt_index_t] of entry_t;
  pmt_count: pmt_count_t;
  ar_ready: boolean;
  aw_ready: boolean;
  way: array[page_t] of mapping_t;
  held_valid: boolean;
  held: array[page_t] of mapping_t;
  write_queue: array[0..WRITE_QUEUE-1] of way_write_t;
  write_count: 0..WRITE_QUEUE;
  issued_read: array[read_id_t] of issue_count_t;
  issued_write: issue_count_t;
  step: step_t;
  flipped: boolean;
  top: top_t;
  table: array[page_t] of mapping_t;
  watch_active: boolean;
  watch_direction: direction_t;
  watch_id: read_id_t;
  watch_issued: boolean;

-- order classes

function same_class(a: request_t; b: request_t): boolean;
begin
  if a.direction != b.direction then
    return false;
  end;
  if a.direction = WRITE then
    return true;
  end;
  return a.id = b.id;
end;

function first_in_class(k: pmt_index_t): boolean;
begin
  for j: pmt_index_t do
    if j < k then
      if same_class(pmt[j].request, pmt[k].request) then
        return false;
      end;
    end;
  end;
  return true;
end;

function class_in_pmt(r: request_t): boolean;
begin
  for j: pmt_index_t do
    if j < pmt_count then
      if same_class(pmt[j].request, r) then
        return true;
      end;
    end;
  end;
  return false;
end;

function walk_pending(p: page_t): boolean;
begin
  for j: pmt_index_t do
    if j < pmt_count then
      if pmt[j].state = WALK & pmt[j].request.page = p then
        return true;
      end;
    end;
  end;
  return false;
end;

function issued_count(r: request_t): issue_count_t;
begin
  if r.direction = WRITE then
    return issued_write;
  end;
  return issued_read[r.id];
end;

function issue_room(d: direction_t): boolean;
var total: 0..2*ISSUE_DEPTH;
begin
  if d = WRITE then
    return issued_write < WRITE_ISSUE_DEPTH;
  end;
  total := 0;
  for i: read_id_t do
    total := total + issued_read[i];
  end;
  return total < ISSUE_DEPTH;
end;

function held_requests(): held_count_t;
var total: held_count_t;
begin
  total := skid[READ].count + skid[WRITE].count;
  if s1.slot = LOOKUP then
    total := total + 1;
  end;
  if s2.slot = LOOKUP then
    total := total + 1;
  end;
  if s3.slot = LOOKUP then
    total := total + 1;
  end;
  return total;
end;

-- ready is registered: the next cycle's reservation counts this cycle's
-- acceptances but none of its departures

function next_margin(ar_valid: boolean; aw_valid: boolean): margin_t;
var margin: margin_t;
begin
  margin := PMT_DEPTH - pmt_count - held_requests();
  if ar_valid & ar_ready then
    margin := margin - 1;
  end;
  if aw_valid & aw_ready then
    margin := margin - 1;
  end;
  return margin;
end;

function sd_req(): boolean;
begin
  return top = TOP_REQ | top = TOP_RESUMED;
end;

function lookup_allowed(): boolean;
begin
  return (step = SD_IDLE & !sd_req()) | step = SD_SCAN_DONE;
end;

-- order observer: one request is watched, and no request of its class taken
-- after it may reach s4 before it, or be answered locally while the watched
-- request or any other of its class waits for the fabric

procedure clear_younger();
begin
  for d: direction_t do
    for k: 0..SKID_DEPTH-1 do
      if k < skid[d].count then
        skid[d].entry[k].younger := false;
      end;
    end;
  end;
  if s1.slot = LOOKUP then s1.request.younger := false; end;
  if s2.slot = LOOKUP then s2.request.younger := false; end;
  if s3.slot = LOOKUP then s3.request.younger := false; end;
  for j: pmt_index_t do
    if j < pmt_count then
      pmt[j].request.younger := false;
    end;
  end;
end;

procedure release_watch();
begin
  watch_active := false;
  undefine watch_direction;
  undefine watch_id;
  undefine watch_issued;
  clear_younger();
end;

procedure issue(r: request_t);
begin
  assert !(r.younger & !watch_issued) "request reaches s4 ahead of an older one of its class";
  if r.direction = WRITE then
    issued_write := issued_write + 1;
  else
    issued_read[r.id] := issued_read[r.id] + 1;
  end;
  if r.watched then
    watch_issued := true;
  end;
end;

procedure answer_locally(r: request_t);
begin
  assert !r.younger "local response overtakes an older request of its ID";
  if r.watched then
    cover "watched request answered locally" true;
    release_watch();
  end;
end;

startstate "reset"
begin
  undefine skid;
  skid[READ].count := 0;
  skid[WRITE].count := 0;
  undefine s1;
  undefine s2;
  undefine s3;
  s1.slot := EMPTY;
  s2.slot := EMPTY;
  s3.slot := EMPTY;
  undefine pmt;
  pmt_count := 0;
  ar_ready := true;
  aw_ready := true;
  way[0] := UNMAPPED;
  way[1] := UNMAPPED;
  held_valid := false;
  undefine held;
  undefine write_queue;
  write_count := 0;
  for i: read_id_t do
    issued_read[i] := 0;
  end;
  issued_write := 0;
  step := SD_IDLE;
  flipped := false;
  top := TOP_IDLE;
  table[SHOT] := MAP_OLD;
  table[1 - SHOT] := MAP_NEW;
  watch_active := false;
  undefine watch_direction;
  undefine watch_id;
  undefine watch_issued;
end;

-- one rule firing is one clock edge, with the cluster's AR and AW, the fill
-- broadcast and the round robin choice as its inputs

ruleset ar_valid: boolean; ar_id: read_id_t; ar_page: page_t;
        aw_valid: boolean; fill: 0..2; pick: direction_t; turn: direction_t do
rule "clock"
  (ar_valid | ar_page = 0)
  & (fill != 1 | top = TOP_IDLE | top = TOP_STOP)
  & (fill != 2 | (table[SHOT] != MAP_OLD & top != TOP_REQ))
  & (pick = READ | (skid[READ].count > 0 & skid[WRITE].count > 0))
  & (turn = READ | (ALTERNATE_LAST_ENTRY & next_margin(ar_valid, aw_valid) = 1))
==>
var
  fill_page: array[page_t] of mapping_t;
  fill_waited: array[page_t] of boolean;
  margin: margin_t;
  leaving: array[pmt_index_t] of boolean;
  issued_from_pmt: array[direction_t] of boolean;
  answered_local: array[direction_t] of boolean;
  placed: boolean;
  new_entry: entry_t;
  r: request_t;
  taken: mapping_t;
  next_pmt: array[pmt_index_t] of entry_t;
  next_count: pmt_count_t;
  accept_read: boolean;
  accept_write: boolean;
  reported: boolean;
  chosen: direction_t;
  flip_now: boolean;
  incoming: request_t;
begin
  undefine fill_page;
  if fill = 1 then
    fill_page[SHOT] := MAP_OLD;
  elsif fill = 2 then
    fill_page[SHOT] := table[SHOT];
  end;
  if fill != 0 then
    fill_page[1 - SHOT] := table[1 - SHOT];
  end;

  margin := next_margin(ar_valid, aw_valid);

  for j: pmt_index_t do
    leaving[j] := false;
  end;

  -- s4 takes the oldest translated entry that is first in its class
  for d: direction_t do
    issued_from_pmt[d] := false;
    if issue_room(d) then
      for j: pmt_index_t do
        if j < pmt_count & !issued_from_pmt[d] then
          if pmt[j].state = TRANSLATED & pmt[j].request.direction = d
             & first_in_class(j) then
            issued_from_pmt[d] := true;
            leaving[j] := true;
          end;
        end;
      end;
    end;
  end;

  -- a local response follows the fault's report, one per direction at a
  -- time, and its entry is freed one cycle after the cluster takes it
  for d: direction_t do
    answered_local[d] := false;
    for j: pmt_index_t do
      if j < pmt_count & !answered_local[d] then
        if pmt[j].state = REPORTED & pmt[j].request.direction = d
           & first_in_class(j) & issued_count(pmt[j].request) = 0 then
          answered_local[d] := true;
        end;
      end;
    end;
  end;
  for j: pmt_index_t do
    if j < pmt_count then
      if pmt[j].state = ANSWERED then
        leaving[j] := true;
      end;
    end;
  end;

  -- s3
  placed := false;
  undefine new_entry;
  if s3.slot = LOOKUP then
    r := s3.request;
    if s3.way_seen != UNMAPPED then
      assert !(r.after_flip & s3.way_seen = MAP_OLD)
        "request taken after the flip hits the old mapping";
      if class_in_pmt(r) | !issue_room(r.direction) | issued_from_pmt[r.direction] then
        placed := true;
        new_entry.state := TRANSLATED;
        new_entry.mapping := s3.way_seen;
      else
        issue(r);
      end;
    else
      placed := true;
      undefine taken;
      if fill != 0 then
        if ARRIVING_FILL_ANY_STATUS | fill_page[r.page] != UNMAPPED then
          cover "a miss in s3 takes the fill of the same cycle" true;
          taken := fill_page[r.page];
        end;
      end;
      if isundefined(taken) & held_valid then
        if held[r.page] != UNMAPPED then
          cover "a late miss takes the held fill" true;
          taken := held[r.page];
        end;
      end;
      if !isundefined(taken) then
        if taken = UNMAPPED then
          new_entry.state := FAULT;
        else
          assert !(r.after_flip & taken = MAP_OLD)
            "request taken after the flip takes a fill of the old mapping";
          new_entry.state := TRANSLATED;
          new_entry.mapping := taken;
        end;
      elsif walk_pending(r.page) then
        cover "a miss merges onto a walk-pending entry" true;
        new_entry.state := MERGED;
      else
        new_entry.state := WALK;
        new_entry.walk_request := true;
      end;
    end;
    if placed then
      assert pmt_count < PMT_DEPTH "accepted request lost: no free pending-miss entry in s3";
      new_entry.request := r;
    end;
  end;

  for j: pmt_index_t do
    if leaving[j] & pmt[j].state = TRANSLATED then
      issue(pmt[j].request);
    end;
  end;

  -- fault reports, one per cycle and lowest entry first, and the local
  -- responses chosen above
  reported := false;
  for j: pmt_index_t do
    if j < pmt_count then
      if pmt[j].state = REPORTED then
        if answered_local[pmt[j].request.direction]
           & first_in_class(j) & issued_count(pmt[j].request) = 0 then
          answered_local[pmt[j].request.direction] := false;
          answer_locally(pmt[j].request);
          pmt[j].state := ANSWERED;
        end;
      elsif pmt[j].state = FAULT & !reported then
        reported := true;
        pmt[j].state := REPORTED;
      end;
    end;
  end;

  -- fill: every walk or merged entry of the group takes its own page
  for p: page_t do
    fill_waited[p] := false;
  end;
  if fill != 0 then
    for j: pmt_index_t do
      if j < pmt_count then
        if pmt[j].state = WALK | pmt[j].state = MERGED then
          taken := fill_page[pmt[j].request.page];
          if taken = UNMAPPED then
            pmt[j].state := FAULT;
          else
            assert !(pmt[j].request.after_flip & taken = MAP_OLD)
              "request taken after the flip takes a fill of the old mapping";
            pmt[j].state := TRANSLATED;
            pmt[j].mapping := taken;
            fill_waited[pmt[j].request.page] := true;
          end;
          undefine pmt[j].walk_request;
        end;
      end;
    end;
  end;

  -- table compacted oldest first, with the s3 entry last
  undefine next_pmt;
  next_count := 0;
  for j: pmt_index_t do
    if j < pmt_count & !leaving[j] then
      next_pmt[next_count] := pmt[j];
      next_count := next_count + 1;
    end;
  end;
  if placed then
    next_pmt[next_count] := new_entry;
    next_count := next_count + 1;
  end;
  pmt := next_pmt;
  pmt_count := next_count;

  -- the s1 slot acts at this edge, then s2 and s3 advance
  if s1.slot = WAY_WRITE then
    cover "old mapping written during the drain, ahead of the scan"
      step = SD_DRAIN & s1.write.mapping = MAP_OLD;
    way[s1.write.page] := s1.write.mapping;
  elsif s1.slot = SCAN then
    way[SHOT] := UNMAPPED;
    step := SD_SCAN_DONE;
  end;
  s3 := s2;
  if s1.slot = LOOKUP then
    s2 := s1;
    s2.way_seen := way[s1.request.page];
  else
    undefine s2;
    s2.slot := EMPTY;
  end;

  -- next s1: queued way writes first, then the scan, then a lookup
  flip_now := false;
  undefine s1;
  s1.slot := EMPTY;
  if write_count > 0 then
    cover "way write queued when sd_req is seen" step = SD_DRAIN;
    s1.slot := WAY_WRITE;
    s1.write := write_queue[0];
    for k: 1..WRITE_QUEUE-1 do
      if k < write_count then
        write_queue[k-1] := write_queue[k];
      end;
    end;
    write_count := write_count - 1;
    undefine write_queue[write_count];
  elsif step = SD_DRAIN & s2.slot = EMPTY & s3.slot = EMPTY then
    flip_now := true;
    s1.slot := SCAN;
  elsif lookup_allowed() & skid[READ].count + skid[WRITE].count > 0 then
    if skid[READ].count > 0 & skid[WRITE].count > 0 then
      chosen := pick;
    elsif skid[READ].count > 0 then
      chosen := READ;
    else
      chosen := WRITE;
    end;
    s1.slot := LOOKUP;
    s1.request := skid[chosen].entry[0];
    for k: 1..SKID_DEPTH-1 do
      if k < skid[chosen].count then
        skid[chosen].entry[k-1] := skid[chosen].entry[k];
      end;
    end;
    skid[chosen].count := skid[chosen].count - 1;
    undefine skid[chosen].entry[skid[chosen].count];
  end;

  -- the fill queues its way writes in page order and becomes the held fill
  for p: page_t do
    if fill_waited[p] & write_count < WRITE_QUEUE then
      write_queue[write_count].page := p;
      write_queue[write_count].mapping := fill_page[p];
      write_count := write_count + 1;
    end;
  end;
  if fill != 0 then
    held_valid := true;
    held := fill_page;
  end;

  -- shootdown steps 1, 4 and 5
  if step = SD_IDLE & sd_req() then
    step := SD_DRAIN;
  elsif step = SD_SCAN_DONE & !sd_req() then
    step := SD_IDLE;
  end;
  if flip_now then
    assert write_count = 0 "way write queued at the flip";
    held_valid := false;
    undefine held;
    flipped := true;
    step := SD_SCAN;
  end;

  -- s0 takes a request only with a pending-miss entry reserved for it
  if !watch_active then
    clear_younger();
  end;
  accept_read := ar_valid & ar_ready;
  accept_write := aw_valid & aw_ready;
  cover "ar and aw taken at the same edge" accept_read & accept_write;
  assert !accept_read | skid[READ].count < SKID_DEPTH "ar taken with its skid register full";
  assert !accept_write | skid[WRITE].count < SKID_DEPTH "aw taken with its skid register full";
  if accept_read then
    incoming.direction := READ;
    incoming.id := ar_id;
    incoming.page := ar_page;
    incoming.after_flip := flipped;
    incoming.watched := false;
    incoming.younger := watch_active & watch_direction = READ;
    if incoming.younger then
      incoming.younger := watch_id = ar_id;
    end;
    skid[READ].entry[skid[READ].count] := incoming;
    skid[READ].count := skid[READ].count + 1;
  end;
  if accept_write then
    undefine incoming;
    incoming.direction := WRITE;
    incoming.page := SHOT;
    incoming.after_flip := flipped;
    incoming.watched := false;
    incoming.younger := watch_active & watch_direction = WRITE;
    skid[WRITE].entry[skid[WRITE].count] := incoming;
    skid[WRITE].count := skid[WRITE].count + 1;
  end;
  cover "one entry left, offered to one channel" margin = 1;
  ar_ready := skid[READ].count < SKID_DEPTH
    & (margin >= 2 | (margin = 1 & turn = READ));
  aw_ready := skid[WRITE].count < SKID_DEPTH
    & (margin >= 2 | (margin = 1 & (!ALTERNATE_LAST_ENTRY | turn = WRITE)));
end;
end;

-- environment between edges: fabric responses, walk handshake, software and
-- the top's shootdown steps, kept to the rules that the walker and the
-- shootdown engine follow

ruleset d: direction_t do
  rule "watch the newest request of a channel"
    !watch_active & skid[d].count > 0
  ==>
  begin
    watch_active := true;
    watch_direction := d;
    if d = READ then
      watch_id := skid[d].entry[skid[d].count - 1].id;
    end;
    watch_issued := false;
    skid[d].entry[skid[d].count - 1].watched := true;
  end;
end;

ruleset i: read_id_t do
  rule "fabric answers a read"
    issued_read[i] > 0
  ==>
  begin
    issued_read[i] := issued_read[i] - 1;
    if watch_active then
      if watch_direction = READ & watch_issued then
        if watch_id = i & issued_read[i] = 0 then
          release_watch();
        end;
      end;
    end;
  end;
end;

rule "fabric answers a write"
  issued_write > 0
==>
begin
  issued_write := issued_write - 1;
  if watch_active then
    if watch_direction = WRITE & watch_issued & issued_write = 0 then
      release_watch();
    end;
  end;
end;

rule "walker takes the oldest walk request"
  exists j: pmt_index_t do j < pmt_count & pmt[j].state = WALK & pmt[j].walk_request end
==>
var sent: boolean;
begin
  sent := false;
  for j: pmt_index_t do
    if j < pmt_count & !sent then
      if pmt[j].state = WALK then
        if pmt[j].walk_request then
          pmt[j].walk_request := false;
          sent := true;
        end;
      end;
    end;
  end;
end;

ruleset m: mapping_t do
  rule "software changes the page"
    top = TOP_IDLE & table[SHOT] = MAP_OLD & m != MAP_OLD
  ==>
  begin
    table[SHOT] := m;
  end;
end;

rule "top takes the shootdown start"
  top = TOP_IDLE & table[SHOT] != MAP_OLD
==>
begin
  top := TOP_STOP;
end;

rule "top raises sd_req once no walk is in flight"
  top = TOP_STOP
==>
begin
  top := TOP_REQ;
end;

rule "top resumes walks after every scan"
  top = TOP_REQ & step = SD_SCAN_DONE
==>
begin
  top := TOP_RESUMED;
end;

rule "top drops sd_req when every slice has drained"
  top = TOP_RESUMED
==>
begin
  top := TOP_RELEASE;
end;

rule "top completes the shootdown"
  top = TOP_RELEASE & step = SD_IDLE
==>
begin
  top := TOP_DONE;
end;

-- properties

invariant "every merged entry has a walk entry for its page"
  forall j: pmt_index_t do
    (j < pmt_count & pmt[j].state = MERGED) ->
      exists k: pmt_index_t do
        k < pmt_count & pmt[k].state = WALK & pmt[k].request.page = pmt[j].request.page
      end
  end;

invariant "no way, held fill or way write keeps the old page after the flip"
  flipped ->
    (!held_valid | held[SHOT] != MAP_OLD)
    & (s1.slot != WAY_WRITE | s1.write.mapping != MAP_OLD)
    & (forall k: 0..WRITE_QUEUE-1 do
         k < write_count -> write_queue[k].mapping != MAP_OLD
       end)
    & (step = SD_SCAN | way[SHOT] != MAP_OLD);
