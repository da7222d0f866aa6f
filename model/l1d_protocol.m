const
  LINES: 3;
  WAYS: 2;
  FILL_BUFFERS: 2;
  VICTIM_BUFFERS: 2;
  SLOTS: 2;

  -- a wake-up waits for the last WAIT response on its buffer
  FIX_WAKE_AFTER_RESPONSE: true;
  -- a miss to a line held by a victim buffer is replayed on that buffer
  FIX_REPLAY_ON_VICTIM: true;

type
  line_t: scalarset(LINES);
  way_t: scalarset(WAYS);
  fill_t: scalarset(FILL_BUFFERS);
  victim_t: scalarset(VICTIM_BUFFERS);
  slot_t: scalarset(SLOTS);
  half_t: 0..1;
  value_t: 0..1;
  count_t: 0..SLOTS;

  status_t: enum { DONE, WAIT, RETRY };
  kind_t: enum { FILL, VICTIM };

  way_entry_t: record
    valid: boolean;
    dirty: boolean;
    line: line_t;
    data: value_t;
  end;

  fill_state_t: enum { FB_FREE, FB_MISS, FB_FILL, FB_WRITE, FB_WAKE };
  fill_buffer_t: record
    state: fill_state_t;
    line: line_t;
    way: way_t;
    store: boolean;
    first: half_t;
    beats: 0..2;
    data: value_t;
  end;

  victim_state_t: enum { VB_FREE, VB_EVICT, VB_DRAIN, VB_WAKE };
  victim_buffer_t: record
    state: victim_state_t;
    line: line_t;
    next: half_t;
    data: value_t;
  end;

  slot_state_t: enum { IDLE, PENDING, WAITING };
  slot_entry_t: record
    state: slot_state_t;
    kind: kind_t;
    fill: fill_t;
    victim: victim_t;
  end;

  response_t: record
    slot: slot_t;
    status: status_t;
    kind: kind_t;
    fill: fill_t;
    victim: victim_t;
  end;

  miss_message_t: record
    valid: boolean;
    line: line_t;
    half: half_t;
    buffer: fill_t;
  end;

  fill_message_t: record
    valid: boolean;
    buffer: fill_t;
    half: half_t;
    value: value_t;
  end;

  evict_message_t: record
    valid: boolean;
    line: line_t;
    half: half_t;
    value: value_t;
  end;

  l2_fill_t: record
    active: boolean;
    line: line_t;
    first: half_t;
    sent: 0..1;
  end;

var
  cache: array [way_t] of way_entry_t;
  fills: array [fill_t] of fill_buffer_t;
  victims: array [victim_t] of victim_buffer_t;
  slots: array [slot_t] of slot_entry_t;
  responses: array [count_t] of response_t;
  queued: count_t;
  miss_channel: miss_message_t;
  fill_channel: fill_message_t;
  evict_channel: evict_message_t;
  l2_memory: array [line_t] of value_t;
  l2_fills: array [fill_t] of l2_fill_t;
  l2_evict_open: boolean;
  l2_evict_line: line_t;
  golden: array [line_t] of value_t;

function fill_wait_queued(b: fill_t): boolean;
begin
  return exists i: count_t do
    i < queued & responses[i].status = WAIT & responses[i].kind = FILL & responses[i].fill = b
  end;
end;

function victim_wait_queued(v: victim_t): boolean;
begin
  return exists i: count_t do
    i < queued & responses[i].status = WAIT & responses[i].kind = VICTIM & responses[i].victim = v
  end;
end;

function fill_holds(x: line_t): boolean;
begin
  return exists b: fill_t do fills[b].state != FB_FREE & fills[b].line = x end;
end;

function victim_holds(x: line_t): boolean;
begin
  return exists v: victim_t do victims[v].state != VB_FREE & victims[v].line = x end;
end;

function cached(x: line_t): boolean;
begin
  return exists w: way_t do cache[w].valid & cache[w].line = x end;
end;

