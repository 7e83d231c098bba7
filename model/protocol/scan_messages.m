-- ============================================================================
-- scan_messages.m
-- Message-level model of the scan schedule protocol
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Run settings
-- ----------------------------------------------------------------------------

-- run.sh rewrites these five lines for each configuration
const RANKS       : 4;
const SCHEDULE    : 1;      -- 0 sequential, 1 doubling W form, 2 doubling shifted form
const EXCLUSIVE   : false;
const SUBTRACT    : false;  -- exclusive value by C - X (INT32 sum)
const COLLECTIVES : 2;

const SEQUENTIAL  : 0;
const DOUBLING_W  : 1;
const SHIFTED     : 2;
const STEPS       : 3;      -- steps 0..2 cover four ranks in every form
const QUEUE_DEPTH : 4;

-- Internal work kinds, numbered as on the internal source
const WORK_REPLAY        : 1;
const WORK_RESEND        : 2;
const WORK_HOST_REPLAY   : 3;
const WORK_RESEND_FINAL  : 4;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  rank_t       : 0..RANKS-1;
  bound_t      : 0..RANKS;
  step_t       : 0..STEPS-1;
  count_t      : 0..STEPS+1;
  parity_t     : 0..1;
  collective_t : 0..COLLECTIVES-1;
  sequence_t   : 0..COLLECTIVES;

  -- A partial result is the half-open rank range [low, high) that it covers
  value_t : record
    low  : bound_t;
    high : bound_t;
  end;

  segment_t : record
    own     : boolean;
    early   : boolean;
    step    : count_t;
    park    : array [step_t] of boolean;
    sending : boolean;
    done    : boolean;
  end;

  entries_t : record
    accumulator : value_t;
    own         : value_t;
    park        : array [step_t] of value_t;
  end;

  work_t : record
    kind   : 1..4;
    parity : parity_t;
    step   : count_t;
  end;

  engine_t : record
    sequence    : sequence_t;
    segment     : array [parity_t] of segment_t;
    entries     : array [parity_t] of entries_t;
    queue       : array [0..QUEUE_DEPTH-1] of work_t;
    queued      : 0..QUEUE_DEPTH;
    host_sent   : sequence_t;
    host_result : sequence_t;
  end;

  -- One network frame per sender, collective and step at most
  frame_t : record
    present     : boolean;
    destination : rank_t;
    data        : value_t;
  end;

var
  engine  : array [rank_t] of engine_t;
  network : array [rank_t] of array [collective_t] of array [step_t] of frame_t;

-- ----------------------------------------------------------------------------
-- Schedule
-- ----------------------------------------------------------------------------

function distance(k : step_t) : bound_t;
begin
  if SCHEDULE = SEQUENTIAL then
    return 1;
  elsif SCHEDULE = DOUBLING_W then
    if k = 0 then return 1; elsif k = 1 then return 2; else return 4; end;
  else
    if k <= 1 then return 1; elsif k = 2 then return 2; else return 4; end;
  end;
end;

function receives(r : rank_t; k : count_t) : boolean;
begin
  if k >= STEPS then return false; end;
  if SCHEDULE = SEQUENTIAL then
    return k = 0 & r >= 1;
  elsif SCHEDULE = DOUBLING_W then
    return r >= distance(k);
  else
    if k = 0 then return r >= 1; end;
    return r >= distance(k) + 1;
  end;
end;

function sends(r : rank_t; k : count_t) : boolean;
begin
  if k >= STEPS then return false; end;
  if SCHEDULE = SEQUENTIAL then
    return k = 0 & r + 1 < RANKS;
  elsif SCHEDULE = DOUBLING_W then
    return r + distance(k) < RANKS;
  else
    if k = 0 then return r + 1 < RANKS; end;
    return r >= 1 & r + distance(k) < RANKS;
  end;
end;

-- Number of receive steps; receives form a prefix of the steps
function receive_count(r : rank_t) : count_t;
var n : count_t;
begin
  n := 0;
  while n < STEPS & receives(r, n) do
    n := n + 1;
  end;
  return n;
end;

function expected(r : rank_t) : value_t;
var v : value_t;
begin
  v.low := 0;
  if EXCLUSIVE then v.high := r; else v.high := r + 1; end;
  return v;
end;

-- ----------------------------------------------------------------------------
-- Data checks
-- ----------------------------------------------------------------------------

