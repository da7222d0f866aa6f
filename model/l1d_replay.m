const
  COLORS: 2;
  LINES: 2;
  WORDS: 2;
  SLOTS: 2;
  FILL_BUFFERS: 2;
  VICTIM_BUFFERS: 1;
  ENTRIES: 2;
  DRAIN_CYCLES: 40;

  -- the entries of a fill buffer are dropped when its wake-up is registered
  FIX_DROP_AT_WAKE: true;
  -- no forwarded response is sent in the cycle of its buffer's wake-up
  FIX_NO_FORWARD_AT_WAKE: true;
  -- only a WAIT on a fill buffer takes an entry, since an entry keeps the buffer number without its kind
  FIX_RESTART_ON_FILLS: true;

type
  color_t: scalarset(COLORS);
  line_t: scalarset(LINES);
  word_t: scalarset(WORDS);
  slot_t: scalarset(SLOTS);
  fill_t: 0..FILL_BUFFERS-1;
  victim_t: 0..VICTIM_BUFFERS-1;
  entry_t: 0..ENTRIES-1;
  fill_or_none_t: 0..FILL_BUFFERS;
  entry_or_none_t: 0..ENTRIES;
  flags_t: array [word_t] of boolean;

  kind_t: enum { FILL, VICTIM };
  operation_t: enum { OP_NONE, OP_EVICT, OP_MOVE, OP_WRITE };
  status_t: enum { DONE, WAIT, RETRY };

  -- the LSU ids that the model follows
  slot_state_t: enum { IDLE, ISSUED, WAITING };
  lsu_slot_t: record
    state: slot_state_t;
    store: boolean;
    line: line_t;
    word: word_t;
    kind: kind_t;
    fill: fill_t;
    victim: victim_t;
  end;

  -- a request in A, B or F. Untracked requests are hits of other ids, which keep the pipeline full.
  stage_t: record
    valid: boolean;
    tracked: boolean;
    slot: slot_t;
    store: boolean;
    color: color_t;
    line: line_t;
    word: word_t;
    hit: boolean;
    clean: boolean;
    matched: boolean;
    kind: kind_t;
    fill: fill_t;
    victim: victim_t;
  end;

  -- one way in each color of one set index
  location_t: record
    valid: boolean;
    dirty: boolean;
    line: line_t;
    current: flags_t;
  end;

  fill_state_t: enum { FB_FREE, FB_L2, FB_MOVE, FB_DATA, FB_W0, FB_W1, FB_W2, FB_W3 };
  fill_buffer_t: record
    state: fill_state_t;
    line: line_t;
    color: color_t;
    move: boolean;
    source: color_t;
    dirty: boolean;
    first: word_t;
    beats: 0..2;
    current: flags_t;
  end;

  victim_state_t: enum { VB_FREE, VB_READ, VB_OUT };
  victim_buffer_t: record
    state: victim_state_t;
    line: line_t;
    color: color_t;
    owner: fill_or_none_t;
    age: 0..3;
    beats: 0..2;
    waited: boolean;
    current: flags_t;
  end;

  entry_state_t: enum { PE_FREE, PE_WAITING, PE_READY };
  -- line and half record where the captured word came from
  pending_entry_t: record
    state: entry_state_t;
    slot: slot_t;
    fill: fill_t;
    word: word_t;
    line: line_t;
    half: word_t;
    current: boolean;
  end;

  beat_t: record
    valid: boolean;
    fill: fill_t;
    word: word_t;
    line: line_t;
    current: boolean;
  end;

  flush_t: record
    request: boolean;
    busy: boolean;
  end;

-- data are not values but a flag on every copy that tells whether it holds the word's last store
var
  slots: array [slot_t] of lsu_slot_t;
  ready: boolean;
  a_stage: stage_t;
  b_stage: stage_t;
  f_stage: stage_t;
  locations: array [color_t] of location_t;
  fills: array [fill_t] of fill_buffer_t;
  victims: array [victim_t] of victim_buffer_t;
  entries: array [entry_t] of pending_entry_t;
  last_fill: fill_or_none_t;
  l2_current: array [line_t] of flags_t;
  flush: flush_t;

procedure clear_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].state := IDLE;
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_location(c: color_t);
begin
  undefine locations[c];
  locations[c].valid := false;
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

procedure clear_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := PE_FREE;
end;

