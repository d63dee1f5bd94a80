-- Record ordering between dispatcher, lanes, write manager and completion queue

const
  LANES: 2;
  RING: 3;
  MAX_LINES: 2;
  ENTRIES: 3;
  TRACKER: 2;

  -- Set false to free staging lines as soon as they are drained or purged
  RING_ORDER: true;

type
  lane_t: scalarset(LANES);
  slot_t: 0 .. 1;
  position_t: 0 .. RING - 1;
  entry_t: 0 .. ENTRIES - 1;
  lines_t: 0 .. MAX_LINES;
  ring_count_t: 0 .. RING;
  slot_count_t: 0 .. 2;
  entry_count_t: 0 .. ENTRIES;
  tracker_count_t: 0 .. TRACKER;

  mode_t: enum { STAGED, STREAMED, UNSYNCED };

  slot_state_t: record
    busy: boolean;
    entry: entry_t;
    mode: mode_t;
    lines: lines_t;
    base: position_t;
    arrived: lines_t;
    decrypted: lines_t;
    granted: lines_t;
    decided: boolean;
    tag_good: boolean;
  end;

  lane_state_t: record
    slot: array [slot_t] of slot_state_t;
    receiving: slot_t;
    write_position: position_t;
    release_position: position_t;
    holder: array [position_t] of entry_t;
    finished: array [position_t] of boolean;
  end;

  write_t: record
    entry: entry_t;
  end;

  entry_state_t: enum { FREE, WAITING, RESULT };

  completion_entry_t: record
    state: entry_state_t;
    lines: lines_t;
    responses: lines_t;
  end;

var
  -- dispatcher
  free_lines: array [lane_t] of ring_count_t;
  free_slots: array [lane_t] of slot_count_t;
  free_entries: entry_count_t;
  next_entry: entry_t;
  sending: boolean;
  sending_lane: lane_t;
  sending_left: lines_t;

  lane: array [lane_t] of lane_state_t;

  -- write manager
  tracker: array [0 .. TRACKER - 1] of write_t;
  tracker_count: tracker_count_t;

  -- completion queue
  completion: array [entry_t] of completion_entry_t;
  head: entry_t;

-- Helpers

function next_position(p: position_t): position_t;
begin
  if p = RING - 1 then return 0; else return p + 1; endif;
end;

function position_of(base: position_t; index: lines_t): position_t;
begin
  return (base + index) % RING;
end;

-- Both AES slots of a lane work at once, so either record can finish first.
function decrypting(l: lane_t; s: slot_t): boolean;
begin
  if !lane[l].slot[s].busy then return false; endif;
  return lane[l].slot[s].mode != UNSYNCED & !lane[l].slot[s].decided;
end;

-- Lines the lane may offer for a slot
function drain_limit(l: lane_t; s: slot_t): lines_t;
begin
  switch lane[l].slot[s].mode
  case STAGED:
    if lane[l].slot[s].decided & lane[l].slot[s].tag_good then
      return lane[l].slot[s].lines;
    endif;
    return 0;
  case STREAMED:
    if lane[l].slot[s].decided then return lane[l].slot[s].lines; endif;
    return lane[l].slot[s].decrypted;
  else
    return lane[l].slot[s].arrived;
  endswitch;
end;

function held_lines(l: lane_t): ring_count_t;
var n: ring_count_t;
begin
  n := 0;
  for p: position_t do
    if !isundefined(lane[l].holder[p]) then n := n + 1; endif;
  endfor;
  return n;
end;

function busy_slots(l: lane_t): slot_count_t;
var n: slot_count_t;
begin
  n := 0;
  for s: slot_t do
    if lane[l].slot[s].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function entries_in_use(): entry_count_t;
var n: entry_count_t;
begin
  n := 0;
  for e: entry_t do
    if completion[e].state != FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function fits(l: lane_t; n: lines_t): boolean;
begin
  return free_slots[l] > 0 & free_lines[l] >= n;
end;

function any_fit(n: lines_t): boolean;
begin
  for l: lane_t do
    if fits(l, n) then return true; endif;
  endfor;
  return false;
end;

function most_free(l: lane_t): boolean;
begin
  if free_slots[l] = 0 then return false; endif;
  for k: lane_t do
    if free_slots[k] > 0 & free_lines[k] > free_lines[l] then return false; endif;
  endfor;
  return true;
end;

-- Credits reach the dispatcher

procedure return_line(l: lane_t);
begin
  if free_lines[l] = RING then error "line credit beyond the ring"; endif;
  free_lines[l] := free_lines[l] + 1;
end;

procedure return_slot(l: lane_t);
begin
  if free_slots[l] = 2 then error "slot credit beyond the record table"; endif;
  free_slots[l] := free_slots[l] + 1;
