const
  SLICES: 2;
  RING: 3;
  DESCRIPTORS: 3;
  LIMIT_RESET: 3;
  REGION_RESET: 2;
  REGION_MAX: 2;
  COMBINER_LINES: 1;
  READBACK_LINES: 1;
  CREDITS: 2;
  VERTICES: 3;
  INVOCATIONS: 2;
  QUEUE: 4;
  SCRIPT: 5;
  TOKENS: 4;
  OUTSTANDING: 2;
  CHANNEL: 5;
  TABLE: DESCRIPTORS + CREDITS;
  STREAMOUT_SLOTS: 2;
  FIRST_SCENARIO: 0;
  LAST_SCENARIO: 3;

  -- rules under check, each broken in one failing variant
  CREDIT_COVERS_COMBINER: true;
  HALF_LINE_NEEDS_NO_LINE: true;
  CLEAR_CREDIT_ON_UPDATE: true;
  READ_AFTER_B: true;
  WAIT_FOR_UNCERTAIN: true;
  STREAMOUT_PAIR_HELD: true;

type
  slice_t: 0..SLICES-1;
  source_t: 0..SLICES;
  vertex_t: 0..VERTICES-1;
  vertex_count_t: 0..VERTICES;
  invocation_t: 0..INVOCATIONS-1;
  invocation_count_t: 0..INVOCATIONS;
  length_t: 0..LIMIT_RESET;
  limit_t: 1..LIMIT_RESET;
  ring_index_t: 0..RING-1;
  ring_count_t: 0..RING;
  line_t: 0..REGION_MAX-1;
  line_count_t: 0..REGION_MAX;
  token_index_t: 0..TOKENS-1;
  token_count_t: 0..TOKENS;

  op_t: enum { ORDER, SLICE_LIMIT, SPILL_SIZE };
  word_t: record
    op: op_t;
    slice: slice_t;
    value: 0..3;
  end;

  kind_t: enum { MIDDLE, CUT, FINAL, EMPTY };

  strip_t: record
    spill: boolean;
    closed: boolean;
    count: length_t;
    cut: boolean;
    read: length_t;
  end;

  record_t: record
    spill: boolean;
    closed: boolean;
    count: length_t;
    cut: boolean;
  end;

  command_kind_t: enum { GRANT, READ, SKIP };
  command_t: record
    kind: command_kind_t;
    count: invocation_count_t;
  end;

  beat_t: record
    valid: boolean;
    vertex: vertex_t;
    last: boolean;
  end;

  token_t: record
    slice: slice_t;
    count: invocation_count_t;
  end;

  slice_state_t: record
    decoded: invocation_count_t;
    started: invocation_count_t;
    active: boolean;
    limit: limit_t;
    pending: boolean;
    pending_limit: limit_t;
    pending_tag: invocation_count_t;
    emitted: vertex_count_t;
    ring: array[ring_index_t] of vertex_t;
    ring_write: ring_index_t;
    ring_read: ring_index_t;
    ring_used: ring_count_t;
    strips: array[0..DESCRIPTORS-1] of strip_t;
    strip_count: 0..DESCRIPTORS;
    open: boolean;
    grant: invocation_count_t;
    credit: line_count_t;
    spill_out: array[0..CREDITS-1] of beat_t;
    spill_count: 0..CREDITS;
    commands: array[0..CHANNEL-1] of command_t;
    command_count: 0..CHANNEL;
    responses: array[0..CREDITS-1] of beat_t;
    response_count: 0..CREDITS;
  end;

  flight_t: record
    source: source_t;
    slice: slice_t;
    certain: boolean;
    last: boolean;
  end;

  merger_t: record
    granted: boolean;
    slice: slice_t;
    left: invocation_count_t;
    covered: length_t;
    table: array[slice_t] of array[0..TABLE-1] of record_t;
    table_count: array[slice_t] of 0..TABLE;
    uncertain: array[slice_t] of 0..CREDITS;
    dropped: array[slice_t] of boolean;
    flight: array[0..CREDITS-1] of flight_t;
    flight_count: 0..CREDITS;
    credits: 0..CREDITS;
    readback: array[0..CREDITS-1] of beat_t;
    readback_count: 0..CREDITS;
  end;

  combiner_line_t: record
    line: line_t;
    low: vertex_t;
    high: vertex_t;
    beats: 0..2;
    complete: boolean;
  end;

  combiner_t: record
    size: line_count_t;
    next_line: line_t;
    allocated: line_count_t;
    credit: line_count_t;
    lines: array[0..COMBINER_LINES-1] of combiner_line_t;
    count: 0..COMBINER_LINES;
  end;

  readback_line_t: record
    line: line_t;
    held: boolean;
    low: beat_t;
    high: beat_t;
  end;

  readback_t: record
    next_line: line_t;
    written: line_count_t;
    lines: array[0..READBACK_LINES-1] of readback_line_t;
    count: 0..READBACK_LINES;
    half: 0..1;
  end;

  write_t: record
    line: line_t;
    low: vertex_t;
    high: vertex_t;
    beats: 1..2;
  end;

  line_state_t: enum { FREE, FILLING, WRITING, WRITTEN, READING, HELD };