procedure reset_all();
begin
  for s: slot_t do clear_slot(s); end;
  ready := true;
  clear_stage(a_stage);
  clear_stage(b_stage);
  clear_stage(f_stage);
  for c: color_t do clear_location(c); end;
  for b: fill_t do clear_fill(b); end;
  for v: victim_t do clear_victim(v); end;
  for e: entry_t do clear_entry(e); end;
  last_fill := FILL_BUFFERS;
  for x: line_t do
    for w: word_t do
      l2_current[x][w] := true;
    end;
  end;
  flush.request := false;
  flush.busy := false;
end;

function fill_holds(x: line_t): boolean;
begin
  return exists b: fill_t do fills[b].state != FB_FREE & fills[b].line = x end;
end;

function victim_holds(x: line_t): boolean;
begin
  return exists v: victim_t do victims[v].state != VB_FREE & victims[v].line = x end;
end;

function held(c: color_t): boolean;
begin
  return (exists b: fill_t do
            fills[b].state != FB_FREE & (fills[b].color = c | (fills[b].move & fills[b].source = c))
          end)
         | (exists v: victim_t do victims[v].state != VB_FREE & victims[v].color = c end);
end;

function free_victims(): 0..VICTIM_BUFFERS;
var
  n: 0..VICTIM_BUFFERS;
begin
  n := 0;
  for v: victim_t do
    if victims[v].state = VB_FREE then n := n + 1; end;
  end;
  return n;
end;

function victims_unread(b: fill_t): boolean;
begin
  return exists v: victim_t do victims[v].state = VB_READ & victims[v].owner = b end;
end;

-- a fill whose first beat went out has its second beat next
function beat_allowed(beat: fill_or_none_t): boolean;
begin
  if beat = FILL_BUFFERS then
    return true;
  end;
  return fills[beat].state = FB_L2
         & !(exists b: fill_t do b != beat & fills[b].state = FB_L2 & fills[b].beats = 1 end);
end;

-- while the cache drains L2 sends at once, the open fill first
function drain_beat(): fill_or_none_t;
begin
  for b: fill_t do
    if fills[b].state = FB_L2 & fills[b].beats = 1 then return b; end;
  end;
  for b: fill_t do
    if beat_allowed(b) then return b; end;
  end;
  return FILL_BUFFERS;
end;

function copies(x: line_t): 0..COLORS + FILL_BUFFERS + VICTIM_BUFFERS;
var
  n: 0..COLORS + FILL_BUFFERS + VICTIM_BUFFERS;
begin
  n := 0;
  for u: color_t do
    if locations[u].valid then
      if locations[u].line = x then n := n + 1; end;
    end;
  end;
  for b: fill_t do
    if fills[b].state = FB_DATA then
      if fills[b].line = x then n := n + 1; end;
    end;
  end;
  for v: victim_t do
    if victims[v].state = VB_OUT then
      if victims[v].beats > 0 & victims[v].line = x then n := n + 1; end;
    end;
  end;
  return n;
end;

function quiet(): boolean;
begin
  return !a_stage.valid & !b_stage.valid & !f_stage.valid
         & forall s: slot_t do slots[s].state = IDLE end
         & forall b: fill_t do fills[b].state = FB_FREE end
         & forall v: victim_t do victims[v].state = VB_FREE end
         & forall e: entry_t do entries[e].state = PE_FREE end
         & !flush.busy & !flush.request;
end;

-- a store that merges makes every other copy of its word stale
procedure store_word(var fill_in: beat_t; c: color_t; x: line_t; w: word_t);
begin
  for b: fill_t do
    if fills[b].state != FB_FREE then
      if fills[b].line = x & !isundefined(fills[b].current[w]) then fills[b].current[w] := false; end;
    end;
  end;
  for v: victim_t do
    if victims[v].state = VB_OUT then
      if victims[v].line = x then victims[v].current[w] := false; end;
    end;
  end;
  for e: entry_t do
    if entries[e].state = PE_READY then
      if entries[e].line = x & entries[e].half = w then entries[e].current := false; end;
    end;
  end;
  if fill_in.valid then
    if fill_in.line = x & fill_in.word = w then fill_in.current := false; end;
  end;
  l2_current[x][w] := false;
  locations[c].current[w] := true;
  locations[c].dirty := true;
end;

procedure add_victim(c: color_t; owner: fill_or_none_t);
var
  done: boolean;