function way_held(w: way_t): boolean;
begin
  return exists b: fill_t do
    fills[b].state != FB_FREE & fills[b].state != FB_WAKE & fills[b].way = w
  end;
end;

function has_free_fill(): boolean;
begin
  return exists b: fill_t do fills[b].state = FB_FREE end;
end;

function has_free_victim(): boolean;
begin
  return exists v: victim_t do victims[v].state = VB_FREE end;
end;

function way_choosable(w: way_t): boolean;
begin
  return !way_held(w) & (!cache[w].valid | !cache[w].dirty | has_free_victim());
end;

-- a miss that starts: no hit, no buffer holds the line, and a buffer and a way are free
function starts(x: line_t): boolean;
begin
  return !cached(x) & !fill_holds(x) & (!FIX_REPLAY_ON_VICTIM | !victim_holds(x)) & has_free_fill()
         & exists u: way_t do way_choosable(u) end;
end;

function copies(x: line_t): 0..WAYS + FILL_BUFFERS + VICTIM_BUFFERS;
var
  n: 0..WAYS + FILL_BUFFERS + VICTIM_BUFFERS;
begin
  n := 0;
  for w: way_t do
    if cache[w].valid & cache[w].line = x then n := n + 1; end;
  end;
  for b: fill_t do
    if fills[b].state != FB_FREE & fills[b].state != FB_WAKE & fills[b].line = x then n := n + 1; end;
  end;
  for v: victim_t do
    if victims[v].state != VB_FREE & victims[v].line = x then n := n + 1; end;
  end;
  return n;
end;

procedure respond(s: slot_t; status: status_t);
begin
  responses[queued].slot := s;
  responses[queued].status := status;
  queued := queued + 1;
  slots[s].state := PENDING;
end;

procedure respond_fill(s: slot_t; b: fill_t);
begin
  responses[queued].kind := FILL;
  responses[queued].fill := b;
  respond(s, WAIT);
end;

procedure respond_victim(s: slot_t; v: victim_t);
begin
  responses[queued].kind := VICTIM;
  responses[queued].victim := v;
  respond(s, WAIT);
end;

procedure clear_fill(b: fill_t);
begin
  undefine fills[b];
  fills[b].state := FB_FREE;
end;

procedure clear_victim(v: victim_t);
begin
  undefine victims[v];
  victims[v].state := VB_FREE;
end;

procedure clear_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].state := IDLE;
end;

startstate "reset"
begin
  for w: way_t do
    undefine cache[w];
    cache[w].valid := false;
  end;
  for b: fill_t do
    clear_fill(b);
    undefine l2_fills[b];
    l2_fills[b].active := false;
  end;
  for v: victim_t do
    clear_victim(v);
  end;
  for s: slot_t do
    clear_slot(s);
  end;
  undefine responses;
  queued := 0;
  undefine miss_channel;
  miss_channel.valid := false;
  undefine fill_channel;
  fill_channel.valid := false;
  undefine evict_channel;
  evict_channel.valid := false;
  for x: line_t do
    l2_memory[x] := 0;
    golden[x] := 0;
  end;
  l2_evict_open := false;
  undefine l2_evict_line;
end;

-- lsu requests that do not start a miss, decided in one step
ruleset s: slot_t; store: boolean; x: line_t do
  rule "request"
    slots[s].state = IDLE & !starts(x)
  ==>
  begin
    if cached(x) then
      for w: way_t do
        if cache[w].valid & cache[w].line = x then
          if store then
            golden[x] := 1 - golden[x];
            cache[w].data := golden[x];
            cache[w].dirty := true;
          else
            assert cache[w].data = golden[x] "load returns stale data";
          end;
        end;
      end;
      respond(s, DONE);
    elsif fill_holds(x) then
      for b: fill_t do
        if fills[b].state != FB_FREE & fills[b].line = x then
          respond_fill(s, b);
        end;
      end;
    elsif FIX_REPLAY_ON_VICTIM & victim_holds(x) then
      for v: victim_t do
        if victims[v].state != VB_FREE & victims[v].line = x then
          respond_victim(s, v);
        end;
      end;
    else
      respond(s, RETRY);
    end;
  end;
