const
  SLICES: 2;
  DESCRIPTORS: 2;
  LIMIT: 2;
  VERTICES: 2;
  INVOCATIONS: 2;
  CREDITS: 3;
  SLOTS: 2;
  SCRIPT: 5;
  TOKENS: 4;
  TABLE: DESCRIPTORS + 1;
  IDLE_LIMIT: 8;
  FIRST_SCENARIO: 0;
  LAST_SCENARIO: 2;

  -- rules under check, each broken in one failing variant
  DESC_LEAD: 2;
  RELEASE_UNUSED: true;
  WAIT_FOR_UNCERTAIN: true;
  PROMISE_ONLY_CERTAIN: true;
  STATE_TOKEN_WITH_NEXT: true;
  SETTINGS_TRAVEL: true;
  SKIP_WITH_LAST_REQUEST: true;
  SKIP_AFTER_GRANT: true;

type
  slice_t: 0..SLICES-1;
  vertex_t: 0..VERTICES-1;
  vertex_count_t: 0..VERTICES;
  invocation_t: 0..INVOCATIONS-1;
  invocation_count_t: 0..INVOCATIONS;
  length_t: 0..LIMIT;
  token_index_t: 0..TOKENS-1;
  token_count_t: 0..TOKENS;

  op_t: enum { ORDER, DRAW_CTRL };
  word_t: record
    op: op_t;
    slice: slice_t;
    count: invocation_count_t;
    raster: boolean;
    stream: boolean;
  end;

  kind_t: enum { QUIET, MIDDLE, CUT, FINAL, CUT_EARLY, FINAL_EARLY, EMPTY };
  other_t: enum { EAGER, NOTHING, RETURNS, ARRIVAL0, ARRIVAL1 };

  strip_t: record
    spill: boolean;
    closed: boolean;
    count: length_t;
    written: length_t;
    read: length_t;
    cut: boolean;
    first: vertex_t;
  end;

  record_t: record
    spill: boolean;
    closed: boolean;
    count: length_t;
    cut: boolean;
  end;

  request_t: record
    valid: boolean;
    readback: boolean;
    slice: slice_t;
    certain: boolean;
    last: boolean;
    raster: boolean;
    stream: boolean;
  end;

  beat_t: record
    valid: boolean;
    slice: slice_t;
    vertex: vertex_t;
    last: boolean;
    raster: boolean;
    stream: boolean;
  end;

  desc_t: record
    start: boolean;
    spill: boolean;
    close: boolean;
    count: length_t;
    cut: boolean;
  end;

  slice_state_t: record
    started: invocation_count_t;
    active: boolean;
    emitted: vertex_count_t;
    strips: array[0..DESCRIPTORS-1] of strip_t;
    strip_count: 0..DESCRIPTORS;
    open: boolean;
    late: 0..DESC_LEAD;
    grant: invocation_count_t;
    in_grant: invocation_count_t;
    in_skip: boolean;
    sram: beat_t;
    output: beat_t;
    desc: desc_t;
    spilled: array[vertex_t] of vertex_t;
    spilled_count: vertex_count_t;
    visible: vertex_count_t;
    arrived: vertex_count_t;
    taken: vertex_count_t;
    served: vertex_count_t;
  end;

  merger_t: record
    granted: boolean;
    slice: slice_t;
    left: invocation_count_t;
    covered: length_t;
    table: array[slice_t] of array[0..TABLE-1] of record_t;
    table_count: array[slice_t] of 0..TABLE;
    uncertain: array[slice_t] of 0..4;
    out: request_t;
    out_grant: invocation_count_t;
    out_grant_slice: slice_t;
    out_skip: array[slice_t] of boolean;
    pending_skip: array[slice_t] of 0..DESCRIPTORS;
    flight: array[0..2] of request_t;
    credits: 0..CREDITS;
    slots: 0..SLOTS;
    raster: boolean;
    stream: boolean;
    select: beat_t;
    switch_due: boolean;
  end;

