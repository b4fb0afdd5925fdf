-- SIZES

const
  PORTS: 2;
  SLOTS: 2;                -- slots per client port
  REQUESTS: 2;             -- outstanding requests over all ports
  LINES: 3;                -- all in one set
  WAYS: 2;
  HALVES: 2;               -- data macros, also the beats of a line
  FILLS: 2;
  TRACKERS: 1;
  REREADS: 1;              -- two in the design
  FAILS: 0;                -- failing reads per run
  HOLD: 4;                 -- waits before the arbiter holds back client grants
  WAIT_BOUND: 7;           -- HOLD, then three cycles for the pipeline to empty
  ECO1: false;             -- starvation cap
  ECO1_LOSSES: 1;          -- eight in the design
  KEEP_PARKS: 1;           -- three in the design

type
  port_t: scalarset(PORTS);
  slot_t: 0..SLOTS-1;
  line_t: scalarset(LINES);
  way_t: 0..WAYS-1;
  half_t: 0..HALVES-1;     -- entry of a line, beat of a fill, data macro
  fill_t: 0..FILLS-1;
  track_t: 0..TRACKERS-1;
  data_t: 0..1;
  wait_t: 0..WAIT_BOUND;
  loss_t: 0..ECO1_LOSSES;

  slot_state_t: enum { New, InPipe, Waiting, Parked, Retry, Replay, FillWoken };
  slot_rec: record
    busy: boolean;
    state: slot_state_t;
    write: boolean;
    line: line_t;
    entry: half_t;
    fill: fill_t;          -- Waiting only
    rank: slot_t;          -- number of older busy slots in the port
  end;

  tag_word_t: array [way_t] of line_t;

  a_kind_t: enum { Empty, Lookup, TagUpdate };
  a_rec: record            -- granted, in T during this cycle
    kind: a_kind_t;
    port: port_t;
    slot: slot_t;
    priority: boolean;     -- a replay, whose tracker parks are counted
    woken: boolean;        -- a write woken by its own fill
    probe: boolean;        -- granted in the slot after a fill-woken write
    fill: fill_t;
    early: boolean;        -- completion granted while its check result is registered
    word: tag_word_t;      -- tag word read at the grant edge of a tag update
  end;

  hit_rec: record          -- a hit on its way to D or R
    valid: boolean;
    write: boolean;
    way: way_t;
    entry: half_t;
    expected: data_t;      -- latest value when the hit passed T, observed entry only
    read: data_t;          -- value read at the D edge
  end;

  -- Checking is the cycle after the last beat leaves the read channel, Result the
  -- cycle in which the check result is known.
  fill_state_t: enum { FillFree, Issued, Checking, Result, Done, Granted };
  fill_rec: record
    state: fill_state_t;
    line: line_t;
    way: way_t;
    arrived: 0..HALVES;    -- beats taken into the read-channel slice
    failed: boolean;       -- this read fails its check
    rereads: 0..REREADS;
  end;

  track_state_t: enum { TrackFree, Copying, WaitB, Picked, Rewriting };
  track_rec: record
    state: track_state_t;
    line: line_t;
    way: way_t;
    copied: array [half_t] of boolean;
    b_arrived: boolean;    -- write response taken at the next edge
  end;

