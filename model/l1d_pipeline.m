const
  COLORS: 2;
  WAYS: 1;
  LINES: 3;
  FILL_BUFFERS: 2;
  VICTIM_BUFFERS: 2;

  -- a miss in B waits while the miss in C shares its physical set or a line of its main set
  FIX_SAME_SET_STALL: true;
  -- victims' reverse-index entries are cleared in the cycles after the way choice
  FIX_CLEAR_AT_CHOICE: true;
  -- victims' tags are cleared with their reverse-index entries instead of with the eviction read
  TAG_CLEAR_AT_CHOICE: false;
  -- eviction and move reads wait while a store to that set and way is in A or B
  FIX_READ_WAITS_FOR_STORE: true;
  -- a move evicts the line in way k of its new set
  FIX_MOVE_VICTIM: true;
  -- a way that a pending fill or move writes is not chosen again
  FIX_HELD_WAYS: true;
  -- nor is one that a pending move or eviction reads
  FIX_HELD_SOURCES: true;
  -- nor is one whose reverse-index entry a pending fill or eviction uses
  FIX_HELD_REVERSE: true;
  -- a miss whose main set was written since its tag read is answered RETRY
  FIX_STALE_VIEW: true;
  -- a line-buffer write waits while a load that hit that set and way is in A or B
  FIX_WRITE_WAITS_FOR_LOAD: true;

type
  color_t: 0..COLORS-1;
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  fill_t: 0..FILL_BUFFERS-1;
  victim_t: 0..VICTIM_BUFFERS-1;
  buffer_t: 0..FILL_BUFFERS + VICTIM_BUFFERS - 1;

  tag_t: record
    valid: boolean;
    dirty: boolean;
    line: line_t;
  end;

  reverse_t: record
    valid: boolean;
    line: line_t;
    color: color_t;
  end;

  view_t: array [way_t] of tag_t;
  reverse_view_t: array [way_t] of reverse_t;

  -- a request in A, B or C; hit, way and view come from the tag read in R
  stage_t: record
    valid: boolean;
    store: boolean;
    color: color_t;
    line: line_t;
    hit: boolean;
    way: way_t;
    dirty: boolean;
    view: view_t;
    miss: boolean;
    fill: fill_t;
    stale: boolean;
    reverse: reverse_view_t;
  end;

  fill_state_t: enum { FB_FREE, FB_LOOKUP, FB_MOVE, FB_L2, FB_READY };
  fill_buffer_t: record
    state: fill_state_t;
    line: line_t;
    color: color_t;
    store: boolean;
    way: way_t;
    source: color_t;
    current: boolean;
  end;

  victim_state_t: enum { VB_FREE, VB_CLEAR, VB_READ };
  victim_buffer_t: record
    state: victim_state_t;
    owner: fill_t;
    line: line_t;
    color: color_t;
    way: way_t;
  end;

  operation_t: enum { OP_IDLE, OP_EVICT, OP_MOVE, OP_WRITE };
  fills_t: array [fill_t] of fill_buffer_t;
  victims_t: array [victim_t] of victim_buffer_t;

-- data are not values but a flag on every copy that tells whether it holds the line's last store;
-- a way's data belong to the line of its tag, valid or not
var
  tags: array [color_t] of array [way_t] of tag_t;
  current: array [color_t] of array [way_t] of boolean;
  reverse: array [color_t] of array [way_t] of reverse_t;
  l2_current: array [line_t] of boolean;
  a_stage: stage_t;
  b_stage: stage_t;
  c_stage: stage_t;
  fills: fills_t;
  victims: victims_t;
  draining: boolean;

function physical_set(x: line_t): color_t;
begin
  return x % COLORS;
end;

function hit_in_flight(store: boolean; c: color_t; k: way_t): boolean;
begin
  return (a_stage.valid & a_stage.hit & a_stage.store = store & a_stage.color = c & a_stage.way = k)
       | (b_stage.valid & b_stage.hit & b_stage.store = store & b_stage.color = c & b_stage.way = k);