end;

-- a miss that starts takes a free fill buffer and any way that can be chosen
ruleset s: slot_t; store: boolean; x: line_t; h: half_t; b: fill_t; w: way_t; v: victim_t do
  rule "miss"
    slots[s].state = IDLE & starts(x) & fills[b].state = FB_FREE & way_choosable(w)
    & (!(cache[w].valid & cache[w].dirty) | victims[v].state = VB_FREE)
  ==>
  begin
    if cache[w].valid & cache[w].dirty then
      victims[v].state := VB_EVICT;
      victims[v].line := cache[w].line;
      victims[v].next := 0;
      victims[v].data := cache[w].data;
    end;
    undefine cache[w];
    cache[w].valid := false;
    fills[b].state := FB_MISS;
    fills[b].line := x;
    fills[b].way := w;
    fills[b].store := store;
    fills[b].first := h;
    fills[b].beats := 0;
    respond_fill(s, b);
  end;
end;

rule "response"
  queued > 0
==>
var
  s: slot_t;
begin
  s := responses[0].slot;
  if slots[s].state != PENDING then
    error "response for a slot with no request";
  end;
  if responses[0].status = WAIT then
    slots[s].state := WAITING;
    slots[s].kind := responses[0].kind;
    if responses[0].kind = FILL then
      slots[s].fill := responses[0].fill;
    else
      slots[s].victim := responses[0].victim;
    end;
  else
    clear_slot(s);
  end;
  for i: count_t do
    if i + 1 < queued then
      responses[i] := responses[i + 1];
    end;
  end;
  queued := queued - 1;
  undefine responses[queued];
end;

ruleset b: fill_t do
  rule "miss request"
    fills[b].state = FB_MISS & !miss_channel.valid
  ==>
  begin
    assert !victim_holds(fills[b].line) "miss sent while its line is being evicted";
    miss_channel.valid := true;
    miss_channel.line := fills[b].line;
    miss_channel.half := fills[b].first;
    miss_channel.buffer := b;
    fills[b].state := FB_FILL;
  end;

  rule "fill write"
    fills[b].state = FB_WRITE
  ==>
  var
    w: way_t;
  begin
    w := fills[b].way;
    assert !cache[w].valid "fill overwrites a valid way";
    assert fills[b].data = golden[fills[b].line] "fill brings stale data";
    cache[w].valid := true;
    cache[w].dirty := fills[b].store;
    cache[w].line := fills[b].line;
    cache[w].data := fills[b].data;
    fills[b].state := FB_WAKE;
  end;

  rule "fill wake-up"
    fills[b].state = FB_WAKE & (!FIX_WAKE_AFTER_RESPONSE | !fill_wait_queued(b))
  ==>
  begin
    assert !fill_wait_queued(b) "wake-up precedes the WAIT response it serves";
    for s: slot_t do
      if slots[s].state = WAITING & slots[s].kind = FILL & slots[s].fill = b then
        clear_slot(s);
      end;
    end;
    clear_fill(b);
  end;
end;

rule "l2 accepts miss"
  miss_channel.valid
==>
var
  b: fill_t;
begin
  b := miss_channel.buffer;
  if l2_fills[b].active then
    error "miss for a buffer whose fill is outstanding";
  end;
  if l2_evict_open & l2_evict_line = miss_channel.line then
    error "miss overtakes the eviction of its line";
  end;
  l2_fills[b].active := true;
  l2_fills[b].line := miss_channel.line;
  l2_fills[b].first := miss_channel.half;
  l2_fills[b].sent := 0;
  undefine miss_channel;
  miss_channel.valid := false;
end;