var
  script: array[0..SCRIPT-1] of word_t;
  script_length: 0..SCRIPT;
  head: 0..SCRIPT;
  slices: array[slice_t] of slice_state_t;
  merger: merger_t;
  readback: array[0..2] of beat_t;
  output: beat_t;
  receiver: 0..CREDITS;
  buffer: 0..SLOTS;
  idle: 0..IDLE_LIMIT;
  progress: boolean;
  early: boolean;

  -- reference
  assigned: array[slice_t] of invocation_count_t;
  token_slice: array[token_index_t] of slice_t;
  token_first: array[token_index_t] of invocation_t;
  token_invocations: array[token_index_t] of invocation_count_t;
  token_raster: array[token_index_t] of boolean;
  token_stream: array[token_index_t] of boolean;
  token_count: token_count_t;
  current_token: token_count_t;
  delivered: array[slice_t] of vertex_count_t;
  end_vertex: array[slice_t] of array[invocation_t] of vertex_count_t;
  last_of: array[slice_t] of array[vertex_t] of boolean;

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

procedure check_beat(b: beat_t);
var
  t: token_index_t;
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
  assert token_slice[current_token] = b.slice "beat out of API order";
  assert b.vertex = delivered[b.slice] "vertex lost, repeated or out of order";
  assert b.last = last_of[b.slice][b.vertex] "strip end lost";
  assert b.raster = token_raster[current_token] "rasterizer setting of another token";
  assert b.stream = token_stream[current_token] "streamout setting of another token";
  undefine last_of[b.slice][b.vertex];
  delivered[b.slice] := delivered[b.slice] + 1;
end;

-- scripts

procedure order(i: 0..SCRIPT-1; s: slice_t; n: invocation_count_t);
begin
  script[i].op := ORDER;
  script[i].slice := s;
  script[i].count := n;
end;

procedure draw(i: 0..SCRIPT-1; raster: boolean; stream: boolean);
begin
  script[i].op := DRAW_CTRL;
  script[i].raster := raster;
  script[i].stream := stream;
end;

procedure load_script(scenario: 0..2);
var
  t: token_count_t;
  raster: boolean;
  stream: boolean;
begin
  if scenario = 0 then
    order(0, 0, 1);
    order(1, 1, 1);
    order(2, 0, 1);
    order(3, 1, 1);
    script_length := 4;
  elsif scenario = 1 then
    order(0, 0, 1);
    draw(1, false, true);
    order(2, 1, 1);
    draw(3, true, false);
    order(4, 0, 1);
    script_length := 5;
  else
    order(0, 0, 1);
    order(1, 0, 1);
    order(2, 1, 2);
    script_length := 3;
  end;

  t := 0;
  raster := true;
  stream := true;
  for s: slice_t do
    assigned[s] := 0;
  end;
  for i: 0..SCRIPT-1 do
    if i < script_length then
      if script[i].op = ORDER then
        token_slice[t] := script[i].slice;
        token_first[t] := assigned[script[i].slice];
        token_invocations[t] := script[i].count;
        token_raster[t] := raster;
        token_stream[t] := stream;
        assigned[script[i].slice] := assigned[script[i].slice] + script[i].count;
        t := t + 1;
      else
        raster := script[i].raster;
        stream := script[i].stream;
      end;
    end;
  end;
  token_count := t;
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

procedure finish_record(s: slice_t);
var
  n: 0..TABLE;
begin
  if !merger.table[s][0].cut then
    merger.left := merger.left - 1;
    if merger.left = 0 then
      merger.granted := false;
      undefine merger.slice;
      undefine merger.left;
    end;
  end;
  n := merger.table_count[s];
  for i: 0..TABLE-1 do
    if i + 1 < n then
      merger.table[s][i] := merger.table[s][i + 1];
    end;
  end;
  undefine merger.table[s][n - 1];
  merger.table_count[s] := n - 1;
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

-- places

function places(): boolean;
begin
  if merger.raster & merger.credits = 0 then
    return false;
  end;
  return !merger.stream | merger.slots > 0;
end;

procedure reserve(r: request_t);
begin
  if r.raster then
    merger.credits := merger.credits - 1;
  end;
  if r.stream then
    merger.slots := merger.slots - 1;
  end;
end;

