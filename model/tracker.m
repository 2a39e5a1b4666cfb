-- ============================================================================
-- tracker.m : ordering tracker pipeline of one lane
-- ============================================================================
-- Not modelled: the lane input register and queue SRAM (a command appears at
-- the queue output at any time), message counters and events, the arbiter's
-- other lanes (the grant is free to come or not), and the window stage and
-- fabric latency (an entry may be freed from the cycle after its grant, on
-- any of the three sources). Target ranges are subsets of two cells per
-- window, scratchpad ranges intervals of three cells, so that three
-- disjoint commands can be outstanding and freed in one cycle.

-- ============================================================================
-- Sizes and types
-- ============================================================================

const
  TARGET_CELLS  : 2;
  PAD_CELLS     : 3;
  SOURCES       : 3;

type
  Entry      : scalarset(3);
  Window     : scalarset(2);
  TargetCell : 0 .. TARGET_CELLS - 1;
  PadCell    : 0 .. PAD_CELLS - 1;
  Source     : 0 .. SOURCES - 1;
  Phase      : 0 .. SOURCES;
  TargetMask : 1 .. 3;
  PadMask    : 1 .. 7;

  Command : record
    window : Window;
    target : array [TargetCell] of boolean;
    pad    : array [PadCell] of boolean;
    fence  : boolean;
  end;

  Slot : record
    valid   : boolean;
    command : Command;
  end;

  Free : record
    valid : boolean;
    entry : Entry;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  tracker       : array [Entry] of Slot;
  head_valid    : boolean;
  head          : Command;
  next_valid    : boolean;
  next          : Command;
  free_bus      : array [Source] of Free;

  -- fabric side: granted and completion not yet sent
  owed          : array [Entry] of boolean;

  -- completion choice for the coming edge, one source per phase
  phase         : Phase;
  pick          : array [Source] of Free;

-- ============================================================================
-- Overlap and check
-- ============================================================================

function overlap(a : Command; b : Command) : boolean;
begin
  for c : PadCell do
    if a.pad[c] & b.pad[c] then
      return true;
    endif;
  endfor;
  if a.window = b.window then
    for c : TargetCell do
      if a.target[c] & b.target[c] then
        return true;
      endif;
    endfor;
  endif;
  return false;
end;

function any_valid() : boolean;
begin
  for e : Entry do
    if tracker[e].valid then
      return true;
    endif;
  endfor;
  return false;
end;

-- Compare against every valid entry, the head and, for a fence, emptiness.
-- An entry on the free bus is still valid here: frees are seen one cycle late.
function next_passes() : boolean;
begin
  if !next_valid then
    return false;
  endif;
  for e : Entry do
    if tracker[e].valid & overlap(next, tracker[e].command) then
      return false;
    endif;
  endfor;
  if head_valid & overlap(next, head) then
    return false;
  endif;
  if next.fence & (head_valid | any_valid()) then
    return false;
  endif;
  return true;
end;

function picked(e : Entry; upto : Phase) : boolean;
begin
  for s : Source do
    if s < upto & pick[s].valid & pick[s].entry = e then
      return true;
    endif;
  endfor;
  return false;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

procedure clock_edge(granted : boolean; passes : boolean; arrives : boolean; arrival : Command);
var
  moves : boolean;
begin
  -- frees on the bus, all three taken
  for s : Source do
    if free_bus[s].valid then
      if !tracker[free_bus[s].entry].valid then
        error "free of an entry that is not valid";
      endif;
      tracker[free_bus[s].entry].valid := false;
      undefine tracker[free_bus[s].entry].command;
    endif;
  endfor;

  -- next to head
  moves := passes & (granted | !head_valid);
  if moves then
    head := next;
    head_valid := true;
  elsif granted then
    head_valid := false;
    undefine head;
  endif;

  -- queue to next
  if moves | !next_valid then
    if arrives then
      next := arrival;
      next_valid := true;
    else
      next_valid := false;
      undefine next;
    endif;
  endif;

  -- registered free bus
  for s : Source do
    free_bus[s] := pick[s];
    if pick[s].valid then
      owed[pick[s].entry] := false;
    endif;
  endfor;
  undefine pick;
  for s : Source do
    pick[s].valid := false;
  endfor;
  phase := 0;
