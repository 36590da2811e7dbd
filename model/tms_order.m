-- ============================================================================
-- tms_order.m : ordering and design-time protocol of the scheduler
-- ============================================================================

-- The heap is a sorted list that changes when an operation starts, and the
-- heads it offers are the registered after-operation heads. Its pipeline is
-- checked cycle by cycle in tms_heap.m.

const
  -- sizes
  CHANNELS   : 2;
  GROUPS     : 2;
  SAME_GROUP : false;
  LOOKAHEAD  : 1;
  LAST_TIME  : 3;
  NEVER      : LAST_TIME + LOOKAHEAD + 1;

  -- storage per group and shared
  HEAP_CAP   : 2;
  BUFFER_CAP : 2;
  OUT_CAP    : 2;

  -- register stages of P and Q, and of the horizon minimum after the array
  -- write. HOLD must equal H_STAGES, one less lets D pass the first message
  -- of a channel enabled in the same cycle.
  P_STAGES   : 1;
  H_STAGES   : 2;
  HOLD       : 2;

  -- switches
  LATE_HOLD    : true;
  FLOW_RULE    : true;
  LATE_DATA    : true;
  SENT_BOUND   : true;
  MERGE_FREEZE : true;

type
  channel_t : 0..CHANNELS-1;
  group_t   : 0..GROUPS-1;
  time_t    : 0..NEVER;
  heap_i    : 0..HEAP_CAP-1;
  buffer_i  : 0..BUFFER_CAP-1;
  out_i     : 0..OUT_CAP-1;
  held_t    : 0..HEAP_CAP+1;

  message_t : record
    channel : channel_t;
    time    : time_t;
    key     : time_t;
    late    : boolean;
  end;

  input_t : record
    valid   : boolean;
    data    : boolean;
    channel : channel_t;
    time    : time_t;
  end;

  heap_t : record
    count    : 0..HEAP_CAP;
    entry    : array[heap_i] of message_t;
    queued   : 0..HEAP_CAP;
    queue    : array[heap_i] of message_t;
    pop_in   : boolean;
    replace  : boolean;
    started  : boolean;
    head_ok  : boolean;
    head     : message_t;
  end;

  stage_t : record
    valid   : boolean;
    group   : group_t;
    message : message_t;
  end;

var
  dtime     : time_t;
  hold      : 0..HOLD;
  freeze    : 0..HOLD;
  sent_max  : time_t;
  enabled   : array[channel_t] of boolean;
  horizon   : array[channel_t] of time_t;
  hmin_pipe : array[1..H_STAGES] of time_t;
  p_pipe    : array[1..P_STAGES] of time_t;
  q_pipe    : array[1..P_STAGES] of time_t;

  input     : input_t;
  buffered  : 0..BUFFER_CAP;
  buffer    : array[buffer_i] of message_t;
  heap      : array[group_t] of heap_t;
  egress    : array[1..2] of stage_t;
  outputs   : 0..OUT_CAP;
  output    : array[out_i] of message_t;

  undelivered : array[group_t] of held_t;
  last_key    : time_t;
  last_time   : array[channel_t] of time_t;
  sent_any    : array[channel_t] of boolean;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function group_of(c: channel_t): group_t;
begin
  if SAME_GROUP then return 0; endif;
  return c % GROUPS;
end;

function min_time(a: time_t; b: time_t): time_t;
begin
  if a < b then return a; endif;
  return b;
end;

function max_time(a: time_t; b: time_t): time_t;
begin
  if a > b then return a; endif;
  return b;
end;

function add_time(a: time_t; b: time_t): time_t;
begin
  if a + b >= NEVER then return NEVER; endif;
  return a + b;
end;

function older(a: message_t; b: message_t): boolean;
begin
  return a.key < b.key | (a.key = b.key & a.channel < b.channel);
end;

