-- Drain merge, write tracker and completion queue, one rule firing per clk cycle

const
  COLUMNS: 4;
  LANES: 2;
  ENTRIES: 3;
  TRACKER: 3;
  MAX_LINES: 2;

  -- Grants are enabled while the free tracker entries cover the pipeline
  -- plus this many new lines. It must be at least the number of columns
  -- that can grant in one cycle.
  STOP_MARGIN: 2;

  -- Per-column registers on the result path. Without them a result can
  -- reach the completion queue ahead of the record's last line.
  RESULT_REGISTERS: false;

  -- Set true to post a completion once no write of its record is in the
  -- tracker, instead of counting B responses up to the result's line count.
  IDLE_COMPLETION: false;

type
  column_t: 0 .. COLUMNS - 1;
  lane_t: 0 .. LANES - 1;
  entry_t: 0 .. ENTRIES - 1;
  lines_t: 0 .. MAX_LINES;
  index_t: 0 .. MAX_LINES - 1;
  tracker_count_t: 0 .. TRACKER;
  entry_count_t: 0 .. ENTRIES;
  result_stage_t: 0 .. COLUMNS - 1;
  stage_count_t: 0 .. COLUMNS;

  line_t: record
    entry: entry_t;
    index: index_t;
  end;

  write_t: record
    entry: entry_t;
    issued: boolean;
  end;

  lane_state_t: record
    busy: boolean;
    entry: entry_t;
    lines: lines_t;
    granted: lines_t;
  end;

  result_t: record
    entry: entry_t;
    lines: lines_t;
  end;

  entry_state_t: enum { FREE, WAITING, RESULT };

  completion_entry_t: record
    state: entry_state_t;
    lines: lines_t;
    responses: lines_t;
    arrived: lines_t;
  end;

var
  stage: array [column_t] of line_t;
  lane: array [lane_t] of lane_state_t;
  result_path: array [lane_t] of array [result_stage_t] of result_t;
  tracker: array [0 .. TRACKER - 1] of write_t;
  tracker_count: tracker_count_t;
  completion: array [entry_t] of completion_entry_t;
  head: entry_t;
  credit_path: array [column_t] of boolean;
  free_entries: entry_count_t;
  next_entry: entry_t;

-- Lane 0 sits in the west column and lane 1 two columns east of it.
function column_of(l: lane_t): column_t;
begin
  return l * 2;
end;

function result_depth(l: lane_t): result_stage_t;
begin
  if RESULT_REGISTERS then return COLUMNS - 1 - column_of(l); endif;
  return 0;
end;

function writes_in_tracker(e: entry_t): boolean;
begin
  for i: 0 .. TRACKER - 1 do
    if i < tracker_count then
      if tracker[i].entry = e then return true; endif;
    endif;
  endfor;
  return false;
end;

function complete(e: entry_t): boolean;
begin
  if completion[e].state != RESULT then return false; endif;
  if IDLE_COMPLETION then return !writes_in_tracker(e); endif;
  return completion[e].responses = completion[e].lines;
end;

function lines_in_pipeline(): stage_count_t;
var n: stage_count_t;
begin
  n := 0;
  for c: column_t do
    if !isundefined(stage[c].entry) then n := n + 1; endif;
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

function credits_in_flight(): stage_count_t;
var n: stage_count_t;
begin
  n := 0;
  for c: column_t do
    if credit_path[c] then n := n + 1; endif;
  endfor;
  return n;
end;

startstate
begin
  undefine stage;
  for l: lane_t do
    undefine lane[l];
    lane[l].busy := false;
    undefine result_path[l];
  endfor;
  undefine tracker;
  tracker_count := 0;
  for e: entry_t do
    undefine completion[e];
    completion[e].state := FREE;
  endfor;
  head := 0;
  for c: column_t do
    credit_path[c] := false;
  endfor;
  free_entries := ENTRIES;
  next_entry := 0;
end;

