-- ============================================================================
-- confirm_pipeline.m    Owner age pipeline with the reread
-- ============================================================================

-- One rule is one edge of clk, and En is counted from the command registered
-- at E1. The tracked row holds FIELDS age fields and is cleared with hold,
-- then reread. Commands of the other rows of the macro are kept for port use
-- and queue order only, and are taken to hit different rows.

const
  FIELDS          : 2;
  HIT_CODES       : 4;     -- 2 ** FIELDS
  MAX_AGE         : 2;
  FULL_AGE        : 2;
  QUEUE_DEPTH     : 2;
  SWEEP_GAP       : 9;     -- clearings of one macro (16 in the design)
  REREAD_GAP      : 6;     -- rereads of one partition
  CLEAR_TO_REREAD : 9;     -- reread after the clearing of its word
  REREAD_TO_CLEAR : 7;     -- next clearing after the reread of its word
  CLASH           : 5;     -- distance barred between two commands of a macro
  HISTORY         : 7;     -- longest reread distance that a guard reads

  -- 0 proposed design, 1..5 seeded faults (see Makefile)
  VARIANT         : 0;

type
  field_t  : 0..FIELDS - 1;
  age_t    : 0..MAX_AGE;
  row_t    : array [field_t] of age_t;
  flags_t  : array [field_t] of boolean;
  slot_t   : 0..QUEUE_DEPTH - 1;
  count_t  : 0..QUEUE_DEPTH;
  since_t  : 0..SWEEP_GAP;
  recent_t : 0..HISTORY;
  phase_t  : 1..7;
  kind_t   : enum { LEARN, REFRESH };
  merge_t  : enum { NONE, REFRESHED, LEARNED };
  merges_t : array [field_t] of merge_t;

  learn_t : record
    tracked : boolean;
    kind    : kind_t;
    field   : field_t;
  end;

  -- One pipeline, the sweep's or the reread's. held is used by the reread
  -- only, and expiry by the clearing only.
  pipe_t : record
    active  : boolean;
    tracked : boolean;
    phase   : phase_t;     -- last edge passed is E<phase>
    hits    : flags_t;
    held    : flags_t;
    expect  : flags_t;
    expiry  : flags_t;
    pre     : merges_t;
    post    : merges_t;
    bypass  : merges_t;
    data    : row_t;
    result  : row_t;
  end;

  rmw_t : record
    valid   : boolean;
    tracked : boolean;
    kind    : kind_t;
    field   : field_t;
    ready   : boolean;
    data    : row_t;
  end;

var
  memory        : row_t;
  reference     : row_t;
  sweep         : pipe_t;
  reread        : pipe_t;
  since_clear   : since_t;     -- edges since the last clearing of the macro
  clear_tracked : boolean;     -- that clearing was of the tracked row
  since_reread  : recent_t;    -- edges since the last reread of the partition
  reread_tracked: boolean;     -- that reread was of the tracked row
  held_valid    : boolean;     -- owner slot of the tracked row
  waiting       : boolean;     -- top list entry of the tracked row
  held_mask     : flags_t;
  rmw           : rmw_t;
  queue         : array [slot_t] of learn_t;
  used          : count_t;
  credits       : count_t;
  owed          : count_t;
  pulse         : boolean;

-- ============================================================================
-- Age functions
-- ============================================================================

function learn_op(kind : kind_t; age : age_t) : age_t;
begin
  if kind = LEARN | age != 0 then
    return FULL_AGE;
  end;
  return age;
end;

function merge_op(merge : merge_t; age : age_t) : age_t;
begin
  if merge = LEARNED then
    return FULL_AGE;
  elsif merge = REFRESHED & age != 0 then
    return FULL_AGE;
  end;
  return age;
end;

function merge_add(merge : merge_t; kind : kind_t) : merge_t;
begin
  if merge = LEARNED | kind = LEARN then
    return LEARNED;
  end;
  return REFRESHED;
end;

function sweep_op(age : age_t; hit : boolean) : age_t;
begin
  if age = 0 then
    return 0;
  elsif hit then
    return FULL_AGE;
  end;
  return age - 1;
