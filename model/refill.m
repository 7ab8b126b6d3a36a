-- ============================================================================
-- refill.m : refills of two ladders in flight at once
-- ============================================================================

-- ============================================================================
-- Sizes and switches
-- ============================================================================

const
  LADDERS      : 2;
  TICKS        : 3;     -- per ladder, a higher tick is better
  ENTRIES      : 2;     -- one published entry and one spare
  QTY_MAX      : 2;
  START_MAX    : 1;     -- quantities of the warm start
  MESSAGES     : 4;
  DEPTH        : 2;     -- message port requests
  RETURNS      : 1;     -- message port responses
  GENERATIONS  : 3;

  -- Every switch is 1 in the design. Each variant clears one.
  LAND_REACT   : 1;     -- a command acts on the landing target of its own ladder
  REFILL_GEN   : 1;     -- response of an abandoned refill read dropped
  AHEAD_DROP   : 1;     -- change outside the cache drops the target found ahead

type
  ladder_t         : 0..LADDERS-1;
  tick_t           : 0..TICKS-1;
  find_t           : -1..TICKS-1;
  qty_t            : 0..QTY_MAX;
  start_t          : 0..START_MAX;
  generation_t     : 0..GENERATIONS-1;
  entry_t          : 0..ENTRIES-1;
  count_t          : 0..ENTRIES;
  request_index_t  : 0..DEPTH-1;
  request_depth_t  : 0..DEPTH;
  response_index_t : 0..RETURNS-1;
  response_depth_t : 0..RETURNS;

  kind_t           : enum { RQ_WRITE, RQ_REFILL };
  search_t         : enum { SE_IDLE, SE_HELD };
  land_t           : enum { LA_EMPTY, LA_READ, LA_READY };

  level_t          : record tick : tick_t; qty : qty_t; end;

  request_t        : record
                       kind       : kind_t;
                       ladder     : ladder_t;
                       tick       : tick_t;
                       data       : qty_t;         -- writes
                       generation : generation_t;  -- refill reads
                     end;

  response_t       : record
                       data       : qty_t;
                       generation : generation_t;
                     end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- reference books
  book              : array [ladder_t] of array [tick_t] of qty_t;

  -- best-level caches
  cache             : array [ladder_t] of array [entry_t] of level_t;
  cached            : array [ladder_t] of count_t;

  -- search: a target found, its slot read, waiting for the landing register
  search            : search_t;
  search_ladder     : ladder_t;
  search_tick       : tick_t;
  search_beyond     : boolean;       -- beyond the landing target of its ladder
  search_hit        : boolean;
  search_qty        : qty_t;
  last_ladder       : ladder_t;      -- ladder register of the search when idle

  -- landing register
  land              : land_t;
  land_ladder       : ladder_t;
  land_tick         : tick_t;
  land_qty          : qty_t;
  land_generation   : generation_t;

  messages          : 0..MESSAGES;

  -- message port and SRAM
  request           : array [request_index_t] of request_t;
  requests          : request_depth_t;
  response          : array [response_index_t] of response_t;
  responses         : response_depth_t;
  sram              : array [ladder_t] of array [tick_t] of qty_t;

-- ============================================================================
-- Ladder functions
-- ============================================================================

function position(l : ladder_t; t : tick_t) : -1..ENTRIES-1;
var found : -1..ENTRIES-1;
begin
  found := -1;
  for i : entry_t do
    if i < cached[l] then
      if cache[l][i].tick = t then found := i; endif;
    endif;
  endfor;
  return found;
end;

function beyond(l : ladder_t; limit : 0..TICKS) : find_t;
var found : find_t;
begin
  found := -1;
  for t : tick_t do
    if book[l][t] > 0 & t < limit then found := t; endif;
  endfor;
  return found;
end;

function next_level(l : ladder_t) : find_t;
begin
  if cached[l] = 0 then
    return beyond(l, TICKS);
  else
    return beyond(l, cache[l][cached[l]-1].tick);
  endif;
end;

-- rank 0 is the best occupied tick
function ranked(l : ladder_t; rank : 0..TICKS) : find_t;
var found : find_t;
var seen  : 0..TICKS;
begin
  found := -1;
  seen := 0;
  for t := TICKS-1 to 0 by -1 do
    if book[l][t] > 0 then
      if seen = rank then found := t; endif;
      seen := seen + 1;
    endif;
  endfor;
  return found;
end;