begin
  done := false;
  for v: victim_t do
    if !done & victims[v].state = VB_FREE then
      victims[v].state := VB_READ;
      victims[v].line := locations[c].line;
      victims[v].color := c;
      victims[v].owner := owner;
      victims[v].waited := false;
      done := true;
    end;
  end;
  assert done "no victim buffer";
end;

-- one clock cycle, with a beat of fill buffer beat in the input register unless beat is FILL_BUFFERS. L2 sent
-- it a cycle earlier, and its line cannot change meanwhile because the fill buffer holds it.
procedure clock(beat: fill_or_none_t);
var
  slot_request: boolean;
  operation: operation_t;
  owner: fill_or_none_t;
  matched: boolean;
  match_kind: kind_t;
  match_index: fill_or_none_t;
  wake: boolean;
  wake_kind: kind_t;
  wake_index: fill_or_none_t;
  forward: entry_or_none_t;
  status: status_t;
  allocated: fill_or_none_t;
  enter: boolean;
  enter_fill: fill_t;
  enter_word: word_t;
  free_entry: entry_or_none_t;
  dirty_next: boolean;
  target: color_t;
  source: color_t;
  moving: boolean;
  free_fill: fill_or_none_t;
  beat_fill: fill_t;
  fill_in: beat_t;
  next_a: stage_t;
  next_b: stage_t;
  next_f: stage_t;
  waiter: lsu_slot_t;
