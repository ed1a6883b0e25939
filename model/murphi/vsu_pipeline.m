-- ============================================================================
-- vsu_pipeline.m
-- Pass sequencer, spine, tile queue and hazard tracker
-- ============================================================================

const
  DEPTH      : 3;
  QUEUE      : 2;
  SPINE      : 2;
  MMAX       : 2;
  PMIN       : 1;
  CREDIT_MAX : 6;
  COMPLETION : 1;
  BYPASS     : 1;
  OP_LIMIT   : 2;

  TAGS       : QUEUE + DEPTH + 2;
  REF        : DEPTH + MMAX + 1;

-- COMPLETION 0 a completion marks the oldest open entry of the table
--            1 completions are counted and matched to entries in pass order
-- BYPASS     0 a completion is registered before it can release a credit
--            1 a completion at the head releases its credit in the same cycle
-- OP_LIMIT   legal operations the sequencer lets into the tiles (QUEUE)

type
  tag_t    : 0..TAGS-1;
  pass_t   : 0..MMAX-1;
  count_t  : 0..MMAX;
  depth_t  : 0..DEPTH;
  slot_t   : 0..DEPTH-1;
  queue_t  : 0..QUEUE;
  flight_t : 0..OP_LIMIT;
  qslot_t  : 0..QUEUE-1;
  stage_t  : 1..SPINE;
  ref_t    : 0..REF;
  rslot_t  : 0..REF-1;
  age_t    : 0..CREDIT_MAX+1;
  timer_t  : 0..PMIN-1;
  done_t   : 0..QUEUE*MMAX;

  op_t : record
    valid  : boolean;
    legal  : boolean;
    passes : count_t;
    tag    : tag_t;
  end;

  pass_rec_t : record
    tag   : tag_t;
    index : pass_t;
    last    : boolean;
    illegal : boolean;
    done  : boolean;
  end;

  credit_t : record
    valid : boolean;
    tag   : tag_t;
    index : pass_t;
    last    : boolean;
    illegal : boolean;
  end;

  expect_t : record
    tag       : tag_t;
    index     : pass_t;
    last      : boolean;
    illegal   : boolean;
    completed : boolean;
    age       : age_t;
  end;

  desc_t : record
    valid  : boolean;
    passes : count_t;
  end;

var
  -- operation port
  offer          : op_t;
  issue_ready    : boolean;
  issue_en       : boolean;
  next_tag       : tag_t;

  -- pass sequencer
  hold           : op_t;
  hold_sent      : boolean;
  hold_next      : count_t;
  ops_in_flight  : flight_t;

  -- spine
  ctl_pipe       : array[stage_t] of desc_t;
  done_pipe      : array[stage_t] of boolean;

  -- tile
  tile_queue     : array[qslot_t] of count_t;
  tile_count     : queue_t;
  tile_pass      : count_t;
  tile_timer     : timer_t;
  done_pass      : boolean;

  -- hazard tracker
  table          : array[slot_t] of pass_rec_t;
  table_count    : depth_t;
  done_count     : done_t;
  credit         : credit_t;
  op_retire      : boolean;

  -- reference of expected credits
  expect         : array[rslot_t] of expect_t;
  expect_count   : ref_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

procedure ClearOp(var op : op_t);
begin
  op.valid := false;
  undefine op.legal;
  undefine op.passes;
  undefine op.tag;
end;

procedure ClearCredit(var c : credit_t);
begin
  c.valid := false;
  undefine c.tag;
  undefine c.index;
  undefine c.last;
  undefine c.illegal;
end;

procedure ClearDesc(var d : desc_t);
begin
  d.valid := false;
  undefine d.passes;
end;

procedure PopTable();
begin
  for i : slot_t do
    if i < table_count - 1 then
      table[i] := table[i + 1];
    end;
  end;
  undefine table[table_count - 1];
  table_count := table_count - 1;
end;

procedure PopExpect();
begin
  for i : rslot_t do
    if i < expect_count - 1 then
      expect[i] := expect[i + 1];
    end;
  end;
  undefine expect[expect_count - 1];
  expect_count := expect_count - 1;
end;

procedure PushExpect(tag : tag_t; index : pass_t; last : boolean; illegal : boolean);
begin
  assert expect_count < REF "reference overflow";
  expect[expect_count].tag := tag;
  expect[expect_count].index := index;
  expect[expect_count].last := last;
  expect[expect_count].illegal := illegal;
  expect[expect_count].completed := false;
  undefine expect[expect_count].age;
  expect_count := expect_count + 1;
