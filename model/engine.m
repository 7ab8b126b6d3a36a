-- ============================================================================
-- engine.m : ladder window, cache refill, fills and SRAM queues
-- ============================================================================

-- ============================================================================
-- Sizes and switches
-- ============================================================================

const
  TICKS        : 3;     -- ticks 0 and 2 alias in slot 0, tick 1 has slot 1
  SLOTS        : 2;
  ENTRIES      : 2;     -- one published entry and one spare
  QTY_MAX      : 3;
  START_MAX    : 2;     -- quantities of the warm start
  STEP_MAX     : 1;     -- add and reduce quantities 1..STEP_MAX
  MESSAGES     : 3;
  RECENTERS    : 2;
  DEPTH        : 2;     -- message requests
  RETURNS      : 1;     -- message responses
  FILLS        : 1;     -- fill requests and fill responses
  GENERATIONS  : 3;

  -- Every switch is 1 in the design. Each variant clears one or two.
  FILL_EPOCH   : 1;     -- fill dropped after a recenter
  FILL_TAG     : 1;     -- fill dropped once a write has set the tag
  FILL_BARRIER : 1;     -- fill read waits for writes posted before it
  REFILL_NEW   : 1;     -- new level before the target enters the cache
  REFILL_TARGET: 1;     -- change of the target corrects or retargets
  REFILL_CLEAR : 1;     -- clear cancels the refill
  EMPTY_CHECK  : 1;     -- empty target never installed
  REFILL_GEN   : 1;     -- response of an abandoned refill read dropped
  FORWARD      : 1;     -- controller forwards a write not yet stored
  AHEAD_DROP   : 1;     -- change outside the cache drops the target found ahead

type
  tick_t           : 0..TICKS-1;
  find_t           : -1..TICKS-1;
  slot_t           : 0..SLOTS-1;
  tag_t            : 0..(TICKS-1)/SLOTS;
  qty_t            : 0..QTY_MAX;
  start_t          : 0..START_MAX;
  step_t           : 1..STEP_MAX;
  base_t           : 0..TICKS-SLOTS;
  epoch_t          : 0..RECENTERS;
  generation_t     : 0..GENERATIONS-1;
  entry_t          : 0..ENTRIES-1;
  count_t          : 0..ENTRIES;
  request_index_t  : 0..DEPTH-1;
  request_depth_t  : 0..DEPTH;
  response_index_t : 0..RETURNS-1;
  response_depth_t : 0..RETURNS;
  fill_index_t     : 0..FILLS-1;
  fill_depth_t     : 0..FILLS;
  load_t           : 0..RECENTERS;

  op_t             : enum { OP_ADD, OP_REDUCE };
  kind_t           : enum { RQ_WRITE, RQ_READ, RQ_REFILL };
  refill_t         : enum { RF_IDLE, RF_SEARCH, RF_NEXT, RF_READ, RF_LANDED };
  ahead_t          : enum { AH_IDLE, AH_SEARCH, AH_FOUND };

  level_t          : record tick : tick_t; qty : qty_t; end;
  word_t           : record tag : tag_t; qty : qty_t; end;
  write_t          : record tick : tick_t; data : qty_t; end;
  job_t            : record tick : tick_t; epoch : epoch_t; end;
  pending_t        : record op : op_t; tick : tick_t; step : step_t; end;

  request_t        : record
                       kind       : kind_t;
                       tick       : tick_t;
                       data       : qty_t;         -- writes
                       generation : generation_t;  -- refill reads
                     end;

  response_t       : record
                       kind       : kind_t;
                       data       : qty_t;
                       generation : generation_t;
                     end;

  fill_t           : record
                       tick       : tick_t;
                       epoch      : epoch_t;
                       wait       : request_depth_t;  -- earlier writes to perform
                       data       : qty_t;
                     end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- reference book
  book              : array [tick_t] of qty_t;

  -- ladder
  bitmap            : array [tick_t] of boolean;
  window            : array [slot_t] of word_t;
  base              : base_t;
  epoch             : epoch_t;
  cache             : array [entry_t] of level_t;
  cached            : count_t;

  -- refill
  refill            : refill_t;
  target            : tick_t;
  refill_generation : generation_t;
  land_qty          : qty_t;
  next_hit          : boolean;         -- slot of a target found ahead
  next_qty          : qty_t;
  ahead             : ahead_t;
  ahead_target      : tick_t;
  ahead_hit         : boolean;
  ahead_qty         : qty_t;

  -- message in service
  waiting           : boolean;
  pending           : pending_t;
  messages          : 0..MESSAGES;
  recenters         : 0..RECENTERS;

  -- recenter loader
  loader            : array [0..RECENTERS-1] of job_t;
  loads             : load_t;

  -- book to SRAM crossings
  request           : array [request_index_t] of request_t;
  requests          : request_depth_t;
  fill_request      : array [fill_index_t] of fill_t;
  fill_requests     : fill_depth_t;

  -- controller write stage and SRAM
  staged            : boolean;
  stage             : write_t;
  sram              : array [tick_t] of qty_t;

  -- SRAM to book crossings
  response          : array [response_index_t] of response_t;
  responses         : response_depth_t;
  fill_response     : array [fill_index_t] of fill_t;
  fill_responses    : fill_depth_t;

