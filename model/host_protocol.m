-- SIZES

const
  PORTS: 2;
  SLOTS: 2;                -- slots per client port
  REQUESTS: 2;             -- outstanding requests over all ports
  LINES: 3;                -- all in one set
  WAYS: 2;
  FILLS: 2;                -- fill-table entries, also the ARIDs
  TRACKERS: 1;             -- write-back tracker entries, also the AWIDs
  READ_BEATS: 2;           -- first and last beat of a fill
  WRITE_BEATS: 8;
  REREADS: 2;
  RESETS: 1;               -- core resets per run
  ERRORS: 1;               -- error responses per run
  MIXED: 2;                -- line content with beats of two versions

type
  port_t: scalarset(PORTS);
  slot_t: 0..SLOTS-1;
  line_t: scalarset(LINES);
  way_t: 0..WAYS-1;
  fill_t: 0..FILLS-1;
  track_t: 0..TRACKERS-1;
  read_beat_t: 0..READ_BEATS;
  data_t: 0..1;            -- abstract line data
  content_t: 0..MIXED;
  op_t: enum { Read, Write };
  resp_t: enum { Okay, SlvErr };
  bus_effect_t: enum { NoneWritten, AllWritten, PartWritten };
  strobes_t: enum { NoStrobes, SomeStrobes, AllStrobes };

  slot_state_t: enum { Ready, Waiting, Parked };
  slot_rec: record
    busy: boolean;
    state: slot_state_t;
    op: op_t;
    line: line_t;
    fill: fill_t;          -- Waiting only
    rank: slot_t;          -- number of older busy slots in the port
  end;

  way_state_t: enum { Invalid, Valid, Reserved };
  way_rec: record
    state: way_state_t;
    line: line_t;          -- also kept while a dirty victim waits for its copy
    value: data_t;
    dirty: boolean;
  end;

  fill_state_t: enum { FillFree, ToIssue, Issued };
  fill_rec: record
    state: fill_state_t;
    line: line_t;
    way: way_t;
    copying: boolean;      -- dirty victim not yet in the buffer, beats wait
    victim: track_t;       -- while copying
    beats: read_beat_t;
    acc: content_t;
    failed: boolean;       -- a beat had an error response
    rereads: 0..REREADS;
  end;

  wb_state_t: enum { TrackFree, TrackWaitCopy, Buffered, Sent };
  wb_rec: record
    state: wb_state_t;
    line: line_t;
    value: data_t;
  end;

  host_read_rec: record
    active: boolean;
    data: content_t;
    sent: read_beat_t;
  end;

  host_write_rec: record
    active: boolean;
    line: line_t;
    data: data_t;
    complete: boolean;     -- WLAST received
    strobes: strobes_t;
  end;

var
  -- CLIENT SLOTS
  slots: array [port_t] of array [slot_t] of slot_rec;

  -- CACHE AND MISS CONTROL
  ways: array [way_t] of way_rec;
  fills: array [fill_t] of fill_rec;
  wbs: array [track_t] of wb_rec;
  buf_busy: boolean;       -- write-back buffer holds a line
  buf_id: track_t;
  buf_aw_sent: boolean;

  -- AXI BURST TRACKER
  stale_rd: array [fill_t] of boolean;
  stale_wr: array [track_t] of boolean;

  -- HOST AND INTEGRITY MACROS
  host_mem: array [line_t] of content_t;
  integrity: array [line_t] of data_t;
  host_rd: array [fill_t] of host_read_rec;
  host_wr: array [track_t] of host_write_rec;

  -- REFERENCE
  latest: array [line_t] of data_t;
  resets_left: 0..RESETS;
  errors_left: 0..ERRORS;
  cut_line: line_t;        -- line whose write burst a reset cut short


-- HELPERS

function merge(old: content_t; new: data_t; strobes: strobes_t): content_t;
begin
  if strobes = NoStrobes | old = new then
    return old;
  elsif strobes = AllStrobes then
    return new;
  else
    return MIXED;
  end;
end;

function busy_slots(): 0..PORTS*SLOTS;
var
  count: 0..PORTS*SLOTS;
begin
  count := 0;
  for p: port_t do
    for s: slot_t do
      if slots[p][s].busy then count := count + 1; end;
    end;
  end;
  return count;