begin
  -- beat register
  undefine fill_in;
  fill_in.valid := false;
  if beat < FILL_BUFFERS then
    fill_in.valid := true;
    fill_in.fill := beat;
    fill_in.line := fills[beat].line;
    if fills[beat].beats = 0 then
      fill_in.word := fills[beat].first;
    else
      for u: word_t do
        if u != fills[beat].first then fill_in.word := u; end;
      end;
    end;
    fill_in.current := l2_current[fills[beat].line][fill_in.word];
  end;

  -- slot requests and the grant, from the registers: victims first, then fills, lowest buffer first
  operation := OP_NONE;
  owner := FILL_BUFFERS;
  for v: victim_t do
    if operation = OP_NONE & victims[v].state = VB_READ then
      operation := OP_EVICT;
      owner := v;
    end;
  end;
  for b: fill_t do
    if operation = OP_NONE & fills[b].state = FB_MOVE then
      operation := OP_MOVE;
      owner := b;
    elsif operation = OP_NONE & fills[b].state = FB_DATA & !victims_unread(b) then
      operation := OP_WRITE;
      owner := b;
    end;
  end;
  slot_request := operation != OP_NONE;
  if ready | (a_stage.valid & a_stage.store) then
    operation := OP_NONE;
  end;

  -- line-buffer lookup of a miss in B
  matched := false;
  undefine match_kind;
  match_index := FILL_BUFFERS;
  if b_stage.valid & !b_stage.hit then
    for b: fill_t do
      if !matched & fills[b].state != FB_FREE & fills[b].line = b_stage.line then
        matched := true;
        match_kind := FILL;
        match_index := b;
      end;
    end;
    for v: victim_t do
      if !matched & victims[v].state != VB_FREE & victims[v].line = b_stage.line then
        matched := true;
        match_kind := VICTIM;
        match_index := v;
      end;
    end;
  end;

  -- wake-up, fill buffers first. Every fill buffer is woken, since its allocation answered WAIT on it.
  wake := false;
  undefine wake_kind;
  wake_index := FILL_BUFFERS;
  for b: fill_t do
    if !wake & fills[b].state = FB_W3 then
      wake := true;
      wake_kind := FILL;
      wake_index := b;
    end;
  end;
  for v: victim_t do
    if !wake & victims[v].state = VB_OUT & victims[v].age = 3 & victims[v].beats = 0 then
      if victims[v].waited then
        wake := true;
        wake_kind := VICTIM;
        wake_index := v;
      elsif f_stage.valid & f_stage.matched then
        if f_stage.kind = VICTIM & f_stage.victim = v then
          wake := true;
          wake_kind := VICTIM;
          wake_index := v;
        end;
      end;
    end;
  end;

  -- forwarded response, in a cycle without an in-order response
  forward := ENTRIES;
  if !f_stage.valid then
    for e: entry_t do
      if forward = ENTRIES & entries[e].state = PE_READY then
        if !(FIX_NO_FORWARD_AT_WAKE & wake & wake_kind = FILL & wake_index = entries[e].fill) then
          forward := e;
        end;
      end;
    end;
  end;

  -- F: decision and in-order response
  allocated := FILL_BUFFERS;
  enter := false;
  undefine enter_fill;
  undefine enter_word;
  undefine status;
  if f_stage.valid then
    if f_stage.hit then
      status := DONE;
    elsif f_stage.matched then
      status := RETRY;
      if f_stage.kind = FILL then
        if fills[f_stage.fill].state != FB_FREE then
          status := WAIT;
          if fills[f_stage.fill].state = FB_L2 & fills[f_stage.fill].beats = 0 then
            enter := true;
            enter_fill := f_stage.fill;
          end;
        end;
      else
        if victims[f_stage.victim].state != VB_FREE then
          status := WAIT;
          if !FIX_RESTART_ON_FILLS & f_stage.victim < FILL_BUFFERS then
            enter := true;
            enter_fill := f_stage.victim;
          end;
        end;
      end;
    else
      -- a miss one cycle behind an allocation for its line, or for the line it evicts, is refused
      status := RETRY;
      target := f_stage.color;
      assert !(locations[target].valid & locations[target].line = f_stage.line)
        "miss decided on a line present in its set";
      moving := false;
      undefine source;
      for o: color_t do
        if locations[o].valid & o != target then
          if locations[o].line = f_stage.line then
            moving := true;
            source := o;
          end;
        end;
      end;
      free_fill := FILL_BUFFERS;
      for b: fill_t do
        if free_fill = FILL_BUFFERS & fills[b].state = FB_FREE then free_fill := b; end;
      end;
      if last_fill < FILL_BUFFERS then
        if fills[last_fill].line = f_stage.line
           | exists v: victim_t do
               victims[v].state != VB_FREE & victims[v].owner = last_fill & victims[v].line = f_stage.line
             end then
          free_fill := FILL_BUFFERS;
        end;
      end;
      if free_fill < FILL_BUFFERS then
        assert !fill_holds(f_stage.line) & !victim_holds(f_stage.line)
          "miss not matched to the buffer that holds its line";
      end;
      if free_fill < FILL_BUFFERS & !held(target) & !(moving & held(source))
         & (!locations[target].valid | free_victims() > 0) then
        status := WAIT;
        allocated := free_fill;
        if locations[target].valid then
          add_victim(target, free_fill);
        end;
        fills[free_fill].line := f_stage.line;
        fills[free_fill].color := target;
        fills[free_fill].move := moving;
        fills[free_fill].beats := 0;
        if moving then
          fills[free_fill].state := FB_MOVE;
          fills[free_fill].source := source;
        else
          fills[free_fill].state := FB_L2;
          fills[free_fill].dirty := f_stage.store;
          fills[free_fill].first := f_stage.word;
          enter := true;
          enter_fill := free_fill;
        end;
      end;
    end;
    -- a load whose half is in the beat register would wait for a beat that has passed, so it takes no entry
    if enter & !f_stage.store then
      enter_word := f_stage.word;
      if fill_in.valid then
        if fill_in.fill = enter_fill & fill_in.word = enter_word then
          enter := false;
        end;
      end;
    else
      enter := false;
    end;
  end;
  last_fill := allocated;

  -- the LSU sees the forwarded response, the wake-up and the in-order response of this edge
  if forward < ENTRIES then
    waiter := slots[entries[forward].slot];
    if waiter.state != WAITING | waiter.store | waiter.kind != FILL then
      error "forwarded response for a load that is not waiting";
    end;
    assert waiter.fill = entries[forward].fill "forwarded response from another fill buffer";
    assert entries[forward].line = waiter.line & entries[forward].half = waiter.word
      "forwarded response carries another word";
    assert entries[forward].current "forwarded response carries stale data";
    if wake & wake_kind = FILL & wake_index = waiter.fill then
      error "forwarded response in the cycle of its wake-up";
    end;
    clear_slot(entries[forward].slot);
  end;
  if f_stage.valid & !f_stage.tracked then
    assert status = DONE "untracked request not answered DONE";
  elsif f_stage.valid then
    if slots[f_stage.slot].state != ISSUED then
      error "response for a request that is not in flight";
    end;
    if status = WAIT then
      slots[f_stage.slot].state := WAITING;
      slots[f_stage.slot].store := f_stage.store;
      slots[f_stage.slot].line := f_stage.line;
      slots[f_stage.slot].word := f_stage.word;
      if f_stage.matched & f_stage.kind = VICTIM then
        slots[f_stage.slot].kind := VICTIM;
        slots[f_stage.slot].victim := f_stage.victim;
        victims[f_stage.victim].waited := true;
      else
        slots[f_stage.slot].kind := FILL;
        slots[f_stage.slot].fill := (f_stage.matched ? f_stage.fill : allocated);
      end;
    else
      clear_slot(f_stage.slot);
    end;
  end;
  if wake then
    for t: slot_t do
      if slots[t].state = WAITING & slots[t].kind = wake_kind then
        if (wake_kind = FILL & slots[t].fill = wake_index)
           | (wake_kind = VICTIM & slots[t].victim = wake_index) then
          clear_slot(t);
        end;
      end;
    end;
  end;

  -- pending entries: sent, dropped, filled from the beat register, and the new entry
  free_entry := ENTRIES;
  for e: entry_t do
    if free_entry = ENTRIES & entries[e].state = PE_FREE then free_entry := e; end;
  end;
  for e: entry_t do
    if e = forward then
      clear_entry(e);
    elsif entries[e].state != PE_FREE & FIX_DROP_AT_WAKE & wake & wake_kind = FILL
          & wake_index = entries[e].fill then
      clear_entry(e);
    elsif entries[e].state = PE_WAITING & fill_in.valid then
      if fill_in.fill = entries[e].fill & fill_in.word = entries[e].word then
        entries[e].state := PE_READY;
        entries[e].line := fill_in.line;
        entries[e].half := fill_in.word;
        entries[e].current := fill_in.current;
      end;
    end;
  end;
  if enter & free_entry < ENTRIES then
    entries[free_entry].state := PE_WAITING;
    entries[free_entry].slot := f_stage.slot;
    entries[free_entry].fill := enter_fill;
    entries[free_entry].word := enter_word;
  end;

  -- fill buffers take the registered beat
  if fill_in.valid then
    beat_fill := fill_in.fill;
    assert fills[beat_fill].state = FB_L2 "fill beat for a buffer that is not filling";
    fills[beat_fill].current[fill_in.word] := fill_in.current;
    fills[beat_fill].beats := fills[beat_fill].beats + 1;
    if fills[beat_fill].beats = 2 then
      fills[beat_fill].state := FB_DATA;
    end;
  end;

  for b: fill_t do
    switch fills[b].state
    case FB_W0: fills[b].state := FB_W1;
    case FB_W1: fills[b].state := FB_W2;
    case FB_W2: fills[b].state := FB_W3;
    case FB_W3:
      assert wake & wake_kind = FILL & wake_index = b "finished fill buffer not woken";
      clear_fill(b);
    else
    endswitch;
  end;

  -- victims age after their read and send their beats, the data reaching L2 with the last one
  for v: victim_t do
    if victims[v].state = VB_OUT then
      if victims[v].age = 3 & victims[v].beats = 0 then
        if !victims[v].waited | (wake & wake_kind = VICTIM & wake_index = v) then
          clear_victim(v);
        end;
      else
        if victims[v].age < 3 then victims[v].age := victims[v].age + 1; end;
        if victims[v].beats > 0 then
          victims[v].beats := victims[v].beats - 1;
          if victims[v].beats = 0 then
            l2_current[victims[v].line] := victims[v].current;
            undefine victims[v].current;
          end;
        end;
      end;
    end;
  end;

  -- B: store merge, and the lookup found above
  clear_stage(next_f);
  if b_stage.valid then
    next_f := b_stage;
    next_f.clean := false;
    next_f.matched := matched;
    if b_stage.hit then
      if b_stage.store then
        assert locations[b_stage.color].valid & locations[b_stage.color].line = b_stage.line
          "store merges into a line that has left its way";
        -- a fill buffer woken in this cycle was freed above, and the store is answered DONE after its wake-up
        assert !exists b: fill_t do
                  fills[b].state != FB_FREE & !fills[b].move & fills[b].line = b_stage.line
                end "store answered DONE before the wake-up of the fill of its line";
        store_word(fill_in, b_stage.color, b_stage.line, b_stage.word);
      end;
      undefine next_f.color;
      undefine next_f.line;
      undefine next_f.word;
    elsif matched then
      next_f.kind := match_kind;
      if match_kind = FILL then
        next_f.fill := match_index;
      else
        next_f.victim := match_index;
      end;
    end;
  end;

  -- A: a load that hit reads its word after the store ahead has merged
  dirty_next := false;
  clear_stage(next_b);
  if a_stage.valid then
    next_b := a_stage;
    next_b.clean := false;
    if a_stage.hit & !a_stage.store then
      assert locations[a_stage.color].valid & locations[a_stage.color].line = a_stage.line
             & locations[a_stage.color].current[a_stage.word] "load returns stale data";
      undefine next_b.color;
      undefine next_b.line;
      undefine next_b.word;
    end;
    if a_stage.clean then
      dirty_next := true;
    end;
  end;

  -- the granted slot
  switch operation
  case OP_EVICT:
    for v: victim_t do
      if v = owner then
        target := victims[v].color;
        assert locations[target].valid & locations[target].line = victims[v].line
          "eviction reads a line that is not its victim";
        victims[v].state := VB_OUT;
        undefine victims[v].owner;
        victims[v].current := locations[target].current;
        victims[v].age := 0;
        victims[v].beats := (locations[target].dirty ? 2 : 0);
        clear_location(target);
      end;
    end;
  case OP_MOVE:
    for b: fill_t do
      if b = owner then
        source := fills[b].source;
        assert locations[source].valid & locations[source].line = fills[b].line
          "move reads a line that is not its alias";
        fills[b].current := locations[source].current;
        fills[b].dirty := locations[source].dirty;
        fills[b].state := FB_DATA;
        clear_location(source);
      end;
    end;
  case OP_WRITE:
    for b: fill_t do
      if b = owner then
        target := fills[b].color;
        assert !locations[target].valid "line write overwrites a valid line";
        locations[target].valid := true;
        locations[target].dirty := fills[b].dirty;
        locations[target].line := fills[b].line;
        locations[target].current := fills[b].current;
        fills[b].state := FB_W0;
        undefine fills[b].dirty;
        undefine fills[b].first;
        undefine fills[b].beats;
        undefine fills[b].current;
      end;
    end;
  else
  endswitch;

  clear_stage(next_a);

  -- A flush holds the LSU off until the pipeline and the buffers are empty, then writes back every dirty line
  -- and invalidates every line. Its walk meets no request and no buffer, so it takes one step here.
  if flush.busy then
    if !a_stage.valid & !b_stage.valid & !f_stage.valid
       & forall b: fill_t do fills[b].state = FB_FREE end
       & forall v: victim_t do victims[v].state = VB_FREE end then
      assert forall e: entry_t do entries[e].state = PE_FREE end "pending entry left at the flush";
      for u: color_t do
        if locations[u].valid then
          if locations[u].dirty then
            l2_current[locations[u].line] := locations[u].current;
          end;
          clear_location(u);
        end;
      end;
      flush.busy := false;
    end;
  elsif flush.request then
    flush.request := false;
    flush.busy := true;
  end;

  ready := !slot_request & !flush.busy & !dirty_next;
  a_stage := next_a;
  b_stage := next_b;
  f_stage := next_f;

  -- data of an invalid way are not kept
  for u: color_t do
    if !locations[u].valid then clear_location(u); end;
  end;
