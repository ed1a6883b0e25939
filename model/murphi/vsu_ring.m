-- ============================================================================
-- vsu_ring.m
-- Ring link slots, beat pacing and output delay lines
-- ============================================================================

const
  TILES      : 4;
  LPT        : 2;
  BEATS      : 2;
  PACING     : 0;
  PRESENT    : 0;
  OP_GAP     : 0;
  CLOSURE    : 1;

  LANES      : TILES * LPT;
  HALF       : LANES / 2;
  HMAX       : (HALF + LPT - 1) / LPT;
  LMAX       : HMAX + CLOSURE;
  SMAX       : HMAX + CLOSURE;
  TAGS       : LMAX + 2;

-- CLOSURE register stages of the closure in each direction
-- PACING  0 spacing H + CLOSURE for H >= 2, from the largest hop count H
--         1 the same from the smallest hop count (d div LPT)
--         2 spacing H + CLOSURE - 1, one closure cycle left out
-- PRESENT 0 every word held to a constant latency in the delay line
--         1 every word presented on arrival
-- OP_GAP  0 the gap after a beat also holds off the next operation
--         1 the next operation starts without waiting for the gap
-- Lead lanes are not modelled: a lead launch loads a subset of a full beat's slots.

type
  tile_t  : 0..TILES-1;
  pos_t   : 0..LPT-1;
  lane_t  : 0..LANES-1;
  tag_t   : 0..TAGS-1;
  hop_t   : 0..HMAX;
  wait_t  : 0..LMAX;
  gap_t   : 0..SMAX-1;
  beat_t  : 0..BEATS;
  stage_t : 0..CLOSURE-1;

  word_t : record
    hops : hop_t;
    dest : lane_t;
    tag  : tag_t;
    wait : wait_t;
  end;

  held_t : record
    valid : boolean;
    dest  : lane_t;
    tag   : tag_t;
  end;

  link_t  : array[tile_t] of array[pos_t] of word_t;
  close_t : array[stage_t] of array[pos_t] of word_t;
  line_t  : array[lane_t] of array[wait_t] of held_t;

var
  east        : link_t;
  west        : link_t;
  close_east  : close_t;
  close_west  : close_t;
  line        : line_t;
  expect      : array[lane_t] of tag_t;
  next_tag    : tag_t;
  gap         : gap_t;
  beats_left  : beat_t;
  op_down     : boolean;
  op_shift    : lane_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

procedure ClearWord(var w : word_t);
begin
  w.hops := 0;
  undefine w.dest;
  undefine w.tag;
  undefine w.wait;
end;

procedure ClearHeld(var h : held_t);
begin
  h.valid := false;
  undefine h.dest;
  undefine h.tag;
end;

function Distance(shift : lane_t) : lane_t;
begin
  if shift <= LANES - shift then
    return shift;
  else
    return LANES - shift;
  end;
end;

function GoesEast(down : boolean; shift : lane_t) : boolean;
begin
  if !down then
    return shift <= LANES - shift;
  else
    return shift > LANES - shift;
  end;
end;

function Spacing(d : lane_t) : gap_t;
var h : 0..HALF;
begin
  if PACING = 1 then
    h := d / LPT;
  else
    h := (d + LPT - 1) / LPT;
  end;
  if h <= 1 then
    return 1;
  elsif PACING = 2 then
    return h + CLOSURE - 1;
  else
    return h + CLOSURE;
  end;
end;

-- ----------------------------------------------------------------------------
-- Delivery into the lane delay line
-- ----------------------------------------------------------------------------

-- The slot index is the number of cycles left before the word is presented,
-- so two words can only meet in a slot if they were launched in one cycle.
procedure Deliver(var next_line : line_t; lane : lane_t; w : word_t);
var slot : wait_t;
begin
  if PRESENT = 1 then
    slot := 0;
  else
    slot := w.wait;
  end;
  assert !next_line[lane][slot].valid "ownership: delay line slot loaded while full";
  next_line[lane][slot].valid := true;
  next_line[lane][slot].dest := w.dest;
  next_line[lane][slot].tag := w.tag;
end;

procedure Arrive(var next_link : link_t; var next_line : line_t;
                 tile : tile_t; pos : pos_t; w : word_t);
var moved : word_t;
begin
  if w.hops = 1 then
    Deliver(next_line, tile * LPT + pos, w);
  else
    moved := w;
    moved.hops := w.hops - 1;
    assert next_link[tile][pos].hops = 0 "ownership: link slot loaded while full";
    next_link[tile][pos] := moved;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure Clock(launch : boolean);
var
  next_east  : link_t;
  next_west  : link_t;
  next_ce    : close_t;
  next_cw    : close_t;
  next_line  : line_t;
  w          : word_t;
  d          : lane_t;
  rotate     : pos_t;
  east_route : boolean;
  source     : lane_t;
  dest       : lane_t;
  tile       : tile_t;
  index      : 0..2*LPT;
  pos        : pos_t;
  wrapped    : boolean;
  hops       : hop_t;
  closure    : 0..1;
