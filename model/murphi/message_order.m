-- ============================================================================
-- message_order.m    Sweep, delete, notify and learn message order
-- ============================================================================

-- One rule is one edge of clk. The owner's age pipeline is reduced to its
-- stream-order result (proved cycle by cycle in age_pipeline.m), so a sweep
-- word is aged at its issue edge and its expiry mask comes back ROUND_TRIP
-- edges later. The tracked word holds ENTRIES entries of one owner; every
-- other word is reduced to an empty mask or a single untracked delete.

const
  ENTRIES     : 2;
  HIT_CODES   : 4;     -- 2 ** ENTRIES
  FULL_AGE    : 1;
  ROUND_TRIP  : 3;
  WINDOW      : 3;
  QUEUE_DEPTH : 2;
  FIFO_DEPTH  : 2;
  CREDITS     : 2;

  -- 0 proposed design, 1..8 seeded faults (see Makefile)
  VARIANT     : 0;

type
  entry_t  : 0..ENTRIES - 1;
  age_t    : 0..FULL_AGE;
  stage_t  : 0..ROUND_TRIP - 1;
  slot_t   : 0..QUEUE_DEPTH - 1;
  count_t  : 0..QUEUE_DEPTH;
  fifo_t   : 0..FIFO_DEPTH - 1;
  level_t  : 0..FIFO_DEPTH;
  credit_t : 0..CREDITS;
  window_t : 0..WINDOW;
  mask_t   : array [entry_t] of boolean;
  source_t : enum { TRACKED, OTHER };
  kind_t   : enum { LEARN, REFRESH };

  -- ghost[e] is set when a learn of e is ordered after this sweep word and
  -- was accepted at the learn port no later than the current edge
  word_t : record
    valid  : boolean;
    source : source_t;
    mask   : mask_t;
    ghost  : mask_t;
    other  : boolean;
  end;

  -- relearned: a learn of the entry was accepted while the notify register
  -- presented it, so the learn engine orders that learn after the delete
  notify_t : record
    valid     : boolean;
    source    : source_t;
    entry     : entry_t;
    ghost     : boolean;
    relearned : boolean;
  end;

  learn_t : record
    kind  : kind_t;
    entry : entry_t;
  end;

var
  age     : array [entry_t] of age_t;
  live    : array [entry_t] of boolean;     -- learn engine view
  flight  : array [stage_t] of word_t;
  queue   : array [slot_t] of word_t;
  used    : count_t;
  notify  : notify_t;
  fifo    : array [fifo_t] of learn_t;
  level   : level_t;
  credits : credit_t;
  window  : array [window_t] of mask_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function bit(value : 0..HIT_CODES - 1; position : entry_t) : boolean;
var
  rest : 0..HIT_CODES - 1;
begin
  rest := value;
  for i := 1 to position do
    rest := rest / 2;
  end;
  return rest % 2 = 1;
end;

procedure clear_word(var word : word_t);
begin
  undefine word;
  word.valid := false;
end;

function in_flight() : 0..ROUND_TRIP;
var
  count : 0..ROUND_TRIP;
begin
  count := 0;
  for k : stage_t do
    if flight[k].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function tracked_in_flight() : boolean;
begin
  return exists k : stage_t do flight[k].valid & flight[k].source = TRACKED end;
end;

-- The learn engine refreshes only entries that it holds
function refresh_allowed(learn_in : 0..2 * ENTRIES) : boolean;
begin
  if learn_in <= ENTRIES then
    return true;
  end;
  return live[learn_in - ENTRIES - 1];
end;

function idle() : boolean;
begin
  return in_flight() = 0 & used = 0 & !notify.valid & level = 0;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  for e : entry_t do
    age[e] := 0;
    live[e] := false;
  end;
  for k : stage_t do
    clear_word(flight[k]);
  end;
  for s : slot_t do
    clear_word(queue[s]);
  end;
  used := 0;
  undefine notify;
  notify.valid := false;
  undefine fifo;
  level := 0;
  credits := CREDITS;
  for w : window_t do
    for e : entry_t do
      window[w][e] := false;
    end;
  end;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- issue: 0 none, 1 tracked word, 2 other word with an empty mask, 3 other