-- ============================================================================
-- Ladder functions
-- ============================================================================

function slot_of(t : tick_t) : slot_t;
begin
  return t % SLOTS;
end;

function tag_of(t : tick_t) : tag_t;
begin
  return t / SLOTS;
end;

function inside(t : tick_t) : boolean;
begin
  return t >= base & t < base + SLOTS;
end;

function holds(t : tick_t) : boolean;
begin
  return window[slot_of(t)].tag = tag_of(t);
end;

function position(t : tick_t) : -1..ENTRIES-1;
var found : -1..ENTRIES-1;
begin
  found := -1;
  for i : entry_t do
    if i < cached then
      if cache[i].tick = t then found := i; endif;
    endif;
  endfor;
  return found;
end;

-- bid ladder: a higher tick is better
function beyond(limit : 0..TICKS) : find_t;
var found : find_t;
begin
  found := -1;
  for t : tick_t do
    if bitmap[t] & t < limit then found := t; endif;
  endfor;
  return found;
end;

function next_level() : find_t;
begin
  if cached = 0 then
    return beyond(TICKS);
  else
    return beyond(cache[cached-1].tick);
  endif;
end;

-- rank 0 is the best occupied tick
function ranked(rank : 0..TICKS) : find_t;
var found : find_t;
var seen  : 0..TICKS;
begin
  found := -1;
  seen := 0;
  for t := TICKS-1 to 0 by -1 do
    if bitmap[t] then
      if seen = rank then found := t; endif;
      seen := seen + 1;
    endif;
  endfor;
  return found;
end;

function occupied() : 0..TICKS;
var n : 0..TICKS;
begin
  n := 0;
  for t : tick_t do
    if bitmap[t] then n := n + 1; endif;
  endfor;
  return n;
end;

-- value the SRAM will hold once every write ahead has landed
function latest(t : tick_t) : qty_t;
var v : qty_t;
begin
  v := sram[t];
  if staged then
    if stage.tick = t then v := stage.data; endif;
  endif;
  for i : request_index_t do
    if i < requests then
      if request[i].kind = RQ_WRITE & request[i].tick = t then
        v := request[i].data;
      endif;
    endif;
  endfor;
  return v;
end;

-- The lowest free number stands in for the engine's generation counter. That
-- counter must count further than the refill reads that can be in flight.
function free_generation() : generation_t;
var g    : generation_t;
var used : boolean;
begin
  g := GENERATIONS-1;
  for c := GENERATIONS-1 to 0 by -1 do
    used := false;
    for i : request_index_t do
      if i < requests then
        if request[i].kind = RQ_REFILL then
          if request[i].generation = c then used := true; endif;
        endif;
      endif;
    endfor;
    for i : response_index_t do
      if i < responses then
        if response[i].kind = RQ_REFILL then
          if response[i].generation = c then used := true; endif;
        endif;
      endif;
    endfor;
    if !used then g := c; endif;
  endfor;
  return g;
end;

-- ============================================================================
-- Queue procedures
-- ============================================================================

procedure post_write(t : tick_t; q : qty_t);
begin
  assert requests < DEPTH "message queue overflow";
  request[requests].kind := RQ_WRITE;
  request[requests].tick := t;
  request[requests].data := q;
  requests := requests + 1;
end;