end;

-- ============================================================================
-- Rules
-- ============================================================================

-- completion or reject on source `phase`
ruleset e : Entry do
  rule "free source sends entry"
    phase < SOURCES & owed[e] & !picked(e, phase)
  ==>
  begin
    pick[phase].valid := true;
    pick[phase].entry := e;
    phase := phase + 1;
  end;
endruleset;

rule "free source idle"
  phase < SOURCES
==>
begin
  phase := phase + 1;
end;

-- The queue output may present a command at any edge where next can load.
function next_loads(granted : boolean) : boolean;
begin
  return !next_valid | (next_passes() & (granted | !head_valid));
end;

function make_command(w : Window; t : TargetMask; p : PadMask; f : boolean) : Command;
var
  c : Command;
begin
  c.window := w;
  c.target[0] := t % 2 = 1;
  c.target[1] := t / 2 = 1;
  c.pad[0] := p % 2 = 1;
  c.pad[1] := (p / 2) % 2 = 1;
  c.pad[2] := p / 4 = 1;
  c.fence := f;
  return c;
end;

procedure grant_head(slot : Entry);
begin
  if head.fence then
    for e : Entry do
      if owed[e] then
        error "fence granted with a command outstanding";
      endif;
    endfor;
  endif;
  tracker[slot].valid := true;
  tracker[slot].command := head;
  owed[slot] := true;
end;

rule "edge, no grant, no command"
  phase = SOURCES
==>
var
  none : Command;
begin
  undefine none;
  clock_edge(false, next_passes(), false, none);
end;

ruleset w : Window; t : TargetMask; p : PadMask; f : boolean do
  rule "edge, no grant, command"
    phase = SOURCES & p != 5 & next_loads(false)
  ==>
  begin
    clock_edge(false, next_passes(), true, make_command(w, t, p, f));
  end;
endruleset;

-- head granted and inserted into a free entry
ruleset slot : Entry do
  rule "edge, grant, no command"
    phase = SOURCES & head_valid & !tracker[slot].valid
  ==>
  var
    passes : boolean;
    none   : Command;
  begin
    undefine none;
    passes := next_passes();
    grant_head(slot);
    clock_edge(true, passes, false, none);
  end;
endruleset;

ruleset slot : Entry; w : Window; t : TargetMask; p : PadMask; f : boolean do
  rule "edge, grant, command"
    phase = SOURCES & head_valid & !tracker[slot].valid & p != 5 & next_loads(true)
  ==>
  var
    passes : boolean;
  begin
    passes := next_passes();
    grant_head(slot);
    clock_edge(true, passes, true, make_command(w, t, p, f));
  end;
endruleset;

-- ============================================================================
-- Start, invariants and progress
-- ============================================================================

startstate
begin
  undefine tracker;
  for e : Entry do
    tracker[e].valid := false;
    owed[e] := false;
  endfor;
  head_valid := false;
  undefine head;
  next_valid := false;
  undefine next;
  undefine free_bus;
  undefine pick;
  for s : Source do
    free_bus[s].valid := false;
    pick[s].valid := false;
  endfor;
  phase := 0;
end;

invariant "no two overlapping commands outstanding"
  forall a : Entry do
    forall b : Entry do
      (a != b & owed[a] & owed[b]) -> !overlap(tracker[a].command, tracker[b].command)
    endforall
  endforall;

invariant "outstanding command holds its entry"
  forall e : Entry do
    owed[e] -> tracker[e].valid
  endforall;

liveness "lane drains"
  !next_valid & !head_valid & !any_valid();
