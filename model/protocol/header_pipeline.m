-- ============================================================================
-- header_pipeline.m
-- Cycle model of the header and context pipeline
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Run settings
-- ----------------------------------------------------------------------------

-- run.sh rewrites these lines for each configuration
const SEGMENTS        : 2;
const COLLECTIVES     : 2;
const CONFIG_ACCESSES : 0;      -- register-bridge context writes, context reads and map accesses
const RESTART         : false;  -- one stop and one new activation of the communicator
const EXTRA_ITEMS     : 2;      -- items of steps the one-step schedule here does not have
const ANY_ORDER       : false;  -- the arbiter may put rx and host ahead of queued work
const QUEUE_DEPTH     : 4;
const HOLD_LEVEL      : 3;      -- queued items plus frame starts in PH and PC that hold rx and host

const FRAMES : COLLECTIVES * SEGMENTS;

-- Beat kinds after the arbiter
const NONE     : 0;
const HEADER   : 1;             -- network or host header beat
const PAYLOAD  : 2;
const INTERNAL : 3;             -- one-beat work item, expands to a header and a payload slot
const CONFIG   : 4;             -- one-beat register-bridge access

-- Arbiter sources, in priority order
const SOURCE_CONFIG   : 0;
const SOURCE_INTERNAL : 1;
const SOURCE_NETWORK  : 2;
const SOURCE_HOST     : 3;

-- Register-bridge accesses
const CONTEXT_READ  : 0;
const CONTEXT_WRITE : 1;
const MAP_ACCESS    : 2;

-- Work item kinds, numbered as in the item
const WORK_REPLAY  : 1;
const WORK_EXTRA   : 2;         -- stands for a resend
const WORK_SERVICE : 5;

-- Register events at the end of a cycle
const EVENT_NONE          : 0;
const EVENT_CONTEXT_READ  : 1;
const EVENT_CONTEXT_WRITE : 2;
const EVENT_MAP_ACCESS    : 3;
const EVENT_ACTIVE        : 4;  -- stop, or activate again after a stop

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  segment_t    : 0..SEGMENTS-1;
  collective_t : 0..COLLECTIVES-1;
  sequence_t   : 0..COLLECTIVES;
  parity_t     : 0..1;
  frame_t      : 0..FRAMES-1;

  -- Segment record of a rank with one receive step
  record_t : record
    own   : boolean;
    early : boolean;
    park  : boolean;
    done  : boolean;
  end;

  -- Context entry: static words by version, dynamic part by value. The
  -- write count wraps at 4 and shows a lost update that leaves the records
  -- as they were.
  context_t : record
    static_version : 0..CONFIG_ACCESSES;
    sequence       : sequence_t;
    writes         : 0..3;
    records        : array [parity_t] of array [segment_t] of record_t;
  end;

  item_t : record
    work      : 0..5;
    parity    : parity_t;
    segment   : segment_t;
    sweep     : boolean;
    cancelled : boolean;
  end;

  beat_t : record
    kind       : 0..4;
    source     : 0..3;
    last       : boolean;
    collective : collective_t;  -- network and host headers
    segment    : segment_t;
    item       : item_t;        -- internal beats
    access     : 0..2;          -- register-bridge beats
  end;

  decision_t : record
    issue           : boolean;
    write           : boolean;
    drop            : boolean;
    update          : context_t;
    push            : boolean;
    item            : item_t;
    host_out        : boolean;
    host_collective : sequence_t;
  end;