procedure post_read(k : kind_t; t : tick_t; g : generation_t);
begin
  assert requests < DEPTH "message queue overflow";
  request[requests].kind := k;
  request[requests].tick := t;
  if k = RQ_REFILL then request[requests].generation := g; endif;
  requests := requests + 1;
end;

procedure pop_request();
begin
  for i : request_index_t do
    if i + 1 < requests then request[i] := request[i+1]; endif;
  endfor;
  requests := requests - 1;
  undefine request[requests];
end;

procedure pop_response();
begin
  for i : response_index_t do
    if i + 1 < responses then response[i] := response[i+1]; endif;
  endfor;
  responses := responses - 1;
  undefine response[responses];
end;

procedure pop_fill_request();
begin
  for i : fill_index_t do
    if i + 1 < fill_requests then fill_request[i] := fill_request[i+1]; endif;
  endfor;
  fill_requests := fill_requests - 1;
  undefine fill_request[fill_requests];
end;

procedure pop_fill_response();
begin
  for i : fill_index_t do
    if i + 1 < fill_responses then fill_response[i] := fill_response[i+1]; endif;
  endfor;
  fill_responses := fill_responses - 1;
  undefine fill_response[fill_responses];
end;

function sram_read(t : tick_t) : qty_t;
begin
  if FORWARD = 1 & staged then
    if stage.tick = t then return stage.data; endif;
  endif;
  return sram[t];
end;

-- ============================================================================
-- Cache and refill
-- ============================================================================

procedure ahead_idle();
begin
  ahead := AH_IDLE;
  undefine ahead_target;
  undefine ahead_hit;
  undefine ahead_qty;
end;

procedure next_idle();
begin
  undefine next_hit;
  undefine next_qty;
end;

procedure refill_idle();
begin
  refill := RF_IDLE;
  undefine target;
  undefine refill_generation;
  undefine land_qty;
  next_idle();
  ahead_idle();
end;

-- a target with a refill read outstanding or a quantity waiting to install
function reserved() : boolean;
begin
  return refill = RF_READ | refill = RF_NEXT | refill = RF_LANDED;
end;

-- The landed target has installed. A target found ahead becomes the next
-- target if the cache still has a free entry, and a search ahead goes on as
-- a search beyond the new last entry.
procedure refill_landed();
var next : tick_t;
begin
  undefine land_qty;
  if ahead = AH_FOUND & cached < ENTRIES then
    next := ahead_target;
    next_hit := ahead_hit;
    if ahead_hit then next_qty := ahead_qty; endif;
    ahead_idle();
    refill := RF_NEXT;
    target := next;
    undefine refill_generation;
  elsif ahead = AH_SEARCH & cached < ENTRIES then
    ahead_idle();
    refill := RF_SEARCH;
    undefine target;
    undefine refill_generation;
  else
    refill_idle();
  endif;
end;

procedure refill_check();
begin
  if refill = RF_IDLE & cached < ENTRIES & next_level() >= 0 then
    refill := RF_SEARCH;
  endif;
  if refill = RF_SEARCH & cached = ENTRIES then
    refill_idle();
  endif;
end;

-- the refill result goes to the tail
procedure install(t : tick_t; q : qty_t);
begin
  if cached < ENTRIES then
    cache[cached].tick := t;
    cache[cached].qty := q;
    cached := cached + 1;
  else
    assert REFILL_NEW = 0 "refill installed into a full cache";
    cache[ENTRIES-1].tick := t;
    cache[ENTRIES-1].qty := q;
  endif;
end;

procedure remove(p : entry_t);
begin
  for i : entry_t do
    if i >= p & i + 1 < cached then cache[i] := cache[i+1]; endif;
  endfor;
  cached := cached - 1;
  undefine cache[cached];
end;

procedure insert(t : tick_t; q : qty_t);
var p : entry_t;
begin
  p := 0;
  for i : entry_t do
    if i < cached then
      if cache[i].tick > t then p := i + 1; endif;
    endif;
  endfor;
  if cached < ENTRIES then cached := cached + 1; endif;
  for i := ENTRIES-1 to 1 by -1 do
    if i > p & i < cached then cache[i] := cache[i-1]; endif;
  endfor;
  cache[p].tick := t;
  cache[p].qty := q;
end;

