-- ===========================================================================
-- pmr_pipeline.m : staging, drain and media bank, cycle by cycle
-- ===========================================================================

-- ===========================================================================
-- Sizes, latencies and fault switches
-- ===========================================================================

const
  LINES     : 2;
  WPQ_DEPTH : 2;
  TRACKERS  : 2;
  RR_DEPTH  : 1;
  LANES     : 2;

  -- Cycles counted from the cycle of the decision in the control core
  DRAIN_WRITE  : 5;    -- drain selected at t writes its bank at t+5 and t+6
  HORIZON      : 8;    -- reservation table covers n to n+8
  FW_LATENCY   : 2;    -- forward copy written in lane cycle x+2
  RD_LATENCY   : 3;    -- media word written in lane cycle c+3
  SD_LATENCY   : 2;    -- SEND pop at d, RR words read in cycles d+2 and d+3
  RR_HOLD      : 2;    -- RR entry allocated again from cycle d+2
  LANE_DELAY   : 2;    -- burst of lane k reported in cycle a+2+k
  SYNC_LATE    : 4;    -- flush starts 4 cycles after pwr_fail rises at the pin
  FLUSH_FIXED  : 11;   -- 4 + 2 + 5 cycles of the flush budget

  -- Each switch removes one rule of the contract. They stay false here and
  -- are set by the faults target to show that the checks catch the loss.
  FAULT_HIDE_EARLY : false;
  FAULT_HOLD_LATE  : false;
  FAULT_NO_HOLD    : false;
  FAULT_DRAIN_GONE : false;

type
  line_t    : 0..LINES-1;
  entry_t   : 0..WPQ_DEPTH-1;
  tracker_t : 0..TRACKERS-1;
  rr_t      : 0..RR_DEPTH-1;
  lane_t    : 0..LANES-1;
  beat_t    : 0..1;
  slot_t    : 0..HORIZON;
  count_t   : 0..WPQ_DEPTH;
  queue_t   : 0..TRACKERS;
  timer_t   : 0..7;
  budget_t  : 0..FLUSH_FIXED + 2 * WPQ_DEPTH;

  value_t      : enum { OTHER, MARKED };
  command_t    : enum { NOP, XREAD, XWRITE, XWRITE_MARKED, SEND, PWR_FAIL };
  read_state_t : enum { R_FREE, R_TIMING, R_EXPIRED, R_MEDIA, R_LANDING, R_LANDED,
                        R_RELEASED, R_ABANDONED };
  use_t        : enum { IDLE, DRAIN_WRITE_USE, MEDIA_READ_USE };

  wpq_entry_t : record
    valid    : boolean;
    age      : timer_t;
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
    timer    : timer_t;
    first    : value_t;
    expected : value_t;
    pending  : array [entry_t] of boolean;
  end;

  rr_entry_t : record
    busy    : boolean;
    sending : boolean;
    data    : array [beat_t] of value_t;
  end;

  send_t : record
    valid    : boolean;
    rr       : rr_t;
    timer    : timer_t;
    expected : value_t;
  end;

  bank_slot_t : record
    use     : use_t;
    entry   : entry_t;
    tracker : tracker_t;
    beat    : beat_t;
  end;

  rr_write_t : record
    valid : boolean;
    rr    : rr_t;
    beat  : beat_t;
    value : value_t;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  -- host
  host_credits : count_t;
  host_waiting : array [tracker_t] of boolean;
  last_xwrite  : boolean;
  last_send    : boolean;

  -- control core
  wpq           : array [entry_t] of wpq_entry_t;
  reads         : array [tracker_t] of read_t;
  rr            : array [rr_t] of rr_entry_t;
  release_queue : array [tracker_t] of tracker_t;
  release_count : queue_t;
  sends         : array [0..1] of send_t;
  credits_due   : count_t;
  drain_bus     : boolean;

  -- media
  bank     : array [slot_t] of bank_slot_t;
  fw_pipe  : array [1..FW_LATENCY] of rr_write_t;
  rd_pipe  : array [1..RD_LATENCY] of rr_write_t;
  media    : array [line_t] of array [beat_t] of value_t;

  -- power fail
  flushing   : boolean;
  flush_left : budget_t;

  -- reference: value of each line in the media, and no marked write left
  line_value : array [line_t] of value_t;
  mark_free  : boolean;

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