end;

function drained(): boolean;
begin
  return forall f: fill_t do !stale_rd[f] endforall
       & forall t: track_t do !stale_wr[t] endforall;
end;

function line_unfinished_before(p: port_t; s: slot_t): boolean;
begin
  return exists o: slot_t do
           o != s & slots[p][o].busy & slots[p][o].line = slots[p][s].line
           & slots[p][o].rank < slots[p][s].rank
         endexists;
end;

function owners(l: line_t): 0..WAYS+FILLS+TRACKERS;
var
  count: 0..WAYS+FILLS+TRACKERS;
begin
  count := 0;
  for w: way_t do
    if ways[w].state = Valid & ways[w].line = l then count := count + 1; end;
  end;
  for f: fill_t do
    if fills[f].state != FillFree & fills[f].line = l then count := count + 1; end;
  end;
  for t: track_t do
    if wbs[t].state != TrackFree & wbs[t].line = l then count := count + 1; end;
  end;
  return count;
end;

procedure free_slot(p: port_t; s: slot_t);
begin
  assert !line_unfinished_before(p, s) "same-port access to one line out of order";
  for o: slot_t do
    if slots[p][o].busy & slots[p][o].rank > slots[p][s].rank then
      slots[p][o].rank := slots[p][o].rank - 1;
    end;
  end;
  undefine slots[p][s];
  slots[p][s].busy := false;
end;

procedure wake_parked();
begin
  for p: port_t do
    for s: slot_t do
      if slots[p][s].busy & slots[p][s].state = Parked then
        slots[p][s].state := Ready;
      end;
    end;
  end;
end;

procedure free_fill(f: fill_t);
begin
  undefine fills[f];
  fills[f].state := FillFree;
end;

procedure free_tracker(t: track_t);
begin
  undefine wbs[t];
  wbs[t].state := TrackFree;
end;

procedure issue_ar(f: fill_t);
begin
  if host_rd[f].active then
    error "ARID reused before its last beat";
  end;
  host_rd[f].active := true;
  host_rd[f].data := host_mem[fills[f].line];
  host_rd[f].sent := 0;
  fills[f].state := Issued;
  fills[f].beats := 0;
  undefine fills[f].acc;
  fills[f].failed := false;
end;

-- New transactions wait while any from before a core reset is outstanding.
procedure try_ar(f: fill_t);
begin
  if drained() then
    issue_ar(f);
  else
    fills[f].state := ToIssue;
  end;
end;

procedure issue_aw();
begin
  if host_wr[buf_id].active then
    error "AWID reused before its response";
  end;
  host_wr[buf_id].active := true;
  host_wr[buf_id].line := wbs[buf_id].line;
  host_wr[buf_id].complete := false;
  buf_aw_sent := true;
end;

-- The tag update follows the passing check without a step between them, because no
-- message can arrive for the line in that time.
procedure tag_update(f: fill_t);
var
  w: way_t;
begin
  w := fills[f].way;
  ways[w].state := Valid;
  ways[w].line := fills[f].line;
  ways[w].value := fills[f].acc;
  ways[w].dirty := false;
  for p: port_t do
    for s: slot_t do
      if slots[p][s].busy & slots[p][s].state = Waiting & slots[p][s].fill = f then
        slots[p][s].state := Ready;
        undefine slots[p][s].fill;
      end;
    end;
  end;
  free_fill(f);
  wake_parked();
end;

-- The fill was issued at allocation. Its beats wait until the victim is in the buffer.
procedure copy_victim(f: fill_t);
var
  t: track_t;
  w: way_t;
begin
  t := fills[f].victim;
  w := fills[f].way;
  wbs[t].value := ways[w].value;
  wbs[t].state := Buffered;
  buf_busy := true;
  buf_id := t;
  buf_aw_sent := false;
  undefine ways[w];
  ways[w].state := Reserved;
  fills[f].copying := false;
  undefine fills[f].victim;
  if drained() then
    issue_aw();
  end;
end;

procedure poison(f: fill_t);
begin
  for p: port_t do
    for s: slot_t do
      if slots[p][s].busy & slots[p][s].state = Waiting & slots[p][s].fill = f then
        free_slot(p, s);
      end;
    end;
  end;
  undefine ways[fills[f].way];
  ways[fills[f].way].state := Invalid;
  free_fill(f);
  wake_parked();