var
  script: array[0..SCRIPT-1] of word_t;
  script_length: 0..SCRIPT;
  pc: 0..SCRIPT;
  queue: array[0..QUEUE-1] of token_t;
  queue_count: 0..QUEUE;
  slices: array[slice_t] of slice_state_t;
  merger: merger_t;
  rasterizer: 0..CREDITS;
  combiner: array[slice_t] of combiner_t;
  readback: array[slice_t] of readback_t;
  writes: array[slice_t] of array[0..OUTSTANDING-1] of write_t;
  write_count: array[slice_t] of 0..OUTSTANDING;
  reads: array[slice_t] of array[0..OUTSTANDING-1] of line_t;
  read_count: array[slice_t] of 0..OUTSTANDING;
  memory: array[slice_t] of array[line_t] of array[0..1] of vertex_t;
  streamout: boolean;
  streamout_count: 0..STREAMOUT_SLOTS;
  streamout_odd: boolean;
  write_waits: boolean;

  -- reference
  line_state: array[slice_t] of array[line_t] of line_state_t;
  assigned: array[slice_t] of invocation_count_t;
  token_slice: array[token_index_t] of slice_t;
  token_first: array[token_index_t] of invocation_t;
  token_invocations: array[token_index_t] of invocation_count_t;
  token_count: token_count_t;
  current_token: token_count_t;
  delivered: array[slice_t] of vertex_count_t;
  end_vertex: array[slice_t] of array[invocation_t] of vertex_count_t;
  last_of: array[slice_t] of array[vertex_t] of boolean;
  expected_limit: array[slice_t] of array[invocation_t] of limit_t;
  script_limit: array[slice_t] of limit_t;

-- reference checks

function token_done(t: token_index_t): boolean;
var
  s: slice_t;
  j: invocation_t;
begin
  s := token_slice[t];
  j := token_first[t] + token_invocations[t] - 1;
  if isundefined(end_vertex[s][j]) then
    return false;
  end;
  return delivered[s] = end_vertex[s][j];
end;

procedure check_beat(s: slice_t; b: beat_t);
var
  t: token_index_t;
  v: vertex_t;
begin
  while current_token < token_count & token_done(current_token) do
    t := current_token;
    for j: invocation_t do
      if j >= token_first[t] & j < token_first[t] + token_invocations[t] then
        undefine end_vertex[token_slice[t]][j];
      end;
    end;
    current_token := current_token + 1;
  end;
  assert current_token < token_count "beat after the last token";
  assert token_slice[current_token] = s "beat out of API order";
  assert b.valid "beat of a line not written";
  v := b.vertex;
  assert v = delivered[s] "vertex lost, repeated or out of order";
  assert b.last = last_of[s][v] "strip end lost";
  undefine last_of[s][v];
  delivered[s] := delivered[s] + 1;
end;

-- merger table

procedure table_push(s: slice_t; spill: boolean);
var
  n: 0..TABLE;
begin
  n := merger.table_count[s];
  assert n < TABLE "merger strip table overflow";
  merger.table[s][n].spill := spill;
  merger.table[s][n].closed := false;
  merger.table[s][n].count := 0;
  merger.table[s][n].cut := false;
  merger.table_count[s] := n + 1;
end;

procedure table_close(s: slice_t; count: length_t; cut: boolean);
var
  n: 0..TABLE;
begin
  n := merger.table_count[s];
  assert n > 0 & !merger.table[s][n - 1].closed "close of a strip the merger does not hold";
  merger.table[s][n - 1].closed := true;
  merger.table[s][n - 1].count := count;
  merger.table[s][n - 1].cut := cut;
end;

procedure table_pop(s: slice_t);
var
  n: 0..TABLE;
begin
  n := merger.table_count[s];
  for i: 0..TABLE-1 do
    if i + 1 < n then
      merger.table[s][i] := merger.table[s][i + 1];
    end;
  end;
  undefine merger.table[s][n - 1];
  merger.table_count[s] := n - 1;
end;

procedure finish_record(s: slice_t);
begin
  if !merger.table[s][0].cut then
    merger.left := merger.left - 1;
    if merger.left = 0 then
      merger.granted := false;
      undefine merger.slice;
    end;
  end;
  table_pop(s);
  merger.covered := 0;
end;

procedure merger_advance();
var
  s: slice_t;
  done: boolean;