function max_hold(a: 0..HOLD; b: 0..HOLD): 0..HOLD;
begin
  if a > b then return a; endif;
  return b;
end;

-- Merge order of two registered heads: the older key, then a heap that can
-- take a pop, then the lower heap index
function merge_ahead(h: group_t; w: group_t): boolean;
begin
  if heap[h].head.key != heap[w].head.key then
    return heap[h].head.key < heap[w].head.key;
  endif;
  if heap[h].started != heap[w].started then
    return !heap[h].started;
  endif;
  return h < w;
end;

function any_enabled(): boolean;
begin
  return exists c: channel_t do enabled[c] endexists;
end;

-- Key of the data message in the input register, as the header check forms it
function input_key(): time_t;
begin
  if input.time <= dtime then return dtime + 1; endif;
  return input.time;
end;

-- Oldest time the host may still stamp on channel c
function host_horizon(c: channel_t): time_t;
var h: time_t;
begin
  h := horizon[c];
  if input.valid & input.channel = c & input.time >= horizon[c] then
    h := max_time(h, add_time(input.time, LOOKAHEAD));
  endif;
  return h;
end;

function group_load(g: group_t): 0..HEAP_CAP+BUFFER_CAP;
var n: 0..HEAP_CAP+BUFFER_CAP;
begin
  n := heap[g].count + heap[g].queued;
  for i: buffer_i do
    if i < buffered then
      if group_of(buffer[i].channel) = g then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- Oldest key among data not yet in a heap (q) and among all data held (p)
function oldest(with_heaps: boolean): time_t;
var m: time_t;
begin
  m := NEVER;
  if input.valid & input.data then m := min_time(m, input_key()); endif;
  for i: buffer_i do
    if i < buffered then m := min_time(m, buffer[i].key); endif;
  endfor;
  for g: group_t do
    for i: heap_i do
      if i < heap[g].queued then m := min_time(m, heap[g].queue[i].key); endif;
      if with_heaps & i < heap[g].count then m := min_time(m, heap[g].entry[i].key); endif;
    endfor;
  endfor;
  if with_heaps then
    for s := 1 to 2 do
      if egress[s].valid then m := min_time(m, egress[s].message.key); endif;
    endfor;
    for i: out_i do
      if i < outputs then m := min_time(m, output[i].key); endif;
    endfor;
  endif;
  return m;
end;

function horizon_min(): time_t;
var m: time_t;
begin
  m := NEVER;
  for c: channel_t do
    if enabled[c] then m := min_time(m, horizon[c]); endif;
  endfor;
  return m;
end;

function in_flight(): boolean;
begin
  if input.valid | buffered > 0 | outputs > 0 | egress[1].valid | egress[2].valid then return true; endif;
  for g: group_t do
    if heap[g].count > 0 | heap[g].queued > 0 | heap[g].pop_in then return true; endif;
  endfor;
  return false;
end;

procedure heap_add(var h: heap_t; m: message_t);
var i: 0..HEAP_CAP;
begin
  assert h.count < HEAP_CAP "heap overflow";
  i := h.count;
  while i > 0 & older(m, h.entry[i-1]) do
    h.entry[i] := h.entry[i-1];
    i := i - 1;
  endwhile;
  h.entry[i] := m;
  h.count := h.count + 1;
end;

procedure heap_remove_head(var h: heap_t);
begin
  for i := 0 to HEAP_CAP - 2 do
    if i + 1 < h.count then h.entry[i] := h.entry[i+1]; endif;
  endfor;
  h.count := h.count - 1;
  undefine h.entry[h.count];
end;

procedure queue_take(var h: heap_t);
begin
  for i := 0 to HEAP_CAP - 2 do
    if i + 1 < h.queued then h.queue[i] := h.queue[i+1]; endif;
  endfor;
  h.queued := h.queued - 1;
  undefine h.queue[h.queued];
end;

