-- ============================================================================
-- arbiter.m : A/B arbiter of one segment with restart latch
-- ============================================================================

-- ============================================================================
-- Sizes and design switches
-- ============================================================================
const
  SEQ_TOP    : 3;        -- highest sequence number of either numbering
  MSG_MAX    : 2;        -- messages per datagram
  FIFO_DEPTH : 2;        -- datagrams per line FIFO
  SKEW       : 2;        -- datagrams one line may lead the other

  LATCH      : true;     -- restart latch on a backward step of one line
  BACKSTOP   : true;     -- resequence after a line timeout below expected
  HOLD_OTHER : true;     -- other line dropped until its own step
  LONG_JUMP  : false;    -- new numbering never reaches the old expected

type
  seq_t    : 0..SEQ_TOP + 1;
  count_t  : 1..MSG_MAX;
  index_t  : 0..MSG_MAX - 1;
  epoch_t  : 0..1;
  line_t   : 0..1;
  slot_t   : 0..FIFO_DEPTH - 1;
  used_t   : 0..FIFO_DEPTH;
  hist_t   : 0..SKEW - 1;
  held_t   : 0..SKEW;

  datagram_t : record
    first  : seq_t;
    count  : count_t;
    epoch  : epoch_t;      -- numbering, never seen by the arbiter
  end;

  line_state_t : record
    alive    : boolean;    -- clock running and domain out of reset
    taken    : held_t;     -- history datagrams this line has passed
    fifo     : array [slot_t] of datagram_t;
    used     : used_t;

    open     : boolean;    -- header of the head datagram examined
    index    : index_t;    -- next message of the open datagram
    timeout  : boolean;
    last_end : seq_t;      -- end of the last datagram examined
    hold     : boolean;    -- dropping until its own step after a restart
    numbering: epoch_t;    -- numbering of the datagram that set last_end
  end;

-- ============================================================================
-- State
-- ============================================================================
var
  line       : array [line_t] of line_state_t;

  history    : array [hist_t] of datagram_t;
  held       : held_t;
  next_seq   : seq_t;
  limit      : seq_t;
  epoch      : epoch_t;
  restarted  : boolean;

  synced     : boolean;
  expected   : seq_t;

  arb_epoch  : epoch_t;    -- numbering the arbiter follows
  out_epoch  : epoch_t;    -- numbering of the last item sent
  out_next   : seq_t;
  marked     : boolean;    -- gap marker sent since the last message
  overtaken  : boolean;    -- a line met the new numbering without a step

-- ============================================================================
-- Functions
-- ============================================================================
function other(l : line_t) : line_t;
begin
  return 1 - l;
end;

function head_seq(l : line_t) : seq_t;
begin
  return line[l].fifo[0].first + line[l].index;
end;

function down(l : line_t) : boolean;
begin
  return !line[l].alive | (line[l].timeout & line[l].used = 0);
end;

function full(l : line_t) : boolean;
begin
  return line[l].used = FIFO_DEPTH;
end;

function open_head(l : line_t) : boolean;
begin
  return line[l].open & !line[l].hold;
end;

function beyond(l : line_t) : boolean;
begin
  if open_head(l) then
    return head_seq(l) > expected;
  end;
  return false;
end;

function supplies(l : line_t) : boolean;
begin
  if open_head(l) then
    return head_seq(l) = expected;
  end;
  return false;
end;

function quiet(l : line_t) : boolean;
begin
  if down(l) | line[l].hold | line[l].used = 0 then
    return true;
  end;
  if line[l].open then
    return head_seq(l) < expected;
  end;
  return false;
end;

-- message (g, m) still in the line's FIFO or still to come on the line
function holds(l : line_t; g : epoch_t; m : seq_t) : boolean;
var low : seq_t;
begin
  for s : slot_t do
    if s < line[l].used then
      low := line[l].fifo[s].first;
      if s = 0 & line[l].open then
        low := low + line[l].index;
      end;
      if line[l].fifo[s].epoch = g & m >= low
         & m < line[l].fifo[s].first + line[l].fifo[s].count then
        return true;
      end;
    end;
  end;
  for h : hist_t do
    if h >= line[l].taken & h < held then
      if history[h].epoch = g & m >= history[h].first
         & m < history[h].first + history[h].count then
        return true;
      end;
    end;
  end;
  return false;
end;

-- any datagram of an older numbering left in the line's FIFO or to come
function old_pending(l : line_t) : boolean;
begin
  for s : slot_t do
    if s < line[l].used then
      if line[l].fifo[s].epoch < arb_epoch then
        return true;
      end;
    end;
  end;
  for h : hist_t do
    if h >= line[l].taken & h < held then
      if history[h].epoch < arb_epoch then
        return true;
      end;
    end;
  end;
  return false;