end;

procedure return_entry();
begin
  if free_entries = ENTRIES then error "entry credit beyond the completion queue"; endif;
  free_entries := free_entries + 1;
end;

-- Staging release
procedure release_lines(l: lane_t);
var p: position_t;
begin
  if RING_ORDER then
    p := lane[l].release_position;
    while !isundefined(lane[l].holder[p]) & lane[l].finished[p] do
      undefine lane[l].holder[p];
      lane[l].finished[p] := false;
      return_line(l);
      p := next_position(p);
    endwhile;
    lane[l].release_position := p;
  else
    for q: position_t do
      if !isundefined(lane[l].holder[q]) & lane[l].finished[q] then
        undefine lane[l].holder[q];
        lane[l].finished[q] := false;
        return_line(l);
      endif;
    endfor;
  endif;
end;

-- Lane receives a descriptor
procedure take_descriptor(l: lane_t; e: entry_t; n: lines_t; m: mode_t);
var s: slot_t;
begin
  if !isundefined(lane[l].receiving) then error "descriptor while a record is still arriving"; endif;
  if lane[l].slot[0].busy & lane[l].slot[1].busy then error "descriptor with no free record slot"; endif;
  if !lane[l].slot[0].busy then s := 0; else s := 1; endif;
  lane[l].slot[s].busy := true;
  lane[l].slot[s].entry := e;
  lane[l].slot[s].mode := m;
  lane[l].slot[s].lines := n;
  lane[l].slot[s].base := lane[l].write_position;
  lane[l].slot[s].arrived := 0;
  lane[l].slot[s].granted := 0;
  lane[l].slot[s].decided := m = UNSYNCED;
  if m = STREAMED then lane[l].slot[s].decrypted := 0; endif;
  if m = UNSYNCED then lane[l].slot[s].tag_good := true; endif;
  if n > 0 then lane[l].receiving := s; endif;
end;

-- Lane receives a line
procedure take_line(l: lane_t);
var s: slot_t;
var p: position_t;
begin
  if isundefined(lane[l].receiving) then error "line with no record arriving"; endif;
  s := lane[l].receiving;
  p := lane[l].write_position;
  if !isundefined(lane[l].holder[p]) then error "staging line still held by an older record"; endif;
  lane[l].holder[p] := lane[l].slot[s].entry;
  lane[l].finished[p] := false;
  lane[l].write_position := next_position(p);
  lane[l].slot[s].arrived := lane[l].slot[s].arrived + 1;
  if lane[l].slot[s].arrived = lane[l].slot[s].lines then
    undefine lane[l].receiving;
  endif;
end;

startstate
begin
  for l: lane_t do
    free_lines[l] := RING;
    free_slots[l] := 2;
    undefine lane[l];
    for s: slot_t do
      lane[l].slot[s].busy := false;
    endfor;
    lane[l].write_position := 0;
    lane[l].release_position := 0;
    for p: position_t do
      lane[l].finished[p] := false;
    endfor;
  endfor;
  free_entries := ENTRIES;
  next_entry := 0;
  sending := false;
  undefine sending_lane;
  undefine sending_left;
  undefine tracker;
  tracker_count := 0;
  for e: entry_t do
    undefine completion[e];
    completion[e].state := FREE;
  endfor;
  head := 0;
end;

-- Dispatcher

ruleset n: lines_t; synced: boolean; l: lane_t do
  rule "dispatch record"
    !sending & free_entries > 0 & (synced | n > 0)
    & (fits(l, n) | (!any_fit(n) & most_free(l)))
  ==>
  var m: mode_t;
  var e: entry_t;
  begin
    if !synced then
      m := UNSYNCED;
    elsif fits(l, n) then
      m := STAGED;
    else
      m := STREAMED;
    endif;

    e := next_entry;
    if completion[e].state != FREE then error "dispatch into a busy completion entry"; endif;
    completion[e].state := WAITING;
    completion[e].responses := 0;
    free_entries := free_entries - 1;
    if e = ENTRIES - 1 then next_entry := 0; else next_entry := e + 1; endif;

    free_slots[l] := free_slots[l] - 1;
    take_descriptor(l, e, n, m);
    if n > 0 then
      sending := true;
      sending_lane := l;
      sending_left := n;
    endif;
  end;
endruleset;

rule "send line"
  sending & free_lines[sending_lane] > 0
==>
begin
  free_lines[sending_lane] := free_lines[sending_lane] - 1;
  take_line(sending_lane);
  sending_left := sending_left - 1;
  if sending_left = 0 then
    sending := false;
    undefine sending_lane;
    undefine sending_left;
  endif;
end;

-- AES and verdict