procedure release(r: request_t);
begin
  if r.raster then
    merger.credits := merger.credits + 1;
  end;
  if r.stream then
    merger.slots := merger.slots + 1;
  end;
end;

function readback_ready(s: slice_t): boolean;
begin
  return slices[s].arrived > slices[s].taken;
end;

-- merger decision for the next cycle

procedure issue(readback_request: boolean; s: slice_t; certain: boolean; last: boolean);
begin
  merger.out.valid := true;
  merger.out.readback := readback_request;
  merger.out.slice := s;
  merger.out.certain := certain;
  merger.out.last := last;
  merger.out.raster := merger.raster;
  merger.out.stream := merger.stream;
  reserve(merger.out);
end;

-- empty ring strips at the head are passed in the same cycle
function source_ready(s: slice_t; covered: length_t; left: invocation_count_t): boolean;
var
  i: 0..TABLE;
  remaining: invocation_count_t;
begin
  i := 0;
  remaining := left;
  while i < merger.table_count[s] do
    if merger.table[s][i].spill | !merger.table[s][i].closed | merger.table[s][i].count > 0 then
      if merger.table[s][i].spill then
        return readback_ready(s) & (!merger.table[s][i].closed | (i > 0 | covered < merger.table[s][i].count));
      end;
      return !merger.table[s][i].closed | merger.uncertain[s] = 0;
    end;
    if !merger.table[s][i].cut then
      remaining := remaining - 1;
      if remaining = 0 then
        return false;
      end;
    end;
    i := i + 1;
  end;
  return true;
end;

function next_known(): boolean;
var
  i: 0..SCRIPT;
begin
  if !places() then
    return false;
  end;
  if !merger.granted then
    i := head;
    while i < script_length do
      if script[i].op = ORDER then
        return source_ready(script[i].slice, 0, script[i].count);
      end;
      i := i + 1;
    end;
    return false;
  end;
  return source_ready(merger.slice, merger.covered, merger.left);
end;

-- the promise as worded in the specification, for a closed strip whose unread beats are all asked for
function literal_promise(): boolean;
var
  s: slice_t;
begin
  if PROMISE_ONLY_CERTAIN | !merger.granted | !places() then
    return false;
  end;
  s := merger.slice;
  if merger.table_count[s] = 0 then
    return false;
  end;
  if merger.table[s][0].spill | !merger.table[s][0].closed then
    return false;
  end;
  return merger.uncertain[s] > 0 & merger.covered + merger.uncertain[s] >= merger.table[s][0].count;
end;

procedure decide();
var
  s: slice_t;
  promise: boolean;
  skipped: boolean;
  closed: boolean;
  finished: boolean;
  popped: boolean;