var
  -- Context macro and the write-back register
  memory          : context_t;
  read_data       : context_t;    -- macro output, defined in the first PC cycle of a read
  writeback_valid : boolean;
  writeback_data  : context_t;
  truth           : context_t;    -- every decision applied in order

  active          : boolean;
  fresh           : boolean;      -- fresh flop, which takes a clear one cycle late
  fresh_clear     : boolean;      -- clear of the last cycle's decision, applied this cycle
  activation      : 0..2;         -- 0 as started, 1 stopped, 2 activated again

  -- Sources
  network_offered : array [frame_t] of boolean;
  network_valid   : boolean;
  network_frame   : frame_t;
  network_payload : boolean;      -- header taken, payload beat next
  host_next       : array [segment_t] of sequence_t;
  host_valid      : boolean;
  host_collective : collective_t;
  host_segment    : segment_t;
  host_payload    : boolean;
  config_left     : 0..CONFIG_ACCESSES;
  config_valid    : boolean;
  config_busy     : boolean;
  config_access   : 0..2;
  extra_left      : 0..EXTRA_ITEMS;

  -- Work queue, head at index 0
  queue           : array [0..QUEUE_DEPTH-1] of item_t;
  count           : 0..QUEUE_DEPTH;
  hold            : boolean;

  -- Arbiter
  grant           : 0..3;
  frame_open      : boolean;

  -- PH and PC
  parse           : beat_t;
  decide          : beat_t;
  decide_first    : boolean;
  decide_forward  : boolean;
  context_copy    : context_t;    -- defined while a frame start waits in PC
  frame_drop      : boolean;
  frame_expand    : boolean;

  -- AR slot register
  slot_valid      : boolean;

  -- Outputs
  host_results    : array [collective_t] of array [segment_t] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function frame_start(b : beat_t) : boolean;
begin
  return b.kind = HEADER | b.kind = INTERNAL | b.kind = CONFIG;
end;

function needs_read(b : beat_t) : boolean;
begin
  return b.kind = HEADER | b.kind = INTERNAL | (b.kind = CONFIG & b.access != MAP_ACCESS);
end;

-- Frame starts that can push a work item
function may_push(b : beat_t) : boolean;
begin
  return frame_start(b) & b.source != SOURCE_CONFIG;
end;

procedure clear_dynamic(var c : context_t);
begin
  c.sequence := 0;
  c.writes := 0;
  for p : parity_t do
    for s : segment_t do
      c.records[p][s].own := false;
      c.records[p][s].early := false;
      c.records[p][s].park := false;
      c.records[p][s].done := false;
    end;
  end;
end;

function no_beat() : beat_t;
var b : beat_t;
begin
  undefine b;
  b.kind := NONE;
  return b;
end;

function drained() : boolean;
begin
  for f : frame_t do
    if !network_offered[f] then return false; end;
  end;
  for s : segment_t do
    if host_next[s] != COLLECTIVES then return false; end;
  end;
  return !network_valid & !host_valid
         & config_left = 0 & !config_valid & !config_busy
         & count = 0 & parse.kind = NONE & decide.kind = NONE
         & !frame_expand & !writeback_valid & !slot_valid;
end;

-- ----------------------------------------------------------------------------
-- Schedule decision
-- ----------------------------------------------------------------------------