end;

function victim_pending(c: color_t; k: way_t): boolean;
begin
  return exists v: victim_t do
    victims[v].state != VB_FREE & victims[v].color = c & victims[v].way = k
  end;
end;

function victim_holds(x: line_t): boolean;
begin
  return exists v: victim_t do victims[v].state != VB_FREE & victims[v].line = x end;
end;

function fill_holds(x: line_t): boolean;
begin
  return exists b: fill_t do fills[b].state != FB_FREE & fills[b].line = x end;
end;

function victims_of(b: fill_t): boolean;
begin
  return exists v: victim_t do victims[v].state != VB_FREE & victims[v].owner = b end;
end;

-- main set c and physical set r in way k, as used by pending work
function way_held(c: color_t; r: color_t; k: way_t): boolean;
begin
  return exists b: fill_t do
    (fills[b].state = FB_MOVE | fills[b].state = FB_L2 | fills[b].state = FB_READY)
    & fills[b].way = k
    & ((FIX_HELD_WAYS & fills[b].color = c)
       | (FIX_HELD_SOURCES & fills[b].state = FB_MOVE & fills[b].source = c)
       | (FIX_HELD_REVERSE & physical_set(fills[b].line) = r))
  end
  | exists v: victim_t do
    victims[v].state != VB_FREE & victims[v].way = k
    & ((FIX_HELD_SOURCES & victims[v].color = c)
       | (FIX_HELD_REVERSE & physical_set(victims[v].line) = r))
  end;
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

-- lines evicted if the miss in C takes way k without an alias
function way_cost(k: way_t): 0..2;
var
  n: 0..2;
begin
  n := 0;
  if c_stage.view[k].valid then n := n + 1; end;
  if c_stage.reverse[k].valid
     & !(c_stage.view[k].valid & c_stage.view[k].line = c_stage.reverse[k].line) then
    n := n + 1;
  end;
  return n;
end;

function way_usable(k: way_t): boolean;
begin
  return !way_held(c_stage.color, physical_set(c_stage.line), k) & way_cost(k) <= free_victims();
end;

function alias_way(): 0..WAYS;
begin
  for k: way_t do
    if c_stage.reverse[k].valid & c_stage.reverse[k].line = c_stage.line then
      return k;
    end;
  end;
  return WAYS;
end;

function chooses(k: way_t): boolean;
begin
  return way_usable(k)
         & forall u: way_t do !way_usable(u) | way_cost(u) >= way_cost(k) end;
end;

-- the pick parameter matters only when the miss in C chooses among ways
function pick_allowed(pick: way_t): boolean;
begin
  if c_stage.valid & c_stage.miss & !c_stage.stale & alias_way() = WAYS
     & exists k: way_t do chooses(k) end then
    return chooses(pick);
  end;
  return pick = 0;
end;

function operation_ready(op: operation_t; index: buffer_t): boolean;
begin
  switch op
  case OP_EVICT:
    return index < VICTIM_BUFFERS & victims[index].state = VB_READ
           & (!FIX_READ_WAITS_FOR_STORE | !hit_in_flight(true, victims[index].color, victims[index].way));
  case OP_MOVE:
    return index < FILL_BUFFERS & fills[index].state = FB_MOVE
           & (!FIX_READ_WAITS_FOR_STORE | !hit_in_flight(true, fills[index].source, fills[index].way));
  case OP_WRITE:
    return index < FILL_BUFFERS & fills[index].state = FB_READY & !victims_of(index)
           & (!FIX_WRITE_WAITS_FOR_LOAD | !hit_in_flight(false, fills[index].color, fills[index].way));
  endswitch;
  return false;
end;

-- a dirty victim reaches L2 before its line is fetched again
function arrival_ready(b: fill_t): boolean;
begin
  return fills[b].state = FB_L2 & !victim_holds(fills[b].line);