function occupied(l : ladder_t) : 0..TICKS;
var n : 0..TICKS;
begin
  n := 0;
  for t : tick_t do
    if book[l][t] > 0 then n := n + 1; endif;
  endfor;
  return n;
end;

-- the cache has a free entry and a level lies beyond it
function short(l : ladder_t) : boolean;
begin
  return cached[l] < ENTRIES & next_level(l) >= 0;
end;

function landing_on(l : ladder_t) : boolean;
begin
  return land != LA_EMPTY & land_ladder = l;
end;

function search_on(l : ladder_t) : boolean;
begin
  return search = SE_HELD & search_ladder = l;
end;

-- The variant without the rule compares a command's ladder with the search's
-- ladder register alone, which names the landing ladder only until the
-- search moves to another ladder.
function landing_seen(l : ladder_t) : boolean;
begin
  if LAND_REACT = 1 then return landing_on(l); endif;
  return landing_on(l) & last_ladder = l;
end;

function latest(l : ladder_t; t : tick_t) : qty_t;
var v : qty_t;
begin
  v := sram[l][t];
  for i : request_index_t do
    if i < requests then
      if request[i].kind = RQ_WRITE & request[i].ladder = l & request[i].tick = t then
        v := request[i].data;
      endif;
    endif;
  endfor;
  return v;
end;

-- The lowest free number stands in for the engine's generation counter
function free_generation() : generation_t;
var g    : generation_t;
var used : boolean;
begin
  g := GENERATIONS-1;
  for c := GENERATIONS-1 to 0 by -1 do
    used := false;
    for i : request_index_t do
      if i < requests then
        if request[i].kind = RQ_REFILL & request[i].generation = c then used := true; endif;
      endif;
    endfor;
    for i : response_index_t do
      if i < responses then
        if response[i].generation = c then used := true; endif;
      endif;
    endfor;
    if !used then g := c; endif;
  endfor;
  return g;
end;

-- ============================================================================
-- Queue procedures
-- ============================================================================

procedure post_write(l : ladder_t; t : tick_t; q : qty_t);
begin
  assert requests < DEPTH "message queue overflow";
  request[requests].kind := RQ_WRITE;
  request[requests].ladder := l;
  request[requests].tick := t;
  request[requests].data := q;
  requests := requests + 1;
end;

procedure post_refill(l : ladder_t; t : tick_t; g : generation_t);
begin
  assert requests < DEPTH "message queue overflow";
  request[requests].kind := RQ_REFILL;
  request[requests].ladder := l;
  request[requests].tick := t;
  request[requests].generation := g;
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

-- ============================================================================
-- Cache and refill
-- ============================================================================

procedure search_idle();
begin
  search := SE_IDLE;
  undefine search_ladder;
  undefine search_tick;
  undefine search_beyond;
  undefine search_hit;
  undefine search_qty;
end;

procedure land_empty();
begin
  land := LA_EMPTY;
  undefine land_ladder;
  undefine land_tick;
  undefine land_qty;
  undefine land_generation;
end;

procedure install(l : ladder_t; t : tick_t; q : qty_t);
begin
  assert cached[l] < ENTRIES "refill installed into a full cache";
  cache[l][cached[l]].tick := t;
  cache[l][cached[l]].qty := q;
  cached[l] := cached[l] + 1;
end;

procedure remove(l : ladder_t; p : entry_t);
begin
  for i : entry_t do
    if i >= p & i + 1 < cached[l] then cache[l][i] := cache[l][i+1]; endif;
  endfor;
  cached[l] := cached[l] - 1;
  undefine cache[l][cached[l]];
end;

procedure insert(l : ladder_t; t : tick_t; q : qty_t);
var p : entry_t;
begin
  p := 0;
  for i : entry_t do
    if i < cached[l] then
      if cache[l][i].tick > t then p := i + 1; endif;
    endif;
  endfor;
  if cached[l] < ENTRIES then cached[l] := cached[l] + 1; endif;
  for i := ENTRIES-1 to 1 by -1 do
    if i > p & i < cached[l] then cache[l][i] := cache[l][i-1]; endif;
  endfor;
  cache[l][p].tick := t;
  cache[l][p].qty := q;
end;