end;

function take_misses(l : line_t; keep : boolean) : boolean;
begin
  return !keep | !line[l].alive | full(l);
end;

function finished() : boolean;
begin
  return restarted & next_seq = limit & held = 0;
end;

-- ============================================================================
-- Queue operations
-- ============================================================================
procedure pop(l : line_t);
begin
  for s : slot_t do
    if s + 1 < line[l].used then
      line[l].fifo[s] := line[l].fifo[s + 1];
    end;
  end;
  line[l].used := line[l].used - 1;
  undefine line[l].fifo[line[l].used];
  line[l].open := false;
  undefine line[l].index;
end;

procedure flush(l : line_t);
begin
  undefine line[l].fifo;
  line[l].used := 0;
  line[l].open := false;
  undefine line[l].index;
end;

procedure advance(l : line_t);
begin
  if line[l].index + 1 = line[l].fifo[0].count then
    pop(l);
  else
    line[l].index := line[l].index + 1;
  end;
end;

procedure trim_history();
begin
  while held > 0 & line[0].taken > 0 & line[1].taken > 0 do
    for h : hist_t do
      if h + 1 < held then
        history[h] := history[h + 1];
      end;
    end;
    held := held - 1;
    undefine history[held];
    line[0].taken := line[0].taken - 1;
    line[1].taken := line[1].taken - 1;
  end;
end;

-- ============================================================================
-- Arbiter actions with their checks
-- ============================================================================
procedure take_restart(l : line_t; first : seq_t; g : epoch_t);
begin
  assert g > arb_epoch "restart taken without a new numbering";
  expected  := first;
  arb_epoch := g;
  marked    := true;
  line[other(l)].hold := HOLD_OTHER;
end;

procedure forward(g : epoch_t; n : seq_t);
begin
  assert g >= arb_epoch "message of the old numbering after the restart";
  assert g >= out_epoch "message of an old numbering after the new one";
  if g > out_epoch then
    assert marked "message of a new numbering without a gap marker";
  else
    assert n >= out_next "message repeated or out of order";
    if n > out_next then
      assert marked "numbers skipped without a gap marker";
    end;
  end;
  assert g = arb_epoch "message of a numbering the arbiter has not taken";
  out_epoch := g;
  out_next  := n + 1;
  marked    := false;
end;

-- ============================================================================
-- Start
-- ============================================================================
startstate "power up"
begin
  for l : line_t do
    line[l].alive    := true;
    line[l].taken    := 0;
    undefine line[l].fifo;
    line[l].used     := 0;
    line[l].open     := false;
    undefine line[l].index;
    line[l].timeout  := false;
    line[l].last_end := 0;
    line[l].hold     := false;
    line[l].numbering := 0;
  end;
  undefine history;
  held       := 0;
  next_seq   := 0;
  limit      := SEQ_TOP + 1;
  epoch      := 0;
  restarted  := false;
  synced     := false;
  expected   := 0;
  arb_epoch  := 0;
  out_epoch  := 0;
  out_next   := 0;
  marked     := false;
  overtaken  := false;
end;

-- ============================================================================
-- Normalizer
-- ============================================================================
ruleset count : count_t do
  rule "send datagram"
    held < SKEW & next_seq + count <= limit
  ==>
  begin
    history[held].first  := next_seq;
    history[held].count  := count;
    history[held].epoch  := epoch;
    held     := held + 1;
    next_seq := next_seq + count;
  end;
end;

-- Both lines must have carried traffic since the arbiter synchronized, or
-- a line without a last end could take the new numbering as a copy.
rule "normalizer restart"
  !restarted & next_seq >= 1 & line[0].last_end > 0 & line[1].last_end > 0
  & (!LONG_JUMP | expected >= 1)
==>
begin
  restarted  := true;
  epoch      := 1;
  if LONG_JUMP then
    limit := expected;
  end;
  next_seq   := 0;
end;

-- ============================================================================
-- Lines
-- ============================================================================
ruleset l : line_t; keep : boolean do
  rule "line passes datagram"
    line[l].taken < held
  ==>
  begin
    if !take_misses(l, keep) then
      line[l].fifo[line[l].used] := history[line[l].taken];
      line[l].used := line[l].used + 1;
    end;
    line[l].taken := line[l].taken + 1;
    trim_history();
  end;
end;