begin
  done := false;
  while !done do
    done := true;
    if merger.granted then
      s := merger.slice;
      if merger.table_count[s] > 0 then
        if !merger.table[s][0].spill & merger.table[s][0].closed & merger.covered = merger.table[s][0].count then
          finish_record(s);
          done := false;
        end;
      end;
    end;
  end;
end;

-- channels

procedure send_command(s: slice_t; kind: command_kind_t; count: invocation_count_t);
var
  n: 0..CHANNEL;
begin
  n := slices[s].command_count;
  assert n < CHANNEL "merger to slice channel overflow";
  slices[s].commands[n].kind := kind;
  slices[s].commands[n].count := count;
  slices[s].command_count := n + 1;
end;

procedure add_flight(source: source_t; s: slice_t; certain: boolean; last: boolean);
var
  n: 0..CREDITS;
begin
  n := merger.flight_count;
  merger.flight[n].source := source;
  merger.flight[n].slice := s;
  merger.flight[n].certain := certain;
  merger.flight[n].last := last;
  merger.flight_count := n + 1;
end;

function places(): boolean;
begin
  if streamout & merger.flight_count + streamout_count >= STREAMOUT_SLOTS then
    return false;
  end;
  return merger.flight_count < merger.credits;
end;

function channel_room(s: slice_t): boolean;
begin
  return slices[s].command_count < CHANNEL;
end;

-- slice

procedure apply_pending(s: slice_t);
begin
  if slices[s].pending & !slices[s].active & slices[s].started = slices[s].pending_tag then
    slices[s].limit := slices[s].pending_limit;
    slices[s].pending := false;
    undefine slices[s].pending_limit;
    undefine slices[s].pending_tag;
  end;
end;

procedure strip_pop(s: slice_t);
var
  n: 0..DESCRIPTORS;
begin
  n := slices[s].strip_count;
  if !slices[s].strips[0].cut then
    slices[s].grant := slices[s].grant - 1;
  end;
  for i: 0..DESCRIPTORS-1 do
    if i + 1 < n then
      slices[s].strips[i] := slices[s].strips[i + 1];
    end;
  end;
  undefine slices[s].strips[n - 1];
  slices[s].strip_count := n - 1;
end;

procedure slice_retire(s: slice_t);
var
  done: boolean;
begin
  done := false;
  while !done do
    done := true;
    if slices[s].grant > 0 & slices[s].strip_count > 0 then
      if !slices[s].strips[0].spill & slices[s].strips[0].closed & slices[s].strips[0].read = slices[s].strips[0].count then
        strip_pop(s);
        done := false;
      end;
    end;
  end;
end;

function ring_tier(s: slice_t): boolean;
begin
  return RING - slices[s].ring_used >= slices[s].limit;
end;

function can_emit(s: slice_t; k: kind_t): boolean;
begin
  if !slices[s].active then
    if slices[s].started >= slices[s].decoded | slices[s].started >= assigned[s] then
      return false;
    end;
  elsif k = EMPTY then
    return false;
  end;

  if (k = MIDDLE | k = CUT) & slices[s].emitted + 1 >= VERTICES then
    return false;
  end;
  if k = FINAL & slices[s].emitted >= VERTICES then
    return false;
  end;

  if !slices[s].open then
    if slices[s].strip_count = DESCRIPTORS then
      return false;
    end;
    if ring_tier(s) then
      return true;
    end;
    if slices[s].credit = 0 then
      return false;
    end;
    return k = EMPTY | slices[s].spill_count < CREDITS;
  end;

  if slices[s].strips[slices[s].strip_count - 1].spill then
    return slices[s].credit > 0 & slices[s].spill_count < CREDITS;
  end;
  return true;
end;

procedure emit(s: slice_t; k: kind_t);
var
  i: 0..DESCRIPTORS-1;
  v: vertex_t;
  last: boolean;
  count: length_t;