procedure update_cache(t : tick_t; was : boolean; q : qty_t);
var p : -1..ENTRIES-1;
begin
  p := position(t);

  -- Only a change of a cached level keeps the target found ahead, because
  -- every other change can move the second level beyond the last entry.
  if AHEAD_DROP = 1 & p < 0 then ahead_idle(); endif;

  -- cached level
  if p >= 0 then
    if q > 0 then
      cache[p].qty := q;
    else
      remove(p);
    endif;

  -- the refill target changed under its read
  elsif REFILL_TARGET = 1 & reserved() & t = target then
    if q > 0 then
      install(t, q);
      refill_idle();
    else
      refill := RF_SEARCH;
      undefine target;
      undefine refill_generation;
      undefine land_qty;
      next_idle();
      ahead_idle();
    endif;

  -- new level
  elsif q > 0 & !was then
    if (cached > 0 & t > cache[cached-1].tick)
     | (cached < ENTRIES & refill = RF_IDLE)
     | (REFILL_NEW = 1 & cached < ENTRIES & reserved() & t > target)
    then
      insert(t, q);
      if cached = ENTRIES & (REFILL_NEW = 1 | refill = RF_SEARCH) then
        refill_idle();
      endif;
    endif;
  endif;

  refill_check();
end;

-- ============================================================================
-- Message effect
-- ============================================================================

procedure finish(t : tick_t; q : qty_t);
var was : boolean;
begin
  was := bitmap[t];
  book[t] := q;
  bitmap[t] := q > 0;
  post_write(t, q);

  if holds(t) | inside(t) then
    window[slot_of(t)].tag := tag_of(t);
    window[slot_of(t)].qty := q;
  endif;

  update_cache(t, was, q);
end;

function combine(op : op_t; old : qty_t; step : step_t) : qty_t;
begin
  if op = OP_ADD then
    if old + step > QTY_MAX then return QTY_MAX; endif;
    return old + step;
  endif;
  if old < step then return 0; endif;
  return old - step;
end;

procedure start(op : op_t; t : tick_t; step : step_t);
var p : -1..ENTRIES-1;
begin
  messages := messages + 1;
  p := position(t);

  if !bitmap[t] then
    if op = OP_ADD then finish(t, step); endif;
  elsif p >= 0 then
    finish(t, combine(op, cache[p].qty, step));
  elsif holds(t) then
    finish(t, combine(op, window[slot_of(t)].qty, step));
  else
    post_read(RQ_READ, t, 0);
    waiting := true;
    pending.op := op;
    pending.tick := t;
    pending.step := step;
  endif;
end;

-- ============================================================================
-- Start states
-- ============================================================================

ruleset q0 : start_t; q1 : start_t; q2 : start_t; b : base_t do
  startstate "warm ladder"
  begin
    book[0] := q0;
    book[1] := q1;
    book[2] := q2;
    base := b;
    epoch := 0;
    cached := 0;
    for t : tick_t do
      bitmap[t] := book[t] > 0;
      sram[t] := book[t];
    endfor;
    for t : tick_t do
      if inside(t) then
        window[slot_of(t)].tag := tag_of(t);
        window[slot_of(t)].qty := book[t];
      endif;
    endfor;
    for t := TICKS-1 to 0 by -1 do
      if bitmap[t] & cached < ENTRIES then
        cache[cached].tick := t;
        cache[cached].qty := book[t];
        cached := cached + 1;
      endif;
    endfor;
    refill := RF_IDLE;
    ahead := AH_IDLE;
    waiting := false;
    messages := 0;
    recenters := 0;
    loads := 0;
    requests := 0;
    fill_requests := 0;
    staged := false;
    responses := 0;
    fill_responses := 0;
  endstartstate;
endruleset;

-- ============================================================================
-- Feed messages
-- ============================================================================

ruleset t : tick_t; step : step_t do
  rule "add"
    !waiting & messages < MESSAGES & requests < DEPTH
  ==>
  begin
    start(OP_ADD, t, step);
  endrule;

  rule "reduce"
    !waiting & messages < MESSAGES & requests < DEPTH
  ==>
  begin
    start(OP_REDUCE, t, step);
  endrule;
endruleset;

ruleset t : tick_t; q : qty_t do
  rule "level refresh"
    !waiting & messages < MESSAGES & requests < DEPTH
  ==>
  begin
    messages := messages + 1;
    if q > 0 | bitmap[t] then finish(t, q); endif;
  endrule;
endruleset;