end;

-- L2 answers at any time, but at once while the cache drains
function arrival_allowed(arrival: 0..FILL_BUFFERS): boolean;
begin
  if draining then
    for b: fill_t do
      if arrival_ready(b) then
        return arrival = b;
      end;
    end;
    return arrival = FILL_BUFFERS;
  end;
  if arrival = FILL_BUFFERS then
    return true;
  end;
  return arrival_ready(arrival);
end;

function all_free(): boolean;
begin
  return forall b: fill_t do fills[b].state = FB_FREE end
         & forall v: victim_t do victims[v].state = VB_FREE end;
end;

procedure free_fill(var buffers: fills_t; b: fill_t);
begin
  undefine buffers[b];
  buffers[b].state := FB_FREE;
end;

procedure free_victim(var buffers: victims_t; v: victim_t);
begin
  undefine buffers[v];
  buffers[v].state := VB_FREE;
end;

procedure empty_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure add_victim(var buffers: victims_t; b: fill_t; x: line_t; c: color_t; k: way_t);
var
  done: boolean;
begin
  done := false;
  for v: victim_t do
    if !done & victims[v].state = VB_FREE & buffers[v].state = VB_FREE then
      buffers[v].state := VB_CLEAR;
      buffers[v].owner := b;
      buffers[v].line := x;
      buffers[v].color := c;
      buffers[v].way := k;
      done := true;
    end;
  end;
  assert done "no victim buffer";
end;

startstate "reset"
begin
  for c: color_t do
    for k: way_t do
      undefine tags[c][k];
      tags[c][k].valid := false;
      undefine current[c][k];
      undefine reverse[c][k];
      reverse[c][k].valid := false;
    end;
  end;
  for x: line_t do
    l2_current[x] := true;
  end;
  empty_stage(a_stage);
  empty_stage(b_stage);
  empty_stage(c_stage);
  for b: fill_t do
    free_fill(fills, b);
  end;
  for v: victim_t do
    free_victim(victims, v);
  end;
  draining := false;
end;

-- from any state the LSU may stop; the buffers must then drain, or the cycle rule below
-- leaves the state unchanged and the checker reports a deadlock
rule "lsu stops"
  !draining & !all_free()
==>
begin
  draining := true;
end;

rule "drained"
  draining & all_free()
==>
begin
  draining := false;
end;