begin
  alias sl: slices[s] do

  -- invocation start
  if !sl.active then
    sl.active := true;
    sl.started := sl.started + 1;
  end;
  assert sl.limit = expected_limit[s][sl.started - 1] "slice setting applied to the wrong invocation";

  -- strip start
  if !sl.open then
    i := sl.strip_count;
    sl.strips[i].spill := !ring_tier(s);
    sl.strips[i].closed := false;
    sl.strips[i].count := 0;
    sl.strips[i].cut := false;
    sl.strips[i].read := 0;
    sl.strip_count := i + 1;
    sl.open := true;
    table_push(s, sl.strips[i].spill);
  end;
  i := sl.strip_count - 1;

  -- vertex
  last := true;
  if k != EMPTY then
    v := sl.emitted;
    sl.emitted := sl.emitted + 1;
    count := sl.strips[i].count + 1;
    sl.strips[i].count := count;
    last := k = CUT | k = FINAL | count = sl.limit;
    last_of[s][v] := last;
    if sl.strips[i].spill then
      sl.credit := sl.credit - 1;
      sl.spill_out[sl.spill_count].valid := true;
      sl.spill_out[sl.spill_count].vertex := v;
      sl.spill_out[sl.spill_count].last := last;
      sl.spill_count := sl.spill_count + 1;
    else
      assert sl.ring_used < RING "ring write over unread beats";
      sl.ring[sl.ring_write] := v;
      sl.ring_write := (sl.ring_write + 1) % RING;
      sl.ring_used := sl.ring_used + 1;
    end;
  end;

  -- strip close
  if last then
    sl.strips[i].closed := true;
    sl.strips[i].cut := k = MIDDLE | k = CUT;
    sl.open := false;
    table_close(s, sl.strips[i].count, sl.strips[i].cut);
    if k = FINAL | k = EMPTY then
      sl.active := false;
      end_vertex[s][sl.started - 1] := sl.emitted;
      apply_pending(s);
    end;
  end;

  end;
  merger.dropped[s] := false;
  slice_retire(s);
  merger_advance();
end;

procedure slice_command(s: slice_t);
var
  c: command_t;
  r: beat_t;
  n: 0..CHANNEL;
begin
  alias sl: slices[s] do
  c := sl.commands[0];
  n := sl.command_count;
  for i: 0..CHANNEL-1 do
    if i + 1 < n then
      sl.commands[i] := sl.commands[i + 1];
    end;
  end;
  undefine sl.commands[n - 1];
  sl.command_count := n - 1;

  if c.kind = GRANT then
    assert sl.grant = 0 "grant while a grant stands";
    sl.grant := c.count;
  elsif c.kind = SKIP then
    assert sl.grant > 0 & sl.strip_count > 0 "skip outside a grant";
    assert sl.strips[0].spill & sl.strips[0].closed "skip of a strip that is not a closed spilled strip";
    strip_pop(s);
  else
    r.valid := false;
    r.last := false;
    if sl.grant > 0 & sl.strip_count > 0 then
      if !sl.strips[0].spill & sl.strips[0].read < sl.strips[0].count then
        r.valid := true;
        r.vertex := sl.ring[sl.ring_read];
        undefine sl.ring[sl.ring_read];
        sl.ring_read := (sl.ring_read + 1) % RING;
        sl.ring_used := sl.ring_used - 1;
        sl.strips[0].read := sl.strips[0].read + 1;
        r.last := sl.strips[0].closed & sl.strips[0].read = sl.strips[0].count;
      end;
    end;
    assert sl.response_count < CREDITS "slice response overflow";
    if r.valid then
      sl.responses[sl.response_count] := r;
    else
      sl.responses[sl.response_count].valid := false;
      sl.responses[sl.response_count].last := false;
    end;
    sl.response_count := sl.response_count + 1;
  end;
  end;
  slice_retire(s);
end;

-- spill credit

function lines_needed(s: slice_t): 0..REGION_MAX+1;
var
  c: 0..COMBINER_LINES;
begin
  c := combiner[s].count;
  if c > 0 then
    if !combiner[s].lines[c - 1].complete & HALF_LINE_NEEDS_NO_LINE then
      return combiner[s].credit;
    end;
  end;
  return combiner[s].credit + 1;
end;

-- the combiner gives credit in every cycle it has room, so credit is given at once here

procedure give_credit(s: slice_t);
begin
  while combiner[s].size - combiner[s].allocated >= lines_needed(s)
    & (!CREDIT_COVERS_COMBINER | COMBINER_LINES - combiner[s].count >= lines_needed(s))
    & slices[s].credit < REGION_MAX do
    combiner[s].credit := combiner[s].credit + 1;
    slices[s].credit := slices[s].credit + 1;
  end;
end;

-- readback buffer

function readback_ready(s: slice_t): boolean;
begin
  return readback[s].count > 0 & readback[s].lines[0].held;
end;

procedure readback_take(s: slice_t; last: boolean);
var
  b: beat_t;
  n: 0..READBACK_LINES;
begin
  alias rb: readback[s] do
  if rb.half = 0 then
    b := rb.lines[0].low;
  else
    b := rb.lines[0].high;
  end;
  if b.valid then
    merger.readback[merger.readback_count] := b;
  else
    merger.readback[merger.readback_count].valid := false;
  end;
  merger.readback_count := merger.readback_count + 1;
  if rb.half = 1 | last then
    assert line_state[s][rb.lines[0].line] = HELD "readback line taken twice";
    line_state[s][rb.lines[0].line] := FREE;
    undefine memory[s][rb.lines[0].line];
    n := rb.count;
    for i: 0..READBACK_LINES-1 do
      if i + 1 < n then
        rb.lines[i] := rb.lines[i + 1];
      end;
    end;
    undefine rb.lines[n - 1];
    rb.count := n - 1;
    rb.half := 0;
    assert combiner[s].allocated > 0 "line freed twice";
    combiner[s].allocated := combiner[s].allocated - 1;
    give_credit(s);
  else
    rb.half := 1;
  end;
  end;