begin
  -- present and check
  for lane : lane_t do
    if line[lane][0].valid then
      assert line[lane][0].dest = lane "data: word presented at the wrong lane";
      assert line[lane][0].tag = expect[lane] "order: word presented out of launch order";
      expect[lane] := (expect[lane] + 1) % TAGS;
    end;
  end;

  -- delay line shift
  for lane : lane_t do
    for slot : wait_t do
      if slot < LMAX then
        next_line[lane][slot] := line[lane][slot + 1];
      else
        ClearHeld(next_line[lane][slot]);
      end;
    end;
  end;

  -- link slots advance
  for t : tile_t do
    for p : pos_t do
      ClearWord(next_east[t][p]);
      ClearWord(next_west[t][p]);
    end;
  end;
  for c : stage_t do
    for p : pos_t do
      ClearWord(next_ce[c][p]);
      ClearWord(next_cw[c][p]);
    end;
  end;

  for t : tile_t do
    for p : pos_t do
      if east[t][p].hops > 0 then
        if t = TILES - 1 then
          next_ce[0][p] := east[t][p];
        else
          Arrive(next_east, next_line, t + 1, p, east[t][p]);
        end;
      end;
      if west[t][p].hops > 0 then
        if t = 0 then
          next_cw[0][p] := west[t][p];
        else
          Arrive(next_west, next_line, t - 1, p, west[t][p]);
        end;
      end;
    end;
  end;
  for c : stage_t do
    for p : pos_t do
      if c < CLOSURE - 1 then
        if close_east[c][p].hops > 0 then
          next_ce[c + 1][p] := close_east[c][p];
        end;
        if close_west[c][p].hops > 0 then
          next_cw[c + 1][p] := close_west[c][p];
        end;
      else
        if close_east[c][p].hops > 0 then
          Arrive(next_east, next_line, 0, p, close_east[c][p]);
        end;
        if close_west[c][p].hops > 0 then
          Arrive(next_west, next_line, TILES - 1, p, close_west[c][p]);
        end;
      end;
    end;
  end;

  -- launch one beat
  if launch then
    d := Distance(op_shift);
    rotate := d % LPT;
    east_route := GoesEast(op_down, op_shift);

    for s : lane_t do
      source := s;
      if op_down then
        dest := (source + LANES - op_shift) % LANES;
      else
        dest := (source + op_shift) % LANES;
      end;

      tile := source / LPT;
      if east_route then
        index := source % LPT + rotate;
        wrapped := index >= LPT;
        pos := index % LPT;
        hops := d / LPT + (wrapped ? 1 : 0);
        closure := (tile + hops >= TILES) ? 1 : 0;
      else
        index := source % LPT + LPT - rotate;
        wrapped := index < LPT;
        pos := index % LPT;
        hops := d / LPT + (wrapped ? 1 : 0);
        closure := (tile < hops) ? 1 : 0;
      end;

      w.hops := hops;
      w.dest := dest;
      w.tag := next_tag;
      w.wait := LMAX - hops - CLOSURE * closure;

      if hops = 0 then
        Deliver(next_line, tile * LPT + pos, w);
      elsif east_route then
        assert next_east[tile][pos].hops = 0 "ownership: link slot loaded while full";
        next_east[tile][pos] := w;
      else
        assert next_west[tile][pos].hops = 0 "ownership: link slot loaded while full";
        next_west[tile][pos] := w;
      end;
    end;

    next_tag := (next_tag + 1) % TAGS;
    gap := Spacing(d) - 1;
    beats_left := beats_left - 1;
    if beats_left = 0 then
      undefine op_down;
      undefine op_shift;
    end;
  elsif gap > 0 then
    gap := gap - 1;
  end;

  east := next_east;
  west := next_west;
  close_east := next_ce;
  close_west := next_cw;
  line := next_line;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for t : tile_t do
    for p : pos_t do
      ClearWord(east[t][p]);
      ClearWord(west[t][p]);
    end;
  end;
  for c : stage_t do
    for p : pos_t do
      ClearWord(close_east[c][p]);
      ClearWord(close_west[c][p]);
    end;
  end;
  for lane : lane_t do
    for slot : wait_t do
      ClearHeld(line[lane][slot]);
    end;
    expect[lane] := 0;
  end;
  next_tag := 0;
  gap := 0;
  beats_left := 0;
  undefine op_down;
  undefine op_shift;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

-- Operand words may be late, so a ready beat can always wait a cycle.
rule "idle"
  true
==>
begin
  Clock(false);
end;

rule "launch next beat"
  beats_left > 0 & gap = 0
==>
begin
  Clock(true);
end;

ruleset down : boolean; shift : lane_t do
  rule "start operation"
    beats_left = 0 & (gap = 0 | OP_GAP = 1)
  ==>
  begin
    op_down := down;
    op_shift := shift;
    beats_left := BEATS;
    gap := 0;
    Clock(true);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function Drained() : boolean;
begin
  for t : tile_t do
    for p : pos_t do
      if east[t][p].hops > 0 | west[t][p].hops > 0 then
        return false;
      end;
    end;
  end;
  for c : stage_t do
    for p : pos_t do
      if close_east[c][p].hops > 0 | close_west[c][p].hops > 0 then
        return false;
      end;
    end;
  end;
  for lane : lane_t do
    for slot : wait_t do
      if line[lane][slot].valid then
        return false;
      end;
    end;
  end;
  return beats_left = 0;
end;

-- Every lane has been handed one word for each launched beat once drained.
invariant "every launched word presented when drained"
  Drained() -> forall lane : lane_t do expect[lane] = next_tag end;

liveness "ring drains"
  Drained();