ruleset offer_west: boolean; offer_east: boolean; aw_ready: boolean; b_valid: boolean;
        cpl_ready: boolean; new_lane: 0 .. LANES; new_lines: 1 .. MAX_LINES do
  rule "cycle"
    true
  ==>
  var enable: boolean;
  var line: line_t;
  var e: entry_t;
  var incoming: line_t;
  var post: array [lane_t] of boolean;
  var credit: boolean;
  var accepted: boolean;
  var offer: array [lane_t] of boolean;
  begin
    offer[0] := offer_west;
    offer[1] := offer_east;

    -- Grant enable from this cycle's registers
    enable := TRACKER - tracker_count >= lines_in_pipeline() + STOP_MARGIN;

    -- B response for the oldest issued write
    if b_valid & tracker_count > 0 then
      if tracker[0].issued then
        e := tracker[0].entry;
        if completion[e].state = FREE then error "B response for a free entry"; endif;
        if completion[e].state = RESULT & completion[e].responses = completion[e].lines then
          error "more B responses than the record's writes";
        endif;
        completion[e].responses := completion[e].responses + 1;
        for i: 0 .. TRACKER - 2 do
          tracker[i] := tracker[i + 1];
        endfor;
        undefine tracker[TRACKER - 1];
        tracker_count := tracker_count - 1;
      endif;
    endif;

    -- AW and W accepted together for the oldest waiting write
    accepted := !aw_ready;
    for i: 0 .. TRACKER - 1 do
      if !accepted & i < tracker_count then
        if !tracker[i].issued then
          tracker[i].issued := true;
          accepted := true;
        endif;
      endif;
    endfor;

    -- East end of the merge into the tracker
    if !isundefined(stage[COLUMNS - 1].entry) then
      line := stage[COLUMNS - 1];
      if tracker_count = TRACKER then error "tracker overflow"; endif;
      if completion[line.entry].state = FREE then error "line for a free entry"; endif;
      if completion[line.entry].arrived != line.index then error "lines of a record out of order"; endif;
      completion[line.entry].arrived := completion[line.entry].arrived + 1;
      tracker[tracker_count].entry := line.entry;
      tracker[tracker_count].issued := false;
      tracker_count := tracker_count + 1;
    endif;

    -- Results reach the completion queue
    for l: lane_t do
      if !isundefined(result_path[l][result_depth(l)].entry) then
        e := result_path[l][result_depth(l)].entry;
        if completion[e].state != WAITING then error "result for an entry that is not waiting"; endif;
        if result_path[l][result_depth(l)].lines < completion[e].responses then
          error "result counts fewer lines than B responses";
        endif;
        completion[e].state := RESULT;
        completion[e].lines := result_path[l][result_depth(l)].lines;
      endif;
      for j: result_stage_t do
        if j < result_depth(l) then
          result_path[l][result_depth(l) - j] := result_path[l][result_depth(l) - j - 1];
        endif;
      endfor;
      undefine result_path[l][0];
    endfor;

    -- Lanes post a result the cycle after their last grant
    for l: lane_t do
      post[l] := lane[l].busy & lane[l].granted = lane[l].lines;
      if post[l] then
        result_path[l][0].entry := lane[l].entry;
        result_path[l][0].lines := lane[l].lines;
        undefine lane[l];
        lane[l].busy := false;
      endif;
    endfor;

    -- Merge shifts east and each column fills an empty stage
    for k: column_t do
      if k < COLUMNS - 1 then
        stage[COLUMNS - 1 - k] := stage[COLUMNS - 2 - k];
      endif;
    endfor;
    undefine stage[0];
    for l: lane_t do
      if enable & offer[l] & lane[l].busy & lane[l].granted < lane[l].lines
         & isundefined(stage[column_of(l)].entry) then
        stage[column_of(l)].entry := lane[l].entry;
        stage[column_of(l)].index := lane[l].granted;
        lane[l].granted := lane[l].granted + 1;
      endif;
    endfor;

    -- Completion at the head, entry credit back west
    credit := false;
    if cpl_ready & complete(head) then
      assert !writes_in_tracker(head) "completion before every B response";
      for c: column_t do
        assert isundefined(stage[c].entry) | stage[c].entry != head "completion with a line in the merge";
      endfor;
      assert completion[head].arrived = completion[head].lines "completion with lines missing";
      undefine completion[head];
      completion[head].state := FREE;
      if head = ENTRIES - 1 then head := 0; else head := head + 1; endif;
      credit := true;
    endif;

    -- Entry credits take one register a column to reach the dispatcher
    if credit_path[0] then
      if free_entries = ENTRIES then error "entry credit beyond the completion queue"; endif;
      free_entries := free_entries + 1;
    endif;
    for c: column_t do
      if c < COLUMNS - 1 then credit_path[c] := credit_path[c + 1]; endif;
    endfor;
    credit_path[COLUMNS - 1] := credit;

    -- Dispatch a record into an idle lane
    if new_lane < LANES & free_entries > 0 then
      if !lane[new_lane].busy & !post[new_lane] then
        e := next_entry;
        if completion[e].state != FREE then error "dispatch into a busy completion entry"; endif;
        completion[e].state := WAITING;
        completion[e].responses := 0;
        completion[e].arrived := 0;
        free_entries := free_entries - 1;
        if e = ENTRIES - 1 then next_entry := 0; else next_entry := e + 1; endif;
        lane[new_lane].busy := true;
        lane[new_lane].entry := e;
        lane[new_lane].lines := new_lines;
        lane[new_lane].granted := 0;
      endif;
    endif;
  end;
endruleset;

invariant "tracker and merge within the tracker"
  tracker_count + lines_in_pipeline() <= TRACKER;

invariant "completion entries conserved"
  free_entries + credits_in_flight() + entries_in_use() = ENTRIES;

-- Every record can still complete
liveness "drained"
  entries_in_use() = 0 & tracker_count = 0;