end;

-- Confirmation of one field, before the post-ops
function confirm_op(age : age_t; held : boolean; hit : boolean) : age_t;
begin
  if held & age = 0 & hit then
    return FULL_AGE;
  end;
  return age;
end;

function bit(value : 0..HIT_CODES - 1; position : field_t) : boolean;
var
  rest : 0..HIT_CODES - 1;
begin
  rest := value;
  for i := 1 to position do
    rest := rest / 2;
  end;
  return rest % 2 = 1;
end;

procedure clear_pipe(var pipe : pipe_t);
begin
  undefine pipe;
  pipe.active := false;
end;

procedure clear_merges(var merges : merges_t);
begin
  for f : field_t do
    merges[f] := NONE;
  end;
end;

function open_tracked(pipe : pipe_t) : boolean;
begin
  return pipe.active & pipe.tracked;
end;

function tracked_queued() : boolean;
begin
  return exists s : slot_t do s < used & queue[s].tracked end;
end;

function idle() : boolean;
begin
  return !sweep.active & !reread.active & !rmw.valid & !held_valid & !waiting &
         used = 0 & owed = 0 & !pulse;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "after init"
begin
  for f : field_t do
    memory[f] := 0;
    reference[f] := 0;
  end;
  clear_pipe(sweep);
  clear_pipe(reread);
  since_clear := SWEEP_GAP;
  clear_tracked := false;
  since_reread := HISTORY;
  reread_tracked := false;
  held_valid := false;
  undefine held_mask;
  waiting := false;
  undefine rmw;
  rmw.valid := false;
  undefine queue;
  used := 0;
  credits := QUEUE_DEPTH;
  owed := 0;
  pulse := false;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- command: 0 none, 1 clearing of the tracked row, 2 clearing of another row,
-- 3 reread of the tracked row, 4 reread of another row of the macro.
-- learn_in: 0 none, 1 another row, then learn and refresh of each field.
ruleset command : 0..4; hits : 0..HIT_CODES - 1; learn_in : 0..2 * FIELDS + 1 do
rule "edge"
  (hits = 0 | command = 1 | command = 3) &
  (learn_in = 0 | credits > 0) &

  -- Clearings keep the sweep order, and rule f of the reread issue
  (command != 1 & command != 2 |
     (since_clear >= SWEEP_GAP & since_reread != CLASH)) &
  (command != 1 |
     (!waiting & (!reread_tracked |
                  since_reread >= (VARIANT = 4 ? 4 : REREAD_TO_CLEAR)))) &

  -- Rereads of the partition, rule b, and the tracked row's own distance
  (command != 3 & command != 4 |
     (since_reread >= REREAD_GAP & since_clear != CLASH)) &
  (command != 3 |
     (waiting & (!clear_tracked | since_clear >= CLEAR_TO_REREAD)))
==>
var
  request      : learn_t;
  sweep_read   : boolean;
  sweep_write  : boolean;
  reread_read  : boolean;
  reread_write : boolean;
  pipe_access  : boolean;
  learn_write  : boolean;
  learn_read   : boolean;
  write_due    : boolean;
  head         : learn_t;
  a            : age_t;
  kept         : 0..QUEUE_DEPTH;
  fresh        : array [slot_t] of learn_t;
  stage        : phase_t;
  target       : pipe_t;
  found        : boolean;