begin
  merger.out.valid := false;
  undefine merger.out.readback;
  undefine merger.out.slice;
  undefine merger.out.certain;
  undefine merger.out.last;
  undefine merger.out.raster;
  undefine merger.out.stream;
  merger.out_grant := 0;
  undefine merger.out_grant_slice;
  for i: slice_t do
    merger.out_skip[i] := false;
  end;

  merger_advance();
  promise := merger.switch_due & next_known() | literal_promise();
  merger.switch_due := false;

  -- token pop, state tokens taken together with the order token behind them
  popped := false;
  while !merger.granted & head < script_length & script[head].op = DRAW_CTRL & (STATE_TOKEN_WITH_NEXT | !popped) do
    merger.raster := script[head].raster;
    merger.stream := script[head].stream;
    head := head + 1;
    popped := true;
    progress := true;
  end;
  if !merger.granted & head < script_length & (STATE_TOKEN_WITH_NEXT | !popped) then
    if script[head].op = ORDER then
      merger.granted := true;
      merger.slice := script[head].slice;
      merger.left := script[head].count;
      merger.covered := 0;
      merger.out_grant := script[head].count;
      merger.out_grant_slice := script[head].slice;
      head := head + 1;
      progress := true;
      merger_advance();
    end;
  end;

  -- empty spilled strip
  skipped := false;
  if merger.granted then
    s := merger.slice;
    if merger.table_count[s] > 0 then
      if merger.table[s][0].spill & merger.table[s][0].closed & merger.table[s][0].count = 0 then
        if SKIP_WITH_LAST_REQUEST then
          merger.out_skip[s] := true;
        else
          merger.pending_skip[s] := merger.pending_skip[s] + 1;
        end;
        skipped := true;
        finish_record(s);
        merger_advance();
      end;
    end;
  end;

  -- one request a cycle
  if merger.granted & places() then
    s := merger.slice;
    if merger.table_count[s] = 0 then
      issue(false, s, false, false);
      merger.uncertain[s] := merger.uncertain[s] + 1;
    elsif !merger.table[s][0].spill then
      if !merger.table[s][0].closed then
        issue(false, s, false, false);
        merger.uncertain[s] := merger.uncertain[s] + 1;
      elsif merger.uncertain[s] = 0 | !WAIT_FOR_UNCERTAIN then
        issue(false, s, true, false);
        merger.covered := merger.covered + 1;
        if merger.covered = merger.table[s][0].count then
          merger.switch_due := true;
          merger_advance();
        end;
      end;
    elsif readback_ready(s) & !skipped then
      closed := merger.table[s][0].closed;
      if !closed | merger.covered < merger.table[s][0].count then
        finished := closed & merger.covered + 1 = merger.table[s][0].count;
        issue(true, s, true, finished);
        merger.covered := merger.covered + 1;
        slices[s].taken := slices[s].taken + 1;
        progress := true;
        if finished then
          merger.switch_due := true;
          if SKIP_WITH_LAST_REQUEST then
            merger.out_skip[s] := true;
          else
            merger.pending_skip[s] := merger.pending_skip[s] + 1;
          end;
          finish_record(s);
          merger_advance();
        end;
      end;
    end;
  end;

  -- a skip that waits for the next allowance to its slice
  if !SKIP_WITH_LAST_REQUEST then
    for i: slice_t do
      if merger.out.valid & !merger.out.readback & merger.out.slice = i & merger.pending_skip[i] > 0 then
        merger.out_skip[i] := true;
        merger.pending_skip[i] := merger.pending_skip[i] - 1;
      end;
    end;
  end;

  assert !promise | merger.out.valid "lost cycle at a source switch";
end;

-- slice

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
  progress := true;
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

procedure slice_grant(s: slice_t);
begin
  if slices[s].in_grant > 0 then
    assert slices[s].grant = 0 "grant while a grant stands";
    slices[s].grant := slices[s].in_grant;
    slice_retire(s);
  end;
end;

procedure slice_skip(s: slice_t);
begin
  if slices[s].in_skip then
    assert slices[s].grant > 0 & slices[s].strip_count > 0 "skip outside a grant";
    assert slices[s].strips[0].spill & slices[s].strips[0].closed "skip of a strip that is not a closed spilled strip";
    strip_pop(s);
    slice_retire(s);
  end;
end;

-- read control of the cycle in which the allowance is in the slice input register
procedure slice_cycle(s: slice_t; out_grant: invocation_count_t; out_grant_slice: slice_t; out_skip: boolean);
var
  r: request_t;
  b: beat_t;
  i: 0..DESCRIPTORS-1;
begin
  slice_retire(s);
  if SKIP_AFTER_GRANT then
    slice_grant(s);
    slice_skip(s);
  else
    slice_skip(s);
    slice_grant(s);
  end;

  b.valid := false;
  r := merger.flight[0];
  if r.valid then
    if !r.readback & r.slice = s then
      if slices[s].grant > 0 & slices[s].strip_count > 0 then
        if !slices[s].strips[0].spill & slices[s].strips[0].read < slices[s].strips[0].written then
          b.valid := true;
          b.slice := s;
          b.vertex := slices[s].strips[0].first + slices[s].strips[0].read;
          slices[s].strips[0].read := slices[s].strips[0].read + 1;
          b.last := slices[s].strips[0].closed & slices[s].strips[0].read = slices[s].strips[0].count;
          slice_retire(s);
        end;
      end;
    end;
  end;

  slices[s].output := slices[s].sram;
  if b.valid then
    slices[s].sram := b;
  else
    undefine slices[s].sram;
    slices[s].sram.valid := false;
  end;

  slices[s].in_grant := 0;
  if out_grant > 0 then
    if out_grant_slice = s then
      slices[s].in_grant := out_grant;
    end;
  end;
  slices[s].in_skip := out_skip;
