-- ============================================================================
-- confirm_order.m    Held masks, reread and delete order
-- ============================================================================

-- One rule is one edge of clk. The owner's age pipeline is reduced to its
-- stream-order result (proved cycle by cycle in confirm_pipeline.m), so a
-- clearing or reread is applied at its issue edge, with the bank row read at
-- that edge, and its mask comes back ROUND_TRIP edges later. The tracked
-- word holds ENTRIES entries of the owner. Another word of the owner takes a
-- held slot and frees it with one untracked delete, which also stands for
-- the deletes of other partitions.

const
  ENTRIES     : 1;
  FULL_AGE    : 1;
  ROUND_TRIP  : 3;
  WINDOW      : 3;
  CONFIRM     : 1;     -- confirmation window
  REREAD_GAP  : 2;     -- next clearing of a word after its reread
  HELD_SLOTS  : 2;
  QUEUE_DEPTH : 2;
  FIFO_DEPTH  : 1;
  CREDITS     : 1;

  -- 0 proposed design, 1..6 seeded faults (see Makefile)
  VARIANT     : 0;

type
  entry_t   : 0..ENTRIES - 1;
  age_t     : 0..FULL_AGE;
  stage_t   : 0..ROUND_TRIP - 1;
  slot_t    : 0..QUEUE_DEPTH - 1;
  count_t   : 0..QUEUE_DEPTH;
  fifo_t    : 0..FIFO_DEPTH - 1;
  level_t   : 0..FIFO_DEPTH;
  credit_t  : 0..CREDITS;
  window_t  : 0..WINDOW - 1;
  held_t    : 0..HELD_SLOTS - 1;
  holding_t : 0..HELD_SLOTS;
  gap_t     : 0..REREAD_GAP;
  wait_t    : 0..CONFIRM;
  mask_t    : array [entry_t] of boolean;
  kind_t    : enum { LEARN, REFRESH };

  -- CLEARING and REREAD are code 3 and code 2 of the tracked word, HOLD and
  -- RELEASE those of another word of the owner
  command_t : enum { CLEARING, REREAD, HOLD, RELEASE };

  -- ghost[e] is set when a learn of e is ordered after this reread and was
  -- accepted at the learn port no later than the current edge
  word_t : record
    valid   : boolean;
    command : command_t;
    mask    : mask_t;
    ghost   : mask_t;
  end;

  -- A delete queue entry or notify content, tracked or not
  notify_t : record
    valid     : boolean;
    tracked   : boolean;
    entry     : entry_t;
    ghost     : boolean;
    relearned : boolean;
  end;

  waiter_t : record
    tracked : boolean;
    wait    : wait_t;      -- edges until due
  end;

  learn_t : record
    kind  : kind_t;
    entry : entry_t;
  end;

var
  -- Owner
  age       : array [entry_t] of age_t;
  held_mask : mask_t;                       -- slot of the tracked word

  -- Bank row of the tracked word
  ingress   : mask_t;
  pending   : mask_t;                       -- allocated, not yet written
  row       : mask_t;
  overflow  : boolean;

  -- Top
  flight    : array [stage_t] of word_t;
  waiting   : array [held_t] of waiter_t;   -- reread list of the owner
  listed    : holding_t;
  reserved  : holding_t;
  since     : gap_t;                        -- edges since the tracked reread
  queue     : array [slot_t] of word_t;
  used      : count_t;
  notify    : notify_t;
  fifo      : array [fifo_t] of learn_t;
  level     : level_t;
  credits   : credit_t;
  window    : array [window_t] of mask_t;

  -- Learn engine and ghosts
  live      : array [entry_t] of boolean;
  unseen    : mask_t;   -- hit sampled and not yet seen by a clearing read
  hit_since : mask_t;   -- hit that the reread of the held mask must see

-- ============================================================================
-- Helpers
-- ============================================================================

procedure clear_word(var word : word_t);
begin
  undefine word;
  word.valid := false;
end;

procedure clear_mask(var mask : mask_t);
begin
  for e : entry_t do
    mask[e] := false;
  end;
end;