end;

-- Beats of an ID that the tracker marked stale are dropped.
procedure engine_r(f: fill_t; data: content_t; resp: resp_t; last: boolean);
begin
  if stale_rd[f] then
    cover "stale read data dropped" true;
    if last then
      stale_rd[f] := false;
    end;
  elsif fills[f].state = Issued & fills[f].beats < READ_BEATS then
    if fills[f].beats = 0 then
      fills[f].acc := data;
    elsif fills[f].acc != data then
      fills[f].acc := MIXED;
    end;
    fills[f].beats := fills[f].beats + 1;
    fills[f].failed := fills[f].failed | resp = SlvErr;
    if last != (fills[f].beats = READ_BEATS) then
      error "RLAST on the wrong beat";
    end;

    -- check
    if last then
      if !fills[f].failed & fills[f].acc = integrity[fills[f].line] then
        cover "fill passes after a re-read" fills[f].rereads > 0;
        tag_update(f);
      elsif fills[f].rereads < REREADS then
        fills[f].rereads := fills[f].rereads + 1;
        try_ar(f);
      else
        cover "cut-off line poisoned"
          !isundefined(cut_line) & fills[f].line = cut_line & host_mem[cut_line] = MIXED;
        cover "stale host line poisoned"
          host_mem[fills[f].line] != MIXED & !fills[f].failed;
        poison(f);
      end;
    end;
  else
    error "read data for an ID with no fill outstanding";
  end;
end;

procedure engine_b(t: track_t; resp: resp_t);
begin
  if stale_wr[t] then
    cover "stale write response dropped" true;
    stale_wr[t] := false;
  elsif wbs[t].state = Sent then
    -- The integrity entry is rewritten whatever the response.
    integrity[wbs[t].line] := wbs[t].value;
    free_tracker(t);
    wake_parked();
  else
    error "write response for an ID with no write-back outstanding";
  end;
end;


-- START

startstate "empty cache"
begin
  for p: port_t do
    for s: slot_t do
      undefine slots[p][s];
      slots[p][s].busy := false;
    end;
  end;
  for w: way_t do
    undefine ways[w];
    ways[w].state := Invalid;
  end;
  for f: fill_t do
    free_fill(f);
    stale_rd[f] := false;
    undefine host_rd[f];
    host_rd[f].active := false;
  end;
  for t: track_t do
    free_tracker(t);
    stale_wr[t] := false;
    undefine host_wr[t];
    host_wr[t].active := false;
  end;
  buf_busy := false;
  undefine buf_id;
  undefine buf_aw_sent;
  for l: line_t do
    host_mem[l] := 0;
    integrity[l] := 0;
    latest[l] := 0;
  end;
  resets_left := RESETS;
  errors_left := ERRORS;
  undefine cut_line;
end;


-- CLIENTS

ruleset p: port_t; l: line_t; o: op_t do
  rule "client request"
    busy_slots() < REQUESTS & exists s: slot_t do !slots[p][s].busy endexists
  ==>
  var
    s: slot_t;
    older: 0..SLOTS;
  begin
    older := 0;
    for i: slot_t do
      if slots[p][i].busy then
        older := older + 1;
      else
        s := i;
      end;
    end;
    slots[p][s].busy := true;
    slots[p][s].state := Ready;
    slots[p][s].op := o;
    slots[p][s].line := l;
    slots[p][s].rank := older;
  end;
end;


-- LOOKUP