end;

-- R: a request offered while ready is high is accepted at the end of the cycle, and its tags are read
procedure accept(store: boolean; c: color_t; x: line_t; w: word_t);
begin
  a_stage.valid := true;
  a_stage.tracked := false;
  a_stage.store := store;
  a_stage.color := c;
  a_stage.line := x;
  a_stage.word := w;
  a_stage.hit := locations[c].valid & locations[c].line = x;
  a_stage.clean := a_stage.hit & store & !locations[c].dirty;
end;

startstate "reset"
begin
  reset_all();
end;

ruleset s: slot_t; store: boolean; c: color_t; x: line_t; w: word_t; beat: fill_or_none_t do
  rule "cycle with a request"
    ready & slots[s].state = IDLE & beat_allowed(beat)
  ==>
  begin
    clock(beat);
    accept(store, c, x, w);
    a_stage.tracked := true;
    a_stage.slot := s;
    slots[s].state := ISSUED;
  end;
end;

ruleset store: boolean; c: color_t; w: word_t; beat: fill_or_none_t do
  rule "cycle with an untracked hit"
    ready & locations[c].valid & beat_allowed(beat)
  ==>
  var
    x: line_t;
  begin
    x := locations[c].line;
    clock(beat);
    accept(store, c, x, w);
  end;