begin

  -- Decode the learn command
  undefine request;
  if learn_in = 1 then
    request.tracked := false;
  elsif learn_in >= 2 then
    request.tracked := true;
    if learn_in <= FIELDS + 1 then
      request.kind := LEARN;
      request.field := learn_in - 2;
    else
      request.kind := REFRESH;
      request.field := learn_in - FIELDS - 2;
    end;
  end;

  -- Port arbitration
  sweep_read := sweep.active & sweep.phase = 1;
  sweep_write := sweep.active & sweep.phase = 6;
  reread_read := reread.active & reread.phase = 1;
  reread_write := reread.active & reread.phase = 6;
  assert !((sweep_read | sweep_write) & (reread_read | reread_write))
         "sweep and reread meet on the single port";
  pipe_access := sweep_read | sweep_write | reread_read | reread_write;
  write_due := rmw.valid & rmw.ready;
  learn_write := write_due & !pipe_access;
  learn_read := !pipe_access & !write_due & !rmw.valid & used > 0;
  if learn_read then
    head := queue[0];
    if head.tracked & (open_tracked(sweep) | open_tracked(reread)) then
      learn_read := false;
    end;
  end;

  -- Single-port macro access
  if sweep_read & sweep.tracked then
    sweep.data := memory;
  end;
  if reread_read & reread.tracked then
    reread.data := memory;
  end;
  if sweep_write & sweep.tracked then
    for f : field_t do
      memory[f] := merge_op(sweep.bypass[f], sweep.result[f]);
    end;
  end;
  if reread_write & reread.tracked then
    for f : field_t do
      memory[f] := merge_op(reread.bypass[f], reread.result[f]);
    end;
  end;
  if learn_write then
    if rmw.tracked then
      assert !(sweep.active & sweep.tracked & sweep.phase >= 2)
             "learn write inside the sweep window of its row";
      assert !(reread.active & reread.tracked & reread.phase >= 2)
             "learn write inside the reread window of its row";
      memory := rmw.data;
      memory[rmw.field] := learn_op(rmw.kind, rmw.data[rmw.field]);
    end;
    undefine rmw;
    rmw.valid := false;
  elsif rmw.valid then
    rmw.ready := true;
  end;
  if learn_read then
    if head.tracked then
      assert !open_tracked(sweep) & !open_tracked(reread) "learn read of an open row";
    end;
    rmw.valid := true;
    rmw.tracked := head.tracked;
    rmw.ready := false;
    if head.tracked then
      rmw.kind := head.kind;
      rmw.field := head.field;
      rmw.data := memory;
    end;
    for s : slot_t do
      if s < QUEUE_DEPTH - 1 then
        queue[s] := queue[s + 1];
      end;
    end;
    undefine queue[QUEUE_DEPTH - 1];
    used := used - 1;
    owed := owed + 1;
  end;

  -- Sweep pipeline, new age word at E6 and held mask at E7
  if sweep.active then
    stage := sweep.phase + 1;
    if stage = 6 & sweep.tracked then
      for f : field_t do
        a := merge_op(sweep.pre[f], sweep.data[f]);
        sweep.expiry[f] := a = 1 & !sweep.hits[f];
        assert sweep.expect[f] = sweep.expiry[f] "clearing expiry differs from stream order";
        sweep.result[f] := merge_op(sweep.post[f], sweep_op(a, sweep.hits[f]));
      end;
    end;
    if stage = 7 then
      if sweep.tracked & exists f : field_t do sweep.expiry[f] end then
        assert !held_valid "owner slot of the row written twice";
        held_valid := true;
        held_mask := sweep.expiry;
        waiting := true;
      end;
      clear_pipe(sweep);
    else
      sweep.phase := stage;
    end;
  end;

  -- Reread pipeline, confirmation at E6 and slot freed at E7
  if reread.active then
    stage := reread.phase + 1;
    if stage = 6 & reread.tracked then
      for f : field_t do
        a := merge_op(reread.pre[f], reread.data[f]);
        if VARIANT = 3 & reread.held[f] & !reread.hits[f] then
          a := 0;
        end;
        assert reread.expect[f] = (reread.held[f] & a = 0 & !reread.hits[f])
               "reread expiry differs from stream order";
        reread.result[f] := merge_op(reread.post[f], confirm_op(a, reread.held[f], reread.hits[f]));
      end;
    end;
    if stage = 7 then
      if reread.tracked then
        held_valid := false;
        undefine held_mask;
      end;
      clear_pipe(reread);
    else
      reread.phase := stage;
    end;
  end;

  -- Command registered at E1, with the reference in stream order
  undefine target;
  target.active := false;
  if command != 0 then
    target.active := true;
    target.tracked := command = 1 | command = 3;
    target.phase := 1;
    if target.tracked then
      clear_merges(target.pre);
      clear_merges(target.post);
      clear_merges(target.bypass);
      for f : field_t do
        target.hits[f] := bit(hits, f);
      end;
      if command = 1 then
        for f : field_t do
          target.expect[f] := reference[f] = 1 & !target.hits[f];
          reference[f] := sweep_op(reference[f], target.hits[f]);
        end;
      else
        assert held_valid "reread of a row that holds no mask";
        target.held := held_mask;
        waiting := false;
        for f : field_t do
          target.expect[f] := target.held[f] & reference[f] = 0 & !target.hits[f];
          reference[f] := confirm_op(reference[f], target.held[f], target.hits[f]);
        end;
      end;

      -- Pre-ops: an open learn of the row hands its result over, and the
      -- queued commands of the row leave the queue.
      if rmw.valid & rmw.tracked & (command = 1 | VARIANT != 5) then
        target.pre[rmw.field] := merge_add(target.pre[rmw.field], rmw.kind);
        undefine rmw;
        rmw.valid := false;
      end;
      if command = 1 | VARIANT != 1 then
        kept := 0;
        undefine fresh;
        for s : slot_t do
          if s < used then
            if queue[s].tracked then
              target.pre[queue[s].field] := merge_add(target.pre[queue[s].field], queue[s].kind);
              owed := owed + 1;
            else
              fresh[kept] := queue[s];
              kept := kept + 1;
            end;
          end;
        end;
        queue := fresh;
        used := kept;
      end;
    end;
    if command <= 2 then
      assert !sweep.active "clearing registered over an open sweep";
      sweep := target;
      clear_tracked := command = 1;
    else
      assert !reread.active "reread registered over an open reread";
      reread := target;
      reread_tracked := command = 3;
    end;
  end;
  assert !(open_tracked(sweep) & open_tracked(reread)) "two read-modify-writes open on one row";

  -- Distances, counted so that the guard at edge X+k reads k
  if command = 1 | command = 2 then
    since_clear := 1;
  elsif since_clear < SWEEP_GAP then
    since_clear := since_clear + 1;
  end;
  if command >= 3 then
    since_reread := 1;
  elsif since_reread < HISTORY then
    since_reread := since_reread + 1;
  end;

  -- Learn registered at the partition input
  if learn_in != 0 then
    if request.tracked then
      reference[request.field] := learn_op(request.kind, reference[request.field]);
    end;
    found := false;
    if request.tracked then
      -- Post-op of the open row, the E6 one through the bypass
      if open_tracked(sweep) then
        found := true;
        if sweep.phase = 6 then
          sweep.bypass[request.field] := merge_add(sweep.bypass[request.field], request.kind);
        else
          sweep.post[request.field] := merge_add(sweep.post[request.field], request.kind);
        end;
      elsif open_tracked(reread) then
        found := true;
        if reread.phase = 6 then
          if VARIANT != 2 then
            reread.bypass[request.field] := merge_add(reread.bypass[request.field], request.kind);
          end;
        else
          reread.post[request.field] := merge_add(reread.post[request.field], request.kind);
        end;
      end;
    end;
    if found then
      owed := owed + 1;
    else
      assert used < QUEUE_DEPTH "learn queue overflow";
      queue[used] := request;
      used := used + 1;
    end;
    credits := credits - 1;
  end;

  -- Credit return, one pulse per freed slot
  if pulse then
    credits := credits + 1;
  end;
  pulse := owed > 0;
  if pulse then
    owed := owed - 1;
  end;

end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "credits balance"
  credits + used + owed + (pulse ? 1 : 0) = QUEUE_DEPTH;

invariant "quiet row holds its stream-order value"
  (!open_tracked(sweep) & !open_tracked(reread) & !(rmw.valid & rmw.tracked) &
   !tracked_queued())
  -> memory = reference;

liveness "learns, clearings and rereads drain"
  idle();