ruleset l: lane_t; s: slot_t do
  rule "decrypt streamed line"
    decrypting(l, s) & lane[l].slot[s].mode = STREAMED
    & lane[l].slot[s].decrypted < lane[l].slot[s].arrived
  ==>
  begin
    lane[l].slot[s].decrypted := lane[l].slot[s].decrypted + 1;
  end;

  ruleset good: boolean do
    rule "verdict"
      decrypting(l, s) & lane[l].slot[s].arrived = lane[l].slot[s].lines
      & (lane[l].slot[s].mode = STAGED | lane[l].slot[s].decrypted = lane[l].slot[s].lines)
    ==>
    begin
      lane[l].slot[s].decided := true;
      lane[l].slot[s].tag_good := good;
      if lane[l].slot[s].mode = STREAMED then undefine lane[l].slot[s].decrypted; endif;

      -- Purge
      if lane[l].slot[s].mode = STAGED & !good then
        for i: lines_t do
          if i < lane[l].slot[s].lines then
            lane[l].finished[position_of(lane[l].slot[s].base, i)] := true;
          endif;
        endfor;
        release_lines(l);
      endif;
    end;
  endruleset;
endruleset;

-- Drain grant

ruleset l: lane_t; s: slot_t do
  rule "grant line"
    lane[l].slot[s].busy
    & lane[l].slot[s].granted < drain_limit(l, s)
    & tracker_count < TRACKER
  ==>
  var p: position_t;
  var e: entry_t;
  begin
    p := position_of(lane[l].slot[s].base, lane[l].slot[s].granted);
    e := lane[l].slot[s].entry;
    if isundefined(lane[l].holder[p]) then error "drained line not held"; endif;
    if lane[l].holder[p] != e then error "drained line owned by another record"; endif;
    if lane[l].slot[s].mode = STAGED & !lane[l].slot[s].tag_good then
      error "purged record writes";
    endif;
    lane[l].finished[p] := true;
    lane[l].slot[s].granted := lane[l].slot[s].granted + 1;
    tracker[tracker_count].entry := e;
    tracker_count := tracker_count + 1;
    release_lines(l);
  end;
endruleset;

-- Result and slot release

ruleset l: lane_t; s: slot_t do
  rule "post result"
    lane[l].slot[s].busy & lane[l].slot[s].decided
    & lane[l].slot[s].arrived = lane[l].slot[s].lines
    & lane[l].slot[s].granted = drain_limit(l, s)
  ==>
  var e: entry_t;
  begin
    e := lane[l].slot[s].entry;
    if completion[e].state != WAITING then
      error "result for an entry that is not waiting for one";
    endif;
    if lane[l].slot[s].granted < completion[e].responses then
      error "result counts fewer lines than B responses already received";
    endif;
    completion[e].state := RESULT;
    completion[e].lines := lane[l].slot[s].granted;

    undefine lane[l].slot[s];
    lane[l].slot[s].busy := false;
    return_slot(l);
  end;
endruleset;

-- Write manager and subordinate

rule "B response"
  tracker_count > 0
==>
var e: entry_t;
begin
  e := tracker[0].entry;
  if completion[e].state = FREE then
    error "B response for a record already completed";
  endif;
  if completion[e].state = RESULT & completion[e].responses = completion[e].lines then
    error "more B responses than the record's writes";
  endif;
  completion[e].responses := completion[e].responses + 1;
  for i: 0 .. TRACKER - 2 do
    tracker[i] := tracker[i + 1];
  endfor;
  undefine tracker[TRACKER - 1];
  tracker_count := tracker_count - 1;
end;

-- Completion

rule "post completion"
  completion[head].state = RESULT & completion[head].responses = completion[head].lines
==>
begin
  for i: 0 .. TRACKER - 1 do
    assert !(i < tracker_count & tracker[i].entry = head) "completion before every B response";
  endfor;
  for l: lane_t do
    for s: slot_t do
      assert !(lane[l].slot[s].busy & lane[l].slot[s].entry = head) "completion while the lane still holds the record";
    endfor;
  endfor;

  undefine completion[head].lines;
  undefine completion[head].responses;
  completion[head].state := FREE;
  return_entry();
  if head = ENTRIES - 1 then head := 0; else head := head + 1; endif;
end;

-- Conservation

invariant "line credits conserved"
  forall l: lane_t do
    free_lines[l] + held_lines(l) = RING
  endforall;

invariant "slot credits conserved"
  forall l: lane_t do
    free_slots[l] + busy_slots(l) = 2
  endforall;

invariant "completion entries conserved"
  free_entries + entries_in_use() = ENTRIES;

invariant "completion entries taken in order"
  forall e: entry_t do
    completion[e].state = FREE | (e + ENTRIES - head) % ENTRIES < ENTRIES - free_entries
  endforall;