-- An entry may follow an older write of its line into the drain pipeline
-- once that write is selected, because the bank writes keep selection order.
function older_undrained(e : entry_t) : boolean;
begin
  return exists j : entry_t do
    j != e & wpq[j].valid & !wpq[j].dropped & !wpq[j].draining & wpq[e].older[j]
    & wpq[j].line = wpq[e].line
  endexists;
end;

function drain_ready(e : entry_t) : boolean;
begin
  return wpq[e].valid & !wpq[e].dropped & !wpq[e].draining & all_landed(e)
         & !older_undrained(e) & !(FAULT_DRAIN_GONE & older_pending(e))
         & (flushing | !held(e));
end;

function burst_due(k : lane_t) : boolean;
begin
  return exists e : entry_t do
    wpq[e].valid & !isundefined(wpq[e].age) & wpq[e].age = LANE_DELAY + k & !wpq[e].dropped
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

-- cycles since the drain of e was selected, from its place in the bank table
function drain_age(e : entry_t) : timer_t;
begin
  for i : slot_t do
    if bank[i].use = DRAIN_WRITE_USE & bank[i].entry = e & bank[i].beat = 0 then
      return DRAIN_WRITE - i;
    end;
  end;
  return DRAIN_WRITE + 1;
end;

function is_match(t : tracker_t; e : entry_t) : boolean;
begin
  return reads[t].mask[e] & wpq[e].valid & !wpq[e].dropped & wpq[e].line = reads[t].line
         & !(FAULT_HIDE_EARLY & wpq[e].draining & drain_age(e) >= 3);
end;

function newest_match(t : tracker_t) : count_t;
var
  found : count_t;
begin
  found := WPQ_DEPTH;
  for e : entry_t do
    if is_match(t, e) then
      if found = WPQ_DEPTH then
        found := e;
      elsif wpq[e].older[found] then
        found := e;
      end;
    end;
  end;
  return found;
end;

function free_rr() : queue_t;
begin
  for r : rr_t do
    if !rr[r].busy then
      return r;
    end;
  end;
  return RR_DEPTH;
end;

-- A read can be staged when its lookup gives an answer now
function stage_ready(t : tracker_t) : boolean;
var
  e : count_t;
begin
  if reads[t].state != R_EXPIRED | free_rr() = RR_DEPTH then
    return false;
  end;
  e := newest_match(t);
  return e = WPQ_DEPTH | all_landed(e);
end;

function marked_in_use() : boolean;
begin
  return (exists e : entry_t do
            wpq[e].valid
            & (wpq[e].value = MARKED
               | exists k : lane_t do wpq[e].landed[k] & wpq[e].data[k] = MARKED endexists)
          endexists)
       | (exists l : line_t do
            line_value[l] = MARKED | exists b : beat_t do media[l][b] = MARKED endexists
          endexists)
       | (exists r : rr_t do
            rr[r].busy
            & exists b : beat_t do !isundefined(rr[r].data[b]) & rr[r].data[b] = MARKED endexists
          endexists)
       | (exists i : 0..1 do sends[i].valid & sends[i].expected = MARKED endexists)
       | (exists t : tracker_t do
            reads[t].state != R_FREE & reads[t].state != R_TIMING
            & (reads[t].expected = MARKED
               | (reads[t].state = R_MEDIA & !isundefined(reads[t].first)
                  & reads[t].first = MARKED))
          endexists)
       | (exists i : 1..FW_LATENCY do fw_pipe[i].valid & fw_pipe[i].value = MARKED endexists)
       | (exists i : 1..RD_LATENCY do rd_pipe[i].valid & rd_pipe[i].value = MARKED endexists);
end;

-- ===========================================================================
-- Entry bookkeeping
-- ===========================================================================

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
  for t : tracker_t do
    if reads[t].state != R_FREE & reads[t].state != R_TIMING then
      reads[t].mask[e] := false;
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

  for j : entry_t do
    wpq[e].older[j] := j != e & wpq[j].valid;
    if j != e & wpq[j].valid then
      wpq[j].older[e] := false;
    end;
  end;
  wpq[e].age := 0;
