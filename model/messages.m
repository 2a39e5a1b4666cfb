-- ============================================================================
-- messages.m : command, completion, marker and event messages
-- ============================================================================
-- One handler on one port with two message counters, two tracker entries and
-- a ring of four tags. Each step is one message or one internal move, so
-- the pipeline latencies of the lane, window, splitter and scoreboard are
-- left out, and the completion pin and lookup registers are folded into one
-- step. Software may issue commands, markers, a disable and an enable, and a
-- core reset may come at any step while RESETS lasts. Completions carry a
-- status, and a rejected command frees its entry without a tag. Two owed
-- completions of one tag from before resets are held as one, which only
-- happens with DRAIN_RULE false. The stale count itself is not kept.

-- ============================================================================
-- Sizes and types
-- ============================================================================

const
  COUNTERS   : 2;
  ENTRIES    : 2;
  TAGS       : 4;
  QUEUE      : 2;
  RESETS     : 2;

  -- software waits for the fabric to drain before it sets the enable bit
  DRAIN_RULE : true;

type
  Counter  : 0 .. COUNTERS - 1;
  Tag      : 0 .. TAGS - 1;
  Count    : 0 .. QUEUE + ENTRIES;
  Queued   : 0 .. QUEUE;
  Budget   : 0 .. RESETS;

  -- scoreboard entry of one tag
  TagState : record
    live    : boolean;
    counter : Counter;
  end;

  -- completions the fabric owes for one tag
  Owed : record
    current : boolean;
    before  : boolean;
  end;

  Lane : record
    queued  : array [Counter] of Queued;
    count   : array [Counter] of Count;
    marker  : array [Counter] of boolean;
    failed  : array [Counter] of boolean;
    event   : array [Counter] of boolean;
  end;

  Software : record
    sent     : array [Counter] of Count;
    waiting  : array [Counter] of boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  enable          : boolean;
  lane            : Lane;
  tags            : array [Tag] of TagState;
  candidate       : Tag;
  candidate_valid : boolean;
  pointer         : Tag;
  fabric          : array [Tag] of Owed;
  software        : Software;
  resets_left     : Budget;

-- ============================================================================
-- Functions
-- ============================================================================

function live_count() : 0 .. TAGS;
var
  n : 0 .. TAGS;
begin
  n := 0;
  for t : Tag do
    if tags[t].live then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function live_on(k : Counter) : 0 .. TAGS;
var
  n : 0 .. TAGS;
begin
  n := 0;
  for t : Tag do
    if tags[t].live then
      if tags[t].counter = k then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function queued_total() : 0 .. COUNTERS * QUEUE;
var
  n : 0 .. COUNTERS * QUEUE;
begin
  n := 0;
  for k : Counter do
    n := n + lane.queued[k];
  endfor;
  return n;
end;

function fabric_empty() : boolean;
begin
  for t : Tag do
    if fabric[t].current | fabric[t].before then
      return false;
    endif;
  endfor;
  return true;
end;

-- First free tag at or after the pointer. The search never reaches the
-- candidate, as in the 32-tag search window of the scoreboard.
procedure load_candidate();
var
  t : Tag;
begin
  candidate_valid := false;
  t := pointer;
  for step : 0 .. TAGS - 2 do
    if !candidate_valid & !tags[t].live & t != candidate then
      candidate_valid := true;
      candidate := t;
    endif;
    t := (t + 1) % TAGS;
  endfor;
  if candidate_valid then
    pointer := (candidate + 1) % TAGS;
  else
    pointer := t;
  endif;
end;

-- Decrement of a counter by a completion or a reject.
procedure count_down(k : Counter; failed : boolean);
begin
  if lane.count[k] = 0 then
    error "counter decremented below zero";
  endif;
  if software.sent[k] = 0 then
    error "command completed that software did not send";
  endif;
  lane.count[k] := lane.count[k] - 1;
  software.sent[k] := software.sent[k] - 1;
  if failed then
    lane.failed[k] := true;
  endif;
end;

-- ============================================================================
-- Software
-- ============================================================================

-- The beat leaves the input register on the edge after acceptance, so the
-- two are one step here.
ruleset k : Counter do
  rule "software sends a command"
    enable & lane.queued[k] < QUEUE
  ==>
  begin
    lane.queued[k] := lane.queued[k] + 1;
    lane.count[k] := lane.count[k] + 1;
    software.sent[k] := software.sent[k] + 1;
  end;
endruleset;