-- Lower ranks always come first, so a combine never relies on commutativity
function combine(a : value_t; b : value_t) : value_t;
var c : value_t;
begin
  assert a.low < a.high & b.low < b.high "combine of an empty operand";
  assert a.high = b.low "combine operands are not adjacent rank ranges";
  c.low := a.low;
  c.high := b.high;
  return c;
end;

function subtract(c : value_t; x : value_t; r : rank_t) : value_t;
var v : value_t;
begin
  assert x.low = r & x.high = r + 1 "subtracted operand is not the own contribution";
  assert c.high = r + 1 & c.low < c.high "subtract from a value that does not end at the own rank";
  v.low := c.low;
  v.high := r;
  return v;
end;

function single(r : rank_t) : value_t;
var v : value_t;
begin
  v.low := r;
  v.high := r + 1;
  return v;
end;

function zero() : value_t;
var v : value_t;
begin
  v.low := 0;
  v.high := 0;
  return v;
end;

-- ----------------------------------------------------------------------------
-- Outputs
-- ----------------------------------------------------------------------------

procedure transmit(r : rank_t; c : collective_t; k : step_t; v : value_t);
var q : rank_t;
begin
  assert sends(r, k) "send on a step the schedule does not have";
  assert !network[r][c][k].present "second frame for one step (duplicate send)";
  assert v.low < v.high "empty value sent";
  q := r + distance(k);
  network[r][c][k].present := true;
  network[r][c][k].destination := q;
  network[r][c][k].data := v;
end;

procedure host_output(r : rank_t; c : collective_t; v : value_t);
begin
  assert engine[r].host_result = c "host result out of collective order or repeated";
  assert v = expected(r) "host result is not the exact prefix";
  engine[r].host_result := c + 1;
end;

procedure push(r : rank_t; kind : 1..4; p : parity_t; k : count_t);
var n : 0..QUEUE_DEPTH;
begin
  n := engine[r].queued;
  assert n < QUEUE_DEPTH "internal work queue overflow";
  engine[r].queue[n].kind := kind;
  engine[r].queue[n].parity := p;
  engine[r].queue[n].step := k;
  engine[r].queued := n + 1;
end;

procedure pop(r : rank_t);
begin
  for i : 0..QUEUE_DEPTH-2 do
    engine[r].queue[i] := engine[r].queue[i+1];
  end;
  undefine engine[r].queue[QUEUE_DEPTH-1];
  engine[r].queued := engine[r].queued - 1;
end;

-- ----------------------------------------------------------------------------
-- Segment progress
-- ----------------------------------------------------------------------------

-- Completion clears the old parity and services the new current one
procedure complete(r : rank_t);
var p : parity_t;
var n : parity_t;
begin
  p := engine[r].sequence % 2;
  engine[r].sequence := engine[r].sequence + 1;
  engine[r].segment[p].own := false;
  engine[r].segment[p].early := false;
  engine[r].segment[p].step := 0;
  engine[r].segment[p].sending := false;
  engine[r].segment[p].done := false;
  for k : step_t do
    engine[r].segment[p].park[k] := false;
  end;
  undefine engine[r].entries[p];

  if engine[r].sequence < COLLECTIVES then
    n := engine[r].sequence % 2;
    if engine[r].segment[n].early then
      push(r, WORK_HOST_REPLAY, n, 0);
    end;
  end;
end;

-- After the final value: resend from step j on, or finish
procedure continue_sends(r : rank_t; p : parity_t; j : count_t);
begin
  if sends(r, j) then
    engine[r].segment[p].sending := true;
    engine[r].segment[p].step := j;
    push(r, WORK_RESEND, p, j);
  else
    engine[r].segment[p].sending := false;
    engine[r].segment[p].step := j;
    engine[r].segment[p].done := true;
    complete(r);
  end;
end;

-- Host store outputs, shared by the host store and the host replay
procedure host_store_outputs(r : rank_t; p : parity_t);
var c : collective_t;
var x : value_t;
begin
  c := engine[r].sequence;
  x := engine[r].entries[p].own;
  if sends(r, 0) & (SCHEDULE != SEQUENTIAL | r = 0) then
    transmit(r, c, 0, x);
  end;
  if r = 0 then
    if EXCLUSIVE then
      host_output(r, c, zero());
    else
      host_output(r, c, x);
    end;
    if SCHEDULE = SEQUENTIAL then
      continue_sends(r, p, STEPS);
    else
      continue_sends(r, p, 1);
    end;
  elsif engine[r].segment[p].park[engine[r].segment[p].step] then
    push(r, WORK_REPLAY, p, engine[r].segment[p].step);
  end;