-- One rank with one receive step per segment, such as a middle rank of the
-- sequential schedule. The decision follows the actions of the schedule
-- unit: park, combine, host store, early host store, replay, the host
-- replay of the service item, and a stand-in for resends.
function schedule(b : beat_t; e : context_t; live_active : boolean) : decision_t;
var d       : decision_t;
var p       : parity_t;
var s       : segment_t;
var current : boolean;
var next    : boolean;
var live    : boolean;
var sweep   : boolean;
var follow  : boolean;
var finish  : boolean;
var all_done : boolean;
var next_early : boolean;
begin
  undefine d;
  d.issue := false;
  d.drop := false;
  d.push := false;
  d.host_out := false;
  d.update := e;
  follow := false;
  finish := false;
  live := false;
  sweep := false;
  s := b.segment;

  if b.kind = HEADER then
    p := b.collective % 2;
    current := b.collective = e.sequence;
    next := b.collective = e.sequence + 1;
    if !live_active | (!current & !next) then
      d.drop := true;
    elsif b.source = SOURCE_HOST then
      if e.records[p][s].own | e.records[p][s].early then
        d.drop := true;
      elsif current then
        d.issue := true;
        d.update.records[p][s].own := true;
        d.host_out := true;
        d.host_collective := b.collective;
        follow := e.records[p][s].park;
      else
        d.issue := true;
        d.update.records[p][s].early := true;
      end;
    else
      if current & (e.records[p][s].done | e.records[p][s].park) then
        d.drop := true;
      elsif current & e.records[p][s].own then
        d.issue := true;
        d.update.records[p][s].done := true;
        finish := true;
      elsif e.records[p][s].park then
        d.drop := true;
      else
        d.issue := true;
        d.update.records[p][s].park := true;
      end;
    end;
  else
    -- Internal item
    p := b.item.parity;
    sweep := b.item.sweep;
    live := live_active & !b.item.cancelled & p = e.sequence % 2;
    if live then
      if b.item.work = WORK_REPLAY then
        if e.records[p][s].own & !e.records[p][s].done & e.records[p][s].park then
          d.issue := true;
          d.update.records[p][s].park := false;
          d.update.records[p][s].done := true;
          finish := true;
        end;
      elsif b.item.work = WORK_SERVICE then
        if e.records[p][s].early then
          d.issue := true;
          d.update.records[p][s].own := true;
          d.update.records[p][s].early := false;
          d.host_out := true;
          d.host_collective := e.sequence;
          follow := e.records[p][s].park;
        end;
      else
        d.issue := true;
      end;
    end;
  end;

  -- Completion clears the parity and moves the sequence on
  all_done := finish;
  if finish then
    for i : segment_t do
      if !d.update.records[p][i].done then all_done := false; end;
    end;
  end;
  next_early := false;
  if all_done then
    for i : segment_t do
      if e.records[1 - p][i].early then next_early := true; end;
    end;
    assert e.sequence < COLLECTIVES "sequence past the last collective";
    d.update.sequence := e.sequence + 1;
    for i : segment_t do
      d.update.records[p][i].own := false;
      d.update.records[p][i].early := false;
      d.update.records[p][i].park := false;
      d.update.records[p][i].done := false;
    end;
  end;

  -- At most one item per decision: the service of the new collective, a
  -- follow-up replay, or the service passed on to the next segment
  d.item.cancelled := false;
  d.item.parity := p;
  d.item.segment := s;
  d.item.sweep := sweep;
  if all_done then
    d.push := next_early;
    d.item.work := WORK_SERVICE;
    d.item.parity := 1 - p;
    d.item.segment := 0;
    d.item.sweep := true;
  elsif follow then
    d.push := true;
    d.item.work := WORK_REPLAY;
  elsif live & sweep & s + 1 < SEGMENTS then
    d.push := true;
    d.item.work := WORK_SERVICE;
    d.item.segment := s + 1;
  end;
  if !d.push then
    undefine d.item;
  end;

  d.write := d.issue;
  if d.write then
    d.update.writes := (e.writes + 1) % 4;
  end;
  return d;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

-- The communicator has just been activated. The macro still holds an
-- entry of an earlier use, which the fresh bit hides.
startstate "activated"
begin
  undefine memory;
  memory.static_version := 0;
  clear_dynamic(memory);
  memory.sequence := 1;
  memory.writes := 2;
  memory.records[0][0].done := true;
  memory.records[1][0].park := true;
  truth := memory;
  clear_dynamic(truth);
  undefine read_data;
  writeback_valid := false;
  undefine writeback_data;
  active := true;
  fresh := true;
  fresh_clear := false;
  activation := 0;

  for f : frame_t do network_offered[f] := false; end;
  network_valid := false;
  undefine network_frame;
  network_payload := false;
  for s : segment_t do host_next[s] := 0; end;
  host_valid := false;
  undefine host_collective;
  undefine host_segment;
  host_payload := false;
  config_left := CONFIG_ACCESSES;
  config_valid := false;
  config_busy := false;
  undefine config_access;
  extra_left := EXTRA_ITEMS;

  undefine queue;
  count := 0;
  hold := false;

  grant := SOURCE_NETWORK;
  frame_open := false;

  parse := no_beat();
  decide := no_beat();
  decide_first := false;
  decide_forward := false;
  undefine context_copy;
  frame_drop := false;
  frame_expand := false;
  slot_valid := false;

  for c : collective_t do
    for s : segment_t do host_results[c][s] := false; end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Sources
-- ----------------------------------------------------------------------------

-- Network frames arrive in any order, host frames of a segment in
-- collective order.
ruleset f : frame_t do
  rule "network frame offered"
    !network_valid & !network_offered[f]
  ==>
  begin
    network_offered[f] := true;
    network_valid := true;
    network_frame := f;
    network_payload := false;
  end;
end;

ruleset s : segment_t do
  rule "host frame offered"
    !host_valid & host_next[s] < COLLECTIVES
  ==>
  begin
    host_valid := true;
    host_collective := host_next[s];
    host_segment := s;
    host_payload := false;
    host_next[s] := host_next[s] + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