var
  -- CLIENT SLOTS
  slots: array [port_t] of array [slot_t] of slot_rec;

  -- PIPELINE
  a_reg: a_rec;
  wake: boolean;           -- registered wake, parked slots replay at the next edge
  kept: boolean;           -- freed entries are kept for keep_port
  keep_port: port_t;       -- defined while kept
  keep_fill: boolean;      -- keep taken at a full fill table, defined while kept
  parks: array [port_t] of 0..KEEP_PARKS-1;  -- counted parks of each port's replays
  t_reg: hit_rec;
  d_reg: hit_rec;
  rr: port_t;              -- port that goes first, the other one after it
  losses: array [port_t] of loss_t;

  -- TAGS AND DATA
  tag_word: tag_word_t;    -- the one tag macro word
  valid: array [way_t] of boolean;
  dirty: array [way_t] of boolean;
  plru: way_t;             -- way to evict next
  data: array [way_t] of array [half_t] of data_t;

  -- MISS CONTROL
  fills: array [fill_t] of fill_rec;
  tracks: array [track_t] of track_rec;
  copy_owner: track_t;     -- victim being copied
  slice_busy: boolean;     -- head beat waits in the read-channel slice
  slice_fill: fill_t;
  slice_half: half_t;
  beat_wait: wait_t;
  copy_wait: wait_t;
  failures: 0..FAILS;

  -- REFERENCE
  obs_line: line_t;        -- entry 0 of this line is the one whose data is followed
  latest: data_t;
  resident: array [way_t] of line_t;


-- HELPERS

function observed(l: line_t; h: half_t): boolean;
begin
  return l = obs_line & h = 0;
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

function macro_of(w: way_t; h: half_t): half_t;
begin
  return (w + h) % HALVES;
end;

function older_unfinished(p: port_t; s: slot_t): boolean;
begin
  return exists o: slot_t do
           o != s & slots[p][o].busy & slots[p][o].line = slots[p][s].line
           & slots[p][o].rank < slots[p][s].rank
         endexists;
end;

function wants_grant(p: port_t; s: slot_t; st: slot_state_t): boolean;
begin
  return slots[p][s].busy & slots[p][s].state = st & !older_unfinished(p, s);
end;

function port_requests(p: port_t): boolean;
begin
  return exists s: slot_t do
           wants_grant(p, s, FillWoken) | wants_grant(p, s, Replay) | wants_grant(p, s, New)
         endexists;
end;

function reserved(w: way_t): boolean;
begin
  return exists f: fill_t do fills[f].state != FillFree & fills[f].way = w endexists;
end;

function under_write_back(l: line_t): boolean;
begin
  return exists t: track_t do tracks[t].state != TrackFree & tracks[t].line = l endexists;
end;

function pick_victim(): 0..WAYS;
begin
  for w: way_t do
    if !valid[w] & !reserved(w) then return w; end;
  end;
  if !reserved(plru) then return plru; end;
  for w: way_t do
    if !reserved(w) then return w; end;
  end;
  return WAYS;
end;

function free_fill_entry(): 0..FILLS;
begin
  for f: fill_t do
    if fills[f].state = FillFree then return f; end;
  end;
  return FILLS;
end;

function free_track_entry(): 0..TRACKERS;
begin
  for t: track_t do
    if tracks[t].state = TrackFree then return t; end;
  end;
  return TRACKERS;
end;

-- The reasons a miss parks, as T sees them.
function must_park(l: line_t): boolean;
var
  v: 0..WAYS;
begin
  if under_write_back(l) | free_fill_entry() = FILLS then
    return true;
  end;
  v := pick_victim();
  if v = WAYS then
    return true;
  end;
  return valid[v] & dirty[v] & free_track_entry() = TRACKERS;
end;

-- A fill beat waits until the victim's half in its macro has been copied.
function victim_uncopied(w: way_t; h: half_t): boolean;
begin
  return exists t: track_t do
           tracks[t].state = Copying & tracks[t].way = w & !tracks[t].copied[h]
         endexists;
end;

function last_beat_held(f: fill_t): boolean;
begin
  return slice_busy & slice_fill = f;
end;

function final_result(f: fill_t): boolean;
begin
  return !fills[f].failed | fills[f].rereads = REREADS;
end;

-- Completions that already wait go first, then the early request of the check
-- being registered, then a result whose early request was not granted.
function completion_pick(): 0..FILLS;
begin
  for f: fill_t do
    if fills[f].state = Done & !last_beat_held(f) then return f; end;
  end;
  for f: fill_t do
    if fills[f].state = Checking then return f; end;
  end;
  for f: fill_t do
    if fills[f].state = Result & final_result(f) & !last_beat_held(f) then return f; end;
  end;
  return FILLS;