-- the second beat of a fill follows its first with no other fill between
ruleset b: fill_t do
  rule "l2 sends fill beat"
    l2_fills[b].active & !fill_channel.valid
    & !(exists c: fill_t do c != b & l2_fills[c].active & l2_fills[c].sent = 1 end)
  ==>
  begin
    fill_channel.valid := true;
    fill_channel.buffer := b;
    if l2_fills[b].sent = 0 then
      fill_channel.half := l2_fills[b].first;
    else
      fill_channel.half := 1 - l2_fills[b].first;
    end;
    fill_channel.value := l2_memory[l2_fills[b].line];
    if l2_fills[b].sent = 1 then
      undefine l2_fills[b];
      l2_fills[b].active := false;
    else
      l2_fills[b].sent := 1;
    end;
  end;
end;

rule "cache accepts fill beat"
  fill_channel.valid
==>
var
  b: fill_t;
begin
  b := fill_channel.buffer;
  if fills[b].state != FB_FILL then
    error "fill beat for a buffer that is not filling";
  end;
  if (fills[b].beats = 0) != (fill_channel.half = fills[b].first) then
    error "fill beat out of order";
  end;
  if fills[b].beats = 1 & fills[b].data != fill_channel.value then
    error "fill beats of one line disagree";
  end;
  fills[b].data := fill_channel.value;
  fills[b].beats := fills[b].beats + 1;
  if fills[b].beats = 2 then
    fills[b].state := FB_WRITE;
  end;
  undefine fill_channel;
  fill_channel.valid := false;
end;

-- the two beats of an eviction go out together
ruleset v: victim_t do
  rule "eviction beat"
    victims[v].state = VB_EVICT & !evict_channel.valid
    & !(exists u: victim_t do u != v & victims[u].state = VB_EVICT & victims[u].next = 1 end)
  ==>
  begin
    evict_channel.valid := true;
    evict_channel.line := victims[v].line;
    evict_channel.half := victims[v].next;
    evict_channel.value := victims[v].data;
    if victims[v].next = 1 then
      victims[v].state := VB_DRAIN;
    else
      victims[v].next := 1;
    end;
  end;

  rule "victim wake-up"
    victims[v].state = VB_WAKE & (!FIX_WAKE_AFTER_RESPONSE | !victim_wait_queued(v))
  ==>
  begin
    assert !victim_wait_queued(v) "wake-up precedes the WAIT response it serves";
    for s: slot_t do
      if slots[s].state = WAITING & slots[s].kind = VICTIM & slots[s].victim = v then
        clear_slot(s);
      end;
    end;
    clear_victim(v);
  end;
end;

rule "l2 accepts eviction beat"
  evict_channel.valid
==>
begin
  if evict_channel.half = 0 then
    if l2_evict_open then
      error "eviction starts inside another";
    end;
    l2_evict_open := true;
    l2_evict_line := evict_channel.line;
  else
    if !l2_evict_open | l2_evict_line != evict_channel.line then
      error "second eviction beat without its first";
    end;
    l2_evict_open := false;
    undefine l2_evict_line;
    l2_memory[evict_channel.line] := evict_channel.value;
    for v: victim_t do
      if victims[v].state = VB_DRAIN & victims[v].line = evict_channel.line then
        victims[v].state := VB_WAKE;
      end;
    end;
  end;
  undefine evict_channel;
  evict_channel.valid := false;
end;

invariant "single copy of each line"
  forall x: line_t do copies(x) <= 1 end;

invariant "cached and evicted copies are current"
  forall w: way_t do
    cache[w].valid -> cache[w].data = golden[cache[w].line]
  end
  & forall v: victim_t do
    (victims[v].state = VB_EVICT | victims[v].state = VB_DRAIN) -> victims[v].data = golden[victims[v].line]
  end;

invariant "l2 is current for lines held nowhere else"
  forall x: line_t do
    (!cached(x) & !victim_holds(x)) -> l2_memory[x] = golden[x]
  end;

liveness "every WAIT is woken"
  queued = 0 & forall s: slot_t do slots[s].state != WAITING end;