ruleset l : line_t do
  rule "line dies"
    line[l].alive & !finished()
  ==>
  begin
    cover "line dies inside a datagram" line[l].open;
    line[l].alive   := false;
    line[l].timeout := false;
    flush(l);
  end;

  rule "line returns"
    !line[l].alive & !finished()
  ==>
  begin
    line[l].alive := true;
  end;

  rule "line timeout"
    line[l].alive & !line[l].timeout & line[l].used = 0
  ==>
  begin
    line[l].timeout := true;
  end;

  -- The hold after a restart ends once no datagram of the old numbering can
  -- still arrive, which the skew limit bounds.
  rule "restart hold ends"
    line[l].hold & !old_pending(l)
  ==>
  begin
    cover "restart hold ends" true;
    line[l].hold      := false;
    line[l].last_end  := 0;
    line[l].numbering := arb_epoch;
  end;
end;

-- ============================================================================
-- Arbiter
-- ============================================================================
ruleset l : line_t do
  rule "examine header"
    line[l].used > 0 & !line[l].open
  ==>
  var first : seq_t;
      numbering : epoch_t;
  begin
    first     := line[l].fifo[0].first;
    numbering := line[l].fifo[0].epoch;

    if synced & numbering > line[l].numbering & first >= line[l].last_end then
      overtaken := true;
    else
      line[l].timeout := false;

      if !synced then
        synced    := true;
        expected  := first;
        arb_epoch := numbering;
        out_epoch := numbering;
        out_next  := first;
      elsif first < line[l].last_end then
        if line[l].hold then
          cover "held line meets its own step" true;
          line[l].hold := false;
        elsif LATCH then
          cover "restart latched on a step" true;
          take_restart(l, first, numbering);
        end;
      end;

      line[l].last_end  := first + line[l].fifo[0].count;
      line[l].numbering := numbering;
      if line[l].hold then
        cover "held line drops a datagram" true;
        for m : seq_t do
          if m >= first & m < line[l].last_end then
            assert !(numbering = arb_epoch & m >= expected)
              "held line dropped a message of the new numbering";
          end;
        end;
        pop(l);
      else
        line[l].open  := true;
        line[l].index := 0;
      end;
    end;
  end;

  rule "head message"
    line[l].open & (line[l].hold | head_seq(l) <= expected)
  ==>
  begin
    if line[l].hold then
      assert !(line[l].fifo[0].epoch = arb_epoch & head_seq(l) >= expected)
        "held line dropped a message of the new numbering";
      pop(l);
    elsif head_seq(l) < expected then
      advance(l);
    else
      cover "new numbering forwarded" line[l].fifo[0].epoch = 1;
      forward(line[l].fifo[0].epoch, head_seq(l));
      expected := expected + 1;
      advance(l);
    end;
  end;

  rule "hole becomes gap"
    beyond(l) & !supplies(other(l))
    & (down(other(l)) | beyond(other(l)) | full(l))
  ==>
  var resume : seq_t;
  begin
    resume := head_seq(l);
    if beyond(other(l)) then
      if head_seq(other(l)) < resume then
        resume := head_seq(other(l));
      end;
    end;

    cover "gap, both lines beyond" beyond(other(l));
    cover "gap, other line down" down(other(l));
    cover "gap, waiting line full" full(l) & !down(other(l)) & !beyond(other(l));

    if !full(l) then
      for m : seq_t do
        if m >= expected & m < resume then
          assert !holds(l, arb_epoch, m) "gap while the waiting line holds the message";
          if !down(other(l)) then
            assert !holds(other(l), arb_epoch, m) "gap while the other line holds the message";
          end;
        end;
      end;
    end;

    marked   := true;
    expected := resume;
  end;

  -- Enabled only for a head of a new numbering, because a copy of the
  -- followed numbering never stays below expected for a line timeout.
  rule "backward jump timeout"
    BACKSTOP & open_head(l) & head_seq(l) < expected
    & line[l].fifo[0].epoch > arb_epoch & quiet(other(l))
  ==>
  begin
    take_restart(l, head_seq(l), line[l].fifo[0].epoch);
  end;
end;

-- The backward jump is taken to be longer than the numbers sent within one
-- skew of the restart, so every line meets the new numbering with a step.
assume "restart longer than the skew" !overtaken;

-- A finished run in which the new numbering reached the arbiter must end
-- in it, or the arbiter froze.
rule "idle"
  finished() & line[0].used = 0 & line[1].used = 0
  & (arb_epoch = epoch | (line[0].numbering < epoch & line[1].numbering < epoch))
==>
begin
end;
