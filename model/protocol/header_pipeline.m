-- ============================================================================
-- header_pipeline.m
-- Cycle model of the header and context pipeline
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Run settings
-- ----------------------------------------------------------------------------

const NETWORK_FRAMES : 4;   -- back-to-back frames of one communicator, one payload beat each
const HOST_FRAMES    : 2;
const CONFIG_WRITES  : 2;   -- register-bridge writes of the static words
const WORK_ITEMS     : 6;   -- internal frames the decisions may create
const QUEUE_DEPTH    : 3;   -- network and host are held while the queue is full
const DECISIONS      : NETWORK_FRAMES + HOST_FRAMES + WORK_ITEMS;

-- Beat kinds after the arbiter
const NONE      : 0;
const HEADER    : 1;        -- network or host header beat
const PAYLOAD   : 2;
const INTERNAL  : 3;        -- one-beat work item, expands at PC to header and payload slots
const CONFIG    : 4;        -- one-beat context write, finishes at PC

-- Arbiter sources in priority order
const GRANT_NONE     : 0;
const GRANT_CONFIG   : 1;
const GRANT_INTERNAL : 2;
const GRANT_NETWORK  : 3;
const GRANT_HOST     : 4;

-- Register events
const EVENT_NONE       : 0;
const EVENT_CONFIG     : 1;
const EVENT_DEACTIVATE : 2;
const EVENT_ACTIVATE   : 3;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  kind_t  : 0..4;
  count_t : 0..DECISIONS;

  -- Abstract context word: versions of the static and dynamic parts
  context_t : record
    static_version : 0..CONFIG_WRITES;
    epoch          : 0..1;
    dynamic_count  : count_t;
  end;

  beat_t : record
    kind : kind_t;
    last : boolean;
  end;

  decide_t : record
    kind     : kind_t;
    first    : boolean;
    dropping : boolean;
    slots    : 0..2;
    write    : boolean;
    copy     : context_t;
    update   : context_t;
  end;

var
  memory        : context_t;
  truth         : context_t;        -- every decision applied, written back or not
  active        : boolean;
  fresh         : boolean;
  activation    : 0..2;             -- 0 first activation, 1 deactivated, 2 activated again

  network_left  : 0..NETWORK_FRAMES;
  host_left     : 0..HOST_FRAMES;
  config_left   : 0..CONFIG_WRITES;
  config_ready  : boolean;
  work_left     : 0..WORK_ITEMS;
  queued        : 0..QUEUE_DEPTH;

  grant         : 0..4;
  in_frame      : boolean;           -- header taken, payload still to come
  parse         : beat_t;            -- PH register
  decide        : decide_t;          -- PC register
  issue         : boolean;           -- AR slot register holds a slot

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function frame_start(k : kind_t) : boolean;
begin
  return k = HEADER | k = INTERNAL | k = CONFIG;
end;

function same_dynamic(a : context_t; b : context_t) : boolean;
begin
  return a.epoch = b.epoch & a.dynamic_count = b.dynamic_count;
end;

function finished() : boolean;
begin
  return network_left = 0 & host_left = 0 & config_left = 0 & !config_ready
         & queued = 0 & grant = GRANT_NONE & parse.kind = NONE
         & decide.kind = NONE & !issue;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "idle"
begin
  undefine memory;
  undefine truth;
  memory.static_version := 0;
  memory.epoch := 0;
  memory.dynamic_count := 0;
  truth := memory;
  active := true;
  fresh := false;
  activation := 0;
  network_left := NETWORK_FRAMES;
  host_left := HOST_FRAMES;
  config_left := CONFIG_WRITES;
  config_ready := false;
  work_left := WORK_ITEMS;
  queued := 0;
  grant := GRANT_NONE;
  in_frame := false;
  undefine parse;
  parse.kind := NONE;
  undefine decide;
  decide.kind := NONE;
  issue := false;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

