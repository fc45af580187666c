-- ===========================================================================
-- pmr_messages.m : read, write and drain ordering as messages
-- ===========================================================================

-- ===========================================================================
-- Sizes and fault switches
-- ===========================================================================

const
  LINES     : 2;
  WPQ_DEPTH : 3;
  TRACKERS  : 2;
  RR_DEPTH  : 1;
  LANES     : 2;

  -- Each switch removes one rule of the contract. They stay false here and
  -- are set by the faults target to show that the checks catch the loss.
  FAULT_EARLY_FREE    : false;
  FAULT_NO_HOLD       : false;
  FAULT_KEEP_MASK     : false;
  FAULT_HIDE_DRAINING : false;
  FAULT_FLUSH_HOLD    : false;

type
  line_t    : scalarset(LINES);
  entry_t   : scalarset(WPQ_DEPTH);
  tracker_t : scalarset(TRACKERS);
  rr_t      : scalarset(RR_DEPTH);
  lane_t    : scalarset(LANES);
  count_t   : 0..WPQ_DEPTH;
  slot_t    : 0..TRACKERS;

  -- Data is followed by one marked write at a time. A read must return
  -- MARKED exactly when the marked write is the one that it must see.
  value_t      : enum { OTHER, MARKED, GARBAGE };
  outcome_t    : enum { LANDED, CRC_ERROR, MISSING };
  read_state_t : enum { R_FREE, R_TIMING, R_EXPIRED, R_MEDIA, R_LANDED, R_RELEASED };

  burst_t : record
    entry : entry_t;
    value : value_t;
  end;

  lane_queue_t : record
    item  : array [0..WPQ_DEPTH-1] of burst_t;
    count : count_t;
  end;

  wpq_entry_t : record
    valid    : boolean;
    line     : line_t;
    value    : value_t;
    dropped  : boolean;
    draining : boolean;
    landed   : array [lane_t] of boolean;
    reported : array [lane_t] of boolean;
    data     : array [lane_t] of value_t;
    hold     : array [tracker_t] of boolean;
    older    : array [entry_t] of boolean;
  end;

  read_t : record
    state    : read_state_t;
    line     : line_t;
    mask     : array [entry_t] of boolean;
    rr       : rr_t;
    expected : value_t;
    pending  : array [entry_t] of boolean;
  end;

  rr_entry_t : record
    busy  : boolean;
    owner : tracker_t;
    data  : array [lane_t] of value_t;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  -- host
  host_credits : count_t;
  host_waiting : array [tracker_t] of boolean;

  -- block
  wpq           : array [entry_t] of wpq_entry_t;
  reads         : array [tracker_t] of read_t;
  rr            : array [rr_t] of rr_entry_t;
  release_queue : array [0..TRACKERS-1] of tracker_t;
  release_count : slot_t;
  credits_due   : count_t;
  lanes         : array [lane_t] of lane_queue_t;
  media         : array [line_t] of array [lane_t] of value_t;
  power_fail    : boolean;

  -- reference value of each line in the media
  line_value : array [line_t] of value_t;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function all_landed(e : entry_t) : boolean;
begin
  return forall k : lane_t do wpq[e].landed[k] endforall;
end;

function all_reported(e : entry_t) : boolean;
begin
  return forall k : lane_t do wpq[e].reported[k] endforall;
end;

function waits_for_data(t : tracker_t) : boolean;
begin
  return reads[t].state = R_EXPIRED | reads[t].state = R_MEDIA;
end;

function holds_data(t : tracker_t) : boolean;
begin
  return reads[t].state = R_MEDIA | reads[t].state = R_LANDED | reads[t].state = R_RELEASED;
end;

function held(e : entry_t) : boolean;
begin
  return exists t : tracker_t do wpq[e].hold[t] endexists;
end;

function older_pending(e : entry_t) : boolean;
begin
  return exists j : entry_t do
    j != e & wpq[j].valid & !wpq[j].dropped & wpq[e].older[j] & wpq[j].line = wpq[e].line
  endexists;
end;

-- A write may enter the drain pipeline behind an older write of its line,
-- because the pipeline keeps its order to the bank.
function older_undrained(e : entry_t) : boolean;
begin
  return exists j : entry_t do
    j != e & wpq[j].valid & !wpq[j].dropped & !wpq[j].draining & wpq[e].older[j]
    & wpq[j].line = wpq[e].line
  endexists;
end;

function older_draining(e : entry_t) : boolean;
begin
  return exists j : entry_t do
    j != e & wpq[j].valid & wpq[j].draining & wpq[e].older[j]
  endexists;
end;

function valid_entries() : count_t;
var
  n : count_t;