end;

procedure clear_holds(t : tracker_t);
begin
  for e : entry_t do
    if wpq[e].valid then
      wpq[e].hold[t] := false;
    end;
  end;
end;

procedure reserve(i : slot_t; use : use_t; e : entry_t; t : tracker_t; b : beat_t);
begin
  if bank[i].use != IDLE then
    error "bank cycle reserved twice";
  end;
  bank[i].use := use;
  bank[i].beat := b;
  if use = DRAIN_WRITE_USE then
    bank[i].entry := e;
  else
    bank[i].tracker := t;
  end;
end;

-- ===========================================================================
-- Clock
-- ===========================================================================

-- Inputs of one cycle: a command or the rise of pwr_fail, the lanes whose
-- burst due in this cycle fails, and at most one order point.
ruleset command : command_t; line : line_t; bad_lanes : 0..3; expiring : 0..TRACKERS do
  rule "core clock"
    ((command = XREAD | command = XWRITE | command = XWRITE_MARKED) | line = 0)
    & forall k : lane_t do (bad_lanes / (k + 1)) % 2 = 1 -> burst_due(k) endforall
    & (command = NOP | !flushing)
    & (command != XREAD | exists t : tracker_t do !host_waiting[t] endexists)
    & (command != XWRITE | (host_credits > 0 & !last_xwrite))
    & (command != XWRITE_MARKED | (host_credits > 0 & !last_xwrite & mark_free))
    & (command != SEND | (release_count > 0 & !last_send))
    & (command != PWR_FAIL | !flushing)
    & (expiring = 0 | reads[expiring - 1].state = R_TIMING)
  ==>
  var
    e           : count_t;
    r           : queue_t;
    t           : tracker_t;
    found       : boolean;
    newest_good : boolean;
    landed_now  : count_t;
    first_slot  : slot_t;
    second_slot : slot_t;
    word        : rr_write_t;
  begin
    -- ------------------------------------------------------------------
    -- SEND words read from the RR entry
    -- ------------------------------------------------------------------
    for i : 0..1 do
      if sends[i].valid & sends[i].timer >= SD_LATENCY then
        if rr[sends[i].rr].data[sends[i].timer - SD_LATENCY] != sends[i].expected then
          error "SEND word differs from the newest good write before the order point";
        end;
      end;
    end;

    -- ------------------------------------------------------------------
    -- RR entry writes
    -- ------------------------------------------------------------------
    word := fw_pipe[FW_LATENCY];
    if word.valid then
      rr[word.rr].data[0] := word.value;
      rr[word.rr].data[1] := word.value;
    end;
    word := rd_pipe[RD_LATENCY];
    if word.valid then
      rr[word.rr].data[word.beat] := word.value;
    end;
    for i : 1..FW_LATENCY do
      if i > 1 then
        fw_pipe[i] := fw_pipe[i - 1];
      end;
    end;
    for i : 1..RD_LATENCY do
      if i > 1 then
        rd_pipe[i] := rd_pipe[i - 1];
      end;
    end;
    undefine fw_pipe[1];
    fw_pipe[1].valid := false;
    undefine rd_pipe[1];
    rd_pipe[1].valid := false;

    -- ------------------------------------------------------------------
    -- Bank access of this cycle
    -- ------------------------------------------------------------------
    switch bank[0].use
    case DRAIN_WRITE_USE:
      e := bank[0].entry;
      for k : lane_t do
        if wpq[e].data[k] != wpq[e].value then
          error "drained entry holds data of another write";
        end;
      end;
      media[wpq[e].line][bank[0].beat] := wpq[e].value;
      if bank[0].beat = 1 then
        if older_pending(e) then
          error "drain overtook an older write to its line";
        end;
        line_value[wpq[e].line] := wpq[e].value;
        if flushing & flush_left = 0 then
          error "flush ran past 4 + 2 + 5 + 2N cycles";
        end;
        release_entry(e);
      end;
    case MEDIA_READ_USE:
      t := bank[0].tracker;
      rd_pipe[1].valid := true;
      rd_pipe[1].rr := reads[t].rr;
      rd_pipe[1].beat := bank[0].beat;
      rd_pipe[1].value := media[reads[t].line][bank[0].beat];
      if bank[0].beat = 0 then
        reads[t].first := media[reads[t].line][0];
      else
        if reads[t].first != media[reads[t].line][1] & reads[t].state != R_ABANDONED then
          error "media read returned half old and half new data";
        end;
        undefine reads[t].first;
        if reads[t].state = R_ABANDONED then
          undefine reads[t];
          reads[t].state := R_FREE;
        else
          reads[t].state := R_LANDING;
          reads[t].timer := RD_LATENCY;
        end;
      end;
    else
    end;

    -- ------------------------------------------------------------------
    -- Lane burst reports
    -- ------------------------------------------------------------------
    for k : lane_t do
      for i : entry_t do
        if wpq[i].valid & !isundefined(wpq[i].age) then
          if wpq[i].age = LANE_DELAY + k then
            wpq[i].reported[k] := true;
            if !wpq[i].dropped then
              if (bad_lanes / (k + 1)) % 2 = 0 then
                wpq[i].landed[k] := true;
                wpq[i].data[k] := wpq[i].value;
                if all_landed(i) then
                  write_landed(i);
                end;
              else
                drop(i);
              end;
            end;
          end;
        end;
      end;
    end;
    for i : entry_t do
      if wpq[i].valid & !isundefined(wpq[i].age) then
        if all_reported(i) then
          undefine wpq[i].age;
          if wpq[i].dropped then
            release_entry(i);
          end;
        end;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Power fail synchronizer and flush start
    -- ------------------------------------------------------------------
    -- The block runs as usual while pwr_fail passes the synchronizer, so
    -- the flush starts here and the pin is taken to have risen SYNC_LATE
    -- cycles earlier.
    if command = PWR_FAIL then
      flushing := true;
      landed_now := 0;
      for i : entry_t do
        if wpq[i].valid & !wpq[i].dropped then
          if all_landed(i) then
            landed_now := landed_now + 1;
          else
            drop(i);
          end;
        end;
      end;
      flush_left := FLUSH_FIXED + 2 * landed_now - SYNC_LATE;

      -- reads that have not reached the bank are cancelled
      for j : tracker_t do
        if reads[j].state != R_FREE then
          if reads[j].state = R_MEDIA & !isundefined(reads[j].first) then
            reads[j].state := R_ABANDONED;
          else
            for i : slot_t do
              if bank[i].use = MEDIA_READ_USE & bank[i].tracker = j then
                undefine bank[i];
                bank[i].use := IDLE;
              end;
            end;
            undefine reads[j];
            reads[j].state := R_FREE;
          end;
        end;
      end;
      for i : tracker_t do
        undefine release_queue[i];
      end;
      release_count := 0;
      for j : tracker_t do
        host_waiting[j] := false;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Order points
    -- ------------------------------------------------------------------
    for j : tracker_t do
      if expiring = j + 1 & !flushing then
        reads[j].state := R_EXPIRED;
        reads[j].expected := line_value[reads[j].line];
        for i : entry_t do
          reads[j].mask[i] := wpq[i].valid;
          reads[j].pending[i] := false;
        end;
        for i : entry_t do
          if wpq[i].valid & wpq[i].line = reads[j].line & !wpq[i].dropped then
            newest_good := !exists f : entry_t do
              f != i & wpq[f].valid & wpq[f].line = reads[j].line & !wpq[f].dropped
              & all_landed(f) & wpq[f].older[i]
            endexists;
            if all_landed(i) then
              if newest_good then
                reads[j].expected := wpq[i].value;
              end;
            else
              reads[j].pending[i] := newest_good;
            end;
          end;
        end;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Staging: one lookup a cycle
    -- ------------------------------------------------------------------
    found := false;
    for j : tracker_t do
      if !found & !flushing & stage_ready(j) then
        found := true;
        r := free_rr();
        rr[r].busy := true;
        rr[r].sending := false;
        reads[j].rr := r;
        e := newest_match(j);
        if e != WPQ_DEPTH then
          for k : lane_t do
            if wpq[e].data[k] != wpq[e].value then
              error "forward copy from an entry that holds another write";
            end;
          end;
          fw_pipe[1].valid := true;
          fw_pipe[1].rr := r;
          fw_pipe[1].value := wpq[e].value;
          reads[j].state := R_LANDING;
          reads[j].timer := FW_LATENCY;
        else
          first_slot := 0;
          second_slot := 0;
          for i : slot_t do
            if i > 0 & bank[i].use = IDLE then
              if first_slot = 0 then
                first_slot := i;
              elsif second_slot = 0 then
                second_slot := i;
              end;
            end;
          end;
          if second_slot = 0 then
            error "media read found no two free bank cycles in the table";
          end;
          reserve(first_slot, MEDIA_READ_USE, 0, j, 0);
          reserve(second_slot, MEDIA_READ_USE, 0, j, 1);
          reads[j].state := R_MEDIA;
          undefine reads[j].first;
        end;
        clear_holds(j);
      end;
    end;

    -- ------------------------------------------------------------------
    -- Drain selection
    -- ------------------------------------------------------------------
    if drain_bus then
      drain_bus := false;
    else
      found := false;
      for i : entry_t do
        if !found & drain_ready(i)
           & bank[DRAIN_WRITE].use = IDLE & bank[DRAIN_WRITE + 1].use = IDLE
           & !exists j : entry_t do j != i & drain_ready(j) & wpq[i].older[j] endexists then
          found := true;
          wpq[i].draining := true;
          reserve(DRAIN_WRITE, DRAIN_WRITE_USE, i, 0, 0);
          reserve(DRAIN_WRITE + 1, DRAIN_WRITE_USE, i, 0, 1);
          drain_bus := true;
        end;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Command decode
    -- ------------------------------------------------------------------
    last_xwrite := false;
    last_send := false;
    if !flushing then
      switch command
      case XREAD:
        found := false;
        for j : tracker_t do
          if !found & !host_waiting[j] then
            found := true;
            if reads[j].state != R_FREE then
              error "XREAD ID still held by the tracker";
            end;
            host_waiting[j] := true;
            reads[j].state := R_TIMING;
            reads[j].line := line;
          end;
        end;
      case XWRITE, XWRITE_MARKED:
        host_credits := host_credits - 1;
        last_xwrite := true;
        e := WPQ_DEPTH;
        for i : entry_t do
          if e = WPQ_DEPTH & !wpq[i].valid then
            e := i;
          end;
        end;
        if e = WPQ_DEPTH then
          error "XWRITE with a credit found no free WPQ entry";
        end;
        if command = XWRITE_MARKED then
          allocate(e, line, MARKED);
        else
          allocate(e, line, OTHER);
        end;
        -- Reads whose order point is this cycle or earlier hold the write.
        for j : tracker_t do
          wpq[e].hold[j] := !FAULT_NO_HOLD & reads[j].state = R_EXPIRED & reads[j].line = line
                            & !(FAULT_HOLD_LATE & expiring = j + 1);
        end;
      case SEND:
        last_send := true;
        t := release_queue[0];
        if exists i : entry_t do reads[t].pending[i] endexists then
          error "read released before its newest write was resolved";
        end;
        r := reads[t].rr;
        rr[r].sending := true;
        if sends[0].valid then
          if sends[1].valid then
            error "more than two SENDs in the RR read window";
          end;
          sends[1].valid := true;
          sends[1].rr := r;
          sends[1].timer := 0;
          sends[1].expected := reads[t].expected;
        else
          sends[0].valid := true;
          sends[0].rr := r;
          sends[0].timer := 0;
          sends[0].expected := reads[t].expected;
        end;
        for i : tracker_t do
          if i + 1 < release_count then
            release_queue[i] := release_queue[i + 1];
          end;
        end;
        release_count := release_count - 1;
        undefine release_queue[release_count];
        undefine reads[t];
        reads[t].state := R_FREE;
        host_waiting[t] := false;
      else
      end;
    end;

    -- ------------------------------------------------------------------
    -- Release arbiter: one READY a cycle
    -- ------------------------------------------------------------------
    found := false;
    for j : tracker_t do
      if reads[j].state = R_LANDING then
        reads[j].timer := reads[j].timer - 1;
        if reads[j].timer = 0 then
          reads[j].state := R_LANDED;
          undefine reads[j].timer;
        end;
      elsif reads[j].state = R_LANDED & !found & !flushing then
        found := true;
        if !host_waiting[j] then
          error "READY for a read that the host is not waiting for";
        end;
        reads[j].state := R_RELEASED;
        release_queue[release_count] := j;
        release_count := release_count + 1;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Credits, RR entries after SEND, time
    -- ------------------------------------------------------------------
    if credits_due > 0 & !flushing then
      if host_credits = WPQ_DEPTH then
        error "credit returned while the host holds every credit";
      end;
      credits_due := credits_due - 1;
      host_credits := host_credits + 1;
    end;

    for i : 0..1 do
      if sends[i].valid then
        sends[i].timer := sends[i].timer + 1;
        if sends[i].timer = RR_HOLD then
          rr[sends[i].rr].busy := false;
          rr[sends[i].rr].sending := false;
        end;
        if sends[i].timer > SD_LATENCY + 1 then
          if !rr[sends[i].rr].busy then
            undefine rr[sends[i].rr];
            rr[sends[i].rr].busy := false;
          end;
          undefine sends[i];
          sends[i].valid := false;
        end;
      end;
    end;

    for i : slot_t do
      if i < HORIZON then
        bank[i] := bank[i + 1];
      end;
    end;
    undefine bank[HORIZON];
    bank[HORIZON].use := IDLE;

    if flushing & flush_left > 0 then
      flush_left := flush_left - 1;
    end;
    for i : entry_t do
      if wpq[i].valid & !isundefined(wpq[i].age) then
        wpq[i].age := wpq[i].age + 1;
      end;
    end;
    mark_free := !marked_in_use();
  end;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate "core reset released"