end;

function can_emit(s: slice_t; k: kind_t): boolean;
var
  n: 0..DESCRIPTORS;
begin
  if k = QUIET then
    return true;
  end;
  if slices[s].late > 0 then
    return false;
  end;
  if !slices[s].active then
    if slices[s].started >= assigned[s] then
      return false;
    end;
  elsif k = EMPTY then
    return false;
  end;
  if (k = CUT_EARLY | k = FINAL_EARLY) & !early then
    return false;
  end;
  if (k = MIDDLE | k = CUT | k = CUT_EARLY) & slices[s].emitted + 1 >= VERTICES then
    return false;
  end;
  if k != EMPTY & slices[s].emitted >= VERTICES then
    return false;
  end;
  n := slices[s].strip_count;
  if !slices[s].open then
    if n = DESCRIPTORS then
      return false;
    end;
    if k = MIDDLE & LIMIT = 1 then
      return false;
    end;
    return true;
  end;
  if k = MIDDLE & slices[s].strips[n - 1].count + 1 >= LIMIT then
    return false;
  end;
  if (k = CUT_EARLY | k = FINAL_EARLY) & slices[s].strips[n - 1].spill then
    return false;
  end;
  return true;
end;

-- emission, readable by the read control from the next cycle
procedure emit(s: slice_t; k: kind_t; spill: boolean);
var
  i: 0..DESCRIPTORS-1;
  v: vertex_t;
  close: boolean;
begin
  undefine slices[s].desc;
  slices[s].desc.start := false;
  slices[s].desc.close := false;

  if slices[s].late > 0 then
    slices[s].late := slices[s].late - 1;
    if slices[s].late = 0 then
      i := slices[s].strip_count - 1;
      slices[s].strips[i].written := slices[s].strips[i].written + 1;
    end;
  end;

  if k != QUIET then
    progress := true;
    if !slices[s].active then
      slices[s].active := true;
      slices[s].started := slices[s].started + 1;
    end;
    if !slices[s].open then
      i := slices[s].strip_count;
      slices[s].strips[i].spill := spill & k != CUT_EARLY & k != FINAL_EARLY;
      slices[s].strips[i].closed := false;
      slices[s].strips[i].count := 0;
      slices[s].strips[i].written := 0;
      slices[s].strips[i].read := 0;
      slices[s].strips[i].cut := false;
      slices[s].strips[i].first := slices[s].emitted % VERTICES;
      slices[s].strip_count := i + 1;
      slices[s].open := true;
      slices[s].desc.start := true;
      slices[s].desc.spill := slices[s].strips[i].spill;
    end;
    i := slices[s].strip_count - 1;
    close := k != MIDDLE;
    if k != EMPTY then
      v := slices[s].emitted;
      slices[s].emitted := v + 1;
      slices[s].strips[i].count := slices[s].strips[i].count + 1;
      last_of[s][v] := close;
      if slices[s].strips[i].spill then
        slices[s].spilled[slices[s].spilled_count] := v;
        slices[s].spilled_count := slices[s].spilled_count + 1;
        slices[s].strips[i].written := slices[s].strips[i].written + 1;
      elsif k = CUT_EARLY | k = FINAL_EARLY then
        slices[s].late := DESC_LEAD;
      else
        slices[s].strips[i].written := slices[s].strips[i].written + 1;
      end;
    end;
    if close then
      slices[s].strips[i].closed := true;
      slices[s].strips[i].cut := k = CUT | k = CUT_EARLY;
      slices[s].open := false;
      slices[s].desc.close := true;
      slices[s].desc.count := slices[s].strips[i].count;
      slices[s].desc.cut := slices[s].strips[i].cut;
      if !slices[s].strips[i].cut then
        slices[s].active := false;
        end_vertex[s][slices[s].started - 1] := slices[s].emitted;
      end;
    end;
  end;
end;

-- merger