end;

-- Parks that count toward the keep. A0 counts a park for a full tracker alone, and
-- ECO1 also a park for a full fill table or for no way that can be reserved.
function keep_park(l: line_t): boolean;
var
  v: 0..WAYS;
begin
  if under_write_back(l) then
    return false;
  end;
  v := pick_victim();
  if free_fill_entry() = FILLS | v = WAYS then
    return ECO1;
  end;
  return valid[v] & dirty[v] & free_track_entry() = TRACKERS;
end;

-- A lookup of port p passes T.
procedure end_keep(p: port_t);
begin
  parks[p] := 0;
  if kept & keep_port = p then
    kept := false;
    undefine keep_port;
    undefine keep_fill;
  end;
end;

procedure free_slot(p: port_t; s: slot_t);
begin
  assert !older_unfinished(p, s) "same-port access to one line out of order";
  for o: slot_t do
    if slots[p][o].busy & slots[p][o].rank > slots[p][s].rank then
      slots[p][o].rank := slots[p][o].rank - 1;
    end;
  end;
  undefine slots[p][s];
  slots[p][s].busy := false;
end;

function fill_woken_presented(): boolean;
begin
  return exists p: port_t do exists s: slot_t do wants_grant(p, s, FillWoken) endexists endexists;
end;

procedure wake_parked();
begin
  for p: port_t do
    for s: slot_t do
      if slots[p][s].busy & slots[p][s].state = Parked then
        slots[p][s].state := Replay;
      end;
    end;
  end;
end;

-- A fill goes to the host at its allocation edge, ahead of its victim copy.
procedure issue_fill(f: fill_t);
begin
  assert !under_write_back(fills[f].line) "fill issued while its line is under write-back";
  fills[f].state := Issued;
  fills[f].arrived := 0;
  fills[f].failed := false;
end;


-- T STAGE

procedure tag_update(f: fill_t; word: tag_word_t);
var
  w: way_t;
begin
  w := fills[f].way;
  assert !last_beat_held(f) "line goes valid before its last beat is stored";
  assert !fills[f].failed "line goes valid after a failed check";
  cover "tag update beside a valid way" valid[WAYS - 1 - w];
  tag_word := word;
  tag_word[w] := fills[f].line;
  valid[w] := true;
  dirty[w] := false;
  resident[w] := fills[f].line;
  for p: port_t do
    for s: slot_t do
      if slots[p][s].busy & slots[p][s].state = Waiting & slots[p][s].fill = f then
        slots[p][s].state := FillWoken;
        undefine slots[p][s].fill;
      end;
    end;
  end;
  undefine fills[f];
  fills[f].state := FillFree;
end;

-- The waiting slots complete with an error, and a write among them is dropped.
procedure poison(f: fill_t);
begin
  assert fills[f].rereads = REREADS "line poisoned before its last read";
  for p: port_t do
    for s: slot_t do
      if slots[p][s].busy & slots[p][s].state = Waiting & slots[p][s].fill = f then
        free_slot(p, s);
      end;
    end;
  end;
  undefine data[fills[f].way];
  undefine fills[f];
  fills[f].state := FillFree;
end;

-- A completion granted early takes the result that is registered at its T edge.
procedure complete(f: fill_t; early: boolean; word: tag_word_t);
begin
  -- A re-read needs a failing read and a read left, a poison one failing read more.
  cover "early completion before a re-read" FAILS = 0 | REREADS = 0 | early & !final_result(f);
  cover "line poisoned" FAILS <= REREADS | final_result(f) & fills[f].failed & !last_beat_held(f);
  if !final_result(f) then
    fills[f].rereads := fills[f].rereads + 1;
    issue_fill(f);
  elsif early & last_beat_held(f) then
    cover "early completion with the last beat held" true;
    fills[f].state := Done;
  elsif fills[f].failed then
    poison(f);
  else
    tag_update(f, word);
  end;