procedure clear_all();
begin
  dtime := 0;
  hold := 0;
  freeze := 0;
  sent_max := 0;
  for c: channel_t do
    enabled[c] := false;
    horizon[c] := NEVER;
    last_time[c] := 0;
    sent_any[c] := false;
  endfor;
  for i := 1 to H_STAGES do hmin_pipe[i] := NEVER; endfor;
  for i := 1 to P_STAGES do
    p_pipe[i] := NEVER;
    q_pipe[i] := NEVER;
  endfor;
  input.valid := false;
  undefine input.data;
  undefine input.channel;
  undefine input.time;
  buffered := 0;
  undefine buffer;
  for g: group_t do
    heap[g].count := 0;
    undefine heap[g].entry;
    heap[g].queued := 0;
    undefine heap[g].queue;
    heap[g].pop_in := false;
    heap[g].replace := false;
    heap[g].started := false;
    heap[g].head_ok := false;
    undefine heap[g].head;
    undelivered[g] := 0;
  endfor;
  for s := 1 to 2 do
    egress[s].valid := false;
    undefine egress[s].group;
    undefine egress[s].message;
  endfor;
  outputs := 0;
  undefine output;
  last_key := 0;
end;

startstate "reset"
begin
  clear_all();
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------

-- The input register frees in this cycle
function input_ready(): boolean;
begin
  if !input.valid | !input.data then return true; endif;
  return buffered < BUFFER_CAP & group_load(group_of(input.channel)) < HEAP_CAP;
end;

-- A send the host may make: 0 nothing, 1 data, 2 time advance, 3 late data
function host_may(send: 0..3; c: channel_t; stamp: time_t): boolean;
begin
  if send = 0 then return c = 0 & stamp = 0; endif;
  if !enabled[c] | !input_ready() then return false; endif;
  if send != 2 then
    if FLOW_RULE & undelivered[group_of(c)] >= HEAP_CAP then return false; endif;
    if undelivered[group_of(c)] >= HEAP_CAP + 1 then return false; endif;
  endif;
  if send = 3 then return LATE_DATA & stamp = 0 & dtime < LAST_TIME; endif;
  if send = 2 then return stamp >= host_horizon(c) & stamp <= LAST_TIME + 1; endif;
  return stamp >= host_horizon(c) & stamp <= LAST_TIME;
end;

ruleset send: 0..3; channel: channel_t; stamp: time_t; ready: boolean; enable: 0..CHANNELS do
rule "cycle"
  host_may(send, channel, stamp)
  & (enable < CHANNELS -> !enabled[enable])
==>
var
  accept      : boolean;
  winner      : group_t;
  best_ok     : boolean;
  best        : message_t;
  hmin        : time_t;
  q_now       : time_t;
  p_now       : time_t;
  hmin_source : time_t;
  p_source    : time_t;
  q_source    : time_t;
  credit      : boolean;
  g           : group_t;
  m           : message_t;
  new_horizon : time_t;
  bank_busy   : array[group_t] of boolean;
  next_head_ok: array[group_t] of boolean;
  next_head   : array[group_t] of message_t;
  pop_next    : array[group_t] of boolean;
  replace_next: array[group_t] of boolean;
  step        : boolean;