end;

-- merger issue

function can_allow(): boolean;
var
  s: slice_t;
begin
  if !merger.granted | !places() then
    return false;
  end;
  s := merger.slice;
  if !channel_room(s) then
    return false;
  end;
  if merger.table_count[s] = 0 then
    return !merger.dropped[s];
  end;
  if merger.table[s][0].spill then
    return false;
  end;
  if !merger.table[s][0].closed then
    return !merger.dropped[s];
  end;
  return merger.uncertain[s] = 0 | !WAIT_FOR_UNCERTAIN;
end;

function can_request(): boolean;
var
  s: slice_t;
begin
  if !merger.granted | !places() then
    return false;
  end;
  s := merger.slice;
  if merger.table_count[s] = 0 | !readback_ready(s) then
    return false;
  end;
  if !merger.table[s][0].spill then
    return false;
  end;
  return !merger.table[s][0].closed | merger.covered < merger.table[s][0].count;
end;

function can_skip(): boolean;
var
  s: slice_t;
begin
  if !merger.granted then
    return false;
  end;
  s := merger.slice;
  if !channel_room(s) | merger.table_count[s] = 0 then
    return false;
  end;
  return merger.table[s][0].spill & merger.table[s][0].closed & merger.covered = merger.table[s][0].count;
end;

function response_ready(): boolean;
begin
  if merger.flight_count = 0 then
    return false;
  end;
  if merger.flight[0].source = SLICES then
    return merger.readback_count > 0;
  end;
  return slices[merger.flight[0].slice].response_count > 0;
end;

-- decoder

function idle(): boolean;
begin
  if queue_count > 0 | merger.granted | streamout_count > 0 | write_waits then
    return false;
  end;
  for s: slice_t do
    if slices[s].ring_used > 0 | slices[s].open | slices[s].strip_count > 0 | slices[s].spill_count > 0 then
      return false;
    end;
    if combiner[s].count > 0 | readback[s].count > 0 | write_count[s] > 0 | read_count[s] > 0 then
      return false;
    end;
  end;
  return true;
end;

procedure load_script(scenario: 0..3);
var
  n: 0..SCRIPT;
  t: token_count_t;
begin
  n := 0;
  if scenario = 0 then
    script[0].op := ORDER; script[0].slice := 0; script[0].value := 1;
    script[1].op := ORDER; script[1].slice := 1; script[1].value := 1;
    script[2].op := ORDER; script[2].slice := 0; script[2].value := 1;
    script[3].op := ORDER; script[3].slice := 1; script[3].value := 1;
    n := 4;
  elsif scenario = 1 then
    script[0].op := ORDER; script[0].slice := 0; script[0].value := 1;
    script[1].op := SLICE_LIMIT; script[1].slice := 0; script[1].value := 1;
    script[2].op := ORDER; script[2].slice := 1; script[2].value := 1;
    script[3].op := ORDER; script[3].slice := 0; script[3].value := 1;
    script[4].op := ORDER; script[4].slice := 1; script[4].value := 1;
    n := 5;
  elsif scenario = 2 then
    script[0].op := ORDER; script[0].slice := 0; script[0].value := 1;
    script[1].op := ORDER; script[1].slice := 1; script[1].value := 1;
    script[2].op := SPILL_SIZE; script[2].slice := 0; script[2].value := 0;
    script[3].op := ORDER; script[3].slice := 0; script[3].value := 1;
    script[4].op := ORDER; script[4].slice := 1; script[4].value := 1;
    n := 5;
  else
    script[0].op := ORDER; script[0].slice := 1; script[0].value := 2;
    script[1].op := ORDER; script[1].slice := 0; script[1].value := 2;
    n := 2;
  end;
  script_length := n;

  t := 0;
  for s: slice_t do
    assigned[s] := 0;
  end;
  for i: 0..SCRIPT-1 do
    if i < n then
      if script[i].op = ORDER then
        token_slice[t] := script[i].slice;
        token_first[t] := assigned[script[i].slice];
        token_invocations[t] := script[i].value;
        assigned[script[i].slice] := assigned[script[i].slice] + script[i].value;
        t := t + 1;
      end;
    end;
  end;
  token_count := t;
end;

function all_done(): boolean;
begin
  if pc < script_length | !idle() | merger.flight_count > 0 then
    return false;
  end;
  for s: slice_t do
    if slices[s].started < assigned[s] | slices[s].active | delivered[s] < slices[s].emitted then
      return false;
    end;
  end;
  return true;
