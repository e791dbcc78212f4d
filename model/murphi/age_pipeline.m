-- ============================================================================
-- age_pipeline.m    Owner age pipeline, one single-port macro
-- ============================================================================

-- One rule is one edge of clk, and En is counted from the sweep command
-- registered at E1. The tracked row holds FIELDS age fields. Learns and
-- sweeps of the other rows of the macro are kept for port use and queue
-- order only, and are taken to hit different rows.

const
  FIELDS      : 2;
  HIT_CODES   : 4;     -- 2 ** FIELDS
  MAX_AGE     : 3;
  FULL_AGE    : 3;
  QUEUE_DEPTH : 4;
  SWEEP_GAP   : 16;

  -- 0 proposed design, 1..4 seeded faults (see Makefile)
  VARIANT     : 0;

type
  field_t  : 0..FIELDS - 1;
  age_t    : 0..MAX_AGE;
  row_t    : array [field_t] of age_t;
  flags_t  : array [field_t] of boolean;
  slot_t   : 0..QUEUE_DEPTH - 1;
  count_t  : 0..QUEUE_DEPTH;
  since_t  : 0..SWEEP_GAP;
  phase_t  : 1..7;
  kind_t   : enum { LEARN, REFRESH };

  -- Learn and refresh commute, so the ops merged into one field reduce to
  -- none, refresh, or learn
  merge_t  : enum { NONE, REFRESHED, LEARNED };
  merges_t : array [field_t] of merge_t;

  learn_t : record
    tracked : boolean;
    kind    : kind_t;
    field   : field_t;
  end;

  sweep_t : record
    active  : boolean;
    tracked : boolean;
    phase   : phase_t;     -- last edge passed is E<phase>
    hits    : flags_t;
    expect  : flags_t;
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
    ready   : boolean;     -- read data registered, write may go
    data    : row_t;
  end;

var
  memory    : row_t;       -- tracked row in the macro
  reference : row_t;       -- tracked row in stream order
  sweep     : sweep_t;
  since     : since_t;
  rmw       : rmw_t;
  queue     : array [slot_t] of learn_t;
  used      : count_t;
  credits   : count_t;     -- held by the top
  owed      : count_t;     -- freed slots not yet returned
  pulse     : boolean;     -- learn_credit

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

procedure clear_merges(var merges : merges_t);
begin
  for f : field_t do
    merges[f] := NONE;
  end;
end;

function tracked_queued() : boolean;
begin
  return exists s : slot_t do s < used & queue[s].tracked end;
end;

function idle() : boolean;
begin
  return !sweep.active & !rmw.valid & used = 0 & owed = 0 & !pulse;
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
  undefine sweep;
  sweep.active := false;
  since := SWEEP_GAP;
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

-- sweep_in: 0 none, 1 tracked row, 2 another row of the macro.
-- learn_in: 0 none, 1 another row, then learn and refresh of each field.
ruleset sweep_in : 0..2; hits : 0..HIT_CODES - 1; learn_in : 0..2 * FIELDS + 1 do
rule "edge"
  (sweep_in = 0 | (since >= SWEEP_GAP & !sweep.active)) &
  (hits = 0 | sweep_in = 1) &
  (learn_in = 0 | credits > 0)
==>
var
  request    : learn_t;
  sweep_read : boolean;
  sweep_write: boolean;
  learn_write: boolean;
  learn_read : boolean;
  write_due  : boolean;
  head       : learn_t;
  a          : age_t;
  kept       : 0..QUEUE_DEPTH;
  fresh      : array [slot_t] of learn_t;
  stage      : phase_t;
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
  write_due := rmw.valid & rmw.ready;
  learn_write := write_due & !sweep_read & !sweep_write;
  if VARIANT = 3 & write_due & (sweep_read | sweep_write) then
    error "learn write meets a sweep access on the single port";
  end;
  learn_read := !sweep_read & !sweep_write & !write_due & !rmw.valid & used > 0;
  if learn_read then
    head := queue[0];
    if head.tracked & sweep.active & sweep.tracked then
      learn_read := false;
    end;
  end;

  -- Single-port macro access
  if sweep_read & sweep.tracked then
    assert !(rmw.valid & rmw.tracked) "sweep read of a row with a learn open";
    sweep.data := memory;
  end;
  if sweep_write & sweep.tracked then
    for f : field_t do
      memory[f] := merge_op(sweep.bypass[f], sweep.result[f]);
    end;
  end;
  if learn_write then
    if rmw.tracked then
      assert !(sweep.active & sweep.tracked & sweep.phase >= 2)
             "learn write inside the sweep window of its row";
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
      assert !(sweep.active & sweep.tracked) "learn read of an open row";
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

  -- Sweep pipeline
  if sweep.active then
    stage := sweep.phase + 1;

    -- New age word at E6
    if stage = 6 & sweep.tracked then
      for f : field_t do
        a := merge_op(sweep.pre[f], sweep.data[f]);
        assert sweep.expect[f] = (a = 1 & !sweep.hits[f]) "expiry differs from stream order";
        sweep.result[f] := merge_op(sweep.post[f], sweep_op(a, sweep.hits[f]));
      end;
    end;

    if stage = 7 then
      undefine sweep;
      sweep.active := false;
    else
      sweep.phase := stage;
    end;
  end;

  -- Sweep command registered at E1
  if sweep_in != 0 then
    sweep.active := true;
    sweep.tracked := sweep_in = 1;
    sweep.phase := 1;
    since := 0;
    if sweep.tracked then
      clear_merges(sweep.pre);
      clear_merges(sweep.post);
      clear_merges(sweep.bypass);
      for f : field_t do
        sweep.hits[f] := bit(hits, f);
        sweep.expect[f] := reference[f] = 1 & !sweep.hits[f];
        reference[f] := sweep_op(reference[f], sweep.hits[f]);
      end;
    end;

    -- Pre-ops: an open learn of the row not written by E1 hands its result
    -- to the sweep, and so does a learn that starts its read at E1.
    if sweep.tracked then
      if rmw.valid & rmw.tracked & VARIANT != 1 then
        sweep.pre[rmw.field] := merge_add(sweep.pre[rmw.field], rmw.kind);
        undefine rmw;
        rmw.valid := false;
      end;
      kept := 0;
      undefine fresh;
      for s : slot_t do
        if s < used then
          if queue[s].tracked then
            sweep.pre[queue[s].field] := merge_add(sweep.pre[queue[s].field], queue[s].kind);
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
  elsif since < SWEEP_GAP then
    since := since + 1;
  end;

  -- Learn registered at the partition input
  if learn_in != 0 then
    if request.tracked then
      reference[request.field] := learn_op(request.kind, reference[request.field]);
    end;
    if request.tracked & sweep.active & sweep.tracked then
      -- Post-op: merged into the write-back, the E6 one through the bypass
      if VARIANT = 4 & sweep.phase = 1 then
        sweep.pre[request.field] := merge_add(sweep.pre[request.field], request.kind);
      elsif sweep.phase = 6 then
        if VARIANT != 2 then
          sweep.bypass[request.field] := merge_add(sweep.bypass[request.field], request.kind);
        end;
      else
        sweep.post[request.field] := merge_add(sweep.post[request.field], request.kind);
      end;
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
  (!(sweep.active & sweep.tracked) & !(rmw.valid & rmw.tracked) & !tracked_queued())
  -> memory = reference;

liveness "learns and sweeps drain"
  idle();