procedure take_desc(s: slice_t);
begin
  if slices[s].desc.start then
    table_push(s, slices[s].desc.spill);
  end;
  if slices[s].desc.close then
    table_close(s, slices[s].desc.count, slices[s].desc.cut);
    if merger.table[s][merger.table_count[s] - 1].spill then
      slices[s].visible := slices[s].spilled_count;
    end;
  end;
  if slices[s].open & merger.table_count[s] > 0 then
    if slices[s].strips[slices[s].strip_count - 1].spill & !merger.table[s][merger.table_count[s] - 1].closed then
      slices[s].visible := slices[s].spilled_count;
    end;
  end;
end;

-- the request sent three cycles ago meets its beat
procedure resolve();
var
  r: request_t;
  b: beat_t;
  s: slice_t;
begin
  r := merger.flight[2];
  undefine b;
  b.valid := false;
  if r.valid then
    s := r.slice;
    if r.readback then
      assert readback[2].valid "readback beat missing";
      b := readback[2];
      b.last := r.last;
    else
      b := slices[s].output;
      if r.certain then
        assert b.valid "certain allowance found no beat";
      else
        merger.uncertain[s] := merger.uncertain[s] - 1;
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
    if b.valid then
      b.raster := r.raster;
      b.stream := r.stream;
      progress := true;
    elsif RELEASE_UNUSED then
      release(r);
    end;
  end;
  for i: slice_t do
    if !r.valid | r.readback | r.slice != i then
      assert !slices[i].output.valid "beat without an allowance";
    end;
  end;
  if b.valid then
    merger.select := b;
  else
    undefine merger.select;
    merger.select.valid := false;
  end;
end;

procedure deliver();
begin
  if output.valid then
    if !SETTINGS_TRAVEL then
      output.raster := merger.raster;
      output.stream := merger.stream;
    end;
    check_beat(output);
    if SETTINGS_TRAVEL then
      if output.raster then
        assert receiver < CREDITS "rasterizer credit below zero";
        receiver := receiver + 1;
      end;
      if output.stream then
        assert buffer < SLOTS "streamout buffer overrun";
        buffer := buffer + 1;
      end;
    else
      if merger.raster then
        assert receiver < CREDITS "rasterizer credit below zero";
        receiver := receiver + 1;
      end;
      if merger.stream then
        assert buffer < SLOTS "streamout buffer overrun";
        buffer := buffer + 1;
      end;
    end;
  end;
end;

procedure readback_cycle(r: request_t);
var
  s: slice_t;
begin
  readback[2] := readback[1];
  readback[1] := readback[0];
  undefine readback[0];
  readback[0].valid := false;
  if r.valid then
    if r.readback then
      s := r.slice;
      assert slices[s].served < slices[s].arrived "readback request for a beat not held";
      readback[0].valid := true;
      readback[0].slice := s;
      readback[0].vertex := slices[s].spilled[slices[s].served];
      readback[0].last := false;
      slices[s].served := slices[s].served + 1;
    end;
  end;
end;

function slice_can_emit(s: slice_t): boolean;
begin
  return can_emit(s, MIDDLE) | can_emit(s, CUT) | can_emit(s, FINAL) | can_emit(s, EMPTY);
end;

function all_done(): boolean;
begin
  if head < script_length | merger.granted | output.valid | merger.select.valid then
    return false;
  end;
  for s: slice_t do
    if slices[s].started < assigned[s] | slices[s].active | delivered[s] < slices[s].emitted then
      return false;
    end;
  end;
  return true;
end;

-- one clock cycle

procedure cycle(emitter: slice_t; k: kind_t; spill: boolean; other: other_t);
var
  credit: boolean;
  slot: boolean;
  sent: request_t;
  sent_grant: invocation_count_t;
  sent_grant_slice: slice_t;
  sent_skip: array[slice_t] of boolean;