-- word with one delete. learn_in: 0 none, 1..ENTRIES learn of entry
-- learn_in - 1, above that a refresh.
ruleset issue : 0..3; hits : 0..HIT_CODES - 1; learn_in : 0..2 * ENTRIES;
        ready : boolean; credit_back : boolean do
rule "edge"
  (hits = 0 | issue = 1) &
  (issue != 1 | !tracked_in_flight()) &
  (issue = 0 | (VARIANT = 5 & QUEUE_DEPTH - used >= in_flight())
             | QUEUE_DEPTH - used >= in_flight() + 1) &
  (learn_in = 0 | level < FIFO_DEPTH) &
  refresh_allowed(learn_in) &
  (!credit_back | credits < CREDITS) &
  (!ready | notify.valid)
==>
var
  accepted    : mask_t;
  in_fifo     : mask_t;
  in_window   : mask_t;
  cancel      : mask_t;
  expired     : mask_t;
  arriving    : word_t;
  head        : word_t;
  fresh       : word_t;
  before      : notify_t;
  candidate   : notify_t;
  request     : learn_t;
  order       : learn_t;
  transfer    : boolean;
  load        : boolean;
  pop         : boolean;
  dispatch    : boolean;
  found       : boolean;
  first       : entry_t;
  a           : age_t;