end;

ruleset beat: fill_or_none_t do
  rule "cycle"
    beat_allowed(beat)
  ==>
  begin
    clock(beat);
  end;
end;

-- From any state the LSU may stop issuing while L2 answers at once. The cache must then become idle, with every
-- request answered, within DRAIN_CYCLES cycles, which the rule runs on a copy of the state.
rule "lsu stops"
  !quiet()
==>
var
  saved_slots: array [slot_t] of lsu_slot_t;
  saved_ready: boolean;
  saved_a: stage_t;
  saved_b: stage_t;
  saved_f: stage_t;
  saved_locations: array [color_t] of location_t;
  saved_fills: array [fill_t] of fill_buffer_t;
  saved_victims: array [victim_t] of victim_buffer_t;
  saved_entries: array [entry_t] of pending_entry_t;
  saved_last_fill: fill_or_none_t;
  saved_l2_current: array [line_t] of flags_t;
  saved_flush: flush_t;
  cycles: 0..DRAIN_CYCLES;
begin
  saved_slots := slots;
  saved_ready := ready;
  saved_a := a_stage;
  saved_b := b_stage;
  saved_f := f_stage;
  saved_locations := locations;
  saved_fills := fills;
  saved_victims := victims;
  saved_entries := entries;
  saved_last_fill := last_fill;
  saved_l2_current := l2_current;
  saved_flush := flush;

  cycles := 0;
  while !quiet() & cycles < DRAIN_CYCLES do
    clock(drain_beat());
    cycles := cycles + 1;
  end;
  if !quiet() then
    error "the cache does not drain";
  end;

  slots := saved_slots;
  ready := saved_ready;
  a_stage := saved_a;
  b_stage := saved_b;
  f_stage := saved_f;
  locations := saved_locations;
  fills := saved_fills;
  victims := saved_victims;
  entries := saved_entries;
  last_fill := saved_last_fill;
  l2_current := saved_l2_current;
  flush := saved_flush;
