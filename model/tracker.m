-- ============================================================================
-- tracker.m : ordering tracker pipeline of one lane
-- ============================================================================
-- One handler with three tracker entries, two windows of two target cells and
-- three scratchpad cells. A command names one window, one target cell and
-- one scratchpad cell, so three disjoint commands can be held and freed on
-- one edge. Kinds 0 to 11 are all such commands, and kinds 12 and 13 are
-- fences on the ranges of kinds 0 and 1. Left out: the input register, the
-- queue SRAM and its prefetch buffer (a command may load into the next
-- register on any edge it could), message counters and events, the other
-- lanes (the grant may come or not whenever the head requests), the window
-- stage and fabric latency (an entry may be freed on any edge after its
-- grant), ranges of more than one cell, fences on other ranges and the byte
-- arithmetic of the range compare. The two completion streams and the reject
-- are folded into one registered set of freed entries, because the lane
-- treats them alike and only one of them frees an entry.

-- ============================================================================
-- Sizes and types
-- ============================================================================

const
  ENTRIES     : 3;
  PAD_CELLS   : 3;
  KINDS       : 14;

type
  Entry      : 0 .. ENTRIES - 1;
  EntrySet   : 0 .. 7;
  Kind       : 0 .. KINDS - 1;
  Window     : 0 .. 1;
  TargetCell : 0 .. 1;
  PadCell    : 0 .. PAD_CELLS - 1;

  Command : record
    window : Window;
    target : TargetCell;
    pad    : PadCell;
    fence  : boolean;
  end;

  Slot : record
    valid   : boolean;
    command : Command;
  end;

  Head : record
    valid   : boolean;
    command : Command;
    mask    : array [Entry] of boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  next_slot  : Slot;
  head       : Head;
  tracker    : array [Entry] of Slot;
  freeing    : array [Entry] of boolean;
  request    : boolean;
  head_entry : Entry;

  -- granted, completion or reject not yet broadcast
  owed       : array [Entry] of boolean;

-- ============================================================================
-- Overlap
-- ============================================================================

function overlap(a : Command; b : Command) : boolean;
begin
  return a.pad = b.pad | (a.window = b.window & a.target = b.target);
end;

function make_command(k : Kind) : Command;
var
  c : Command;
begin
  c.window := k / 6 % 2;
  c.target := k / 3 % 2;
  c.pad := k % 3;
  c.fence := k >= 12;
  return c;
end;

function blocks(later : Command; earlier : Command) : boolean;
begin
  return later.fence | overlap(later, earlier);
end;

function in_set(e : Entry; s : EntrySet) : boolean;
begin
  switch e
    case 0: return s % 2 = 1;
    case 1: return (s / 2) % 2 = 1;
    else    return s / 4 = 1;
  endswitch;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

procedure clock_edge(grant : boolean; arrives : boolean; arrival : Command; frees : EntrySet);
var
  next_mask : array [Entry] of boolean;
  on_head   : boolean;
  moves     : boolean;
  slot      : Entry;
  found     : boolean;
begin
  -- check of the next register
  for e : Entry do
    next_mask[e] := next_slot.valid & tracker[e].valid;
    if next_mask[e] then
      next_mask[e] := blocks(next_slot.command, tracker[e].command);
    endif;
  endfor;
  on_head := next_slot.valid & head.valid;
  if on_head then
    on_head := blocks(next_slot.command, head.command);
  endif;
  moves := next_slot.valid & (grant | !head.valid);

  -- grant checks against the current tracker
  if grant then
    slot := head_entry;
    if tracker[slot].valid then
      error "head inserted into a valid entry";
    endif;
    for e : Entry do
      if tracker[e].valid then
        if head.command.fence then
          error "fence granted with an entry valid";
        endif;
        if overlap(head.command, tracker[e].command) then
          error "head granted over an overlapping entry";
        endif;
      endif;
    endfor;
  endif;

  -- registered frees clear their entries
  for e : Entry do
    if freeing[e] then
      if !tracker[e].valid then
        error "free of an entry that is not valid";
      endif;
      tracker[e].valid := false;
      undefine tracker[e].command;
    endif;
  endfor;

  -- insertion
  if grant then
    tracker[slot].valid := true;
    tracker[slot].command := head.command;
    owed[slot] := true;
  endif;

  -- next to head
  if moves then
    head.command := next_slot.command;
    for e : Entry do
      head.mask[e] := next_mask[e];
    endfor;
    if grant & on_head then
      head.mask[slot] := true;
    endif;
  elsif grant then
    head.valid := false;
    undefine head.command;
    undefine head.mask;
  endif;
  if moves then
    head.valid := true;
  endif;

  -- freed entries stop blocking
  if head.valid then
    for e : Entry do
      head.mask[e] := head.mask[e] & tracker[e].valid;
    endfor;
  endif;

  -- queue to next
  if !next_slot.valid | moves then
    if arrives then
      next_slot.valid := true;
      next_slot.command := arrival;
    else
      next_slot.valid := false;
      undefine next_slot.command;
    endif;
  endif;

  -- broadcasts registered for the next edge
  for e : Entry do
    freeing[e] := in_set(e, frees);
    if freeing[e] then
      owed[e] := false;
    endif;
  endfor;

  -- request and head entry, registered
  found := false;
  undefine head_entry;
  for e : Entry do
    if !found & !tracker[e].valid then
      found := true;
      head_entry := e;
    endif;
  endfor;
  request := head.valid & found;
  if request then
    for e : Entry do
      if head.mask[e] then
        request := false;
      endif;
    endfor;
  endif;
end;

function frees_owed(frees : EntrySet) : boolean;
begin
  for e : Entry do
    if in_set(e, frees) & !owed[e] then
      return false;
    endif;
  endfor;
  return true;
end;

-- ============================================================================
-- Rules
-- ============================================================================

ruleset grant : boolean; frees : EntrySet do
  rule "edge without a command"
    (request | !grant) & frees_owed(frees)
  ==>
  var
    none : Command;
  begin
    undefine none;
    clock_edge(grant, false, none, frees);
  end;
endruleset;

ruleset grant : boolean; frees : EntrySet; k : Kind do
  rule "edge with a command"
    (request | !grant) & frees_owed(frees)
    & (!next_slot.valid | grant | !head.valid)
  ==>
  begin
    clock_edge(grant, true, make_command(k), frees);
  end;
endruleset;

-- ============================================================================
-- Reset state
-- ============================================================================

startstate
begin
  next_slot.valid := false;
  undefine next_slot.command;
  head.valid := false;
  undefine head.command;
  undefine head.mask;
  for e : Entry do
    tracker[e].valid := false;
    undefine tracker[e].command;
    freeing[e] := false;
    owed[e] := false;
  endfor;
  request := false;
  head_entry := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no two overlapping commands outstanding"
  forall a : Entry do
    forall b : Entry do
      (a < b & tracker[a].valid & tracker[b].valid)
        -> !overlap(tracker[a].command, tracker[b].command)
    endforall
  endforall;

invariant "owed and freeing entries are valid"
  forall e : Entry do
    (owed[e] -> tracker[e].valid) & (freeing[e] -> tracker[e].valid & !owed[e])
  endforall;

liveness "next and head are granted"
  !next_slot.valid & !head.valid;

liveness "tracker empties"
  forall e : Entry do
    !tracker[e].valid
  endforall;