begin
  n := 0;
  for e : entry_t do
    if wpq[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function is_match(t : tracker_t; e : entry_t) : boolean;
begin
  return reads[t].mask[e] & wpq[e].valid & !wpq[e].dropped & wpq[e].line = reads[t].line
         & !(FAULT_HIDE_DRAINING & wpq[e].draining);
end;

-- hazard lookup: the newest matching entry inside the order mask
function is_newest_match(t : tracker_t; e : entry_t) : boolean;
begin
  return is_match(t, e)
         & !exists f : entry_t do f != e & is_match(t, f) & wpq[f].older[e] endexists;
end;

function marked_in_use() : boolean;
begin
  return (exists e : entry_t do
            wpq[e].valid
            & (wpq[e].value = MARKED
               | exists k : lane_t do wpq[e].landed[k] & wpq[e].data[k] = MARKED endexists)
          endexists)
       | (exists k : lane_t do
            exists i : 0..WPQ_DEPTH-1 do
              i < lanes[k].count & lanes[k].item[i].value = MARKED
            endexists
          endexists)
       | (exists l : line_t do
            line_value[l] = MARKED | exists k : lane_t do media[l][k] = MARKED endexists
          endexists)
       | (exists r : rr_t do
            rr[r].busy & reads[rr[r].owner].state != R_MEDIA
            & exists k : lane_t do rr[r].data[k] = MARKED endexists
          endexists)
       | (exists t : tracker_t do
            (reads[t].state != R_FREE & reads[t].state != R_TIMING)
            & reads[t].expected = MARKED
          endexists);
end;

-- ===========================================================================
-- Entry bookkeeping
-- ===========================================================================

-- The reference result of every read past its order point follows the
-- fate of the writes that it may still return.
procedure write_landed(e : entry_t);
begin
  for t : tracker_t do
    if reads[t].state != R_FREE & reads[t].state != R_TIMING then
      if reads[t].pending[e] then
        reads[t].expected := wpq[e].value;
        for j : entry_t do
          if reads[t].pending[j] & (j = e | wpq[e].older[j]) then
            reads[t].pending[j] := false;
          end;
        end;
      end;
    end;
  end;
end;

procedure drop(e : entry_t);
begin
  wpq[e].dropped := true;
  for t : tracker_t do
    if reads[t].state != R_FREE & reads[t].state != R_TIMING then
      reads[t].pending[e] := false;
    end;
  end;
end;

procedure release_entry(e : entry_t);
begin
  undefine wpq[e];
  wpq[e].valid := false;
  for j : entry_t do
    if wpq[j].valid then
      wpq[j].older[e] := false;
    end;
  end;
  if !FAULT_KEEP_MASK then
    for t : tracker_t do
      if reads[t].state != R_FREE & reads[t].state != R_TIMING then
        reads[t].mask[e] := false;
      end;
    end;
  end;
  credits_due := credits_due + 1;
end;

procedure allocate(e : entry_t; l : line_t; v : value_t);
begin
  wpq[e].valid := true;
  wpq[e].line := l;
  wpq[e].value := v;
  wpq[e].dropped := false;
  wpq[e].draining := false;

  for k : lane_t do
    wpq[e].landed[k] := false;
    wpq[e].reported[k] := false;
    undefine wpq[e].data[k];
  end;

  -- age order
  for j : entry_t do
    wpq[e].older[j] := j != e & wpq[j].valid;
    if j != e & wpq[j].valid then
      wpq[j].older[e] := false;
    end;
  end;

  -- A read already past its order point must not see this write, so the
  -- write is held from the media until that read has its data.
  for t : tracker_t do
    wpq[e].hold[t] := !FAULT_NO_HOLD & waits_for_data(t) & reads[t].line = l;
  end;

  -- burst expected on every lane
  for k : lane_t do
    lanes[k].item[lanes[k].count].entry := e;
    lanes[k].item[lanes[k].count].value := v;
    lanes[k].count := lanes[k].count + 1;
  end;
end;

procedure data_staged(t : tracker_t);
begin
  for e : entry_t do
    if wpq[e].valid then
      wpq[e].hold[t] := false;
    end;
  end;
end;

-- ===========================================================================
-- Host
-- ===========================================================================

ruleset e : entry_t; l : line_t; v : value_t do
  rule "host XWRITE"
    !power_fail & host_credits > 0 & !wpq[e].valid
    & (v = OTHER | (v = MARKED & !marked_in_use()))
  ==>
  begin
    host_credits := host_credits - 1;
    allocate(e, l, v);
  end;
end;

ruleset t : tracker_t; l : line_t do
  rule "host XREAD"
    !power_fail & !host_waiting[t]
  ==>
  begin
    if reads[t].state != R_FREE then
      error "XREAD ID still held by the tracker";
    end;
    host_waiting[t] := true;
    reads[t].state := R_TIMING;
    reads[t].line := l;
  end;
end;

rule "host SEND"
  !power_fail & release_count > 0
==>
var
  t : tracker_t;
  r : rr_t;
begin
  t := release_queue[0];
  if reads[t].state != R_RELEASED then
    error "SEND returned a read that was not released";
  end;
  r := reads[t].rr;
  if !rr[r].busy | rr[r].owner != t then
    error "SEND read an RR entry that the read does not own";
  end;
  if exists e : entry_t do reads[t].pending[e] endexists then
    error "read released before its newest write was resolved";
  end;
  for k : lane_t do
    if rr[r].data[k] != reads[t].expected then
      error "read returned data other than the newest good write before its order point";
    end;
  end;

  for i : 0..TRACKERS-2 do
    if i + 1 < release_count then
      release_queue[i] := release_queue[i + 1];
    end;
  end;
  release_count := release_count - 1;
  undefine release_queue[release_count];

  undefine rr[r];
  rr[r].busy := false;
  undefine reads[t];
  reads[t].state := R_FREE;
  host_waiting[t] := false;
end;

rule "power fail"
  !power_fail
==>
begin
  power_fail := true;
  for e : entry_t do
    if wpq[e].valid & !wpq[e].dropped & !all_landed(e) then
      drop(e);
    end;
  end;
end;

-- ===========================================================================
-- Lanes
-- ===========================================================================

ruleset k : lane_t; outcome : outcome_t do
  rule "lane burst report"
    lanes[k].count > 0
  ==>
  var
    burst : burst_t;
    e     : entry_t;
  begin
    burst := lanes[k].item[0];
    for i : 0..WPQ_DEPTH-2 do
      if i + 1 < lanes[k].count then
        lanes[k].item[i] := lanes[k].item[i + 1];
      end;
    end;
    lanes[k].count := lanes[k].count - 1;
    undefine lanes[k].item[lanes[k].count];

    e := burst.entry;
    if !wpq[e].valid then
      error "burst report for a free WPQ entry";
    end;
    if wpq[e].reported[k] then
      error "second burst report on one lane";
    end;
    wpq[e].reported[k] := true;

    if !wpq[e].dropped then
      switch outcome
      case LANDED:
        wpq[e].landed[k] := true;
        wpq[e].data[k] := burst.value;
        if all_landed(e) then
          write_landed(e);
        end;
      case CRC_ERROR:
        wpq[e].data[k] := GARBAGE;
        drop(e);
      case MISSING:
        drop(e);
      end;
    end;

    if wpq[e].dropped & (FAULT_EARLY_FREE | all_reported(e)) then
      release_entry(e);
    end;
  end;
end;

-- ===========================================================================
-- Control core
-- ===========================================================================

ruleset t : tracker_t do
  rule "read order point"
    !power_fail & reads[t].state = R_TIMING
  ==>
  var
    newest_good : boolean;
  begin
    reads[t].state := R_EXPIRED;
    reads[t].expected := line_value[reads[t].line];
    for e : entry_t do
      reads[t].mask[e] := wpq[e].valid;
      reads[t].pending[e] := false;
    end;

    -- reference: newest good write, and the unresolved ones above it
    for e : entry_t do
      if wpq[e].valid & wpq[e].line = reads[t].line & !wpq[e].dropped then
        if all_landed(e) then
          newest_good := !exists f : entry_t do
            f != e & wpq[f].valid & wpq[f].line = reads[t].line & !wpq[f].dropped
            & all_landed(f) & wpq[f].older[e]
          endexists;
          if newest_good then
            reads[t].expected := wpq[e].value;
          end;
        else
          reads[t].pending[e] := !exists f : entry_t do
            f != e & wpq[f].valid & wpq[f].line = reads[t].line & !wpq[f].dropped
            & all_landed(f) & wpq[f].older[e]
          endexists;
        end;
      end;
    end;
  end;

  rule "media read"
    !power_fail & reads[t].state = R_MEDIA
  ==>
  begin
    for k : lane_t do
      rr[reads[t].rr].data[k] := media[reads[t].line][k];
    end;
    reads[t].state := R_LANDED;
    data_staged(t);
  end;

  rule "release READY"
    !power_fail & reads[t].state = R_LANDED
  ==>
  begin
    if !host_waiting[t] then
      error "READY for a read that the host is not waiting for";
    end;
    reads[t].state := R_RELEASED;
    release_queue[release_count] := t;
    release_count := release_count + 1;
  end;
end;

ruleset t : tracker_t; r : rr_t do
  rule "stage read from media"
    !power_fail & reads[t].state = R_EXPIRED & !rr[r].busy
    & !exists e : entry_t do is_match(t, e) endexists
  ==>
  begin
    rr[r].busy := true;
    rr[r].owner := t;
    reads[t].rr := r;
    reads[t].state := R_MEDIA;
  end;
end;

ruleset t : tracker_t; r : rr_t; e : entry_t do
  rule "stage read by forward copy"
    !power_fail & reads[t].state = R_EXPIRED & !rr[r].busy
    & is_newest_match(t, e) & all_landed(e)
  ==>
  begin
    rr[r].busy := true;
    rr[r].owner := t;
    for k : lane_t do
      rr[r].data[k] := wpq[e].data[k];
    end;
    reads[t].rr := r;
    reads[t].state := R_LANDED;
    data_staged(t);
  end;
end;

ruleset e : entry_t do
  rule "drain select"
    wpq[e].valid & !wpq[e].dropped & !wpq[e].draining & all_landed(e)
    & !older_undrained(e)
    & (!held(e) | (power_fail & !FAULT_FLUSH_HOLD))
  ==>
  begin
    wpq[e].draining := true;
  end;

  rule "drain bank write"
    wpq[e].valid & wpq[e].draining & !older_draining(e)
  ==>
  var
    l : line_t;
  begin
    l := wpq[e].line;
    if older_pending(e) then
      error "drain overtook an older write to its line";
    end;
    for k : lane_t do
      if wpq[e].data[k] != wpq[e].value then
        error "drained entry holds data of another write";
      end;
      media[l][k] := wpq[e].data[k];
    end;
    line_value[l] := wpq[e].value;
    release_entry(e);
  end;
end;

rule "credit return"
  !power_fail & credits_due > 0
==>
begin
  if host_credits = WPQ_DEPTH then
    error "credit returned while the host holds every credit";
  end;
  credits_due := credits_due - 1;
  host_credits := host_credits + 1;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate "core reset released"
begin
  host_credits := WPQ_DEPTH;
  release_count := 0;
  credits_due := 0;
  power_fail := false;
  for i : 0..TRACKERS-1 do
    undefine release_queue[i];
  end;
  for t : tracker_t do
    host_waiting[t] := false;
    undefine reads[t];
    reads[t].state := R_FREE;
  end;
  for e : entry_t do
    undefine wpq[e];
    wpq[e].valid := false;
  end;
  for r : rr_t do
    undefine rr[r];
    rr[r].busy := false;
  end;
  for k : lane_t do
    undefine lanes[k];
    lanes[k].count := 0;
  end;
  for l : line_t do
    line_value[l] := OTHER;
    for k : lane_t do
      media[l][k] := OTHER;
    end;
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

-- ownership
invariant "every credit has one owner"
  power_fail | host_credits + credits_due + valid_entries() = WPQ_DEPTH;

invariant "every pending burst belongs to a live write"
  forall k : lane_t do
    forall i : 0..WPQ_DEPTH-1 do
      i < lanes[k].count
      -> (wpq[lanes[k].item[i].entry].valid
          & !wpq[lanes[k].item[i].entry].reported[k]
          & forall j : 0..WPQ_DEPTH-1 do
              (j < lanes[k].count & j != i) -> lanes[k].item[j].entry != lanes[k].item[i].entry
            endforall)
    endforall
  endforall;

invariant "every RR entry has one owner"
  forall r : rr_t do
    rr[r].busy -> (holds_data(rr[r].owner) & reads[rr[r].owner].rr = r)
  endforall;

invariant "every staged read owns its RR entry"
  forall t : tracker_t do
    holds_data(t) -> (rr[reads[t].rr].busy & rr[reads[t].rr].owner = t)
  endforall;

-- order
invariant "release queue holds each released read once"
  forall t : tracker_t do
    (reads[t].state = R_RELEASED)
    = (exists i : 0..TRACKERS-1 do i < release_count & release_queue[i] = t endexists)
  endforall
  & forall i : 0..TRACKERS-1 do
      forall j : 0..TRACKERS-1 do
        (i < release_count & j < release_count & i != j) -> release_queue[i] != release_queue[j]
      endforall
    endforall;

-- data
invariant "media hold the newest good write when idle"
  (forall e : entry_t do !wpq[e].valid | wpq[e].dropped endforall)
  -> forall l : line_t do
       forall k : lane_t do media[l][k] = line_value[l] endforall
     endforall;

-- deadlock
liveness "host can finish"
  (!power_fail & host_credits = WPQ_DEPTH
   & forall t : tracker_t do !host_waiting[t] endforall)
  | (power_fail & forall e : entry_t do !wpq[e].valid | wpq[e].dropped endforall);
