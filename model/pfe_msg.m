-- Prefetch buffer coherence, message level

const
  LINES: 2;
  WAYS: 2;
  ENTRIES: 2;
  DEMANDS: 3;
  PREFETCHES: 3;
  STRAYS: 2;
  STAGING: ENTRIES;

  -- fixes
  INVALIDATE_BYPASS: true;
  VICTIM_EXCLUSION: true;
  WAITING_WRITE_DROPS_FILL: true;
  OFFERED_WRITE_DROPS_FILL: true;
  STRAY_FILL_IGNORED: true;
  STATUS_ONLY_IGNORED: true;

  -- scheduler sends one fill per prefetch on the normal path
  ONE_FILL_PER_PREFETCH: true;

type
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  seq_t: 0..DEMANDS-1;
  demand_count_t: 0..DEMANDS;
  prefetch_count_t: 0..PREFETCHES;
  stray_count_t: 0..STRAYS;
  staging_count_t: 0..STAGING;
  staging_slot_t: 0..STAGING-1;
  version_t: 0..DEMANDS;

  kind_t: enum { READ, WRITE };

  -- front end view of one demand
  demand_state_t: enum { UNSENT, OFFERED, SENT, WAIT_LINE, DONE };
  demand_t: record
    state: demand_state_t;
    kind: kind_t;
    line: line_t;
    expected: version_t;
  end;

  -- tracker entry: WRITTEN is the fill's tag-write step done, free message not yet taken
  entry_state_t: enum { FREE, IN_FLIGHT, STAGED, WRITTEN };
  entry_rec_t: record
    state: entry_state_t;
    line: line_t;
    stale: boolean;
    at_scheduler: boolean;
    free_sent: boolean;
  end;

  -- staged fill as it came over the fill link
  fill_t: record
    entry: entry_t;
    version: version_t;
  end;

  tag_t: record
    valid: boolean;
    line: line_t;
  end;

  word_t: record
    line: line_t;
    version: version_t;
  end;

  pending_hit_t: record
    seq: seq_t;
    way: way_t;
  end;

var
  demand: array [seq_t] of demand_t;
  sent: demand_count_t;
  -- demand number sent held on the request link, and its write taken by the
  -- scheduler
  offered: boolean;
  offer_applied: boolean;
  looked_up: demand_count_t;
  dram: array [line_t] of version_t;

  tags: array [way_t] of tag_t;
  data: array [way_t] of word_t;
  invalidate_pending: array [way_t] of boolean;

  hit_queue: array [seq_t] of pending_hit_t;
  hit_count: demand_count_t;

  tracker: array [entry_t] of entry_rec_t;
  transfers: prefetch_count_t;

  staging: array [staging_slot_t] of fill_t;
  staged: staging_count_t;

  -- STATUS bit 0, and the stray fills that the scheduler sent since its clear
  status: boolean;
  strays: stray_count_t;
  stray_since_clear: boolean;

-- helpers

function way_pending_hit(w: way_t): boolean;
begin
  for i: seq_t do
    if i < hit_count & hit_queue[i].way = w then
      return true;
    end;
  end;
  return false;
end;

function line_in_flight(l: line_t): boolean;
begin
  for e: entry_t do
    if tracker[e].state != FREE & tracker[e].line = l then
      return true;
    end;
  end;
  return false;
end;

-- A write not yet looked up may already be in a fill's data, because the
-- scheduler saw it first, so a fill to its line is dropped.
function write_waits(l: line_t): boolean;
begin
  for s: seq_t do
    if s >= looked_up & s < sent & demand[s].kind = WRITE & demand[s].line = l then
      return true;
    end;
  end;
  return false;
end;

-- The scheduler may take a write as soon as it is offered, before the engine
-- accepts it, so an offered write drops a fill of its line too.
function write_offered(l: line_t): boolean;
begin
  return offered & demand[sent].kind = WRITE & demand[sent].line = l;
end;

function fill_dropped(f: fill_t): boolean;
begin
  return tracker[f.entry].stale
         | (WAITING_WRITE_DROPS_FILL & write_waits(tracker[f.entry].line))
         | (OFFERED_WRITE_DROPS_FILL & write_offered(tracker[f.entry].line));
end;

function victim_allowed(w: way_t): boolean;
begin
  return !VICTIM_EXCLUSION | !way_pending_hit(w);
end;

function any_victim(): boolean;
begin
  for w: way_t do
    if victim_allowed(w) then
      return true;
    end;
  end;
  return false;
end;

-- dead data words are undefined so that equal buffers compare equal
procedure tidy_data();
begin
  for w: way_t do
    if !tags[w].valid & !way_pending_hit(w) then
      undefine data[w];
    end;
  end;
end;

procedure pop_staging();
begin
  for i: staging_slot_t do
    if i + 1 < staged then
      staging[i] := staging[i + 1];
    end;
  end;
  staged := staged - 1;
  undefine staging[staged];