ruleset stall : boolean; event : 0..4; extra : boolean; external_first : boolean do
  -- Choices that cannot change this cycle are left at false
  rule "cycle"
    !drained()
    & (!stall | slot_valid)
    & (!external_first | (ANY_ORDER & count > 0 & (network_valid | host_valid)))
    & (!extra | (extra_left > 0 & frame_start(decide) & decide.kind != CONFIG))
    & (event = EVENT_NONE | event = EVENT_ACTIVE | (config_left > 0 & !config_busy))
    & (event != EVENT_ACTIVE | (RESTART & activation < 2))
  ==>
  var slot_open      : boolean;
  var header_commit  : boolean;
  var map_commit     : boolean;
  var payload_beat   : boolean;
  var payload_take   : boolean;
  var payload_issue  : boolean;
  var expand_take    : boolean;
  var pc_ready       : boolean;
  var held           : boolean;
  var ph_out         : boolean;
  var ph_ready       : boolean;
  var pc_load        : boolean;
  var reserved       : 0..2;
  var hold_next      : boolean;
  var pick           : 0..3;
  var requested      : boolean;
  var start_blocked  : boolean;
  var take           : boolean;
  var taken          : beat_t;
  var raw            : context_t;
  var effective      : context_t;
  var d              : decision_t;
  var context_write  : boolean;
  var slot_fill      : boolean;
  var next_decide    : beat_t;
  var next_copy      : context_t;
  var next_read      : context_t;
  var fresh_now      : boolean;
  begin
    -- Fresh as the decision sees it: the flop less the pending clear
    fresh_now := fresh & !fresh_clear;

    -- AR slot register
    slot_open := !slot_valid | !stall;

    -- PC: a frame start is decided when it leaves, which needs a free slot
    header_commit := frame_start(decide) & !frame_expand & slot_open;
    map_commit    := header_commit & decide.kind = CONFIG;
    if map_commit then
      map_commit := decide.access = MAP_ACCESS;
    end;
    payload_beat  := decide.kind = PAYLOAD & !frame_expand;
    payload_take  := payload_beat & (frame_drop | slot_open);
    payload_issue := payload_take & !frame_drop;
    expand_take   := frame_expand & slot_open;
    pc_ready      := decide.kind = NONE | header_commit | payload_take;

    -- PH: the write-back takes the macro port, so a frame start waits
    held := false;
    if parse.kind != NONE then
      held := needs_read(parse) & writeback_valid;
    end;
    ph_out   := parse.kind != NONE & !held;
    ph_ready := parse.kind = NONE | (pc_ready & !held);
    pc_load  := ph_out & pc_ready;

    -- Hold flag from this cycle's count and reservations, used next cycle
    reserved := 0;
    if writeback_valid then
      reserved := 1;
    elsif ph_out then
      if may_push(parse) then reserved := 1; end;
    end;
    if decide.kind != NONE then
      if may_push(decide) then reserved := reserved + 1; end;
    end;
    hold_next := count + reserved >= HOLD_LEVEL;

    -- Arbiter with the grant registered one cycle ahead. With nothing
    -- eligible it parks on the network. In the ANY_ORDER runs rx and host
    -- may also go ahead of queued work, as a weighted round-robin can.
    if config_valid then
      pick := SOURCE_CONFIG;
    elsif external_first & network_valid & !hold then
      pick := SOURCE_NETWORK;
    elsif external_first & host_valid & !hold then
      pick := SOURCE_HOST;
    elsif count > 0 then
      pick := SOURCE_INTERNAL;
    elsif network_valid & !hold then
      pick := SOURCE_NETWORK;
    elsif host_valid & !hold then
      pick := SOURCE_HOST;
    else
      pick := SOURCE_NETWORK;
    end;
    if grant = SOURCE_CONFIG then
      requested := config_valid;
    elsif grant = SOURCE_INTERNAL then
      requested := count > 0;
    elsif grant = SOURCE_NETWORK then
      requested := network_valid;
    else
      requested := host_valid;
    end;
    start_blocked := !frame_open & hold & (grant = SOURCE_NETWORK | grant = SOURCE_HOST);
    take := requested & !start_blocked & ph_ready;

    -- Under strict priority a start is granted only after a pick that saw
    -- an empty queue, and then the count and reservations stay below the
    -- hold level. The flag acts only in the ANY_ORDER runs.
    if !ANY_ORDER then
      assert !(start_blocked & requested) "hold flag blocked a start under strict priority";
    end;

    taken := no_beat();
    if take then
      taken.source := grant;
      if grant = SOURCE_CONFIG then
        taken.kind := CONFIG;
        taken.last := true;
        taken.access := config_access;
      elsif grant = SOURCE_INTERNAL then
        taken.kind := INTERNAL;
        taken.last := true;
        taken.item := queue[0];
        taken.segment := queue[0].segment;
      elsif grant = SOURCE_NETWORK then
        if network_payload then
          taken.kind := PAYLOAD;
          taken.last := true;
        else
          taken.kind := HEADER;
          taken.last := false;
          taken.collective := network_frame / SEGMENTS;
          taken.segment := network_frame % SEGMENTS;
        end;
      else
        if host_payload then
          taken.kind := PAYLOAD;
          taken.last := true;
        else
          taken.kind := HEADER;
          taken.last := false;
          taken.collective := host_collective;
          taken.segment := host_segment;
        end;
      end;
    end;

    -- Macro write of the previous decision
    if writeback_valid & !fresh_now then
      assert writeback_data = truth "write-back lost or undid an update";
    end;

    -- Decision, from the macro or the write-back register in the first PC
    -- cycle and from the copy after that
    undefine d;
    d.issue := false;
    d.write := false;
    d.drop := false;
    d.push := false;
    d.host_out := false;
    context_write := false;
    if header_commit & !map_commit then
      if !decide_first then
        raw := context_copy;
      elsif decide_forward then
        raw := writeback_data;
      else
        raw := read_data;
      end;
      effective := raw;
      if fresh_now then
        clear_dynamic(effective);
      end;

      if decide.kind = CONFIG then
        assert effective.static_version = truth.static_version "register access on stale static words";
        if decide.access = CONTEXT_WRITE then
          assert effective = truth "register write merges into a stale entry";
          truth.static_version := truth.static_version + 1;
          truth.writes := (truth.writes + 1) % 4;
          d.update := truth;
          context_write := true;
        elsif active then
          assert effective = truth "context read returns a stale entry";
        end;
      else
        d := schedule(decide, effective, active);
        if d.write then
          assert effective = truth "decision on a stale entry";
          truth := d.update;
          context_write := true;
        end;
        if !RESTART & decide.kind = HEADER then
          assert !d.drop "frame of the protocol dropped";
        end;
        if d.host_out & activation = 0 then
          assert !host_results[d.host_collective][decide.segment] "second host result";
          host_results[d.host_collective][decide.segment] := true;
        end;
        -- A follow-up of a step the schedule here does not have, carrying
        -- the service on as any follow-up does
        if extra & !d.push & d.issue then
          d.push := true;
          d.item.work := WORK_EXTRA;
          d.item.segment := decide.segment;
          d.item.cancelled := false;
          if decide.kind = HEADER then
            d.item.parity := decide.collective % 2;
            d.item.sweep := false;
          else
            d.item.parity := decide.item.parity;
            d.item.sweep := decide.item.sweep;
          end;
          extra_left := extra_left - 1;
        end;
      end;
    end;
    slot_fill := expand_take | payload_issue | map_commit | (header_commit & d.issue);

    -- Cases the run must reach
    cover "frame start held by a write-back" held;
    cover "frame start takes the write-back register" pc_load & needs_read(parse) & header_commit & context_write;
    cover "decision from the copy of a waiting frame start" header_commit & !decide_first & !map_commit;
    cover "internal item expands with a frame start waiting in PC" expand_take & frame_start(decide);
    cover "service item makes a host replay" header_commit & decide.kind = INTERNAL & d.host_out;
    cover "service passed to the next segment" SEGMENTS = 1 | header_commit & decide.kind = INTERNAL & d.push & d.item.work = WORK_SERVICE & d.item.segment != 0;
    cover "rx or host frame held by the hold flag" !ANY_ORDER | (start_blocked & requested);
    cover "three items queued" EXTRA_ITEMS < 6 | count = 3;
    cover "register write meets a frame start" CONFIG_ACCESSES = 0 | (header_commit & decide.kind = CONFIG & context_write & pc_load);
    cover "activation in a decision cycle" !RESTART | (event = EVENT_ACTIVE & activation = 1 & header_commit & context_write);
    cover "activation while a fresh clear is pending" !RESTART | (event = EVENT_ACTIVE & activation = 1 & fresh_clear);

    -- Next PC content. A frame start that waits keeps a copy of its entry.
    if pc_load then
      next_decide := parse;
    elsif pc_ready then
      next_decide := no_beat();
    else
      next_decide := decide;
    end;
    undefine next_copy;
    if !pc_ready & needs_read(decide) then
      if !decide_first then
        next_copy := context_copy;
      elsif decide_forward then
        next_copy := writeback_data;
      else
        next_copy := read_data;
      end;
    end;

    -- Frame state
    if header_commit & decide.kind != CONFIG then
      frame_drop := !d.issue & decide.kind = HEADER;
      frame_expand := d.issue & decide.kind = INTERNAL;
    end;
    if payload_take then
      frame_drop := false;
    end;
    if expand_take then
      frame_expand := false;
    end;

    -- Queue: pop, cancel the work of a stopped communicator, push
    if take & grant = SOURCE_INTERNAL then
      for i : 0..QUEUE_DEPTH-2 do
        queue[i] := queue[i + 1];
      end;
      undefine queue[QUEUE_DEPTH-1];
      count := count - 1;
    end;
    if !active then
      for i : 0..QUEUE_DEPTH-1 do
        if i < count then queue[i].cancelled := true; end;
      end;
    end;
    if d.push then
      assert count < QUEUE_DEPTH "internal work queue overflow";
      queue[count] := d.item;
      count := count + 1;
    end;
    hold := hold_next;

    -- Sources
    if take then
      if grant = SOURCE_CONFIG then
        config_valid := false;
        undefine config_access;
      elsif grant = SOURCE_NETWORK then
        if network_payload then
          network_valid := false;
          network_payload := false;
          undefine network_frame;
        else
          network_payload := true;
        end;
      elsif grant = SOURCE_HOST then
        if host_payload then
          host_valid := false;
          host_payload := false;
          undefine host_collective;
          undefine host_segment;
        else
          host_payload := true;
        end;
      end;
    end;
    if header_commit & decide.kind = CONFIG then
      config_busy := false;
    end;

    -- Arbiter registers
    if take then
      frame_open := !taken.last;
    end;
    if !frame_open then
      grant := pick;
    end;

    -- Macro port: the write-back, or else the read of the frame start in PH
    undefine next_read;
    if pc_load & needs_read(parse) then
      next_read := memory;
    end;
    if writeback_valid then
      memory := writeback_data;
    end;
    read_data := next_read;

    -- PH, PC and write-back registers. A frame start that moves into PC in
    -- the decision cycle read the macro before the write, so it takes the
    -- write-back register instead.
    if ph_ready then
      parse := taken;
    end;
    decide_forward := pc_load & header_commit & context_write;
    decide_first := pc_load;
    decide := next_decide;
    context_copy := next_copy;
    writeback_valid := header_commit & context_write;
    if writeback_valid then
      writeback_data := d.update;
    else
      undefine writeback_data;
    end;

    -- Only the decision that wrote the entry clears fresh, and an
    -- activation in the same cycle wins. The flop takes the clear in the
    -- next cycle, and the decision in between sees it through fresh_now.
    if fresh_clear then
      fresh := false;
    end;
    fresh_clear := header_commit & context_write;

    -- AR slot register
    if slot_open then
      slot_valid := slot_fill;
    end;

    -- Register events at the end of the cycle
    if event = EVENT_CONTEXT_READ | event = EVENT_CONTEXT_WRITE | event = EVENT_MAP_ACCESS then
      config_valid := true;
      config_busy := true;
      config_left := config_left - 1;
      if event = EVENT_CONTEXT_READ then
        config_access := CONTEXT_READ;
      elsif event = EVENT_CONTEXT_WRITE then
        config_access := CONTEXT_WRITE;
      else
        config_access := MAP_ACCESS;
      end;
    elsif event = EVENT_ACTIVE then
      if activation = 0 then
        active := false;
        activation := 1;
      else
        active := true;
        fresh := true;
        fresh_clear := false;
        activation := 2;
        clear_dynamic(truth);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

liveness "all traffic drains" drained();

invariant "every collective completes with one host result per segment"
  (drained() & !RESTART)
  -> (truth.sequence = COLLECTIVES
      & forall c : collective_t do forall s : segment_t do host_results[c][s] end end);