end;

ruleset scenario: FIRST_SCENARIO..LAST_SCENARIO do
  startstate "reset"
  begin
    undefine script;
    load_script(scenario);
    pc := 0;
    undefine queue;
    queue_count := 0;
    undefine slices;
    for s: slice_t do
      slices[s].decoded := 0;
      slices[s].started := 0;
      slices[s].active := false;
      slices[s].limit := LIMIT_RESET;
      slices[s].pending := false;
      slices[s].emitted := 0;
      slices[s].ring_write := 0;
      slices[s].ring_read := 0;
      slices[s].ring_used := 0;
      slices[s].strip_count := 0;
      slices[s].open := false;
      slices[s].grant := 0;
      slices[s].credit := 0;
      slices[s].spill_count := 0;
      slices[s].command_count := 0;
      slices[s].response_count := 0;
    end;
    undefine merger;
    merger.granted := false;
    merger.covered := 0;
    for s: slice_t do
      merger.table_count[s] := 0;
      merger.uncertain[s] := 0;
      merger.dropped[s] := false;
    end;
    merger.flight_count := 0;
    merger.credits := CREDITS;
    merger.readback_count := 0;
    rasterizer := 0;
    streamout := scenario = 0 | scenario = 3;
    streamout_count := 0;
    streamout_odd := false;
    write_waits := false;
    undefine combiner;
    undefine readback;
    undefine writes;
    undefine reads;
    undefine memory;
    for s: slice_t do
      combiner[s].size := REGION_RESET;
      combiner[s].next_line := 0;
      combiner[s].allocated := 0;
      combiner[s].credit := 0;
      combiner[s].count := 0;
      readback[s].next_line := 0;
      readback[s].written := 0;
      readback[s].count := 0;
      readback[s].half := 0;
      write_count[s] := 0;
      read_count[s] := 0;
      for l: line_t do
        line_state[s][l] := FREE;
      end;
      script_limit[s] := LIMIT_RESET;
    end;
    for s: slice_t do
      give_credit(s);
    end;
    current_token := 0;
    undefine end_vertex;
    undefine last_of;
    undefine expected_limit;
    for s: slice_t do
      delivered[s] := 0;
    end;
  end;
end;

-- command decoder

rule "decode order"
  pc < script_length & script[pc].op = ORDER & queue_count < QUEUE & !slices[script[pc].slice].pending
==>
var
  s: slice_t;
begin
  s := script[pc].slice;
  queue[queue_count].slice := s;
  queue[queue_count].count := script[pc].value;
  queue_count := queue_count + 1;
  for j: invocation_t do
    if j >= slices[s].decoded & j < slices[s].decoded + script[pc].value then
      expected_limit[s][j] := script_limit[s];
    end;
  end;
  slices[s].decoded := slices[s].decoded + script[pc].value;
  pc := pc + 1;
end;

rule "decode slice limit"
  pc < script_length & script[pc].op = SLICE_LIMIT & !slices[script[pc].slice].pending
==>
var
  s: slice_t;
begin
  s := script[pc].slice;
  slices[s].pending := true;
  slices[s].pending_limit := script[pc].value;
  slices[s].pending_tag := slices[s].decoded;
  script_limit[s] := script[pc].value;
  apply_pending(s);
  pc := pc + 1;
end;

rule "decode spill size"
  pc < script_length & script[pc].op = SPILL_SIZE & idle()
==>
var
  s: slice_t;
begin
  s := script[pc].slice;
  assert combiner[s].allocated = 0 & readback[s].written = 0 "spill region update with lines in use";
  combiner[s].size := script[pc].value;
  combiner[s].next_line := 0;
  readback[s].next_line := 0;
  readback[s].half := 0;
  if CLEAR_CREDIT_ON_UPDATE then
    combiner[s].credit := 0;
    slices[s].credit := 0;
  end;
  give_credit(s);
  pc := pc + 1;
end;

-- shader groups and slices

ruleset s: slice_t; k: kind_t do
  rule "emit"
    can_emit(s, k)
  ==>
  begin
    emit(s, k);
  end;
end;

ruleset s: slice_t do
  rule "slice takes merger command"
    slices[s].command_count > 0
  ==>
  begin
    slice_command(s);
  end;
end;

-- merger

rule "merger pops token"
  !merger.granted & queue_count > 0 & channel_room(queue[0].slice)
==>
var
  t: token_t;
begin
  t := queue[0];
  for i: 0..QUEUE-1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
  merger.granted := true;
  merger.slice := t.slice;
  merger.left := t.count;
  merger.covered := 0;
  merger.dropped[t.slice] := false;
  send_command(t.slice, GRANT, t.count);
  merger_advance();
end;

rule "merger sends read allowance"
  can_allow()
==>
var
  s: slice_t;
  certain: boolean;