begin
  progress := false;
  credit := (other = RETURNS | other = EAGER) & receiver > 0;
  slot := (other = RETURNS | other = EAGER) & buffer > 0;

  -- merger logic on this cycle's registers
  for s: slice_t do
    take_desc(s);
  end;
  deliver();
  output := merger.select;
  resolve();
  sent := merger.out;
  sent_grant := merger.out_grant;
  if sent_grant > 0 then
    sent_grant_slice := merger.out_grant_slice;
  else
    undefine sent_grant_slice;
  end;
  sent_skip := merger.out_skip;
  decide();

  -- slices and readback
  for s: slice_t do
    if sent_grant > 0 then
      slice_cycle(s, sent_grant, sent_grant_slice, sent_skip[s]);
    else
      slice_cycle(s, 0, 0, sent_skip[s]);
    end;
  end;
  readback_cycle(sent);
  merger.flight[2] := merger.flight[1];
  merger.flight[1] := merger.flight[0];
  merger.flight[0] := sent;

  -- environment
  for s: slice_t do
    if s = emitter then
      emit(s, k, spill);
    else
      emit(s, QUIET, false);
    end;
  end;
  if credit then
    receiver := receiver - 1;
    merger.credits := merger.credits + 1;
    progress := true;
  end;
  if slot then
    buffer := buffer - 1;
    merger.slots := merger.slots + 1;
    progress := true;
  end;
  for s: slice_t do
    if (other = EAGER | (other = ARRIVAL0 & s = 0) | (other = ARRIVAL1 & s = 1)) & slices[s].arrived < slices[s].visible then
      slices[s].arrived := slices[s].arrived + 1;
      progress := true;
    end;
  end;

  -- progress
  if progress | slice_can_emit(0) | slice_can_emit(1) then
    idle := 0;
  elsif other = EAGER & idle < IDLE_LIMIT then
    idle := idle + 1;
  end;
end;

ruleset scenario: FIRST_SCENARIO..LAST_SCENARIO do
  startstate "reset"
  begin
    undefine script;
    load_script(scenario);
    early := scenario = 0;
    head := 0;
    undefine slices;
    for s: slice_t do
      slices[s].started := 0;
      slices[s].active := false;
      slices[s].emitted := 0;
      slices[s].strip_count := 0;
      slices[s].open := false;
      slices[s].late := 0;
      slices[s].grant := 0;
      slices[s].in_grant := 0;
      slices[s].in_skip := false;
      slices[s].sram.valid := false;
      slices[s].output.valid := false;
      slices[s].desc.start := false;
      slices[s].desc.close := false;
      slices[s].spilled_count := 0;
      slices[s].visible := 0;
      slices[s].arrived := 0;
      slices[s].taken := 0;
      slices[s].served := 0;
    end;
    undefine merger;
    merger.granted := false;
    merger.covered := 0;
    for s: slice_t do
      merger.table_count[s] := 0;
      merger.uncertain[s] := 0;
      merger.out_skip[s] := false;
      merger.pending_skip[s] := 0;
    end;
    merger.out.valid := false;
    merger.out_grant := 0;
    for i: 0..2 do
      merger.flight[i].valid := false;
    end;
    merger.credits := CREDITS;
    merger.slots := SLOTS;
    merger.raster := true;
    merger.stream := true;
    merger.select.valid := false;
    merger.switch_due := false;
    undefine readback;
    for i: 0..2 do
      readback[i].valid := false;
    end;
    undefine output;
    output.valid := false;
    receiver := 0;
    buffer := 0;
    idle := 0;
    progress := false;
    current_token := 0;
    undefine end_vertex;
    undefine last_of;
    for s: slice_t do
      delivered[s] := 0;
    end;
  end;
end;

ruleset emitter: slice_t; k: kind_t; spill: boolean; other: other_t do
  rule "cycle"
    (k != QUIET | (emitter = 0 & !spill))
    & (emitter = 0 | (k != CUT_EARLY & k != FINAL_EARLY))
    & (!spill | (k != CUT_EARLY & k != FINAL_EARLY & !slices[emitter].open))
    & can_emit(emitter, k)
  ==>
  begin
    cycle(emitter, k, spill, other);
  end;
end;

invariant "no deadlock"
  idle < IDLE_LIMIT | all_done() | slice_can_emit(0) | slice_can_emit(1);

invariant "places cover beats in flight"
  merger.credits + receiver <= CREDITS & merger.slots + buffer <= SLOTS;