ruleset k : Counter do
  rule "software sends a marker"
    enable & !software.waiting[k]
  ==>
  begin
    software.waiting[k] := true;
    lane.marker[k] := true;
  end;
endruleset;

rule "software clears the enable bit"
  enable
==>
begin
  enable := false;
end;

rule "software sets the enable bit"
  !enable & (!DRAIN_RULE | fabric_empty())
==>
begin
  enable := true;
end;

-- ============================================================================
-- Lane, window and splitter
-- ============================================================================

ruleset k : Counter do
  rule "command granted and issued"
    lane.queued[k] > 0 & live_count() < ENTRIES & candidate_valid
  ==>
  begin
    lane.queued[k] := lane.queued[k] - 1;
    tags[candidate].live := true;
    tags[candidate].counter := k;
    fabric[candidate].current := true;
    load_candidate();
  end;

  rule "command granted and rejected"
    lane.queued[k] > 0 & live_count() < ENTRIES
  ==>
  begin
    lane.queued[k] := lane.queued[k] - 1;
    count_down(k, true);
  end;
endruleset;

rule "candidate search"
  !candidate_valid
==>
begin
  load_candidate();
end;

-- ============================================================================
-- Fabric and scoreboard
-- ============================================================================

ruleset t : Tag; failed : boolean do
  rule "completion of a current command"
    fabric[t].current
  ==>
  begin
    fabric[t].current := false;
    if !tags[t].live then
      error "completion of a current command found its tag not live";
    endif;
    tags[t].live := false;
    count_down(tags[t].counter, failed);
    undefine tags[t].counter;
  end;
endruleset;

ruleset t : Tag do
  -- Dropped and counted stale when the tag is not live.
  rule "completion from before a reset"
    fabric[t].before
  ==>
  begin
    fabric[t].before := false;
    if tags[t].live then
      error "completion from before a reset frees a reissued tag";
    endif;
  end;
endruleset;

-- ============================================================================
-- Counters and events
-- ============================================================================

ruleset k : Counter do
  rule "counter posts its event"
    lane.marker[k] & lane.count[k] = 0 & !lane.event[k]
  ==>
  begin
    if software.sent[k] != 0 then
      error "event posted with a command of the counter outstanding";
    endif;
    lane.event[k] := true;
    lane.marker[k] := false;
    lane.failed[k] := false;
  end;

  rule "software takes the event"
    lane.event[k]
  ==>
  begin
    lane.event[k] := false;
    if !software.waiting[k] then
      error "event without a marker";
    endif;
    software.waiting[k] := false;
  end;
endruleset;

-- ============================================================================
-- Core reset
-- ============================================================================

-- Owed completions stay in the fabric, and software forgets its commands
-- and markers because their events will never come.
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  enable := false;
  for k : Counter do
    lane.queued[k] := 0;
    lane.count[k] := 0;
    lane.marker[k] := false;
    lane.failed[k] := false;
    lane.event[k] := false;
    software.sent[k] := 0;
    software.waiting[k] := false;
  endfor;
  for t : Tag do
    tags[t].live := false;
    undefine tags[t].counter;
    fabric[t].before := fabric[t].before | fabric[t].current;
    fabric[t].current := false;
  endfor;
  candidate := 0;
  candidate_valid := true;
  pointer := 1;
end;

-- ============================================================================
-- Start state
-- ============================================================================

ruleset budget : Budget do
  startstate
  begin
    enable := false;
    for k : Counter do
      lane.queued[k] := 0;
      lane.count[k] := 0;
      lane.marker[k] := false;
      lane.failed[k] := false;
      lane.event[k] := false;
      software.sent[k] := 0;
      software.waiting[k] := false;
    endfor;
    for t : Tag do
      tags[t].live := false;
      undefine tags[t].counter;
      fabric[t].current := false;
      fabric[t].before := false;
    endfor;
    candidate := 0;
    candidate_valid := true;
    pointer := 1;
    resets_left := budget;
  end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "every live tag owes exactly one completion"
  forall t : Tag do
    tags[t].live = fabric[t].current
  endforall;

invariant "count covers queued and live commands"
  forall k : Counter do
    lane.count[k] = software.sent[k]
    & lane.count[k] = lane.queued[k]
        + live_on(k)
  endforall;

invariant "candidate is never live"
  candidate_valid -> !tags[candidate].live;

liveness "commands complete and markers post after the last reset"
  resets_left = 0 ->
    forall k : Counter do
      software.sent[k] = 0 & !software.waiting[k]
    endforall;