-- One pass through T, for a new request or a replay.
ruleset p: port_t; s: slot_t do
  rule "lookup"
    slots[p][s].busy & slots[p][s].state = Ready & !line_unfinished_before(p, s)
  ==>
  var
    l: line_t;
    hit: 0..WAYS;
    join: 0..FILLS;
    free_entry: 0..FILLS;
    free_track: 0..TRACKERS;
    victim: 0..WAYS;
    f: fill_t;
    t: track_t;
  begin
    l := slots[p][s].line;

    hit := WAYS;
    for w: way_t do
      if ways[w].state = Valid & ways[w].line = l then
        hit := w;
      end;
    end;

    -- hit. A write stores the complement of the cached value, so a stale copy
    -- always differs from the latest one.
    if hit != WAYS then
      if slots[p][s].op = Read then
        assert ways[hit].value = latest[l] "read returns stale data";
      else
        ways[hit].value := 1 - ways[hit].value;
        ways[hit].dirty := true;
        latest[l] := ways[hit].value;
      end;
      free_slot(p, s);
      return;
    end;

    -- join a fill of the same line
    join := FILLS;
    for i: fill_t do
      if fills[i].state != FillFree & fills[i].line = l then
        join := i;
      end;
    end;
    if join != FILLS then
      slots[p][s].state := Waiting;
      slots[p][s].fill := join;
      return;
    end;

    -- line under write-back
    if exists i: track_t do wbs[i].state != TrackFree & wbs[i].line = l endexists then
      cover "miss parks on a line under write-back" true;
      slots[p][s].state := Parked;
      return;
    end;

    free_entry := FILLS;
    for i: fill_t do
      if fills[i].state = FillFree & free_entry = FILLS then
        free_entry := i;
      end;
    end;
    free_track := TRACKERS;
    for i: track_t do
      if wbs[i].state = TrackFree & free_track = TRACKERS then
        free_track := i;
      end;
    end;

    -- victim: lowest invalid way, else lowest valid one
    victim := WAYS;
    for w: way_t do
      if ways[w].state = Invalid & victim = WAYS then
        victim := w;
      end;
    end;
    for w: way_t do
      if ways[w].state = Valid & victim = WAYS then
        victim := w;
      end;
    end;

    if free_entry = FILLS | victim = WAYS
       | (ways[victim].state = Valid & ways[victim].dirty & free_track = TRACKERS) then
      slots[p][s].state := Parked;
      return;
    end;

    -- allocate
    f := free_entry;
    fills[f].line := l;
    fills[f].way := victim;
    fills[f].rereads := 0;
    slots[p][s].state := Waiting;
    slots[p][s].fill := f;
    if ways[victim].state = Valid & ways[victim].dirty then
      t := free_track;
      wbs[t].state := TrackWaitCopy;
      wbs[t].line := ways[victim].line;
      fills[f].copying := true;
      fills[f].victim := t;
      ways[victim].state := Reserved;
      try_ar(f);
    else
      fills[f].copying := false;
      undefine ways[victim];
      ways[victim].state := Reserved;
      try_ar(f);
    end;
  end;
end;


-- MISS CONTROL

ruleset f: fill_t do
  rule "victim copy"
    fills[f].state != FillFree & fills[f].copying & !buf_busy
  ==>
  begin
    cover "fill beats wait for the victim copy" host_rd[f].active & !stale_rd[f];
    copy_victim(f);
  end;

  rule "held AR"
    fills[f].state = ToIssue & drained()
  ==>
  begin
    issue_ar(f);
  end;
end;

rule "held AW"
  buf_busy & !buf_aw_sent & drained()
==>
begin
  issue_aw();
end;

-- The eight W beats go as one step. A core reset can still cut the burst at any beat.
rule "W burst"
  buf_busy & buf_aw_sent
==>
begin
  if host_wr[buf_id].complete then
    error "W beats with no open burst";
  end;
  host_wr[buf_id].complete := true;
  host_wr[buf_id].strobes := AllStrobes;
  host_wr[buf_id].data := wbs[buf_id].value;
  wbs[buf_id].state := Sent;
  buf_busy := false;
  undefine buf_id;
  undefine buf_aw_sent;
end;


-- HOST

ruleset f: fill_t; r: resp_t do
  rule "R beat"
    host_rd[f].active & host_rd[f].sent < READ_BEATS & (r = Okay | errors_left > 0)
    & (stale_rd[f] | !(fills[f].state = Issued & fills[f].copying))
  ==>
  var
    data: content_t;
    last: boolean;
  begin
    cover "beats of two fills interleave"
      forall i: fill_t do host_rd[i].active & host_rd[i].sent > 0 endforall;
    data := host_rd[f].data;
    if r = SlvErr then
      errors_left := errors_left - 1;
    end;
    host_rd[f].sent := host_rd[f].sent + 1;
    last := host_rd[f].sent = READ_BEATS;
    if last then
      undefine host_rd[f];
      host_rd[f].active := false;
    end;
    engine_r(f, data, r, last);
  end;