end;

-- a finished demand keeps no fields, so that histories merge
procedure retire(s: seq_t);
begin
  demand[s].state := DONE;
  undefine demand[s].kind;
  undefine demand[s].line;
  undefine demand[s].expected;
end;

-- front end message handlers

procedure receive_result(s: seq_t; hit: boolean);
begin
  if demand[s].state != SENT | demand[s].kind != READ then
    error "hit result that no read expects";
  end;
  for i: seq_t do
    if i < s & demand[i].state = SENT & demand[i].kind = READ then
      error "hit result out of request order";
    end;
  end;
  if hit then
    demand[s].state := WAIT_LINE;
  else
    retire(s);
  end;
end;

procedure receive_line(s: seq_t; word: word_t);
begin
  if demand[s].state != WAIT_LINE then
    error "hit line that no read expects";
  end;
  for i: seq_t do
    if i < s & demand[i].state = WAIT_LINE then
      error "hit line out of request order";
    end;
  end;
  if word.line != demand[s].line then
    error "read returned another line";
  end;
  if word.version != demand[s].expected then
    error "read returned data older or newer than at its acceptance";
  end;
  retire(s);
end;

-- tracker message handlers

-- The engine judges the entry when the line arrives. A line for an entry not
-- in flight is ignored and only sets STATUS.
procedure take_fill(f: fill_t);
begin
  if STRAY_FILL_IGNORED & tracker[f.entry].state != IN_FLIGHT then
    status := true;
    return;
  end;
  if staged = STAGING then
    error "fill lost for lack of staging";
  end;
  tracker[f.entry].state := STAGED;
  staging[staged] := f;
  staged := staged + 1;
end;

-- A fill from the model's own scheduler must find its entry in flight, so
-- that a scheduler fault is not passed off as a stray fill (DR-38).
procedure receive_fill(f: fill_t);
begin
  if tracker[f.entry].state != IN_FLIGHT then
    error "fill for a tracker entry not in flight";
  end;
  take_fill(f);
end;

procedure receive_free(e: entry_t);
begin
  if tracker[e].state != WRITTEN then
    error "free of a tracker entry whose fill was not written";
  end;
  tracker[e].state := FREE;
  undefine tracker[e].line;
  undefine tracker[e].stale;
  tracker[e].at_scheduler := false;
  tracker[e].free_sent := false;
end;

-- start

startstate
begin
  for s: seq_t do
    demand[s].state := UNSENT;
    undefine demand[s].kind;
    undefine demand[s].line;
    undefine demand[s].expected;
    undefine hit_queue[s];
  end;
  sent := 0;
  offered := false;
  offer_applied := false;
  looked_up := 0;
  for l: line_t do
    dram[l] := 0;
  end;
  for w: way_t do
    tags[w].valid := false;
    undefine tags[w].line;
    undefine data[w];
    invalidate_pending[w] := false;
  end;
  hit_count := 0;
  for e: entry_t do
    tracker[e].state := FREE;
    undefine tracker[e].line;
    undefine tracker[e].stale;
    tracker[e].at_scheduler := false;
    tracker[e].free_sent := false;
  end;
  transfers := 0;
  for i: staging_slot_t do
    undefine staging[i];
  end;
  staged := 0;
  status := false;
  strays := 0;
  stray_since_clear := false;
end;

-- front end offers a demand and holds it until the engine accepts it

ruleset k: kind_t; l: line_t do
  rule "demand offer"
    sent < DEMANDS & !offered
  ==>
  begin
    demand[sent].state := OFFERED;
    demand[sent].kind := k;
    demand[sent].line := l;
    offered := true;
  end;
end;

-- scheduler takes an offered write before the engine does

rule "scheduler takes offered write"
  offered & demand[sent].kind = WRITE & !offer_applied
==>
begin
  dram[demand[sent].line] := dram[demand[sent].line] + 1;
  offer_applied := true;
end;

-- engine accepts the offered demand; the scheduler has it by then

rule "demand accept"
  offered
==>
var
  l: line_t;
begin
  l := demand[sent].line;
  demand[sent].state := SENT;
  if demand[sent].kind = WRITE then
    if !offer_applied then
      dram[l] := dram[l] + 1;
    end;
  else
    demand[sent].expected := dram[l];
  end;
  offered := false;
  offer_applied := false;
  sent := sent + 1;
end;

-- lookup of the oldest demand: tag read and compare in one step

rule "lookup"
  looked_up < sent
==>
var
  s: seq_t;
  l: line_t;
  hit: boolean;
  first: way_t;
  matches: array [way_t] of boolean;