-- Reactions of the refill parts on the command's ladder. The landing target
-- and a search target of the same ladder both go when either is aborted.
procedure update_cache(l : ladder_t; t : tick_t; was : boolean; q : qty_t; all : boolean);
var p        : -1..ENTRIES-1;
var landing  : boolean;
var held     : boolean;
var reserved : find_t;
begin
  p := position(l, t);
  landing := landing_seen(l);
  held := search_on(l);

  if AHEAD_DROP = 1 & held & p < 0 then
    if search_beyond & landing_on(l) then
      search_idle();
      held := false;
    endif;
  endif;

  -- cached level
  if p >= 0 then
    if q > 0 then
      cache[l][p].qty := q;
    else
      remove(l, p);
    endif;

  -- the landing target changed under its read
  elsif landing & t = land_tick then
    if q > 0 then install(l, t, q); endif;
    land_empty();
    if held then search_idle(); endif;

  -- the search target changed before it reached the landing register
  elsif held & t = search_tick & !(search_beyond & landing_on(l)) then
    if q > 0 & cached[l] < ENTRIES then install(l, t, q); endif;
    search_idle();

  -- new level
  elsif q > 0 & !was then
    reserved := -1;
    if landing then
      reserved := land_tick;
    elsif held & !(search_beyond & landing_on(l)) then
      reserved := search_tick;
    endif;
    if (cached[l] > 0 & t > cache[l][cached[l]-1].tick)
     | (cached[l] < ENTRIES & all)
     | (cached[l] < ENTRIES & reserved >= 0 & t > reserved)
    then
      insert(l, t, q);
    endif;
  endif;

  -- a full cache takes no refill
  if cached[l] = ENTRIES then
    if landing then land_empty(); endif;
    if held then search_idle(); endif;
  endif;
end;

-- ============================================================================
-- Message effect
-- ============================================================================

procedure finish(l : ladder_t; t : tick_t; q : qty_t);
var was : boolean;
var all : boolean;
begin
  was := book[l][t] > 0;
  all := cached[l] = occupied(l);
  book[l][t] := q;
  post_write(l, t, q);
  update_cache(l, t, was, q, all);
end;

-- ============================================================================
-- Start states
-- ============================================================================

ruleset a0 : start_t; a1 : start_t; a2 : start_t;
        b0 : start_t; b1 : start_t; b2 : start_t do
  startstate "warm ladders"
  begin
    book[0][0] := a0;
    book[0][1] := a1;
    book[0][2] := a2;
    book[1][0] := b0;
    book[1][1] := b1;
    book[1][2] := b2;
    for l : ladder_t do
      cached[l] := 0;
      for t : tick_t do
        sram[l][t] := book[l][t];
      endfor;
      for t := TICKS-1 to 0 by -1 do
        if book[l][t] > 0 & cached[l] < ENTRIES then
          cache[l][cached[l]].tick := t;
          cache[l][cached[l]].qty := book[l][t];
          cached[l] := cached[l] + 1;
        endif;
      endfor;
    endfor;
    search := SE_IDLE;
    last_ladder := 0;
    land := LA_EMPTY;
    messages := 0;
    requests := 0;
    responses := 0;
  endstartstate;
endruleset;

-- ============================================================================
-- Feed messages
-- ============================================================================

-- Every quantity step of 1 and every refresh value. The old quantity of a
-- level outside the cache is taken from the book, because the engine model
-- checks the message's own read.
ruleset l : ladder_t; t : tick_t do
  rule "add"
    messages < MESSAGES & requests < DEPTH & book[l][t] < QTY_MAX
  ==>
  begin
    messages := messages + 1;
    finish(l, t, book[l][t] + 1);
  endrule;

  rule "reduce"
    messages < MESSAGES & requests < DEPTH & book[l][t] > 0
  ==>
  begin
    messages := messages + 1;
    finish(l, t, book[l][t] - 1);
  endrule;
endruleset;

ruleset l : ladder_t; t : tick_t; q : qty_t do
  rule "level refresh"
    messages < MESSAGES & requests < DEPTH & (q > 0 | book[l][t] > 0) & q != book[l][t]
  ==>
  begin
    messages := messages + 1;
    finish(l, t, q);
  endrule;
endruleset;

ruleset l : ladder_t do
  rule "clear"
    messages < MESSAGES
  ==>
  begin
    messages := messages + 1;
    for t : tick_t do book[l][t] := 0; endfor;
    for i : entry_t do undefine cache[l][i]; endfor;
    cached[l] := 0;
    if landing_seen(l) then land_empty(); endif;
    if search_on(l) then search_idle(); endif;
  endrule;
endruleset;

-- ============================================================================
-- Refill
-- ============================================================================