end;

-- An error response leaves the host line unwritten, written, or partly written.
ruleset t: track_t; r: resp_t; e: bus_effect_t do
  rule "B"
    host_wr[t].active & host_wr[t].complete
    & (r = SlvErr & errors_left > 0 | r = Okay & e = AllWritten)
  ==>
  var
    l: line_t;
  begin
    l := host_wr[t].line;
    if r = SlvErr then
      errors_left := errors_left - 1;
    end;
    if e = AllWritten then
      host_mem[l] := merge(host_mem[l], host_wr[t].data, host_wr[t].strobes);
    elsif e = PartWritten & host_wr[t].strobes != NoStrobes then
      host_mem[l] := merge(host_mem[l], host_wr[t].data, SomeStrobes);
    end;
    cover "error write response" r = SlvErr;
    undefine host_wr[t];
    host_wr[t].active := false;
    engine_b(t, r);
  end;
end;


-- CORE RESET

-- The boundary tracker and the integrity macros survive a core reset. Dirty data is
-- lost, so from here on the reference value of a line is its integrity entry.
ruleset cut: 0..WRITE_BEATS-1 do
  rule "core reset"
    resets_left > 0 & (cut = 0 | buf_busy & buf_aw_sent)
  ==>
  begin
    resets_left := resets_left - 1;

    for f: fill_t do
      if host_rd[f].active then
        stale_rd[f] := true;
      end;
    end;
    for t: track_t do
      if host_wr[t].active then
        stale_wr[t] := true;
      end;
    end;

    -- finish the open burst with zero strobes
    if buf_busy & buf_aw_sent then
      host_wr[buf_id].complete := true;
      if cut = 0 then
        host_wr[buf_id].strobes := NoStrobes;
      else
        host_wr[buf_id].strobes := SomeStrobes;
        host_wr[buf_id].data := wbs[buf_id].value;
        cut_line := wbs[buf_id].line;
      end;
      cover "reset after 3 of 8 W beats" cut = 3;
    end;

    for p: port_t do
      for s: slot_t do
        undefine slots[p][s];
        slots[p][s].busy := false;
      end;
    end;
    for w: way_t do
      undefine ways[w];
      ways[w].state := Invalid;
    end;
    for f: fill_t do
      free_fill(f);
    end;
    for t: track_t do
      free_tracker(t);
    end;
    buf_busy := false;
    undefine buf_id;
    undefine buf_aw_sent;

    for l: line_t do
      latest[l] := integrity[l];
    end;
  end;
end;


-- CHECKS

invariant "one owner per line"
  forall l: line_t do owners(l) <= 1 endforall;

invariant "cached line holds the latest data"
  forall w: way_t do
    ways[w].state != Valid | ways[w].value = latest[ways[w].line]
  endforall;

invariant "clean line holds checked data"
  forall w: way_t do
    ways[w].state != Valid | ways[w].dirty | ways[w].value = integrity[ways[w].line]
  endforall;

invariant "write-back carries the latest data"
  forall t: track_t do
    (wbs[t].state != Buffered & wbs[t].state != Sent) | wbs[t].value = latest[wbs[t].line]
  endforall;

invariant "waiting slot has its fill"
  forall p: port_t do forall s: slot_t do
    !slots[p][s].busy | slots[p][s].state != Waiting
    | (fills[slots[p][s].fill].state != FillFree & fills[slots[p][s].fill].line = slots[p][s].line)
  endforall endforall;

-- A parked slot is woken by every freed entry, so it must still have a reason to wait.
invariant "parked slot has a reason to wait"
  forall p: port_t do forall s: slot_t do
    !slots[p][s].busy | slots[p][s].state != Parked
    | !exists f: fill_t do fills[f].state = FillFree endexists
    | exists t: track_t do wbs[t].state != TrackFree endexists
    | exists w: way_t do ways[w].state = Reserved endexists
  endforall endforall;

invariant "stale transaction is still outstanding"
  forall f: fill_t do !stale_rd[f] | host_rd[f].active endforall
  & forall t: track_t do !stale_wr[t] | host_wr[t].active endforall;