begin
  s := looked_up;
  l := demand[s].line;
  hit := false;
  for w: way_t do
    matches[w] := tags[w].valid & tags[w].line = l;
    if INVALIDATE_BYPASS & invalidate_pending[w] then
      matches[w] := false;
    end;
  end;
  for w: way_t do
    if matches[w] & !hit then
      hit := true;
      first := w;
    end;
  end;

  if demand[s].kind = WRITE then
    for e: entry_t do
      if tracker[e].state != FREE & tracker[e].line = l then
        tracker[e].stale := true;
      end;
    end;
    for w: way_t do
      if matches[w] then
        invalidate_pending[w] := true;
      end;
    end;
    retire(s);
  else
    receive_result(s, hit);
    if hit then
      hit_queue[hit_count].seq := s;
      hit_queue[hit_count].way := first;
      hit_count := hit_count + 1;
    end;
  end;
  looked_up := looked_up + 1;
end;

-- invalidate of a write hit reaches the tags

ruleset w: way_t do
  rule "invalidate"
    invalidate_pending[w]
  ==>
  begin
    tags[w].valid := false;
    undefine tags[w].line;
    invalidate_pending[w] := false;
    tidy_data();
  end;
end;

-- oldest pending hit reads its line

rule "hit read"
  hit_count > 0
==>
var
  h: pending_hit_t;
begin
  h := hit_queue[0];
  for i: seq_t do
    if i + 1 < hit_count then
      hit_queue[i] := hit_queue[i + 1];
    end;
  end;
  hit_count := hit_count - 1;
  undefine hit_queue[hit_count];
  receive_line(h.seq, data[h.way]);
  tidy_data();
end;

-- prefetch transfer takes a tracker entry

ruleset e: entry_t; l: line_t do
  rule "prefetch transfer"
    transfers < PREFETCHES & tracker[e].state = FREE & !line_in_flight(l)
  ==>
  begin
    tracker[e].state := IN_FLIGHT;
    tracker[e].line := l;
    tracker[e].stale := false;
    tracker[e].at_scheduler := true;
    transfers := transfers + 1;
  end;
end;

-- scheduler serves a prefetch read, ordered after every demand it has seen

ruleset e: entry_t do
  rule "scheduler fill"
    tracker[e].at_scheduler
  ==>
  var
    f: fill_t;
  begin
    tracker[e].at_scheduler := !ONE_FILL_PER_PREFETCH;
    f.entry := e;
    f.version := dram[tracker[e].line];
    receive_fill(f);
  end;
end;

-- The scheduler sends a fill for an entry that is free or whose fill is
-- already written. Nothing in the engine may change but STATUS.

ruleset e: entry_t do
  rule "stray fill"
    strays < STRAYS
    & (tracker[e].state = FREE | tracker[e].state = WRITTEN)
  ==>
  var
    f: fill_t;
    state_before: entry_state_t;
    staged_before: staging_count_t;
  begin
    strays := strays + 1;
    stray_since_clear := true;
    state_before := tracker[e].state;
    staged_before := staged;
    f.entry := e;
    f.version := 0;
    take_fill(f);
    if tracker[e].state != state_before | staged != staged_before then
      error "stray fill taken as a prefetch fill";
    end;
  end;
end;

-- oldest staged fill takes the tag port: stale check, victim, tag and data write

ruleset v: way_t do
  rule "fill write"
    staged > 0
    & !fill_dropped(staging[0])
    & victim_allowed(v)
  ==>
  var
    f: fill_t;
  begin
    f := staging[0];
    pop_staging();
    tags[v].valid := true;
    tags[v].line := tracker[f.entry].line;
    data[v].line := tracker[f.entry].line;
    data[v].version := f.version;
    tracker[f.entry].state := WRITTEN;
    tracker[f.entry].free_sent := true;
    tidy_data();
  end;
end;

rule "fill drop"
  staged > 0
  & (fill_dropped(staging[0]) | !any_victim())
==>
begin
  tracker[staging[0].entry].state := WRITTEN;
  tracker[staging[0].entry].free_sent := true;
  pop_staging();
  if !STATUS_ONLY_IGNORED then
    status := true;
  end;
end;

-- configuration write to STATUS (0x05) clears the bit

rule "status clear"
  status | stray_since_clear
==>
begin
  status := false;
  stray_since_clear := false;
end;

-- tracker takes the free message

ruleset e: entry_t do
  rule "tracker free"
    tracker[e].free_sent
  ==>
  begin
    receive_free(e);
  end;
end;

-- end of the run

rule "quiescent"
  sent = DEMANDS & looked_up = DEMANDS & hit_count = 0 & staged = 0
  & forall e: entry_t do tracker[e].state = FREE end
  & forall w: way_t do !invalidate_pending[w] end
==>
begin
end;

-- properties

invariant "STATUS set exactly when a stray fill was taken since the last clear"
  status = stray_since_clear;

invariant "hit queue holds only read hits"
  forall i: seq_t do
    i < hit_count -> demand[hit_queue[i].seq].state = WAIT_LINE
  end;

liveness "every demand answered and every entry freed"
  sent = DEMANDS
  & forall s: seq_t do demand[s].state = DONE end
  & forall e: entry_t do tracker[e].state = FREE end;