-- The search takes any ladder that is short, in any order, which covers every
-- priority. On the landing ladder it searches beyond the landing target. The
-- slot read either holds the target, and then its word equals the book, or
-- sends the target to the SRAM.
ruleset l : ladder_t; hit : boolean do
  rule "search"
    search = SE_IDLE
    & (landing_on(l) -> beyond(l, land_tick) >= 0)
    & (!landing_on(l) -> short(l))
  ==>
  var t : find_t;
  begin
    if landing_on(l) then
      t := beyond(l, land_tick);
      search_beyond := true;
    else
      t := next_level(l);
      search_beyond := false;
    endif;
    search := SE_HELD;
    search_ladder := l;
    last_ladder := l;
    search_tick := t;
    search_hit := hit;
    if hit then search_qty := book[l][t]; endif;
  endrule;
endruleset;

-- A tick found beyond the landing target can give way to another ladder's
-- search while the landing target waits.
rule "search gives way"
  search = SE_HELD & search_beyond & landing_on(search_ladder)
==>
begin
  search_idle();
endrule;

-- Once the landing register is empty the search target moves in, with the
-- word of its slot or with an SRAM read on the message port.
rule "target lands"
  search = SE_HELD & land = LA_EMPTY
  & (search_hit | cached[search_ladder] = ENTRIES | requests < DEPTH)
==>
var g : generation_t;
begin
  if cached[search_ladder] = ENTRIES then
    search_idle();
  else
    land_ladder := search_ladder;
    land_tick := search_tick;
    if search_hit then
      land := LA_READY;
      land_qty := search_qty;
    else
      g := free_generation();
      post_refill(search_ladder, search_tick, g);
      land := LA_READ;
      land_generation := g;
    endif;
    search_idle();
  endif;
endrule;

rule "refill response"
  responses > 0
==>
begin
  if land = LA_READ then
    if response[0].generation = land_generation | REFILL_GEN = 0 then
      land := LA_READY;
      land_qty := response[0].data;
      undefine land_generation;
    endif;
  endif;
  pop_response();
endrule;

-- The install is one step at any time, which stands for its wait for a cycle
-- in which no command holds its ladder. An empty target is dropped, and its
-- ladder stays short, so the search takes it again.
rule "refill install"
  land = LA_READY
==>
begin
  if book[land_ladder][land_tick] > 0 then
    install(land_ladder, land_tick, land_qty);
  endif;
  land_empty();
endrule;

-- ============================================================================
-- SRAM controller
-- ============================================================================

rule "perform write"
  requests > 0 & request[0].kind = RQ_WRITE
==>
begin
  sram[request[0].ladder][request[0].tick] := request[0].data;
  pop_request();
endrule;

rule "perform read"
  requests > 0 & request[0].kind = RQ_REFILL & responses < RETURNS
==>
begin
  response[responses].data := sram[request[0].ladder][request[0].tick];
  response[responses].generation := request[0].generation;
  responses := responses + 1;
  pop_request();
endrule;

-- ============================================================================
-- End of a run
-- ============================================================================

rule "drained"
  messages = MESSAGES & search = SE_IDLE & land = LA_EMPTY
  & requests = 0 & responses = 0
  & forall l : ladder_t do !short(l) endforall
==>
begin
endrule;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "cache holds the best levels"
  forall l : ladder_t do
    forall i : entry_t do
      i < cached[l] -> (cache[l][i].tick = ranked(l, i) & cache[l][i].qty = book[l][cache[l][i].tick])
    endforall
  endforall;

invariant "SRAM holds the book quantity"
  forall l : ladder_t do
    forall t : tick_t do book[l][t] > 0 -> latest(l, t) = book[l][t] endforall
  endforall;

invariant "landing target reserves the cache tail"
  LAND_REACT = 1 ->
    (land != LA_EMPTY -> (cached[land_ladder] < ENTRIES
                          & land_tick = ranked(land_ladder, cached[land_ladder])));

invariant "landed quantity equals the book"
  LAND_REACT = 1 ->
    (land = LA_READY -> land_qty = book[land_ladder][land_tick]);

invariant "search target follows the cache tail"
  LAND_REACT = 1 ->
    (search = SE_HELD ->
      (landing_on(search_ladder)
         -> (search_beyond & search_tick = ranked(search_ladder, cached[search_ladder] + 1)))
      & (!landing_on(search_ladder) & cached[search_ladder] < ENTRIES
         -> search_tick = ranked(search_ladder, cached[search_ladder])));

invariant "slot word of a search target equals the book"
  search = SE_HELD & search_hit -> search_qty = book[search_ladder][search_tick];

cover "two ladders with refills in flight"
  land = LA_READ & search = SE_HELD & search_ladder != land_ladder;