begin
  s := merger.slice;
  certain := merger.table_count[s] > 0;
  if certain then
    certain := merger.table[s][0].closed;
  end;
  send_command(s, READ, 0);
  add_flight(s, s, certain, false);
  if certain then
    merger.covered := merger.covered + 1;
    merger_advance();
  else
    merger.uncertain[s] := merger.uncertain[s] + 1;
  end;
end;

rule "merger requests readback beat"
  can_request()
==>
var
  s: slice_t;
  last: boolean;
begin
  s := merger.slice;
  last := merger.table[s][0].closed & merger.covered + 1 = merger.table[s][0].count;
  add_flight(SLICES, s, true, last);
  merger.covered := merger.covered + 1;
  readback_take(s, last);
end;

rule "merger skips spilled strip"
  can_skip()
==>
var
  s: slice_t;
begin
  s := merger.slice;
  send_command(s, SKIP, 0);
  finish_record(s);
  merger_advance();
end;

rule "merger takes beat"
  response_ready()
==>
var
  f: flight_t;
  b: beat_t;
  s: slice_t;
  n: 0..CREDITS;
begin
  f := merger.flight[0];
  s := f.slice;
  n := merger.flight_count;
  for i: 0..CREDITS-1 do
    if i + 1 < n then
      merger.flight[i] := merger.flight[i + 1];
    end;
  end;
  undefine merger.flight[n - 1];
  merger.flight_count := n - 1;

  if f.source = SLICES then
    b := merger.readback[0];
    b.last := f.last;
    n := merger.readback_count;
    for i: 0..CREDITS-1 do
      if i + 1 < n then
        merger.readback[i] := merger.readback[i + 1];
      end;
    end;
    undefine merger.readback[n - 1];
    merger.readback_count := n - 1;
  else
    b := slices[s].responses[0];
    n := slices[s].response_count;
    for i: 0..CREDITS-1 do
      if i + 1 < n then
        slices[s].responses[i] := slices[s].responses[i + 1];
      end;
    end;
    undefine slices[s].responses[n - 1];
    slices[s].response_count := n - 1;
    if f.certain then
      assert b.valid "certain allowance found no beat";
    else
      merger.uncertain[s] := merger.uncertain[s] - 1;
      if !b.valid & merger.granted then
        if merger.slice = s then
          merger.dropped[s] := true;
        end;
      end;
      if b.valid then
        assert merger.granted "beat outside a grant";
        assert merger.slice = s "beat from a slice without the grant";
        assert merger.table_count[s] > 0 "beat of a strip the merger does not hold";
        assert !merger.table[s][0].spill "ring beat at a spilled strip";
        assert !merger.table[s][0].closed | merger.covered < merger.table[s][0].count "beat beyond the strip";
        merger.covered := merger.covered + 1;
        merger_advance();
      end;
    end;
  end;

  if f.source = SLICES | b.valid then
    assert merger.credits > 0 "rasterizer credit below zero";
    merger.credits := merger.credits - 1;
    assert rasterizer < CREDITS "rasterizer overrun";
    rasterizer := rasterizer + 1;
    if streamout then
      assert streamout_count < STREAMOUT_SLOTS "streamout buffer overrun";
      streamout_count := streamout_count + 1;
    end;
    check_beat(s, b);
  end;
end;

rule "rasterizer returns credit"
  rasterizer > 0
==>
begin
  rasterizer := rasterizer - 1;
  merger.credits := merger.credits + 1;
end;

-- spill write combiner