-- the request offered in R, if any, is accepted only when its tag read is granted; stores
-- are offered through the last color only, which keeps the run within its time
ruleset offer: boolean; store: boolean; color: color_t; line: line_t;
        arrival: 0..FILL_BUFFERS; pick: way_t do
  rule "cycle"
    (offer & !draining & (!store | color = COLORS - 1) | !offer & !store & color = 0 & line = 0)
    & !(draining & all_free())
    & arrival_allowed(arrival)
    & (WAYS = 1 | pick_allowed(pick))
  ==>
  var
    op: operation_t;
    index: buffer_t;
    tag_busy: array [way_t] of boolean;
    data_busy: array [way_t] of boolean;
    reverse_busy: boolean;
    written: array [color_t] of boolean;
    clearing: 0..VICTIM_BUFFERS;
    k: way_t;
    x: line_t;
    c: color_t;
    found: 0..WAYS;
    b_hold: boolean;
    a_hold: boolean;
    next_a: stage_t;
    next_b: stage_t;
    next_c: stage_t;
    next_fills: fills_t;
    next_victims: victims_t;
    allocated: boolean;
  begin
    next_fills := fills;
    next_victims := victims;
    empty_stage(next_a);
    empty_stage(next_b);
    empty_stage(next_c);
    reverse_busy := false;
    for u: way_t do
      tag_busy[u] := false;
      data_busy[u] := false;
    end;
    for u: color_t do
      written[u] := false;
    end;

    -- store merge at the end of B; the dirty bit goes into a clean line's tag as a whole word
    if b_stage.valid & b_stage.store & b_stage.hit then
      k := b_stage.way;
      c := b_stage.color;
      x := b_stage.line;
      for u: color_t do
        for w: way_t do
          if !isundefined(tags[u][w].line) then
            if tags[u][w].line = x then current[u][w] := false; end;
          end;
        end;
      end;
      for b: fill_t do
        if !isundefined(next_fills[b].current) then
          if next_fills[b].line = x then next_fills[b].current := false; end;
        end;
      end;
      if !isundefined(l2_current[x]) then
        l2_current[x] := false;
      end;
      current[c][k] := tags[c][k].line = x;
      data_busy[k] := true;
      if !b_stage.dirty then
        tags[c][k].valid := true;
        tags[c][k].dirty := true;
        tags[c][k].line := x;
        tag_busy[k] := true;
      end;
    end;

    -- victim clears go first, one victim a cycle
    clearing := VICTIM_BUFFERS;
    for v: victim_t do
      if clearing = VICTIM_BUFFERS & victims[v].state = VB_CLEAR then
        clearing := v;
      end;
    end;
    if clearing < VICTIM_BUFFERS then
      k := victims[clearing].way;
      if !(TAG_CLEAR_AT_CHOICE & tag_busy[k]) then
        if TAG_CLEAR_AT_CHOICE then
          tags[victims[clearing].color][k].valid := false;
          tag_busy[k] := true;
          written[victims[clearing].color] := true;
        end;
        if FIX_CLEAR_AT_CHOICE then
          undefine reverse[physical_set(victims[clearing].line)][k];
          reverse[physical_set(victims[clearing].line)][k].valid := false;
          reverse_busy := true;
        end;
        next_victims[clearing].state := VB_READ;
      end;
    end;

    -- then the first ready eviction, move or fill write whose macros are free
    op := OP_IDLE;
    index := 0;
    if clearing = VICTIM_BUFFERS then
      for o: operation_t do
        for i: buffer_t do
          if op = OP_IDLE & o != OP_IDLE & operation_ready(o, i) then
            op := o;
            index := i;
          end;
        end;
      end;
    end;
    switch op
    case OP_EVICT:
      k := victims[index].way;
      c := victims[index].color;
      x := victims[index].line;
      if !data_busy[k] & !tag_busy[k] then
        if tags[c][k].valid & tags[c][k].line != x then
          error "eviction reads a line that is not its victim";
        end;
        l2_current[x] := current[c][k] & tags[c][k].line = x;
        data_busy[k] := true;
        if !TAG_CLEAR_AT_CHOICE then
          tags[c][k].valid := false;
          tag_busy[k] := true;
          written[c] := true;
        end;
        if !FIX_CLEAR_AT_CHOICE then
          undefine reverse[physical_set(x)][k];
          reverse[physical_set(x)][k].valid := false;
          reverse_busy := true;
        end;
        free_victim(next_victims, index);
      end;
    case OP_MOVE:
      k := fills[index].way;
      c := fills[index].source;
      if !data_busy[k] & !tag_busy[k] then
        if !tags[c][k].valid | tags[c][k].line != fills[index].line then
          error "move reads a line that is not its alias";
        end;
        next_fills[index].current := current[c][k];
        next_fills[index].state := FB_READY;
        tags[c][k].valid := false;
        data_busy[k] := true;
        tag_busy[k] := true;
        written[c] := true;
      end;
    case OP_WRITE:
      k := fills[index].way;
      c := fills[index].color;
      x := fills[index].line;
      if !data_busy[k] & !tag_busy[k] & !reverse_busy then
        if tags[c][k].valid then
          error "fill write overwrites a valid line";
        end;
        current[c][k] := fills[index].current;
        tags[c][k].valid := true;
        tags[c][k].dirty := fills[index].store;
        tags[c][k].line := x;
        reverse[physical_set(x)][k].valid := true;
        reverse[physical_set(x)][k].line := x;
        reverse[physical_set(x)][k].color := c;
        undefine l2_current[x];
        data_busy[k] := true;
        tag_busy[k] := true;
        reverse_busy := true;
        written[c] := true;
        free_fill(next_fills, index);
      end;
    else
    endswitch;

    -- fill data from L2, which uses no macro
    if arrival < FILL_BUFFERS then
      next_fills[arrival].current := l2_current[fills[arrival].line];
      next_fills[arrival].state := FB_READY;
    end;

    -- C: compare, then choose the way, the victims and the move
    if c_stage.valid then
      c := c_stage.color;
      x := c_stage.line;
      found := alias_way();
      if c_stage.stale then
        free_fill(next_fills, c_stage.fill);
      elsif found < WAYS then
        k := found;
        if way_held(c, physical_set(x), k)
           | (FIX_MOVE_VICTIM & c_stage.view[k].valid & free_victims() = 0) then
          free_fill(next_fills, c_stage.fill);
        else
          if FIX_MOVE_VICTIM & c_stage.view[k].valid then
            add_victim(next_victims, c_stage.fill, c_stage.view[k].line, c, k);
          end;
          next_fills[c_stage.fill].state := FB_MOVE;
          next_fills[c_stage.fill].way := k;
          next_fills[c_stage.fill].source := c_stage.reverse[k].color;
          next_fills[c_stage.fill].store := true;
        end;
      elsif exists u: way_t do chooses(u) end then
        k := pick;
        if c_stage.view[k].valid then
          add_victim(next_victims, c_stage.fill, c_stage.view[k].line, c, k);
        end;
        if c_stage.reverse[k].valid
           & !(c_stage.view[k].valid & c_stage.view[k].line = c_stage.reverse[k].line) then
          add_victim(next_victims, c_stage.fill, c_stage.reverse[k].line, c_stage.reverse[k].color, k);
        end;
        next_fills[c_stage.fill].state := FB_L2;
        next_fills[c_stage.fill].way := k;
      else
        free_fill(next_fills, c_stage.fill);
      end;
    end;

    -- B: a miss reads the reverse index unless the alias loop or a line-buffer write holds it
    b_hold := false;
    if b_stage.valid & b_stage.miss then
      if reverse_busy then
        b_hold := true;
      end;
      if FIX_SAME_SET_STALL & c_stage.valid then
        if physical_set(c_stage.line) = physical_set(b_stage.line)
           | exists u: way_t do
               c_stage.view[u].valid & physical_set(c_stage.view[u].line) = physical_set(b_stage.line)
             end then
          b_hold := true;
        end;
      end;
      if !b_hold then
        next_c := b_stage;
        next_c.reverse := reverse[physical_set(b_stage.line)];
      end;
    end;

    -- A: data read, then the hit, a buffer match or a new fill buffer
    a_hold := b_hold | exists u: way_t do data_busy[u] end;
    if a_stage.valid & !a_hold then
      next_b := a_stage;
      if a_stage.hit then
        if !a_stage.store then
          assert current[a_stage.color][a_stage.way]
                 & tags[a_stage.color][a_stage.way].line = a_stage.line "load returns stale data";
        end;
      elsif fill_holds(a_stage.line) | victim_holds(a_stage.line) then
        empty_stage(next_b);
      else
        allocated := false;
        for b: fill_t do
          if !allocated & fills[b].state = FB_FREE & next_fills[b].state = FB_FREE then
            allocated := true;
            next_fills[b].state := FB_LOOKUP;
            next_fills[b].line := a_stage.line;
            next_fills[b].color := a_stage.color;
            next_fills[b].store := a_stage.store;
            next_b.miss := true;
            next_b.fill := b;
          end;
        end;
        if !allocated then
          empty_stage(next_b);
        end;
      end;
    end;

    -- R: tag read of the offered request's set
    if a_hold & a_stage.valid then
      next_a := a_stage;
    elsif offer & !exists u: way_t do tag_busy[u] end then
      next_a.valid := true;
      next_a.store := store;
      next_a.color := color;
      next_a.line := line;
      next_a.hit := false;
      next_a.miss := false;
      for u: way_t do
        if tags[color][u].valid & tags[color][u].line = line then
          next_a.hit := true;
          next_a.way := u;
          next_a.dirty := tags[color][u].dirty;
        end;
      end;
      if !next_a.hit then
        next_a.view := tags[color];
        next_a.stale := false;
      end;
    end;
    if b_hold then
      next_b := b_stage;
    end;

    -- a line-buffer tag write makes the tag view of a miss to that set stale
    if FIX_STALE_VIEW then
      if next_a.valid & !next_a.hit & a_hold & written[next_a.color] then next_a.stale := true; end;
      if next_b.valid & next_b.miss & written[next_b.color] then next_b.stale := true; end;
      if next_c.valid & written[next_c.color] then next_c.stale := true; end;
    end;

    fills := next_fills;
    victims := next_victims;
    a_stage := next_a;
    b_stage := next_b;
    c_stage := next_c;

    -- data left behind in an invalid way matter only to a request that hit it earlier
    for u: color_t do
      for w: way_t do
        if !tags[u][w].valid & !hit_in_flight(false, u, w) & !hit_in_flight(true, u, w)
           & !victim_pending(u, w) then
          undefine tags[u][w];
          tags[u][w].valid := false;
          undefine current[u][w];
        end;
      end;
    end;
  end;