begin
  host_credits := WPQ_DEPTH;
  last_xwrite := false;
  last_send := false;
  release_count := 0;
  credits_due := 0;
  drain_bus := false;
  flushing := false;
  undefine flush_left;
  for t : tracker_t do
    host_waiting[t] := false;
    undefine release_queue[t];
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
  for i : 0..1 do
    undefine sends[i];
    sends[i].valid := false;
  end;
  mark_free := true;
  for i : slot_t do
    undefine bank[i];
    bank[i].use := IDLE;
  end;
  for i : 1..FW_LATENCY do
    undefine fw_pipe[i];
    fw_pipe[i].valid := false;
  end;
  for i : 1..RD_LATENCY do
    undefine rd_pipe[i];
    rd_pipe[i].valid := false;
  end;
  for l : line_t do
    line_value[l] := OTHER;
    for b : beat_t do
      media[l][b] := OTHER;
    end;
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "every credit has one owner"
  flushing | host_credits + credits_due + valid_entries() = WPQ_DEPTH;

invariant "every RR entry has one owner"
  flushing
  | forall r : rr_t do
    (rr[r].busy & !rr[r].sending)
    -> (exists t : tracker_t do
          (reads[t].state = R_MEDIA | reads[t].state = R_LANDING | reads[t].state = R_LANDED
           | reads[t].state = R_RELEASED | reads[t].state = R_ABANDONED)
          & reads[t].rr = r
        endexists)
  endforall
  & forall t : tracker_t do
      forall u : tracker_t do
        (t != u
         & (reads[t].state = R_MEDIA | reads[t].state = R_LANDING | reads[t].state = R_LANDED
            | reads[t].state = R_RELEASED)
         & (reads[u].state = R_MEDIA | reads[u].state = R_LANDING | reads[u].state = R_LANDED
            | reads[u].state = R_RELEASED))
        -> reads[t].rr != reads[u].rr
      endforall
    endforall;

invariant "media hold the newest good write when idle"
  (forall e : entry_t do !wpq[e].valid | wpq[e].dropped endforall)
  -> forall l : line_t do
       forall b : beat_t do media[l][b] = line_value[l] endforall
     endforall;

liveness "host can finish"
  (!flushing & host_credits = WPQ_DEPTH
   & forall t : tracker_t do !host_waiting[t] endforall)
  | (flushing & forall e : entry_t do !wpq[e].valid | wpq[e].dropped endforall);