ruleset s: slice_t do
  rule "combiner takes spilled beat"
    slices[s].spill_count > 0
  ==>
  var
    b: beat_t;
    n: 0..CREDITS;
    c: 0..COMBINER_LINES;
    l: line_t;
  begin
    b := slices[s].spill_out[0];
    n := slices[s].spill_count;
    for i: 0..CREDITS-1 do
      if i + 1 < n then
        slices[s].spill_out[i] := slices[s].spill_out[i + 1];
      end;
    end;
    undefine slices[s].spill_out[n - 1];
    slices[s].spill_count := n - 1;

    alias cb: combiner[s] do
    assert cb.credit > 0 "spilled beat without credit";
    cb.credit := cb.credit - 1;
    c := cb.count;
    if c > 0 & !cb.lines[c - 1].complete then
      cb.lines[c - 1].high := b.vertex;
      cb.lines[c - 1].beats := 2;
      cb.lines[c - 1].complete := true;
    else
      assert c < COMBINER_LINES "combiner line overflow";
      assert cb.allocated < cb.size "spill region overflow";
      l := cb.next_line;
      assert line_state[s][l] = FREE "region line reused before the merger took it";
      line_state[s][l] := FILLING;
      cb.next_line := (l + 1) % cb.size;
      cb.allocated := cb.allocated + 1;
      cb.lines[c].line := l;
      cb.lines[c].low := b.vertex;
      cb.lines[c].beats := 1;
      cb.lines[c].complete := b.last;
      cb.count := c + 1;
    end;
    end;
    give_credit(s);
  end;

  rule "master writes spill line"
    combiner[s].count > 0 & combiner[s].lines[0].complete & write_count[s] < OUTSTANDING & !write_waits
  ==>
  var
    n: 0..OUTSTANDING;
    c: 0..COMBINER_LINES;
  begin
    alias cb: combiner[s] do
    n := write_count[s];
    writes[s][n].line := cb.lines[0].line;
    writes[s][n].low := cb.lines[0].low;
    writes[s][n].beats := cb.lines[0].beats;
    if cb.lines[0].beats = 2 then
      writes[s][n].high := cb.lines[0].high;
    end;
    write_count[s] := n + 1;
    line_state[s][cb.lines[0].line] := WRITING;
    if !READ_AFTER_B then
      readback[s].written := readback[s].written + 1;
    end;
    c := cb.count;
    for i: 0..COMBINER_LINES-1 do
      if i + 1 < c then
        cb.lines[i] := cb.lines[i + 1];
      end;
    end;
    undefine cb.lines[c - 1];
    cb.count := c - 1;
    end;
    give_credit(s);
  end;

  rule "L2 writes line and responds"
    write_count[s] > 0
  ==>
  var
    w: write_t;
    n: 0..OUTSTANDING;
  begin
    w := writes[s][0];
    memory[s][w.line][0] := w.low;
    if w.beats = 2 then
      memory[s][w.line][1] := w.high;
    end;
    assert line_state[s][w.line] = WRITING | !READ_AFTER_B "write response for a line not written";
    if line_state[s][w.line] = WRITING then
      line_state[s][w.line] := WRITTEN;
    end;
    if READ_AFTER_B then
      readback[s].written := readback[s].written + 1;
    end;
    n := write_count[s];
    for i: 0..OUTSTANDING-1 do
      if i + 1 < n then
        writes[s][i] := writes[s][i + 1];
      end;
    end;
    undefine writes[s][n - 1];
    write_count[s] := n - 1;
  end;

  rule "readback reads line"
    readback[s].written > 0 & readback[s].count < READBACK_LINES & read_count[s] < OUTSTANDING
  ==>
  var
    l: line_t;
  begin
    alias rb: readback[s] do
    l := rb.next_line;
    assert line_state[s][l] = WRITTEN "line read before its write response";
    line_state[s][l] := READING;
    reads[s][read_count[s]] := l;
    read_count[s] := read_count[s] + 1;
    rb.lines[rb.count].line := l;
    rb.lines[rb.count].held := false;
    rb.count := rb.count + 1;
    rb.next_line := (l + 1) % combiner[s].size;
    rb.written := rb.written - 1;
    end;
  end;

  rule "L2 returns read data"
    read_count[s] > 0
  ==>
  var
    l: line_t;
    j: 0..READBACK_LINES;
    n: 0..OUTSTANDING;
  begin
    l := reads[s][0];
    j := 0;
    while readback[s].lines[j].held do
      j := j + 1;
    end;
    alias line: readback[s].lines[j] do
    assert line.line = l "read data for another line";
    line.held := true;
    line.low.last := false;
    line.high.last := false;
    if isundefined(memory[s][l][0]) then
      line.low.valid := false;
    else
      line.low.valid := true;
      line.low.vertex := memory[s][l][0];
    end;
    if isundefined(memory[s][l][1]) then
      line.high.valid := false;
    else
      line.high.valid := true;
      line.high.vertex := memory[s][l][1];
    end;
    end;
    line_state[s][l] := HELD;
    n := read_count[s];
    for i: 0..OUTSTANDING-1 do
      if i + 1 < n then
        reads[s][i] := reads[s][i + 1];
      end;
    end;
    undefine reads[s][n - 1];
    read_count[s] := n - 1;
  end;
end;

-- streamout writes share the W channel with spill lines

rule "master writes streamout burst"
  streamout_count > 0 & !write_waits
==>
begin
  if !streamout_odd & streamout_count >= 2 then
    streamout_count := streamout_count - 2;
  elsif !streamout_odd & !STREAMOUT_PAIR_HELD then
    streamout_count := 0;
    write_waits := true;
  else
    streamout_count := streamout_count - 1;
    streamout_odd := !streamout_odd;
  end;
end;

rule "master completes streamout burst"
  write_waits & streamout_count > 0
==>
begin
  streamout_count := streamout_count - 1;
  write_waits := false;
end;

rule "finished"
  all_done()
==>
begin
end;

invariant "credits covered beats in flight"
  merger.flight_count <= merger.credits;