begin

  -- Port samples
  for e : entry_t do
    accepted[e] := learn_in = e + 1;
    in_fifo[e] := exists i : fifo_t do i < level & fifo[i].kind = LEARN & fifo[i].entry = e end;
    in_window[e] := exists w : window_t do
                      window[w][e] & !(w = WINDOW - 1 & VARIANT = 3)
                    end;
  end;
  undefine request;
  if learn_in != 0 then
    if learn_in <= ENTRIES then
      request.kind := LEARN;
      request.entry := learn_in - 1;
    else
      request.kind := REFRESH;
      request.entry := learn_in - ENTRIES - 1;
    end;
  end;
  transfer := notify.valid & ready;
  before := notify;

  -- Expiry arrival and learn filter
  arriving := flight[ROUND_TRIP - 1];
  if arriving.valid & arriving.source = TRACKED then
    for e : entry_t do
      arriving.ghost[e] := arriving.ghost[e] | accepted[e];
      cancel[e] := (in_fifo[e] & VARIANT != 1) |
                   (in_window[e] & VARIANT != 2) |
                   (accepted[e] & VARIANT != 7);
      if arriving.mask[e] & cancel[e] then
        assert arriving.ghost[e] "delete cancelled by a learn ordered before its sweep";
      end;
      arriving.mask[e] := arriving.mask[e] & !cancel[e];
    end;
  end;

  -- Delete queue head toward the notify register
  load := false;
  pop := false;
  undefine candidate;
  if used > 0 then
    head := queue[0];
    if head.source = OTHER then
      if !notify.valid | transfer then
        candidate.valid := true;
        candidate.source := OTHER;
        candidate.ghost := false;
        candidate.relearned := false;
        load := true;
        pop := true;
      end;
    else
      found := false;
      for e : entry_t do
        if !found & head.mask[e] then
          found := true;
          first := e;
        end;
      end;
      if !found then
        pop := true;
      elsif !notify.valid | transfer then
        if accepted[first] & VARIANT != 4 then
          -- A learn accepted at the load edge wins: the bit is cleared below
          -- and nothing is loaded in this cycle.
          load := false;
        else
          candidate.valid := true;
          candidate.source := TRACKED;
          candidate.entry := first;
          candidate.ghost := head.ghost[first] | accepted[first];
          candidate.relearned := false;
          load := true;
          queue[0].mask[first] := false;
          pop := forall e : entry_t do !queue[0].mask[e] end;
        end;
      end;
    end;
  end;

  if load then
    assert !candidate.ghost "delete of a live entry loaded into the notify register";
  end;

  if pop then
    for s : slot_t do
      if s < QUEUE_DEPTH - 1 then
        queue[s] := queue[s + 1];
      end;
    end;
    clear_word(queue[QUEUE_DEPTH - 1]);
    used := used - 1;
  end;

  -- Learn clears queued deletes
  for s : slot_t do
    if queue[s].valid & queue[s].source = TRACKED then
      for e : entry_t do
        queue[s].ghost[e] := queue[s].ghost[e] | accepted[e];
        queue[s].mask[e] := queue[s].mask[e] & !accepted[e];
      end;
    end;
  end;

  -- Queue push
  if arriving.valid & ((arriving.source = OTHER & arriving.other) |
                       (arriving.source = TRACKED &
                        exists e : entry_t do arriving.mask[e] end)) then
    assert used < QUEUE_DEPTH "delete queue overflow";
    queue[used] := arriving;
    if arriving.source = OTHER then
      undefine queue[used].other;
    end;
    used := used + 1;
  end;

  -- Notify register and learn engine view
  if transfer then
    if notify.source = TRACKED & !notify.relearned then
      assert live[notify.entry] "notify of an entry that the learn engine does not hold";
      live[notify.entry] := false;
    end;
    undefine notify;
    notify.valid := false;
  end;
  if load then
    notify := candidate;
  end;
  if VARIANT = 6 & notify.valid & notify.source = TRACKED then
    if accepted[notify.entry] then
      undefine notify;
      notify.valid := false;
    end;
  end;
  if before.valid & !transfer then
    assert notify.valid & notify.source = before.source
           & (before.source = OTHER | notify.entry = before.entry)
           "loaded delete withdrawn";
  end;
  if learn_in != 0 & request.kind = LEARN then
    live[request.entry] := true;
    if before.valid & !transfer & before.source = TRACKED then
      if before.entry = request.entry then
        notify.relearned := true;
      end;
    end;
  end;

  -- Sweep issue, ordered ahead of a learn dispatched at the same edge
  clear_word(fresh);
  if issue = 1 then
    fresh.valid := true;
    fresh.source := TRACKED;
    for e : entry_t do
      a := age[e];
      expired[e] := a = 1 & !bit(hits, e);
      if a != 0 then
        if bit(hits, e) then
          age[e] := FULL_AGE;
        else
          age[e] := a - 1;
        end;
      end;
      fresh.mask[e] := expired[e];
      fresh.ghost[e] := in_fifo[e] | accepted[e];
    end;
  elsif issue >= 2 then
    fresh.valid := true;
    fresh.source := OTHER;
    fresh.other := issue = 3;
  end;

  for k := ROUND_TRIP - 1 to 1 by -1 do
    flight[k] := flight[k - 1];
    if flight[k].valid & flight[k].source = TRACKED then
      for e : entry_t do
        flight[k].ghost[e] := flight[k].ghost[e] | accepted[e];
      end;
    end;
  end;
  flight[0] := fresh;

  -- Learn dispatch to the owner
  dispatch := level > 0 & credits > 0;
  -- The extra oldest slot is kept only for the over-long window fault
  for w := WINDOW to 1 by -1 do
    if w < WINDOW | VARIANT = 8 then
      window[w] := window[w - 1];
    end;
  end;
  for e : entry_t do
    window[0][e] := false;
  end;
  if dispatch then
    order := fifo[0];
    if order.kind = LEARN then
      age[order.entry] := FULL_AGE;
      window[0][order.entry] := true;
    elsif age[order.entry] != 0 then
      age[order.entry] := FULL_AGE;
    end;
    for i : fifo_t do
      if i < FIFO_DEPTH - 1 then
        fifo[i] := fifo[i + 1];
      end;
    end;
    undefine fifo[FIFO_DEPTH - 1];
    level := level - 1;
    credits := credits - 1;
  end;
  if credit_back then
    credits := credits + 1;
  end;

  -- Learn port
  if learn_in != 0 then
    fifo[level] := request;
    level := level + 1;
  end;

end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "learn engine and age table agree when idle"
  idle() -> forall e : entry_t do live[e] = (age[e] != 0) end;

liveness "traffic drains"
  idle();