end;

rule "flush write"
  !flush.request & !flush.busy
==>
begin
  flush.request := true;
end;

-- a reset of the AXI domain alone loses a flush command not yet taken, and the cache keeps working
rule "axi_aresetn"
  flush.request
==>
begin
  flush.request := false;
end;

-- rst_n resets the cache, the LSU and L2 together. Dirty data are lost, and L2 holds the lines.
rule "rst_n"
  !quiet()
==>
begin
  reset_all();
end;

invariant "single copy of each line"
  forall x: line_t do copies(x) <= 1 end;

invariant "cached and buffered copies are current"
  forall u: color_t do
    locations[u].valid -> forall w: word_t do locations[u].current[w] end
  end
  & forall b: fill_t do
    fills[b].state = FB_DATA -> forall w: word_t do fills[b].current[w] end
  end
  & forall v: victim_t do
    (victims[v].state = VB_OUT & victims[v].beats > 0) -> forall w: word_t do victims[v].current[w] end
  end;

invariant "l2 is current for lines without a dirty copy"
  forall x: line_t do
    !(exists u: color_t do locations[u].valid & locations[u].dirty & locations[u].line = x end)
    & !(exists b: fill_t do fills[b].state = FB_DATA & fills[b].move & fills[b].dirty & fills[b].line = x end)
    & !(exists v: victim_t do victims[v].state = VB_OUT & victims[v].beats > 0 & victims[v].line = x end)
    -> forall w: word_t do l2_current[x][w] end
  end;

invariant "every entry belongs to a load waiting on its fill"
  forall e: entry_t do
    entries[e].state != PE_FREE
    -> (slots[entries[e].slot].state = WAITING & !slots[entries[e].slot].store
        & slots[entries[e].slot].kind = FILL & slots[entries[e].slot].fill = entries[e].fill
        & slots[entries[e].slot].word = entries[e].word
        & fills[entries[e].fill].state != FB_FREE
        & fills[entries[e].fill].line = slots[entries[e].slot].line)
  end;

invariant "one entry per load"
  forall e: entry_t do forall f: entry_t do
    (e != f & entries[e].state != PE_FREE & entries[f].state != PE_FREE) -> entries[e].slot != entries[f].slot
  end end;