-- Refresh begin clears the bitmap and the cache only. Window and SRAM words of
-- empty levels are never read, so they keep their old contents.
rule "clear"
  !waiting & messages < MESSAGES
==>
begin
  messages := messages + 1;
  for t : tick_t do
    book[t] := 0;
    bitmap[t] := false;
  endfor;
  for i : entry_t do undefine cache[i]; endfor;
  cached := 0;
  if REFILL_CLEAR = 1 | (refill != RF_READ & refill != RF_LANDED) then refill_idle(); endif;
  if AHEAD_DROP = 1 then ahead_idle(); endif;
endrule;

-- ============================================================================
-- Recenter and loader
-- ============================================================================

-- The design recenters when the best level leaves its anchor. The model lets a
-- recenter fall between any two messages, which covers every such trigger.
rule "recenter"
  !waiting & recenters < RECENTERS
==>
var covered : tick_t;
begin
  recenters := recenters + 1;
  epoch := epoch + 1;
  if base = 0 then
    base := 1;
    covered := 2;
  else
    base := 0;
    covered := 0;
  endif;
  if bitmap[covered] then
    loader[loads].tick := covered;
    loader[loads].epoch := epoch;
    loads := loads + 1;
  endif;
endrule;

-- the barrier counts the writes this engine posted ahead of the fill
rule "fill request"
  loads > 0 & fill_requests < FILLS
==>
var ahead : request_depth_t;
begin
  ahead := 0;
  for i : request_index_t do
    if i < requests then
      if request[i].kind = RQ_WRITE then ahead := ahead + 1; endif;
    endif;
  endfor;
  fill_request[fill_requests].tick := loader[0].tick;
  fill_request[fill_requests].epoch := loader[0].epoch;
  fill_request[fill_requests].wait := ahead;
  fill_requests := fill_requests + 1;
  for i : 0..RECENTERS-1 do
    if i + 1 < loads then loader[i] := loader[i+1]; endif;
  endfor;
  loads := loads - 1;
  undefine loader[loads];
endrule;

rule "fill apply"
  fill_responses > 0
==>
var f : fill_t;
var s : slot_t;
begin
  f := fill_response[0];
  s := slot_of(f.tick);
  if (FILL_EPOCH = 0 | f.epoch = epoch)
   & (FILL_TAG = 0 | window[s].tag != tag_of(f.tick)) then
    window[s].tag := tag_of(f.tick);
    window[s].qty := f.data;
  endif;
  pop_fill_response();
endrule;

-- ============================================================================
-- Refill
-- ============================================================================

-- The slot is read first, and the SRAM read is posted only when the slot
-- does not hold the target. A target found ahead had its slot read then. A
-- quantity from the slot lands at once and installs in a later step.
function search_tick() : find_t;
begin
  if refill = RF_NEXT then return target; endif;
  return next_level();
end;

function search_hits() : boolean;
var t : find_t;
begin
  t := search_tick();
  if t < 0 then return false; endif;
  if refill = RF_NEXT then return next_hit; endif;
  return holds(t);
end;

rule "refill search"
  (refill = RF_SEARCH | refill = RF_NEXT) & (requests < DEPTH | search_hits())
==>
var t   : find_t;
var hit : boolean;
var q   : qty_t;
var g   : generation_t;
begin
  t := search_tick();
  if t < 0 | cached = ENTRIES then
    refill_idle();
  else
    hit := search_hits();
    if hit then
      if refill = RF_NEXT then q := next_qty; else q := window[slot_of(t)].qty; endif;
    endif;
    next_idle();
    target := t;
    ahead := AH_SEARCH;
    if hit then
      refill := RF_LANDED;
      land_qty := q;
      undefine refill_generation;
    else
      g := free_generation();
      post_read(RQ_REFILL, t, g);
      refill := RF_READ;
      refill_generation := g;
    endif;
  endif;
endrule;

-- Until the target installs, the next occupied tick beyond it is searched
-- and its slot read, for the entry after the target's.
rule "search ahead"
  (refill = RF_READ | refill = RF_LANDED) & ahead = AH_SEARCH
==>
var t : find_t;
begin
  t := beyond(target);
  if t < 0 then
    ahead_idle();
  else
    ahead := AH_FOUND;
    ahead_target := t;
    ahead_hit := holds(t);
    if ahead_hit then ahead_qty := window[slot_of(t)].qty; endif;
  endif;