function any(mask : mask_t) : boolean;
begin
  return exists e : entry_t do mask[e] end;
end;

-- Commands whose mask takes the delete queue, for the reservation
function deleting_in_flight() : 0..ROUND_TRIP;
var
  count : 0..ROUND_TRIP;
begin
  count := 0;
  for k : stage_t do
    if flight[k].valid & flight[k].command != CLEARING & flight[k].command != HOLD then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Slots that the owner holds: listed words and rereads not yet back
function slots_in_use() : 0..HELD_SLOTS + ROUND_TRIP;
var
  count : 0..HELD_SLOTS + ROUND_TRIP;
begin
  count := listed;
  for k : stage_t do
    if flight[k].valid & (flight[k].command = REREAD | flight[k].command = RELEASE) then
      count := count + 1;
    end;
  end;
  return count;
end;

function in_flight(command : command_t) : boolean;
begin
  return exists k : stage_t do flight[k].valid & flight[k].command = command end;
end;

function tracked_listed() : boolean;
begin
  return exists h : held_t do h < listed & waiting[h].tracked end;
end;

-- Entry held by the tracked word, from its clearing to its reread
function held_entry(e : entry_t) : boolean;
begin
  return (tracked_listed() & held_mask[e]) |
         exists k : stage_t do
           flight[k].valid & flight[k].command = CLEARING & flight[k].mask[e]
         end;
end;

function head_due(tracked : boolean) : boolean;
begin
  return listed > 0 & waiting[0].tracked = tracked & waiting[0].wait = 0;
end;

function refresh_allowed(learn_in : 0..2 * ENTRIES) : boolean;
begin
  if learn_in <= ENTRIES then
    return true;
  end;
  return live[learn_in - ENTRIES - 1];
end;

function idle() : boolean;
begin
  return !exists k : stage_t do flight[k].valid end &
         used = 0 & !notify.valid & level = 0 & listed = 0;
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
  undefine held_mask;
  clear_mask(ingress);
  clear_mask(pending);
  clear_mask(row);
  overflow := false;
  for k : stage_t do
    clear_word(flight[k]);
  end;
  undefine waiting;
  listed := 0;
  reserved := 0;
  since := REREAD_GAP;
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
    clear_mask(window[w]);
  end;
  clear_mask(unseen);
  undefine hit_since;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- issue: 0 none, 1 CLEARING, 2 REREAD, 3 HOLD, 4 RELEASE.
-- hit: 0 none, 1..ENTRIES hit of entry hit - 1, ENTRIES + 1 a hit of the
-- row dropped at its allocation. learn_in: 0 none, 1..ENTRIES learn of entry
-- learn_in - 1, above that a refresh.
ruleset issue : 0..4; hit : 0..ENTRIES + 1; drain : boolean;
        learn_in : 0..2 * ENTRIES; ready : boolean; credit_back : boolean do
rule "edge"
  -- Pipes hit only entries that the learn engine holds
  (hit = 0 | hit > ENTRIES | live[hit - 1]) &
  (!drain | any(pending)) &
  (learn_in = 0 | level < FIFO_DEPTH) &
  refresh_allowed(learn_in) &
  (!credit_back | credits < CREDITS) &
  (!ready | notify.valid) &

  -- Clearings with hold take a reserved slot
  (issue != 1 & issue != 3 | reserved < HELD_SLOTS) &
  (issue != 1 | (!tracked_listed() & !in_flight(CLEARING) & since >= REREAD_GAP)) &

  -- Rereads of the oldest waiting word once due
  (issue != 2 | head_due(true)) &
  (issue != 4 | head_due(false)) &

  -- Delete queue reservation for every mask of deletes
  (issue != 2 & issue != 4 |
     (VARIANT = 4 & issue = 2) |
     QUEUE_DEPTH - used >= deleting_in_flight() + 1) &

  -- No clearing at the read and clear edges of the tracked row
  (!drain | (issue != 1 & issue != 2))