end;

procedure lookup(p: port_t; s: slot_t);
var
  l: line_t;
  e: half_t;
  hit: 0..WAYS;
  join: 0..FILLS;
  f: 0..FILLS;
  t: 0..TRACKERS;
  v: 0..WAYS;
  taken: boolean;
begin
  l := slots[p][s].line;
  e := slots[p][s].entry;

  hit := WAYS;
  for w: way_t do
    if valid[w] then
      if isundefined(tag_word[w]) then
        error "valid way without a tag";
      elsif tag_word[w] = l then
        hit := w;
      end;
    end;
  end;

  -- A hit in the slot after a write would read its macro at the write's merge edge,
  -- so it changes nothing and replays.
  if hit != WAYS & a_reg.probe then
    cover "retried lookup after a fill-woken write" true;
    slots[p][s].state := Retry;
    return;
  end;

  -- hit. A write stores the complement of the value it reads at D, so a stale
  -- read always shows.
  if hit != WAYS then
    plru := WAYS - 1 - hit;
    t_reg.valid := true;
    t_reg.write := slots[p][s].write;
    t_reg.way := hit;
    t_reg.entry := e;
    if observed(l, e) then
      t_reg.expected := latest;
      if slots[p][s].write then
        latest := 1 - latest;
      end;
    end;
    if slots[p][s].write then
      dirty[hit] := true;
    end;
    end_keep(p);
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
    end_keep(p);
    return;
  end;

  if must_park(l) then
    cover "miss parks on a line under write-back" under_write_back(l);
    cover "lookup after a fill-woken write parks" a_reg.probe;
    slots[p][s].state := Parked;
    -- Each port counts its replays that park for a kept resource, and at
    -- KEEP_PARKS the freed resources are kept for that port. At three lines no
    -- miss parks for the tracker alone, and with as many fill entries as
    -- requests none parks for a full fill table or for no way, so the covers
    -- ask for each keep only where it can be reached.
    taken := false;
    if a_reg.priority & keep_park(l) then
      if parks[p] != KEEP_PARKS - 1 then
        parks[p] := parks[p] + 1;
      elsif !kept then
        kept := true;
        keep_port := p;
        keep_fill := free_fill_entry() = FILLS;
        taken := true;
      end;
    end;
    cover "replay parks for the tracker alone and keeps the tracker" LINES < 4 | kept;
    cover "replay parks on a full fill table and takes the keep" !ECO1 | FILLS >= REQUESTS | taken & keep_fill;
    return;
  end;

  -- While another port holds the keep, A0 turns back a lookup that needs the
  -- tracker and ECO1 every lookup that would allocate.
  v := pick_victim();
  cover "lookup turned back from a kept tracker entry" LINES < 4 | kept & keep_port != p & valid[v] & dirty[v];
  cover "lookup turned back on a clean victim" !ECO1 | LINES < 4 | kept & keep_port != p & !(valid[v] & dirty[v]);
  if kept & keep_port != p & (ECO1 | valid[v] & dirty[v]) then
    slots[p][s].state := Retry;
    return;
  end;
  cover "kept port takes a freed fill entry" !ECO1 | FILLS >= REQUESTS | kept & keep_port = p & keep_fill;
  end_keep(p);

  -- allocate
  f := free_fill_entry();
  fills[f].line := l;
  fills[f].way := v;
  fills[f].rereads := 0;
  cover "lookup after a fill-woken write takes a fill entry" a_reg.probe;
  slots[p][s].state := Waiting;
  slots[p][s].fill := f;
  if valid[v] & dirty[v] then
    t := free_track_entry();
    tracks[t].state := Copying;
    tracks[t].line := resident[v];
    tracks[t].way := v;
    for h: half_t do
      tracks[t].copied[h] := false;
    end;
    tracks[t].b_arrived := false;
  else
    undefine data[v];
  end;
  issue_fill(f);
  valid[v] := false;
  dirty[v] := false;
  undefine resident[v];
  undefine tag_word[v];