endrule;

rule "refill response"
  responses > 0 & response[0].kind = RQ_REFILL
==>
begin
  if refill = RF_READ then
    if response[0].generation = refill_generation | REFILL_GEN = 0 then
      refill := RF_LANDED;
      land_qty := response[0].data;
      undefine refill_generation;
    endif;
  endif;
  pop_response();
endrule;

rule "refill install"
  refill = RF_LANDED
==>
begin
  if bitmap[target] | EMPTY_CHECK = 0 then
    install(target, land_qty);
    refill_landed();
  else
    refill := RF_SEARCH;
    undefine target;
    undefine land_qty;
    ahead_idle();
  endif;
  refill_check();
endrule;

-- ============================================================================
-- Message read response
-- ============================================================================

rule "message response"
  responses > 0 & response[0].kind != RQ_REFILL & requests < DEPTH
==>
var old : qty_t;
begin
  if !waiting then error "read response with no message waiting"; endif;
  old := response[0].data;
  assert old = book[pending.tick] "message read returned an old quantity";
  pop_response();
  waiting := false;
  finish(pending.tick, combine(pending.op, old, pending.step));
  undefine pending;
endrule;

-- ============================================================================
-- SRAM controller
-- ============================================================================

rule "perform write"
  requests > 0 & request[0].kind = RQ_WRITE & !staged
==>
begin
  staged := true;
  stage.tick := request[0].tick;
  stage.data := request[0].data;
  for i : fill_index_t do
    if i < fill_requests then
      if fill_request[i].wait > 0 then
        fill_request[i].wait := fill_request[i].wait - 1;
      endif;
    endif;
  endfor;
  pop_request();
endrule;

rule "perform read"
  requests > 0 & request[0].kind != RQ_WRITE & responses < RETURNS
==>
begin
  response[responses].kind := request[0].kind;
  response[responses].data := sram_read(request[0].tick);
  if request[0].kind = RQ_REFILL then
    response[responses].generation := request[0].generation;
  endif;
  responses := responses + 1;
  pop_request();
endrule;

rule "perform fill"
  fill_requests > 0 & fill_responses < FILLS
  & (FILL_BARRIER = 0 | fill_request[0].wait = 0)
==>
begin
  fill_response[fill_responses] := fill_request[0];
  fill_response[fill_responses].data := sram_read(fill_request[0].tick);
  undefine fill_response[fill_responses].wait;
  fill_responses := fill_responses + 1;
  pop_fill_request();
endrule;

rule "write lands"
  staged
==>
begin
  sram[stage.tick] := stage.data;
  staged := false;
  undefine stage;
endrule;

-- ============================================================================
-- End of a run
-- ============================================================================

-- Deadlock detection is set to stuck, so a run that has drained everything
-- needs one rule that leaves the state as it is.
rule "drained"
  !waiting & messages = MESSAGES & refill = RF_IDLE & loads = 0
  & requests = 0 & fill_requests = 0 & responses = 0 & fill_responses = 0
  & !staged
==>
begin
endrule;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "bitmap matches the book"
  forall t : tick_t do bitmap[t] = (book[t] > 0) endforall;

invariant "window slot holds the book quantity"
  forall t : tick_t do
    (bitmap[t] & holds(t)) -> window[slot_of(t)].qty = book[t]
  endforall;

invariant "SRAM holds the book quantity"
  forall t : tick_t do bitmap[t] -> latest(t) = book[t] endforall;

invariant "cache holds the best levels"
  forall i : entry_t do
    i < cached -> (cache[i].tick = ranked(i) & cache[i].qty = book[cache[i].tick])
  endforall;

invariant "cache complete without a refill"
  refill = RF_IDLE -> (cached = ENTRIES | cached = occupied());

invariant "refill reserves the cache tail"
  (REFILL_NEW = 1 & REFILL_TARGET = 1 & REFILL_CLEAR = 1) ->
    (reserved() -> (cached < ENTRIES & target = ranked(cached)));

invariant "target found ahead follows the refill target"
  (REFILL_NEW = 1 & REFILL_TARGET = 1 & REFILL_CLEAR = 1) ->
    (ahead != AH_IDLE -> ((refill = RF_READ | refill = RF_LANDED)
                          & (ahead = AH_FOUND -> ahead_target = ranked(cached + 1))));