end;

-- Combine at step k; a is the frame or park entry. Outputs are left out for
-- the first half of a split replay (final INT32 exclusive step, three operands)
procedure combine_step(r : rank_t; p : parity_t; k : step_t; a : value_t; outputs : boolean);
var c : collective_t;
var x : value_t;
var b : value_t;
var v : value_t;
var h : value_t;
var final : boolean;
begin
  c := engine[r].sequence;
  x := engine[r].entries[p].own;
  final := k + 1 = receive_count(r);

  if SCHEDULE = SEQUENTIAL then
    v := combine(a, x);
  elsif SCHEDULE = DOUBLING_W then
    if k = 0 then b := x; else b := engine[r].entries[p].accumulator; end;
    v := combine(a, b);
  else
    if k = 0 then
      v := a;
    else
      v := combine(a, engine[r].entries[p].accumulator);
    end;
  end;
  engine[r].entries[p].accumulator := v;
  engine[r].segment[p].step := k + 1;

  if !outputs then
    engine[r].segment[p].sending := true;
    push(r, WORK_RESEND_FINAL, p, k + 1);
    return;
  end;

  if SCHEDULE = SEQUENTIAL then
    if sends(r, 0) then transmit(r, c, 0, v); end;
  elsif sends(r, k + 1) then
    transmit(r, c, k + 1, v);
  end;

  if final then
    if !EXCLUSIVE then
      h := v;
    elsif SUBTRACT then
      h := subtract(v, x, r);
    elsif SCHEDULE = SEQUENTIAL then
      h := a;
    else
      h := v;
    end;
    host_output(r, c, h);
    if SCHEDULE = SEQUENTIAL then
      continue_sends(r, p, STEPS);
    else
      continue_sends(r, p, k + 2);
    end;
  elsif engine[r].segment[p].park[k + 1] then
    push(r, WORK_REPLAY, p, k + 1);
  end;
end;

-- ----------------------------------------------------------------------------
-- Frame decisions
-- ----------------------------------------------------------------------------

procedure park(r : rank_t; p : parity_t; k : step_t; a : value_t);
begin
  assert !engine[r].segment[p].park[k] "park entry overwritten";
  assert isundefined(engine[r].entries[p].park[k].low) "park entry still owned";
  engine[r].segment[p].park[k] := true;
  engine[r].entries[p].park[k] := a;
end;

procedure network_frame(s : rank_t; c : collective_t; k : step_t);
var r : rank_t;
var a : value_t;
var p : parity_t;
begin
  r := network[s][c][k].destination;
  a := network[s][c][k].data;
  undefine network[s][c][k];
  network[s][c][k].present := false;

  assert receives(r, k) & s + distance(k) = r "frame from a rank that is not the partner of its step";
  p := c % 2;
  if c = engine[r].sequence then
    assert !engine[r].segment[p].sending & !engine[r].segment[p].done "drop: frame for a finished segment";
    assert k >= engine[r].segment[p].step "drop: stale step";
    assert !engine[r].segment[p].park[k] "drop: duplicate of a parked step";
    if k = engine[r].segment[p].step & engine[r].segment[p].own then
      combine_step(r, p, k, a, true);
    else
      park(r, p, k, a);
    end;
  elsif c = engine[r].sequence + 1 then
    assert !engine[r].segment[p].park[k] "drop: duplicate of a parked step";
    park(r, p, k, a);
  else
    assert false "drop: sequence out of window";
  end;
end;

procedure host_frame(r : rank_t);
var c : collective_t;
var p : parity_t;
begin
  c := engine[r].host_sent;
  engine[r].host_sent := c + 1;
  p := c % 2;
  assert c = engine[r].sequence | c = engine[r].sequence + 1 "drop: host frame out of window";
  assert !engine[r].segment[p].own & !engine[r].segment[p].early "drop: second host frame for one collective";
  engine[r].entries[p].own := single(r);
  if c = engine[r].sequence then
    engine[r].segment[p].own := true;
    host_store_outputs(r, p);
  else
    engine[r].segment[p].early := true;
  end;