end;

-- The tiles run passes in the order they were accepted, so the oldest legal pass that has not
-- completed is the one that just finished.
procedure MarkCompleted();
var found : boolean;
begin
  found := false;
  for i : rslot_t do
    if !found & i < expect_count then
      if !expect[i].illegal & !expect[i].completed then
        expect[i].completed := true;
        expect[i].age := 0;
        found := true;
      end;
    end;
  end;
  assert found "order: a tile completed a pass that was never accepted";
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure Clock(new_offer : 0..MMAX+1; finish : boolean; toggle_en : boolean);
var
  accept       : boolean;
  transfer     : boolean;
  dispatch     : boolean;
  released     : boolean;
  done_in      : boolean;
  done_old     : boolean;
  marked       : boolean;
  head_ready   : boolean;
  retire_next  : boolean;
  head_done    : boolean;
  count_before : done_t;
  credit_next  : credit_t;
  arriving     : desc_t;
begin

  -- credit port check
  if credit.valid then
    assert expect_count > 0 "credit: credit with no pass outstanding";
    assert credit.tag = expect[0].tag & credit.index = expect[0].index
      "order: credit out of pass order";
    assert credit.last = expect[0].last "data: credit_last wrong";
    assert credit.illegal = expect[0].illegal "data: credit_error wrong";
    if !credit.illegal then
      assert expect[0].completed "credit: credit before its pass completed";
      assert expect[0].age >= 1 "credit: credit in the cycle of its last word";
    end;
    PopExpect();
  end;

  -- tile pass completion
  done_old := done_pass;
  done_pass := false;
  if finish then
    MarkCompleted();
    done_pass := true;
    tile_timer := 0;
    tile_pass := tile_pass + 1;
    if tile_pass = tile_queue[0] then
      for i : qslot_t do
        if i < tile_count - 1 then
          tile_queue[i] := tile_queue[i + 1];
        end;
      end;
      undefine tile_queue[tile_count - 1];
      tile_count := tile_count - 1;
      tile_pass := 0;
    end;
  elsif tile_count > 0 & tile_timer < PMIN - 1 then
    tile_timer := tile_timer + 1;
  end;

  -- descriptor arrives at the tile queue
  arriving := ctl_pipe[SPINE];
  if arriving.valid then
    assert tile_count < QUEUE "overflow: tile descriptor queue";
    if tile_count = 0 then
      tile_timer := 0;
      tile_pass := 0;
    end;
    tile_queue[tile_count] := arriving.passes;
    tile_count := tile_count + 1;
  end;

  -- spine stages
  done_in := done_pipe[SPINE];
  for s : stage_t do
    if s > 1 then
      ctl_pipe[SPINE + 2 - s] := ctl_pipe[SPINE + 1 - s];
      done_pipe[SPINE + 2 - s] := done_pipe[SPINE + 1 - s];
    end;
  end;
  ClearDesc(ctl_pipe[1]);
  done_pipe[1] := false;

  -- hazard completion input
  head_done := table_count > 0;
  if head_done then
    head_done := table[0].illegal;
    if !head_done & COMPLETION = 0 then
      head_done := table[0].done;
    end;
  end;
  count_before := done_count;
  if done_in then
    if COMPLETION = 1 then
      assert done_count < QUEUE * MMAX "overflow: completion count";
      done_count := done_count + 1;
    else
      marked := false;
      for i : slot_t do
        if !marked & i < table_count then
          if !table[i].illegal & !table[i].done then
            table[i].done := true;
            marked := true;
          end;
        end;
      end;
      assert marked "order: completion arrived with no open pass in the table";
    end;
  end;

  -- hazard credit release, head of table only
  ClearCredit(credit_next);
  retire_next := false;
  released := false;
  if table_count > 0 then
    if table[0].illegal then
      head_ready := true;
    elsif COMPLETION = 1 then
      head_ready := (BYPASS = 1 ? done_count : count_before) > 0;
    else
      head_ready := (BYPASS = 1 ? table[0].done : head_done);
    end;
    if head_ready then
      credit_next.valid := true;
      credit_next.tag := table[0].tag;
      credit_next.index := table[0].index;
      credit_next.last := table[0].last;
      credit_next.illegal := table[0].illegal;
      retire_next := table[0].last & !table[0].illegal;
      if !table[0].illegal & COMPLETION = 1 then
        done_count := done_count - 1;
      end;
      released := true;
    end;
  end;

  -- sequencer: retire, dispatch and pass transfer
  if op_retire then
    ops_in_flight := ops_in_flight - 1;
  end;
  dispatch := false;
  transfer := false;
  if hold.valid then
    if hold.legal & !hold_sent & ops_in_flight < OP_LIMIT then
      dispatch := true;
      ctl_pipe[1].valid := true;
      ctl_pipe[1].passes := hold.passes;
      ops_in_flight := ops_in_flight + 1;
      hold_sent := true;
    end;
    -- pass_ready comes from the registered table count
    if hold_next < hold.passes & table_count < DEPTH then
      transfer := true;
    end;
  end;

  if released then
    PopTable();
  end;
  if transfer then
    table[table_count].tag := hold.tag;
    table[table_count].index := hold_next;
    table[table_count].last := hold_next = hold.passes - 1;
    table[table_count].illegal := !hold.legal;
    table[table_count].done := !hold.legal;
    if COMPLETION = 1 then
      undefine table[table_count].done;
    end;
    table_count := table_count + 1;
    hold_next := hold_next + 1;
  end;
  if hold.valid & hold_next = hold.passes & (hold_sent | !hold.legal) then
    ClearOp(hold);
    hold_next := 0;
    undefine hold_sent;
  end;

  -- operation handshake
  accept := offer.valid & issue_ready;
  if accept then
    assert !hold.valid "sequencer: operation accepted while holding one";
    hold := offer;
    hold_next := 0;
    hold_sent := false;
    if offer.legal then
      for p : pass_t do
        if p < offer.passes then
          PushExpect(offer.tag, p, p = offer.passes - 1, false);
        end;
      end;
    else
      PushExpect(offer.tag, 0, true, true);
    end;
    next_tag := (next_tag + 1) % TAGS;
  end;

  -- operation source: a valid offer is held until it is taken
  if accept | !offer.valid then
    if new_offer = 0 then
      ClearOp(offer);
    else
      offer.valid := true;
      offer.tag := next_tag;
      offer.legal := new_offer <= MMAX;
      offer.passes := (new_offer <= MMAX ? new_offer : 1);
    end;
  end;
  if toggle_en then
    issue_en := !issue_en;
  end;
  issue_ready := issue_en & !hold.valid;

  -- registered outputs
  credit := credit_next;
  op_retire := retire_next;
  done_pipe[1] := done_old;

  -- ages of completed passes
  for i : rslot_t do
    if i < expect_count then
      if expect[i].completed then
        if expect[i].age <= CREDIT_MAX then
          expect[i].age := expect[i].age + 1;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  ClearOp(offer);
  issue_ready := true;
  issue_en := true;
  next_tag := 0;

  ClearOp(hold);
  undefine hold_sent;
  hold_next := 0;
  ops_in_flight := 0;

  for s : stage_t do
    ClearDesc(ctl_pipe[s]);
    done_pipe[s] := false;
  end;

  for i : qslot_t do
    undefine tile_queue[i];
  end;
  tile_count := 0;
  tile_pass := 0;
  tile_timer := 0;
  done_pass := false;

  for i : slot_t do
    undefine table[i];
  end;
  table_count := 0;
  done_count := 0;
  ClearCredit(credit);
  op_retire := false;

  for i : rslot_t do
    undefine expect[i];
  end;
  expect_count := 0;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

-- new_offer 0 leaves issue_valid low, 1 to MMAX offers a legal operation of
-- that many passes, and MMAX + 1 offers an illegal one.
ruleset new_offer : 0..MMAX+1; finish : boolean; toggle_en : boolean do
  rule "cycle"
    !finish | (tile_count > 0 & tile_timer = PMIN - 1)
  ==>
  begin
    Clock(new_offer, finish, toggle_en);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function Idle() : boolean;
begin
  if offer.valid | hold.valid | credit.valid | done_pass | op_retire then
    return false;
  end;
  for s : stage_t do
    if ctl_pipe[s].valid | done_pipe[s] then
      return false;
    end;
  end;
  return tile_count = 0 & table_count = 0 & done_count = 0 & ops_in_flight = 0;
end;

invariant "credit: every pass credited exactly once"
  Idle() -> expect_count = 0;

invariant "credit: no completed pass waits past the bound"
  forall i : rslot_t do
    i < expect_count -> (expect[i].completed -> expect[i].age <= CREDIT_MAX)
  end;

invariant "credit: passes in flight within the table"
  table_count <= DEPTH;

liveness "pipeline drains"
  Idle();