begin
  accept := input_ready();
  hmin_source := horizon_min();
  p_source := oldest(true);
  q_source := oldest(false);

  hmin := hmin_pipe[H_STAGES];
  q_now := q_pipe[P_STAGES];
  p_now := p_pipe[P_STAGES];

  -- output handshake
  if ready & outputs > 0 then
    m := output[0];
    assert m.key > dtime "message released after the design time passed it";
    if !m.late then
      assert m.key >= last_key "release out of time order";
      assert !sent_any[m.channel] | m.time > last_time[m.channel] "channel order broken";
      last_key := m.key;
      last_time[m.channel] := m.time;
      sent_any[m.channel] := true;
    endif;
    g := group_of(m.channel);
    assert undelivered[g] > 0 "message delivered twice";
    undelivered[g] := undelivered[g] - 1;
    for i := 0 to OUT_CAP - 2 do
      if i + 1 < outputs then output[i] := output[i+1]; endif;
    endfor;
    outputs := outputs - 1;
    undefine output[outputs];
  endif;

  -- egress stages
  for h: group_t do bank_busy[h] := false; endfor;
  if egress[1].valid then bank_busy[egress[1].group] := true; endif;
  if egress[2].valid then
    assert outputs < OUT_CAP "output skid overflow";
    output[outputs] := egress[2].message;
    outputs := outputs + 1;
  endif;
  egress[2] := egress[1];
  egress[1].valid := false;
  undefine egress[1].group;
  undefine egress[1].message;

  -- heap operations that start in this cycle
  for h: group_t do
    if heap[h].pop_in then
      assert !heap[h].started "pop one cycle after a start";
      assert heap[h].count > 0 & egress[2].valid
             & heap[h].entry[0].channel = egress[2].message.channel
             & heap[h].entry[0].time = egress[2].message.time "pop removed another entry than the one sent";
      heap_remove_head(heap[h]);
      if heap[h].replace then
        assert heap[h].queued > 0 "replace without a queued insert";
        heap_add(heap[h], heap[h].queue[0]);
        queue_take(heap[h]);
      endif;
      heap[h].started := true;
    elsif !heap[h].started & heap[h].queued > 0 then
      heap_add(heap[h], heap[h].queue[0]);
      queue_take(heap[h]);
      heap[h].started := true;
    else
      heap[h].started := false;
    endif;
    heap[h].pop_in := false;
    heap[h].replace := false;
  endfor;

  -- merge decision on the registered heads
  best_ok := false;
  undefine best;
  winner := 0;
  for h: group_t do
    if heap[h].head_ok then
      if !best_ok | merge_ahead(h, winner) then
        best_ok := true;
        winner := h;
      endif;
    endif;
  endfor;
  if best_ok then best := heap[winner].head; endif;
  credit := outputs + (egress[2].valid ? 1 : 0) < OUT_CAP;
  for h: group_t do
    pop_next[h] := false;
    replace_next[h] := false;
  endfor;
  if best_ok & (freeze = 0 | !MERGE_FREEZE) then
    if best.key < hmin & best.key <= q_now & !heap[winner].started & credit then
      pop_next[winner] := true;
      replace_next[winner] := heap[winner].queued > 0;
      egress[1].valid := true;
      egress[1].group := winner;
      egress[1].message := best;
      sent_max := max_time(sent_max, best.key);
    endif;
  endif;

  -- design time step
  -- Data within P_STAGES of D could be passed before P shows it, so D holds
  -- until it does. Only late data comes that close in this model.
  step := hold = 0 & freeze = 0 & any_enabled() & dtime + 1 < hmin & dtime + 1 < p_now;
  if hold > 0 then hold := hold - 1; endif;
  if freeze > 0 then freeze := freeze - 1; endif;
  if LATE_HOLD & input.valid & input.data & input.time <= dtime + P_STAGES then
    step := false;
    hold := max_hold(hold, P_STAGES - 1);
  endif;

  -- bank write from the write buffer into the insert queue
  if buffered > 0 then
    g := group_of(buffer[0].channel);
    if !bank_busy[g] then
      assert heap[g].queued < HEAP_CAP "insert queue overflow";
      heap[g].queue[heap[g].queued] := buffer[0];
      heap[g].queued := heap[g].queued + 1;
      for i := 0 to BUFFER_CAP - 2 do
        if i + 1 < buffered then buffer[i] := buffer[i+1]; endif;
      endfor;
      buffered := buffered - 1;
      undefine buffer[buffered];
    endif;
  endif;

  -- input register: header check, horizon write, admission
  if input.valid then
    new_horizon := horizon[input.channel];
    if input.time >= horizon[input.channel] then
      new_horizon := max_time(new_horizon, add_time(input.time, LOOKAHEAD));
    endif;
    if input.data then
      g := group_of(input.channel);
      if accept then
        m.channel := input.channel;
        m.time := input.time;
        m.key := input_key();
        m.late := input.time <= dtime;
        buffer[buffered] := m;
        buffered := buffered + 1;
        accept := true;
      endif;
    endif;
    horizon[input.channel] := new_horizon;
    if accept then
      input.valid := false;
      undefine input.data;
      undefine input.channel;
      undefine input.time;
    endif;
  endif;

  -- minima pipelines, sampled from this cycle's registered state
  for j := 1 to H_STAGES do
    if j < H_STAGES then
      hmin_pipe[H_STAGES + 1 - j] := hmin_pipe[H_STAGES - j];
    endif;
  endfor;
  for j := 1 to P_STAGES do
    if j < P_STAGES then
      p_pipe[P_STAGES + 1 - j] := p_pipe[P_STAGES - j];
      q_pipe[P_STAGES + 1 - j] := q_pipe[P_STAGES - j];
    endif;
  endfor;

  -- after-operation heads for the next cycle
  for h: group_t do
    next_head_ok[h] := false;
    undefine next_head[h];
    if pop_next[h] then
      if heap[h].count > 1 then
        next_head_ok[h] := true;
        next_head[h] := heap[h].entry[1];
      endif;
      if replace_next[h] then
        if !next_head_ok[h] | older(heap[h].queue[0], next_head[h]) then
          next_head_ok[h] := true;
          next_head[h] := heap[h].queue[0];
        endif;
      endif;
    elsif heap[h].count > 0 then
      next_head_ok[h] := true;
      next_head[h] := heap[h].entry[0];
    endif;
  endfor;

  -- host send
  if send != 0 then
    input.valid := true;
    input.data := send != 2;
    input.channel := channel;
    if send = 3 then input.time := dtime; else input.time := stamp; endif;
    if send != 2 then
      undelivered[group_of(channel)] := undelivered[group_of(channel)] + 1;
    endif;
  endif;

  if step then dtime := dtime + 1; endif;

  -- R and the order records count only above D, because every later
  -- release is above D. They are cleared otherwise to merge states.
  if sent_max <= dtime then sent_max := 0; endif;
  if last_key <= dtime then last_key := 0; endif;
  for c: channel_t do
    if sent_any[c] & last_time[c] <= dtime then
      sent_any[c] := false;
      last_time[c] := 0;
    endif;
  endfor;

  -- channel enable from the register block, seen by the core from the next
  -- cycle, after this cycle's step and decision
  if enable < CHANNELS then
    enabled[enable] := true;
    if SENT_BOUND then
      horizon[enable] := add_time(max_time(dtime, sent_max) + 1, LOOKAHEAD);
    else
      horizon[enable] := add_time(dtime + 1, LOOKAHEAD);
    endif;
    freeze := HOLD;
  endif;

  hmin_pipe[1] := hmin_source;
  p_pipe[1] := p_source;
  q_pipe[1] := q_source;
  for h: group_t do
    heap[h].pop_in := pop_next[h];
    heap[h].replace := replace_next[h];
    heap[h].head_ok := next_head_ok[h];
    heap[h].head := next_head[h];
  endfor;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- End of a run
-- ----------------------------------------------------------------------------

-- A horizon past LAST_TIME+1 closes a channel. With every channel closed and
-- nothing held, the run starts over,
-- so that any other state in which no cycle changes anything is a deadlock.
rule "finished"
  !in_flight()
  & forall c: channel_t do enabled[c] & horizon[c] > LAST_TIME + 1 endforall
==>
begin
  for g: group_t do
    assert undelivered[g] = 0 "data message lost";
  endfor;
  clear_all();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "design time below every held message"
  dtime < oldest(true);