end;

function copies(x: line_t): 0..COLORS * WAYS + FILL_BUFFERS;
var
  n: 0..COLORS * WAYS + FILL_BUFFERS;
begin
  n := 0;
  for c: color_t do
    for k: way_t do
      if tags[c][k].valid & tags[c][k].line = x & !victim_pending(c, k) then n := n + 1; end;
    end;
  end;
  for v: victim_t do
    if victims[v].state != VB_FREE & victims[v].line = x then n := n + 1; end;
  end;
  for b: fill_t do
    if fills[b].state = FB_READY & fills[b].line = x then n := n + 1; end;
  end;
  return n;
end;

invariant "single copy of each line"
  forall x: line_t do copies(x) <= 1 end;

invariant "reverse index covers every cached line"
  forall c: color_t do forall k: way_t do
    (tags[c][k].valid & !victim_pending(c, k))
    -> (reverse[physical_set(tags[c][k].line)][k].valid
        & reverse[physical_set(tags[c][k].line)][k].line = tags[c][k].line
        & reverse[physical_set(tags[c][k].line)][k].color = c)
  end end;

invariant "every reverse-index entry describes its line"
  forall r: color_t do forall k: way_t do
    reverse[r][k].valid
    -> (physical_set(reverse[r][k].line) = r
        & ((tags[reverse[r][k].color][k].valid
            & tags[reverse[r][k].color][k].line = reverse[r][k].line)
           | exists b: fill_t do
               fills[b].state = FB_READY & fills[b].line = reverse[r][k].line & fills[b].way = k
             end))
  end end;

invariant "no store is lost"
  forall c: color_t do forall k: way_t do
    tags[c][k].valid -> current[c][k]
  end end
  & forall v: victim_t do
    victims[v].state != VB_FREE
    -> current[victims[v].color][victims[v].way]
       & tags[victims[v].color][victims[v].way].line = victims[v].line
  end
  & forall b: fill_t do
    fills[b].state = FB_READY -> fills[b].current
  end
  & forall x: line_t do
    copies(x) = 0
    & !(exists c: color_t do exists k: way_t do tags[c][k].valid & tags[c][k].line = x end end)
    -> l2_current[x]
  end;