end;


-- START

-- Entries hold no data except the observed one. Lines are symmetric, so one start
-- state covers every line.
ruleset l: line_t; first: port_t do
startstate "empty cache"
begin
  obs_line := l;
  latest := 0;
  for p: port_t do
    for s: slot_t do
      undefine slots[p][s];
      slots[p][s].busy := false;
    end;
    losses[p] := 0;
  end;
  undefine a_reg;
  a_reg.kind := Empty;
  wake := false;
  kept := false;
  undefine keep_port;
  undefine keep_fill;
  for p: port_t do
    parks[p] := 0;
  end;
  undefine t_reg;
  t_reg.valid := false;
  undefine d_reg;
  d_reg.valid := false;
  rr := first;
  undefine tag_word;
  for w: way_t do
    valid[w] := false;
    dirty[w] := false;
  end;
  plru := 0;
  for f: fill_t do
    undefine fills[f];
    fills[f].state := FillFree;
  end;
  for t: track_t do
    undefine tracks[t];
    tracks[t].state := TrackFree;
  end;
  undefine copy_owner;
  slice_busy := false;
  undefine slice_fill;
  undefine slice_half;
  beat_wait := 0;
  copy_wait := 0;
  failures := 0;
  undefine data;
  undefine resident;
end;
end;


-- CLIENTS

-- A request taken here is registered at the next edge. Clients use entry 0 of a
-- line only, and the way still decides which macro that is.
ruleset p: port_t; l: line_t; wr: boolean do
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
    slots[p][s].state := New;
    slots[p][s].write := wr;
    slots[p][s].line := l;
    slots[p][s].entry := 0;
    slots[p][s].rank := older;
  end;
end;


-- HOST

-- A bad beat (error response or corrupt data) makes the read fail its check.
ruleset f: fill_t; bad: boolean do
  rule "R beat into the slice"
    !slice_busy & fills[f].state = Issued & fills[f].arrived < HALVES
    & (!bad | !fills[f].failed & failures < FAILS)
  ==>
  begin
    slice_busy := true;
    slice_fill := f;
    slice_half := fills[f].arrived;
    fills[f].arrived := fills[f].arrived + 1;
    if bad then
      fills[f].failed := true;
      failures := failures + 1;
    end;
  end;
end;

-- The copy starts once the write channel has drained the buffer, which takes as
-- long as the host wants.
ruleset t: track_t do
  rule "buffer free for the next victim"
    isundefined(copy_owner) & tracks[t].state = Copying
  ==>
  begin
    copy_owner := t;
  end;

  rule "B"
    tracks[t].state = WaitB & !tracks[t].b_arrived
  ==>
  begin
    tracks[t].b_arrived := true;
  end;
end;


-- CLOCK EDGE

rule "edge"
  true
==>
var
  -- decisions made in the cycle before the edge
  grant: a_kind_t;
  grant_port: port_t;
  grant_slot: slot_t;
  grant_fill: 0..FILLS;
  after_write: boolean;
  probe_open: boolean;
  forced: boolean;
  hold: boolean;
  d_macro: 0..HALVES;      -- HALVES when unused
  r_macro: 0..HALVES;
  beat_macro: 0..HALVES;
  beat_half: half_t;
  beat_copy_wait: boolean;
  beat_stored: boolean;
  copy_read: array [half_t] of boolean;
  copy_blocked: boolean;
  accesses: array [half_t] of 0..4;
  tag_accesses: 0..2;
  requested: array [port_t] of boolean;
  order: array [0..PORTS-1] of port_t;
  c: track_t;
  p: port_t;
  found: boolean;