ruleset stall : boolean; event : 0..3; push : boolean do
  rule "cycle"
    !finished()
    & (event != EVENT_CONFIG | config_left > 0)
    & (event != EVENT_DEACTIVATE | activation = 0)
    & (event != EVENT_ACTIVATE | activation = 1)
  ==>
  var issue_free  : boolean;
  var emitted     : boolean;
  var leaves      : boolean;
  var write       : boolean;
  var parse_moves : boolean;
  var take        : boolean;
  var taken       : beat_t;
  var popped      : boolean;
  var pushed      : boolean;
  var frame_ends  : boolean;
  var effective   : context_t;
  var next        : decide_t;
  begin
    -- AR
    issue_free := !issue | !stall;

    -- PC decision in the first cycle of a frame-start beat
    pushed := false;
    if decide.kind != NONE & decide.first & frame_start(decide.kind) then
      if decide.kind = CONFIG then
        effective := decide.copy;
        if fresh then
          effective.epoch := truth.epoch;
          effective.dynamic_count := 0;
          fresh := false;
        end;
        assert decide.copy.static_version = truth.static_version "register write merged into stale static words";
        assert same_dynamic(effective, truth) "register write carries stale step state";
        truth.static_version := truth.static_version + 1;
        decide.update := effective;
        decide.update.static_version := decide.copy.static_version + 1;
        decide.write := true;
        decide.slots := 0;
      elsif !active then
        decide.write := false;
        decide.slots := 0;
        decide.dropping := decide.kind = HEADER;
      else
        effective := decide.copy;
        if fresh then
          effective.epoch := truth.epoch;
          effective.dynamic_count := 0;
          fresh := false;
        end;
        assert decide.copy.static_version = truth.static_version "decision on stale static words";
        assert same_dynamic(effective, truth) "decision on stale step state";
        truth.dynamic_count := truth.dynamic_count + 1;
        decide.update := effective;
        decide.update.dynamic_count := effective.dynamic_count + 1;
        decide.write := true;
        decide.dropping := false;
        if decide.kind = INTERNAL then decide.slots := 2; else decide.slots := 1; end;
        if push & work_left > 0 then
          pushed := true;
        end;
      end;
    end;

    -- PC slots and leaving
    leaves := false;
    write := false;
    emitted := false;
    if decide.kind != NONE then
      if decide.slots = 0 then
        leaves := true;
      elsif issue_free then
        emitted := true;
        decide.slots := decide.slots - 1;
        leaves := decide.slots = 0;
      end;
      write := leaves & frame_start(decide.kind) & decide.write;
    end;

    -- PH move; a write-back this cycle blocks the read of a frame-start beat
    parse_moves := parse.kind != NONE & (decide.kind = NONE | leaves)
                   & !(frame_start(parse.kind) & write);
    undefine next;
    next.kind := NONE;
    if parse_moves then
      next.kind := parse.kind;
      next.first := true;
      next.write := false;
      if frame_start(parse.kind) then
        next.copy := memory;
        next.dropping := false;
        next.slots := 0;
      else
        next.dropping := decide.dropping;
        if decide.dropping then next.slots := 0; else next.slots := 1; end;
      end;
    elsif !leaves & decide.kind != NONE then
      next := decide;
      next.first := false;
    end;

    -- Context write-back
    if write then
      memory := decide.update;
      assert memory.static_version = truth.static_version "write-back undid a register write";
      if !fresh then
        assert same_dynamic(memory, truth) "write-back lost or undid a step update";
      end;
    end;

    -- Arbiter transfer into PH under the registered grant
    take := parse.kind = NONE | parse_moves;
    popped := false;
    frame_ends := false;
    undefine taken;
    taken.kind := NONE;
    if take then
      if grant = GRANT_CONFIG then
        taken.kind := CONFIG;
        frame_ends := true;
      elsif grant = GRANT_INTERNAL then
        taken.kind := INTERNAL;
        popped := true;
        frame_ends := true;
      elsif grant = GRANT_NETWORK | grant = GRANT_HOST then
        if in_frame then
          taken.kind := PAYLOAD;
          frame_ends := true;
        else
          taken.kind := HEADER;
          if grant = GRANT_NETWORK then
            network_left := network_left - 1;
          else
            host_left := host_left - 1;
          end;
        end;
      end;
    end;
    if taken.kind != NONE then
      parse := taken;
      in_frame := taken.kind = HEADER;
    elsif parse_moves then
      parse.kind := NONE;
    end;
    if popped then
      assert queued > 0 "internal grant with an empty queue";
      queued := queued - 1;
    end;

    -- Next grant, one cycle ahead, at a frame boundary. It sees the count
    -- after this cycle's pop and before this cycle's push.
    if frame_ends | grant = GRANT_NONE then
      if config_ready then
        grant := GRANT_CONFIG;
        config_ready := false;
      elsif queued > 0 then
        grant := GRANT_INTERNAL;
      elsif network_left > 0 & queued < QUEUE_DEPTH then
        grant := GRANT_NETWORK;
      elsif host_left > 0 & queued < QUEUE_DEPTH then
        grant := GRANT_HOST;
      else
        grant := GRANT_NONE;
      end;
    end;

    -- Internal queue write from this cycle's decision
    if pushed then
      assert queued < QUEUE_DEPTH "internal work queue overflow";
      queued := queued + 1;
      work_left := work_left - 1;
    end;

    -- AR register
    issue := emitted | (issue & stall);
    decide := next;

    -- Register events take effect at the end of the cycle
    if event = EVENT_CONFIG then
      config_ready := true;
      config_left := config_left - 1;
    elsif event = EVENT_DEACTIVATE then
      active := false;
      activation := 1;
    elsif event = EVENT_ACTIVATE then
      active := true;
      fresh := true;
      activation := 2;
      truth.epoch := 1;
      truth.dynamic_count := 0;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

liveness "all traffic drains" finished();