==>
var
  accepted  : mask_t;
  in_fifo   : mask_t;
  in_window : mask_t;
  cancel    : mask_t;
  sample    : mask_t;
  expired   : mask_t;
  fresh_hit : mask_t;
  arriving  : word_t;
  head      : word_t;
  fresh     : word_t;
  before    : notify_t;
  candidate : notify_t;
  request   : learn_t;
  order     : learn_t;
  transfer  : boolean;
  load      : boolean;
  pop       : boolean;
  dispatch  : boolean;
  found     : boolean;
  dropped   : boolean;
  first     : entry_t;
  a         : age_t;
begin

  -- Port samples
  for e : entry_t do
    accepted[e] := learn_in = e + 1;
    in_fifo[e] := exists i : fifo_t do i < level & fifo[i].kind = LEARN & fifo[i].entry = e end;
    in_window[e] := exists w : window_t do window[w][e] end;
    fresh_hit[e] := hit = e + 1;
  end;
  dropped := hit = ENTRIES + 1;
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

  -- Due edges
  for h : held_t do
    if h < listed & waiting[h].wait > 0 then
      waiting[h].wait := waiting[h].wait - 1;
    end;
  end;

  -- Mask arrival at the top
  arriving := flight[ROUND_TRIP - 1];
  if arriving.valid then
    switch arriving.command
    case CLEARING, HOLD:
      if arriving.command = HOLD | any(arriving.mask) then
        assert slots_in_use() < HELD_SLOTS "held mask store overflow";
        waiting[listed].tracked := arriving.command = CLEARING;
        waiting[listed].wait := CONFIRM - 1;
        listed := listed + 1;
        if arriving.command = CLEARING then
          held_mask := arriving.mask;
        end;
        if VARIANT = 5 then
          reserved := reserved + 1;
        end;
      else
        if arriving.command = CLEARING then
          undefine hit_since;
        end;
        if VARIANT != 5 then
          reserved := reserved - 1;
        end;
      end;
      if VARIANT = 3 & arriving.command = CLEARING then
        -- The held mask is also taken as a mask of deletes
        arriving.command := REREAD;
        for e : entry_t do
          arriving.ghost[e] := accepted[e];
        end;
      else
        clear_word(arriving);
      end;
    else
    end;
  end;
  if arriving.valid & arriving.command = REREAD then
    for e : entry_t do
      arriving.ghost[e] := arriving.ghost[e] | accepted[e];
      cancel[e] := in_fifo[e] | in_window[e] | accepted[e];
      if arriving.mask[e] & cancel[e] then
        assert arriving.ghost[e] "delete cancelled by a learn ordered before its reread";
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
    if head.command != REREAD then
      if !notify.valid | transfer then
        candidate.valid := true;
        candidate.tracked := false;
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
        if accepted[first] then
          load := false;
        else
          candidate.valid := true;
          candidate.tracked := true;
          candidate.entry := first;
          candidate.ghost := head.ghost[first];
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
    if queue[s].valid & queue[s].command = REREAD then
      for e : entry_t do
        queue[s].ghost[e] := queue[s].ghost[e] | accepted[e];
        queue[s].mask[e] := queue[s].mask[e] & !accepted[e];
      end;
    end;
  end;

  -- Queue push
  if arriving.valid & (arriving.command != REREAD | any(arriving.mask)) then
    assert used < QUEUE_DEPTH "delete queue overflow";
    queue[used] := arriving;
    if arriving.command != REREAD then
      undefine queue[used].mask;
      undefine queue[used].ghost;
    end;
    used := used + 1;
  end;

  -- Notify register and learn engine view
  if transfer then
    if notify.tracked & !notify.relearned then
      assert live[notify.entry] "notify of an entry that the learn engine does not hold";
      assert age[notify.entry] = 0 "notify of an entry that the owner keeps";
      live[notify.entry] := false;
    end;
    undefine notify;
    notify.valid := false;
  end;
  if load then
    notify := candidate;
  end;
  if learn_in != 0 & request.kind = LEARN then
    live[request.entry] := true;
    if before.valid & !transfer & before.tracked & before.entry = request.entry then
      notify.relearned := true;
    end;
  end;

  -- Bank row: allocation, drain, then the read of an issued command
  for e : entry_t do
    pending[e] := pending[e] | ingress[e];
  end;
  if drain then
    for e : entry_t do
      row[e] := row[e] | pending[e];
    end;
    clear_mask(pending);
  end;
  for e : entry_t do
    if issue = 1 then
      sample[e] := row[e] | overflow | dropped;
    else
      sample[e] := row[e] | overflow | dropped | pending[e] | fresh_hit[e];
      if VARIANT = 1 then
        sample[e] := row[e] | overflow | dropped | fresh_hit[e];
      elsif VARIANT = 2 then
        sample[e] := row[e] | overflow | dropped | pending[e];
      end;
    end;
  end;
  if issue = 1 then
    -- The clear stores the hits allocated by the read edge
    row := pending;
    clear_mask(pending);
    overflow := false;
  else
    overflow := overflow | dropped;
  end;
  ingress := fresh_hit;

  -- Hit ghosts: seen by a clearing read, or owed to the reread
  if issue = 1 then
    for e : entry_t do
      if sample[e] then
        unseen[e] := false;
      end;
    end;
  end;

  -- Issue, ordered ahead of a learn dispatched at the same edge
  clear_word(fresh);
  if issue != 0 then
    fresh.valid := true;
  end;
  switch issue
  case 1:
    fresh.command := CLEARING;
    for e : entry_t do
      a := age[e];
      expired[e] := a = 1 & !sample[e];
      age[e] := (a = 0) ? 0 : (sample[e] ? FULL_AGE : a - 1);
      fresh.mask[e] := expired[e];
      hit_since[e] := expired[e] & unseen[e];
    end;
    if VARIANT != 5 then
      reserved := reserved + 1;
    end;
  case 2:
    fresh.command := REREAD;
    for e : entry_t do
      expired[e] := false;
      if held_mask[e] then
        if age[e] = 0 & sample[e] then
          age[e] := FULL_AGE;
        elsif age[e] = 0 | VARIANT = 6 then
          expired[e] := true;
        end;
        if age[e] = 0 then
          assert expired[e] = !(hit_since[e] | fresh_hit[e] | dropped)
                 "reread outcome differs from the hits since the clearing";
        end;
      end;
      fresh.mask[e] := expired[e];
      fresh.ghost[e] := in_fifo[e] | accepted[e];
    end;
    undefine held_mask;
    undefine hit_since;
  case 3:
    fresh.command := HOLD;
    if VARIANT != 5 then
      reserved := reserved + 1;
    end;
  case 4:
    fresh.command := RELEASE;
  end;
  if issue = 2 | issue = 4 then
    for h : held_t do
      if h < HELD_SLOTS - 1 then
        waiting[h] := waiting[h + 1];
      end;
    end;
    undefine waiting[HELD_SLOTS - 1];
    listed := listed - 1;
    reserved := reserved - 1;
  end;
  if issue = 2 then
    since := 0;
  end;
  if since < REREAD_GAP then
    since := since + 1;
  end;

  -- Hits sampled at this edge. A drop at a clearing's read edge is seen by
  -- that read through the overflow flag.
  for e : entry_t do
    if fresh_hit[e] | (dropped & issue != 1) then
      unseen[e] := true;
      if issue = 1 then
        if fresh.mask[e] then
          hit_since[e] := true;
        end;
      elsif held_entry(e) then
        hit_since[e] := true;
      end;
    end;
  end;

  for k := ROUND_TRIP - 1 to 1 by -1 do
    flight[k] := flight[k - 1];
    if flight[k].valid & flight[k].command = REREAD then
      for e : entry_t do
        flight[k].ghost[e] := flight[k].ghost[e] | accepted[e];
      end;
    end;
  end;
  flight[0] := fresh;

  -- Learn dispatch to the owner
  dispatch := level > 0 & credits > 0;
  for w := WINDOW - 1 to 1 by -1 do
    window[w] := window[w - 1];
  end;
  clear_mask(window[0]);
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

invariant "reserved slots cover the owner's store"
  slots_in_use() <= HELD_SLOTS;

liveness "traffic drains"
  idle();