end;

-- An internal frame expands to nothing when the state no longer calls for it
procedure internal_frame(r : rank_t);
var w : work_t;
var p : parity_t;
var k : count_t;
var j : count_t;
var a : value_t;
var h : value_t;
var split : boolean;
begin
  w := engine[r].queue[0];
  pop(r);
  p := w.parity;
  k := w.step;
  if engine[r].sequence >= COLLECTIVES | p != engine[r].sequence % 2 then
    return;
  end;

  if w.kind = WORK_HOST_REPLAY then
    if engine[r].segment[p].early then
      engine[r].segment[p].early := false;
      engine[r].segment[p].own := true;
      host_store_outputs(r, p);
    end;

  elsif w.kind = WORK_REPLAY then
    if k < STEPS & engine[r].segment[p].own & engine[r].segment[p].step = k
       & !engine[r].segment[p].sending & !engine[r].segment[p].done then
      if engine[r].segment[p].park[k] then
        a := engine[r].entries[p].park[k];
        engine[r].segment[p].park[k] := false;
        undefine engine[r].entries[p].park[k];
        split := SUBTRACT & SCHEDULE = DOUBLING_W & k >= 1 & k + 1 = receive_count(r);
        combine_step(r, p, k, a, !split);
      end;
    end;

  elsif w.kind = WORK_RESEND then
    if engine[r].segment[p].sending & engine[r].segment[p].step = k then
      if receive_count(r) = 0 then
        a := engine[r].entries[p].own;
      else
        a := engine[r].entries[p].accumulator;
      end;
      transmit(r, engine[r].sequence, k, a);
      continue_sends(r, p, k + 1);
    end;

  else
    if engine[r].segment[p].sending & engine[r].segment[p].step = k & k = receive_count(r) then
      a := engine[r].entries[p].accumulator;
      h := subtract(a, engine[r].entries[p].own, r);
      host_output(r, engine[r].sequence, h);
      j := k;
      if sends(r, k) then
        transmit(r, engine[r].sequence, k, a);
        j := k + 1;
      end;
      continue_sends(r, p, j);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "activated"
begin
  undefine engine;
  undefine network;
  for r : rank_t do
    engine[r].sequence := 0;
    engine[r].queued := 0;
    engine[r].host_sent := 0;
    engine[r].host_result := 0;
    for p : parity_t do
      engine[r].segment[p].own := false;
      engine[r].segment[p].early := false;
      engine[r].segment[p].step := 0;
      engine[r].segment[p].sending := false;
      engine[r].segment[p].done := false;
      for k : step_t do
        engine[r].segment[p].park[k] := false;
      end;
    end;
    for c : collective_t do
      for k : step_t do
        network[r][c][k].present := false;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

-- Frames arrive in any order
ruleset s : rank_t; c : collective_t; k : step_t do
  rule "network frame"
    network[s][c][k].present
  ==>
  begin
    network_frame(s, c, k);
  end;
end;

-- Software starts collective n + 2 only after n has completed on every rank
ruleset r : rank_t do
  rule "host frame"
    engine[r].host_sent < COLLECTIVES
    & forall q : rank_t do engine[q].sequence + 1 >= engine[r].host_sent end
  ==>
  begin
    host_frame(r);
  end;

  rule "internal frame"
    engine[r].queued > 0
  ==>
  begin
    internal_frame(r);
  end;
end;

-- Only the finished state may have nothing left to do
rule "finished"
  forall r : rank_t do
    engine[r].sequence = COLLECTIVES & engine[r].queued = 0
    & engine[r].host_sent = COLLECTIVES
  end
  & forall s : rank_t do forall c : collective_t do forall k : step_t do
      !network[s][c][k].present
    end end end
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every finished rank has every host result"
  forall r : rank_t do
    engine[r].sequence = COLLECTIVES -> engine[r].host_result = COLLECTIVES
  end;

invariant "host results never run ahead of the collective"
  forall r : rank_t do
    engine[r].host_result <= engine[r].sequence + 1
  end;

invariant "no segment of a later collective is done"
  forall r : rank_t do
    engine[r].sequence < COLLECTIVES -> !engine[r].segment[(engine[r].sequence + 1) % 2].done
  end;