begin
  -- ARBITRATION
  grant := Empty;
  grant_fill := FILLS;
  hold := beat_wait >= HOLD | copy_wait >= HOLD;
  forced := false;
  -- Two ports, so the round-robin order is the pointer's port, then the other one.
  -- Ports are a scalarset, which halves the state count.
  order[0] := rr;
  for q: port_t do
    if q != rr then order[1] := q; end;
  end;

  -- An ECO1 loss needs a slot that the same-line rule lets through.
  for i: port_t do
    requested[i] := port_requests(i);
  end;

  -- The slot after a completion is left empty. The slot after a write takes a completion,
  -- and a lookup only if the write was woken by its fill and no such slot is presented.
  after_write := a_reg.kind = Lookup & slots[a_reg.port][a_reg.slot].write;
  probe_open := after_write & a_reg.woken & !fill_woken_presented();
  if a_reg.kind != TagUpdate then
    grant_fill := completion_pick();
    if grant_fill != FILLS then
      grant := TagUpdate;
      cover "completion in the slot after a write" after_write;
    end;
    if grant = Empty & !hold & (!after_write | probe_open) then
      if ECO1 then
        for k: 0..PORTS-1 do
          p := order[k];
          if grant = Empty & requested[p] & losses[p] = ECO1_LOSSES then
            grant := Lookup;
            grant_port := p;
            forced := true;
          end;
        end;
      end;
      for k: 0..PORTS-1 do
        p := order[k];
        if grant = Empty & exists s: slot_t do wants_grant(p, s, FillWoken) endexists then
          grant := Lookup;
          grant_port := p;
        end;
      end;
      for k: 0..PORTS-1 do
        p := order[k];
        if grant = Empty & exists s: slot_t do wants_grant(p, s, Replay) endexists then
          grant := Lookup;
          grant_port := p;
        end;
      end;
      for k: 0..PORTS-1 do
        p := order[k];
        if grant = Empty & exists s: slot_t do wants_grant(p, s, New) endexists then
          grant := Lookup;
          grant_port := p;
        end;
      end;
    end;
  end;

  -- oldest slot of the port, fill-woken slots first, then replays
  if grant = Lookup then
    found := false;
    for r: slot_t do
      for s: slot_t do
        if !found & wants_grant(grant_port, s, FillWoken) & slots[grant_port][s].rank = r then
          grant_slot := s;
          found := true;
        end;
      end;
    end;
    for r: slot_t do
      for s: slot_t do
        if !found & wants_grant(grant_port, s, Replay) & slots[grant_port][s].rank = r then
          grant_slot := s;
          found := true;
        end;
      end;
    end;
    for r: slot_t do
      for s: slot_t do
        if !found & wants_grant(grant_port, s, New) & slots[grant_port][s].rank = r then
          grant_slot := s;
          found := true;
        end;
      end;
    end;
    cover "forced win" forced | !ECO1;
  end;

  -- MACRO OWNERSHIP
  d_macro := HALVES;
  if t_reg.valid then
    d_macro := macro_of(t_reg.way, t_reg.entry);
  end;
  r_macro := HALVES;
  if d_reg.valid & d_reg.write then
    r_macro := macro_of(d_reg.way, d_reg.entry);
  end;

  beat_macro := HALVES;
  beat_copy_wait := false;
  beat_stored := false;
  if slice_busy then
    beat_half := slice_half;
    beat_macro := macro_of(fills[slice_fill].way, beat_half);
    beat_copy_wait := victim_uncopied(fills[slice_fill].way, beat_half);
    beat_stored := !beat_copy_wait & beat_macro != d_macro & beat_macro != r_macro;
  end;

  copy_blocked := false;
  for h: half_t do
    copy_read[h] := false;
  end;
  if !isundefined(copy_owner) then
    c := copy_owner;
    for h: half_t do
      if !tracks[c].copied[h] then
        if macro_of(tracks[c].way, h) != d_macro & macro_of(tracks[c].way, h) != r_macro
           & !(beat_stored & macro_of(tracks[c].way, h) = beat_macro) then
          copy_read[h] := true;
        else
          copy_blocked := true;
        end;
      end;
    end;
  end;

  for m: half_t do
    accesses[m] := 0;
  end;
  if d_macro != HALVES then
    accesses[d_macro] := accesses[d_macro] + 1;
  end;
  if r_macro != HALVES then
    accesses[r_macro] := accesses[r_macro] + 1;
  end;
  if beat_stored then
    accesses[beat_macro] := accesses[beat_macro] + 1;
  end;
  for h: half_t do
    if copy_read[h] then
      accesses[macro_of(tracks[c].way, h)] := accesses[macro_of(tracks[c].way, h)] + 1;
    end;
  end;
  for m: half_t do
    assert accesses[m] <= 1 "two accesses to one data macro at one edge";
  end;
  tag_accesses := 0;
  if grant != Empty then
    tag_accesses := tag_accesses + 1;
  end;
  if a_reg.kind = TagUpdate then
    tag_accesses := tag_accesses + 1;
  end;
  assert tag_accesses <= 1 "two accesses to the tag macro at one edge";

  -- R EDGE
  if d_reg.valid then
    if !isundefined(d_reg.expected) then
      assert d_reg.read = d_reg.expected "hit reads a value other than the latest in T order";
      if d_reg.write then
        data[d_reg.way][d_reg.entry] := 1 - d_reg.read;
      end;
    end;
  end;

  -- D EDGE
  d_reg := t_reg;
  if t_reg.valid & !isundefined(t_reg.expected) then
    if isundefined(data[t_reg.way][t_reg.entry]) then
      error "observed entry missing from its way";
    end;
    d_reg.read := data[t_reg.way][t_reg.entry];
  end;
  undefine t_reg;
  t_reg.valid := false;

  -- WAKE
  -- The wake registered at the edge before turns parked slots into replays now, so a
  -- slot that T parked at that edge is woken with the others. A retry replays now too.
  if wake then
    wake_parked();
  end;
  for i: port_t do
    for s: slot_t do
      if slots[i][s].busy & slots[i][s].state = Retry then
        slots[i][s].state := Replay;
      end;
    end;
  end;

  -- T EDGE
  switch a_reg.kind
    case TagUpdate:
      complete(a_reg.fill, a_reg.early, a_reg.word);
    case Lookup:
      lookup(a_reg.port, a_reg.slot);
  end;

  -- TRACKER RELEASE
  -- A write response is taken at this edge, its rewrite is picked at the next and the
  -- tracker entry is freed at the one after, when the integrity macro captures the
  -- rewrite. Each of the three edges registers a wake, as does a tag update grant.
  wake := grant = TagUpdate;
  for t: track_t do
    if tracks[t].state = Rewriting then
      undefine tracks[t];
      tracks[t].state := TrackFree;
      wake := true;
    elsif tracks[t].state = Picked then
      tracks[t].state := Rewriting;
      wake := true;
    elsif tracks[t].state = WaitB & tracks[t].b_arrived then
      tracks[t].state := Picked;
      undefine tracks[t].b_arrived;
      wake := true;
    end;
  end;

  -- CHECK RESULT
  -- An early request that is not granted leaves its result registered at this edge. A
  -- result with a read left goes back to the host at once.
  for f: fill_t do
    if grant = TagUpdate & grant_fill = f then
      -- taken by the completion grant
    elsif fills[f].state = Checking then
      fills[f].state := Result;
    elsif fills[f].state = Result then
      if final_result(f) then
        fills[f].state := Done;
      else
        fills[f].rereads := fills[f].rereads + 1;
        issue_fill(f);
      end;
    end;
  end;

  -- FILL BEAT AND VICTIM COPY
  -- A beat that waits for the victim copy is not held back by the pipeline, and the
  -- copy never waits on the read channel. The check starts as the last beat leaves the
  -- read channel, whether it is stored or held.
  if slice_busy then
    if fills[slice_fill].state = Issued & fills[slice_fill].arrived = HALVES
       & beat_half = HALVES - 1 then
      fills[slice_fill].state := Checking;
    end;
    if beat_stored then
      if observed(fills[slice_fill].line, beat_half) & fills[slice_fill].failed then
        data[fills[slice_fill].way][beat_half] := 1 - latest;
      elsif observed(fills[slice_fill].line, beat_half) then
        data[fills[slice_fill].way][beat_half] := latest;
      else
        undefine data[fills[slice_fill].way][beat_half];
      end;
      slice_busy := false;
      undefine slice_fill;
      undefine slice_half;
      beat_wait := 0;
    elsif beat_copy_wait then
      cover "fill beat waits for the victim copy" true;
      beat_wait := 0;
    elsif beat_wait < WAIT_BOUND then
      beat_wait := beat_wait + 1;
      cover "fill beat held back" beat_wait = HOLD;
    else
      error "fill beat starves";
    end;
  end;

  if !isundefined(copy_owner) then
    for h: half_t do
      if copy_read[h] then
        if observed(tracks[c].line, h) then
          assert !isundefined(data[tracks[c].way][h]) & data[tracks[c].way][h] = latest
            "victim copy misses a write";
        end;
        undefine data[tracks[c].way][h];
        tracks[c].copied[h] := true;
      end;
    end;
    if copy_blocked then
      if copy_wait < WAIT_BOUND then
        copy_wait := copy_wait + 1;
        cover "victim copy held back" copy_wait = HOLD;
      else
        error "victim copy starves";
      end;
    else
      copy_wait := 0;
    end;
    if forall h: half_t do tracks[c].copied[h] endforall then
      tracks[c].state := WaitB;
      undefine tracks[c].copied;
      undefine tracks[c].way;
      undefine copy_owner;
    end;
  end;

  -- A EDGE
  undefine a_reg;
  a_reg.kind := grant;
  if grant = TagUpdate then
    a_reg.early := fills[grant_fill].state = Checking;
    fills[grant_fill].state := Granted;
    a_reg.fill := grant_fill;
    a_reg.word := tag_word;
  elsif grant = Lookup then
    a_reg.priority := slots[grant_port][grant_slot].state = Replay
                    | slots[grant_port][grant_slot].state = FillWoken;
    a_reg.woken := slots[grant_port][grant_slot].write & slots[grant_port][grant_slot].state = FillWoken;
    a_reg.probe := probe_open;
    slots[grant_port][grant_slot].state := InPipe;
    a_reg.port := grant_port;
    a_reg.slot := grant_slot;
    for q: port_t do
      if q != grant_port then rr := q; end;
    end;
  end;

  -- ECO1 loss counters
  if ECO1 then
    for i: port_t do
      if grant = Lookup & grant_port = i | !requested[i] then
        losses[i] := 0;
      elsif grant != Empty & losses[i] < ECO1_LOSSES then
        losses[i] := losses[i] + 1;
      end;
    end;
  end;
end;


-- CHECKS

invariant "tag word holds every valid way"
  forall w: way_t do
    !valid[w] | (!isundefined(tag_word[w]) & tag_word[w] = resident[w])
  endforall;

-- A parked slot's reason can go without a release (a hit moves the pseudo-LRU tree off
-- a dirty victim), so the check is that a wake is still to come.
invariant "parked slot has a reason to wait"
  forall p: port_t do forall s: slot_t do
    !slots[p][s].busy | slots[p][s].state != Parked | wake
    | exists f: fill_t do fills[f].state != FillFree endexists
    | exists t: track_t do tracks[t].state != TrackFree endexists
  endforall endforall;

liveness "every request completes"
  forall p: port_t do forall s: slot_t do !slots[p][s].busy endforall endforall;
