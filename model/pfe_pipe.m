-- Prefetch buffer coherence, lookup and fill pipeline cycle by cycle

const
  LINES: 3;
  SETS: 1;
  WAYS: 2;
  ENTRIES: 3;
  DEMANDS: 3;
  PREFETCHES: 3;
  STRAYS: 0;
  STAGING: 2;
  STAGING_BOUND: 4;
  REQUEST_SLOTS: 3;
  HIT_QUEUE: 4;
  HIT_LINES: 2;
  FILL_LATENCY: 1;
  IDLE_LIMIT: 1;

  -- demand stream and start state
  WRITES: DEMANDS;
  READ_LINE_MIN: 0;
  READ_LINE_MAX: LINES-1;
  WRITE_LINE_MAX: LINES-1;
  WRITE_SEQ: DEMANDS;
  BURST: false;
  PRELOADED: 0;

  -- fixes
  INVALIDATE_BYPASS: true;
  FILL_HOLD: true;
  VICTIM_EXCLUSION: true;
  HOLD_STOPS_DEMAND: true;
  WAITING_WRITE_DROPS_FILL: true;
  OFFERED_WRITE_DROPS_FILL: true;
  FILL_YIELD: true;
  YIELD_FIRST_ASK: true;
  YIELD_FRESH_ONLY: true;
  STRAY_FILL_IGNORED: true;
  COPY_SKIPS_BEAT0_TRANSFER: true;
  COPY_FOLLOWS_RELEASE: true;
  COPY_RELEASE_BY_INDEX: true;
  STATUS_FROM_COPY: true;
  STATUS_ONLY_IGNORED: true;

type
  line_t: 0..LINES-1;
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  seq_t: 0..DEMANDS-1;
  demand_count_t: 0..DEMANDS;
  prefetch_count_t: 0..PREFETCHES;
  stray_count_t: 0..STRAYS;
  version_t: 0..WRITES;
  request_slot_t: 0..REQUEST_SLOTS-1;
  request_count_t: 0..REQUEST_SLOTS;
  hit_slot_t: 0..HIT_QUEUE-1;
  hit_count_t: 0..HIT_QUEUE;
  line_slot_t: 0..HIT_LINES-1;
  staging_slot_t: 0..STAGING-1;
  staging_count_t: 0..STAGING;
  age_t: 1..STAGING_BOUND;
  latency_t: 0..FILL_LATENCY;
  idle_t: 0..IDLE_LIMIT;
  fill_wait_t: 0..2;

  kind_t: enum { READ, WRITE };
  -- request offered at an edge: none, or a kind and line
  offer_t: 0..2*LINES;
  grant_t: enum { IDLE, INVALIDATE, FILL, DEMAND };
  line_kind_t: enum { DATA_AT_TRANSFER, DATA_AT_BEAT0, STRAY_LINE };

  demand_state_t: enum { UNSENT, WAIT_RESULT, WAIT_LINE, DONE };
  demand_t: record
    state: demand_state_t;
    kind: kind_t;
    line: line_t;
    expected: version_t;
  end;

  -- a demand in the request register, skid buffer or cycle 2
  request_t: record
    seq: seq_t;
    kind: kind_t;
    line: line_t;
  end;

  way_mask_t: array [way_t] of boolean;

  -- cycle 3: compare result, way of a read hit or ways to invalidate
  result_t: record
    valid: boolean;
    seq: seq_t;
    kind: kind_t;
    set: set_t;
    hit: boolean;
    way: way_t;
    ways: way_mask_t;
  end;

  pending_hit_t: record
    seq: seq_t;
    set: set_t;
    way: way_t;
  end;

  -- hit link output register: idle, beat 0 or beat 1 of the line of seq
  beat_t: enum { NO_BEAT, BEAT0, BEAT1 };
  hit_out_t: record
    beat: beat_t;
    seq: seq_t;
  end;

  entry_state_t: enum { FREE, IN_FLIGHT, RETURNED };
  entry_rec_t: record
    state: entry_state_t;
    line: line_t;
    stale: boolean;
    version: version_t;
    wait: latency_t;
  end;

  -- A staging slot holds the beats of one fill. It is full from the edge of
  -- beat 1, and age counts the edges since beat 0. live is the slot's copy of
  -- the entry's in-flight flag, and stray marks a line that the scheduler sent
  -- for an entry not in flight.
  staged_t: record
    full: boolean;
    entry: entry_t;
    beat0: entry_t;
    beat1: entry_t;
    age: age_t;
    live: boolean;
    stray: boolean;
  end;

  tag_t: record
    valid: boolean;
    line: line_t;
  end;

  word_t: record
    line: line_t;
    version: version_t;
  end;

var
  -- front end and DRAM
  demand: array [seq_t] of demand_t;
  sent: demand_count_t;
  dram: array [line_t] of version_t;

  -- request offered at the last edge while req_ready was low, still offered,
  -- and whether the scheduler has taken it
  held: offer_t;
  held_taken: boolean;

  -- request register and skid buffer, cycle 2, cycle 3
  ready: boolean;
  requests: array [request_slot_t] of request_t;
  request_count: request_count_t;
  lookup: request_t;
  lookup_valid: boolean;
  result: result_t;

  -- buffer
  tags: array [set_t] of array [way_t] of tag_t;
  data: array [set_t] of array [way_t] of word_t;

  -- hit queue, line read in flight, hit line registers, hit link output
  hit_queue: array [hit_slot_t] of pending_hit_t;
  hit_count: hit_count_t;
  flight_valid: boolean;
  flight_seq: seq_t;
  flight_slot: line_slot_t;
  line_full: array [line_slot_t] of boolean;
  line_seq: array [line_slot_t] of seq_t;
  line_write_slot: line_slot_t;
  line_read_slot: line_slot_t;
  out_slot: line_slot_t;
  hit_out: hit_out_t;

  -- tracker, fill link, staging
  tracker: array [entry_t] of entry_rec_t;
  transfers: prefetch_count_t;
  second_beat: entry_t;
  second_beat_due: boolean;
  -- staging slots in arrival order, the head slot first
  staging: array [staging_slot_t] of staged_t;
  staged: staging_count_t;
  -- cycles that the fill at the head of staging has asked without a grant
  fill_wait: fill_wait_t;

  -- cycles in a row with work outstanding and nothing moving
  idle_cycles: idle_t;

  -- STATUS bit 0 and the stray lines sent
  status: boolean;
  strays: stray_count_t;

-- helpers

function offer_kind(a: offer_t): kind_t;
begin
  if a <= LINES then
    return READ;
  end;
  return WRITE;
end;

function offer_line(a: offer_t): line_t;
begin
  return (a - 1) % LINES;
end;

function set_of(l: line_t): set_t;
begin
  return l % SETS;
end;

function work_outstanding(): boolean;
begin
  for s: seq_t do
    if demand[s].state = WAIT_RESULT | demand[s].state = WAIT_LINE then
      return true;
    end;
  end;
  return staged > 0;
end;

function hit_link_busy(): boolean;
begin
  return flight_valid | line_full[0] | line_full[1] | hit_out.beat != NO_BEAT;
end;

function pipeline_busy(): boolean;
begin
  return request_count > 0 | lookup_valid | result.valid | hit_count > 0
         | hit_link_busy();
end;

function writes_sent(): demand_count_t;
var
  count: demand_count_t;
begin
  count := 0;
  for l: line_t do
    count := count + dram[l];
  end;
  return count;
end;

-- Reads address lines READ_LINE_MIN to READ_LINE_MAX, and at most WRITES
-- writes address lines up to WRITE_LINE_MAX. With WRITE_SEQ below DEMANDS,
-- demand WRITE_SEQ is a write and every other demand a read.
function offer_allowed(a: offer_t): boolean;
begin
  if WRITE_SEQ < DEMANDS & (offer_kind(a) = WRITE) != (sent = WRITE_SEQ) then
    return false;
  end;
  if offer_kind(a) = READ then
    return offer_line(a) >= READ_LINE_MIN & offer_line(a) <= READ_LINE_MAX;
  end;
  return offer_line(a) <= WRITE_LINE_MAX & writes_sent() < WRITES;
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

function free_entry_exists(): boolean;
begin
  for e: entry_t do
    if tracker[e].state = FREE then
      return true;
    end;
  end;
  return false;
end;

function invalidate_now(): boolean;
begin
  return result.valid & result.kind = WRITE & result.hit;
end;

function fill_ready(): boolean;
begin
  return staged > 0 & staging[0].full & (staging[0].live | !STRAY_FILL_IGNORED);
end;

-- a full head whose copy is not in flight leaves staging without the tag port
function fill_ignored(): boolean;
begin
  return STRAY_FILL_IGNORED & staged > 0 & staging[0].full & !staging[0].live;
end;

-- the set term of STATUS: a full slot whose copy is not in flight
function status_term(): boolean;
begin
  for i: staging_slot_t do
    if i < staged & staging[i].full then
      if STATUS_FROM_COPY & !staging[i].live then
        return true;
      end;
      if !STATUS_FROM_COPY & tracker[staging[i].beat0].state = FREE then
        return true;
      end;
    end;
  end;
  return false;
end;

-- the cycle that ends at e+2 of the head fill's beat 0, its first asking cycle
function fill_fresh(): boolean;
begin
  return fill_ready() & staging[0].age = 2;
end;

function cycle3_read_hit(): boolean;
begin
  return result.valid & result.kind = READ & result.hit;
end;

function fill_set(): set_t;
begin
  return set_of(tracker[staging[0].entry].line);
end;

-- the cycle 2 lookup reads the set of the fill at the head of staging
function fill_hold(): boolean;
begin
  return lookup_valid & set_of(lookup.line) = fill_set();
end;

function out_beat0(): boolean;
begin
  return hit_out.beat = BEAT0;
end;

function hit_candidate(): boolean;
begin
  return hit_count > 0 | cycle3_read_hit();
end;

-- The next line register can take a line at the edge after the read when it
-- is free, when its line sends beat 0 now, or when its line starts now.
function line_writable(): boolean;
begin
  return !line_full[line_write_slot] | !out_beat0() | out_slot = line_write_slot;
end;

-- the hit link sends beat 0 with no next line in a register or on its way,
-- so a pending hit must read in this cycle to keep the link busy
function line_urgent(): boolean;
begin
  return out_beat0() & !line_full[line_read_slot] & !flight_valid
         & hit_candidate() & line_writable();
end;

-- A fill gives way to that read only in its first asking cycle, and with
-- YIELD_FRESH_ONLY only when that cycle ends at e+2 of its beat 0.
function yield_allowed(): boolean;
begin
  if !YIELD_FIRST_ASK then
    return true;
  end;
  if YIELD_FRESH_ONLY then
    return fill_fresh();
  end;
  return fill_wait = 0;
end;

function fill_yield(): boolean;
begin
  return FILL_YIELD & fill_ready() & yield_allowed() & line_urgent();
end;

-- the data port is kept for a fill that only the fill hold can still stop
function fill_data_busy(): boolean;
begin
  return fill_ready() & !invalidate_now() & !fill_yield();
end;

function grant(): grant_t;
begin
  if invalidate_now() then
    return INVALIDATE;
  end;
  if fill_ready() & !fill_yield() & !(FILL_HOLD & fill_hold()) then
    return FILL;
  end;
  -- a held fill keeps the port idle, so that it goes in the next cycle; in a
  -- cycle that the fill gives way, a demand read may take the port
  if request_count > 0
     & !(HOLD_STOPS_DEMAND & fill_ready() & !(fill_yield() & requests[0].kind = READ)) then
    return DEMAND;
  end;
  return IDLE;
end;

-- dead data words are undefined so that equal buffers compare equal
function way_pending_hit(set: set_t; w: way_t): boolean;
begin
  if cycle3_read_hit() & result.set = set & result.way = w then
    return true;
  end;
  for i: hit_slot_t do
    if i < hit_count & hit_queue[i].set = set & hit_queue[i].way = w then
      return true;
    end;
  end;
  return false;
end;

procedure tidy_data();
begin
  for set: set_t do
    for w: way_t do
      if !tags[set][w].valid & !way_pending_hit(set, w) then
        undefine data[set][w];
      end;
    end;
  end;
end;

-- The two hit line registers are alike, so they are renamed to keep the
-- register read next in slot 0.
procedure rename_line_slots();
var
  full: array [line_slot_t] of boolean;
  seq: array [line_slot_t] of seq_t;
begin
  if line_read_slot = 1 then
    for i: line_slot_t do
      full[i] := line_full[i];
      if full[i] then
        seq[i] := line_seq[i];
      else
        undefine seq[i];
      end;
    end;
    for i: line_slot_t do
      line_full[i] := full[1 - i];
      if full[1 - i] then
        line_seq[i] := seq[1 - i];
      else
        undefine line_seq[i];
      end;
    end;
    line_read_slot := 0;
    line_write_slot := 1 - line_write_slot;
    if out_beat0() then
      out_slot := 1 - out_slot;
    end;
    if flight_valid then
      flight_slot := 1 - flight_slot;
    end;
  end;
end;

function victim_allowed(w: way_t): boolean;
begin
  return !VICTIM_EXCLUSION | !way_pending_hit(fill_set(), w);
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

-- A write that waits for the tag port may already be in the fill's data,
-- because the scheduler saw it first, so a fill to its line is dropped.
function write_waits(l: line_t): boolean;
begin
  for i: request_slot_t do
    if i < request_count & requests[i].kind = WRITE & requests[i].line = l then
      return true;
    end;
  end;
  return false;
end;

-- The scheduler may also have a write that req_ready still holds off. The
-- port register holds it from the cycle after its first offer.
function write_offered(l: line_t): boolean;
begin
  return held != 0 & offer_kind(held) = WRITE & offer_line(held) = l;
end;

-- a fill that is granted and neither stale nor without a victim
function fill_writes(): boolean;
begin
  return grant() = FILL
         & !tracker[staging[0].entry].stale
         & !(WAITING_WRITE_DROPS_FILL & write_waits(tracker[staging[0].entry].line))
         & !(OFFERED_WRITE_DROPS_FILL & write_offered(tracker[staging[0].entry].line))
         & any_victim();
end;

-- the victim way is only chosen when a fill writes
function victim_choice(v: way_t): boolean;
begin
  if fill_writes() then
    return victim_allowed(v);
  end;
  return v = 0;
end;

-- Tracker entries are alike, so they are renamed in a fixed order: staged
-- fills in arrival order, fills in flight by line, then free entries. Free
-- entries keep their order, because a staged stray line may name one and the
-- next transfer takes the lowest.
procedure rename_entries();
var
  order: array [entry_t] of entry_t;
  rename: array [entry_t] of entry_t;
  placed: array [entry_t] of boolean;
  old: array [entry_t] of entry_rec_t;
  next: 0..ENTRIES;
begin
  next := 0;
  for e: entry_t do
    placed[e] := false;
  end;
  for i: staging_slot_t do
    if i < staged & !placed[staging[i].beat0] & tracker[staging[i].beat0].state != FREE then
      order[next] := staging[i].beat0;
      placed[staging[i].beat0] := true;
      next := next + 1;
    end;
  end;
  for l: line_t do
    for e: entry_t do
      if !placed[e] & tracker[e].state = IN_FLIGHT & tracker[e].line = l then
        order[next] := e;
        placed[e] := true;
        next := next + 1;
      end;
    end;
  end;
  for e: entry_t do
    if !placed[e] then
      order[next] := e;
      placed[e] := true;
      next := next + 1;
    end;
  end;

  for k: entry_t do
    old[k] := tracker[k];
    rename[order[k]] := k;
  end;
  for k: entry_t do
    tracker[k] := old[order[k]];
  end;
  for i: staging_slot_t do
    if i < staged then
      staging[i].beat0 := rename[staging[i].beat0];
      if staging[i].full then
        staging[i].entry := rename[staging[i].entry];
        staging[i].beat1 := rename[staging[i].beat1];
      end;
    end;
  end;
  if second_beat_due then
    second_beat := rename[second_beat];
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

-- front end checks

procedure receive_result(s: seq_t; hit: boolean);
begin
  if demand[s].state != WAIT_RESULT | demand[s].kind != READ then
    error "hit result that no read expects";
  end;
  for i: seq_t do
    if i < s & demand[i].state = WAIT_RESULT & demand[i].kind = READ then
      error "hit result out of request order";
    end;
  end;
  if hit then
    demand[s].state := WAIT_LINE;
  else
    retire(s);
  end;
end;

procedure check_line_data(s: seq_t; word: word_t);
begin
  if word.line != demand[s].line then
    error "read returned another line";
  end;
  if word.version != demand[s].expected then
    error "read returned data older or newer than at its acceptance";
  end;
end;

procedure receive_line(s: seq_t);
begin
  if demand[s].state != WAIT_LINE then
    error "hit line that no read expects";
  end;
  for i: seq_t do
    if i < s & demand[i].state = WAIT_LINE then
      error "hit line out of request order";
    end;
  end;
  retire(s);
end;

startstate
begin
  for s: seq_t do
    demand[s].state := UNSENT;
    undefine demand[s].kind;
    undefine demand[s].line;
    undefine demand[s].expected;
  end;
  sent := 0;
  for l: line_t do
    dram[l] := 0;
  end;
  held := 0;
  held_taken := false;
  ready := true;
  for i: request_slot_t do
    undefine requests[i];
  end;
  request_count := 0;
  undefine lookup;
  lookup_valid := false;
  undefine result;
  result.valid := false;
  -- The first PRELOADED ways of set s hold lines s, s + SETS and so on, as
  -- left by fills that ended before the first demand.
  for set: set_t do
    for w: way_t do
      if w < PRELOADED & set + SETS * w < LINES then
        tags[set][w].valid := true;
        tags[set][w].line := set + SETS * w;
        data[set][w].line := set + SETS * w;
        data[set][w].version := 0;
      else
        tags[set][w].valid := false;
        undefine tags[set][w].line;
        undefine data[set][w];
      end;
    end;
  end;
  for i: hit_slot_t do
    undefine hit_queue[i];
  end;
  hit_count := 0;
  flight_valid := false;
  undefine flight_seq;
  undefine flight_slot;
  for i: line_slot_t do
    line_full[i] := false;
    undefine line_seq[i];
  end;
  line_write_slot := 0;
  line_read_slot := 0;
  undefine out_slot;
  hit_out.beat := NO_BEAT;
  undefine hit_out.seq;
  for e: entry_t do
    tracker[e].state := FREE;
    undefine tracker[e].line;
    undefine tracker[e].stale;
    undefine tracker[e].version;
    undefine tracker[e].wait;
  end;
  transfers := 0;
  undefine second_beat;
  second_beat_due := false;
  for i: staging_slot_t do
    undefine staging[i];
  end;
  staged := 0;
  fill_wait := 0;
  idle_cycles := 0;
  status := false;
  strays := 0;
end;

-- One rule is one clk cycle. The ruleset picks what the neighbours do at the
-- edge that ends it: a new request offered (a), which is accepted when
-- req_ready is high and held otherwise, whether the scheduler takes the write
-- offered and held at this edge (x), a prefetch transfer of line p (p = LINES:
-- none), beat 0 of a line with id f (f = ENTRIES: none) of kind k, and the
-- victim way v of a fill written in this cycle. The line is the fill of entry
-- f with DRAM data as at its transfer or as at this edge, or a stray line for
-- an entry that is free or whose fill is already staged. With BURST the front
-- end offers a demand at every edge.

ruleset x: boolean; a: offer_t; p: 0..LINES; f: 0..ENTRIES; k: line_kind_t; v: way_t do
  rule "cycle"
    (x -> !ready & !held_taken
          & ((held != 0 & offer_kind(held) = WRITE) | (held = 0 & a != 0 & offer_kind(a) = WRITE)))
    & (k = STRAY_LINE -> strays < STRAYS & f != ENTRIES)
    & (f = ENTRIES -> k = DATA_AT_TRANSFER)
    & (a = 0 | (held = 0 & sent < DEMANDS & offer_allowed(a)))
    & (a = 0 -> !(BURST & held = 0 & sent < DEMANDS))
    & (f = ENTRIES | !second_beat_due)
    & (f = ENTRIES | k = STRAY_LINE
       | (tracker[f].state = IN_FLIGHT & tracker[f].wait = FILL_LATENCY))
    & (k = STRAY_LINE -> tracker[f].state != IN_FLIGHT)
    & (p = LINES | (transfers < PREFETCHES & free_entry_exists() & !line_in_flight(p)))
    & victim_choice(v)
  ==>
  var
    port: grant_t;
    fill_waits: boolean;
    writes_fill: boolean;
    ignored: boolean;
    set_status: boolean;
    matches: way_mask_t;
    compare_hit: boolean;
    compare_way: way_t;
    head: request_t;
    filled: entry_t;
    set: set_t;
    read_seq: seq_t;
    read_set: set_t;
    read_way: way_t;
    reading: boolean;
    beat0_out: boolean;
    start_line: boolean;
    start_bypass: boolean;
    park_cycle3: boolean;
    next_result: result_t;
    s: seq_t;
    e: entry_t;
    offer: offer_t;
    credit: 0..DEMANDS + HIT_QUEUE + 2;
  begin
    -- cycle state seen by the combinational logic
    port := grant();
    fill_waits := fill_ready() & port != FILL;
    if fill_waits & fill_wait = 2 then
      error "fill waited more than two cycles";
    end;
    ignored := fill_ignored();
    if staged > 0 & staging[0].age = STAGING_BOUND & port != FILL & !ignored then
      error "staging bound: fill not written or dropped by e+4 of its beat 0";
    end;
    writes_fill := fill_writes();
    set_status := status_term() | (!STATUS_ONLY_IGNORED & port = FILL & !writes_fill);
    undefine e;
    for t: entry_t do
      if tracker[ENTRIES - 1 - t].state = FREE then
        e := ENTRIES - 1 - t;
      end;
    end;

    -- cycle 2 compare
    compare_hit := false;
    undefine compare_way;
    for w: way_t do
      matches[w] := false;
    end;
    if lookup_valid then
      for w: way_t do
        matches[w] := tags[set_of(lookup.line)][w].valid
                      & tags[set_of(lookup.line)][w].line = lookup.line;
        if INVALIDATE_BYPASS & port = INVALIDATE & result.set = set_of(lookup.line)
           & result.ways[w] then
          matches[w] := false;
        end;
      end;
      for w: way_t do
        if matches[w] & !compare_hit then
          compare_hit := true;
          compare_way := w;
        end;
      end;
    end;

    -- data port: a fill write first, then the oldest pending hit
    reading := false;
    park_cycle3 := cycle3_read_hit();
    undefine read_seq;
    undefine read_set;
    undefine read_way;
    if !fill_data_busy() & line_writable() then
      if hit_count > 0 then
        reading := true;
        read_seq := hit_queue[0].seq;
        read_set := hit_queue[0].set;
        read_way := hit_queue[0].way;
      elsif cycle3_read_hit() then
        reading := true;
        read_seq := result.seq;
        read_set := result.set;
        read_way := result.way;
        park_cycle3 := false;
      end;
    end;
    if reading then
      check_line_data(read_seq, data[read_set][read_way]);
    end;

    -- progress
    if work_outstanding() & port = IDLE & !reading & !ignored & !lookup_valid
       & !result.valid & !hit_link_busy() then
      if idle_cycles = IDLE_LIMIT then
        error "pipeline stopped with work outstanding";
      end;
      idle_cycles := idle_cycles + 1;
    else
      idle_cycles := 0;
    end;

    -- edge: hit link output, beat 0 reaches the front end
    beat0_out := out_beat0();
    start_line := !beat0_out & line_full[line_read_slot];
    start_bypass := !beat0_out & !line_full[line_read_slot] & flight_valid;
    if beat0_out then
      receive_line(hit_out.seq);
      hit_out.beat := BEAT1;
    elsif start_line then
      hit_out.beat := BEAT0;
      hit_out.seq := line_seq[line_read_slot];
    elsif start_bypass then
      hit_out.beat := BEAT0;
      hit_out.seq := flight_seq;
    else
      hit_out.beat := NO_BEAT;
      undefine hit_out.seq;
    end;

    -- edge: line read result into a hit line register; the register of a
    -- line in its beat 0 cycle is free after this edge
    for i: line_slot_t do
      if flight_valid & flight_slot = i then
        if line_full[i] & !(beat0_out & out_slot = i) then
          error "hit line register overrun";
        end;
        line_full[i] := true;
        line_seq[i] := flight_seq;
      elsif beat0_out & out_slot = i then
        line_full[i] := false;
        undefine line_seq[i];
      end;
    end;
    if start_line | start_bypass then
      out_slot := line_read_slot;
      line_read_slot := 1 - line_read_slot;
    else
      undefine out_slot;
    end;
    if reading then
      flight_valid := true;
      flight_seq := read_seq;
      flight_slot := line_write_slot;
      line_write_slot := 1 - line_write_slot;
    else
      flight_valid := false;
      undefine flight_seq;
      undefine flight_slot;
    end;

    -- edge: hit queue
    if reading & hit_count > 0 then
      for i: hit_slot_t do
        if i + 1 < hit_count then
          hit_queue[i] := hit_queue[i + 1];
        end;
      end;
      hit_count := hit_count - 1;
      undefine hit_queue[hit_count];
    end;
    if park_cycle3 then
      if hit_count = HIT_QUEUE then
        error "hit queue overflow";
      end;
      hit_queue[hit_count].seq := result.seq;
      hit_queue[hit_count].set := result.set;
      hit_queue[hit_count].way := result.way;
      hit_count := hit_count + 1;
    end;

    -- edge: cycle 3 result on the hit link
    if result.valid & result.kind = READ then
      receive_result(result.seq, result.hit);
    end;

    -- edge: tag port
    if port = INVALIDATE then
      for w: way_t do
        if result.ways[w] then
          tags[result.set][w].valid := false;
          undefine tags[result.set][w].line;
        end;
      end;
    elsif port = FILL then
      filled := staging[0].entry;
      if staging[0].beat0 != filled | staging[0].beat1 != filled then
        error "fill written with the data of another fill";
      end;
      if writes_fill then
        set := set_of(tracker[filled].line);
        tags[set][v].valid := true;
        tags[set][v].line := tracker[filled].line;
        data[set][v].line := tracker[filled].line;
        data[set][v].version := tracker[filled].version;
      end;
      pop_staging();
      if tracker[filled].state != RETURNED then
        error "fill done for a tracker entry without a returned fill";
      end;
      tracker[filled].state := FREE;
      undefine tracker[filled].line;
      undefine tracker[filled].stale;
      undefine tracker[filled].version;
      undefine tracker[filled].wait;

      -- a later line with the same id is no longer in flight
      for i: staging_slot_t do
        if i < staged & COPY_FOLLOWS_RELEASE
           & (staging[i].beat0 = filled | !COPY_RELEASE_BY_INDEX) then
          staging[i].live := false;
        end;
      end;
    end;

    -- edge: an ignored line leaves staging with no write, count or release
    if ignored then
      if !staging[0].stray then
        error "normal fill line ignored";
      end;
      pop_staging();
    end;

    -- edge: cycle 2 moves to cycle 3
    next_result.valid := lookup_valid;
    if lookup_valid then
      next_result.seq := lookup.seq;
      next_result.kind := lookup.kind;
      next_result.set := set_of(lookup.line);
      next_result.hit := compare_hit;
      if lookup.kind = READ & compare_hit then
        next_result.way := compare_way;
      else
        undefine next_result.way;
      end;
      if lookup.kind = WRITE & compare_hit then
        next_result.ways := matches;
      else
        undefine next_result.ways;
      end;
    else
      undefine next_result;
      next_result.valid := false;
    end;
    result := next_result;

    -- edge: granted demand reads the tags; a write marks matching prefetches stale
    if port = DEMAND then
      head := requests[0];
      for i: request_slot_t do
        if i + 1 < request_count then
          requests[i] := requests[i + 1];
        end;
      end;
      request_count := request_count - 1;
      undefine requests[request_count];
      if head.kind = WRITE then
        for t: entry_t do
          if tracker[t].state != FREE & tracker[t].line = head.line then
            tracker[t].stale := true;
          end;
        end;
        retire(head.seq);
      end;
      lookup := head;
      lookup_valid := true;
    else
      undefine lookup;
      lookup_valid := false;
    end;

    -- edge: fill link; beat 1 goes to the slot of beat 0 and makes it full
    for i: staging_slot_t do
      if i < staged then
        staging[i].age := staging[i].age + 1;
      end;
    end;
    if second_beat_due then
      staging[staged - 1].beat1 := second_beat;
      staging[staged - 1].entry := second_beat;
      staging[staged - 1].full := true;
      undefine second_beat;
      second_beat_due := false;
    end;
    if f != ENTRIES then
      if staged = STAGING then
        error "staging bound: beat 0 written into a full staging slot";
      end;

      -- The copy is judged before this edge's transfer, whose id cannot have
      -- reached the scheduler yet.
      staging[staged].live := tracker[f].state != FREE
                              | (!COPY_SKIPS_BEAT0_TRANSFER & p != LINES & e = f);
      staging[staged].stray := k = STRAY_LINE;
      if k = STRAY_LINE then
        strays := strays + 1;
      else
        tracker[f].state := RETURNED;
        undefine tracker[f].wait;
      end;
      staging[staged].full := false;
      undefine staging[staged].entry;
      staging[staged].beat0 := f;
      undefine staging[staged].beat1;
      staging[staged].age := 1;
      staged := staged + 1;
      second_beat := f;
      second_beat_due := true;
    end;

    -- edge: scheduler latency
    for t: entry_t do
      if tracker[t].state = IN_FLIGHT & tracker[t].wait < FILL_LATENCY then
        tracker[t].wait := tracker[t].wait + 1;
      end;
    end;

    -- edge: request accepted or held; the scheduler has a write by its
    -- acceptance at the latest
    if held != 0 then
      offer := held;
    else
      offer := a;
    end;
    if offer != 0 & ready then
      s := sent;
      demand[s].state := WAIT_RESULT;
      demand[s].kind := offer_kind(offer);
      demand[s].line := offer_line(offer);
      if offer_kind(offer) = WRITE then
        if !held_taken then
          dram[offer_line(offer)] := dram[offer_line(offer)] + 1;
        end;
      else
        demand[s].expected := dram[offer_line(offer)];
      end;
      if request_count = REQUEST_SLOTS then
        error "skid buffer overflow";
      end;
      requests[request_count].seq := s;
      requests[request_count].kind := offer_kind(offer);
      requests[request_count].line := offer_line(offer);
      request_count := request_count + 1;
      sent := sent + 1;
      held := 0;
      held_taken := false;
    elsif offer != 0 then
      held := offer;
      if x then
        dram[offer_line(offer)] := dram[offer_line(offer)] + 1;
        held_taken := true;
      end;
    end;

    -- edge: a scheduler that let later demands pass the prefetch read
    if k = DATA_AT_BEAT0 then
      tracker[f].version := dram[tracker[f].line];
    end;

    -- edge: prefetch transfer into the lowest entry that was free before this
    -- edge; the scheduler orders it after every demand that it has taken by
    -- this edge
    if p != LINES then
      tracker[e].state := IN_FLIGHT;
      tracker[e].line := p;
      tracker[e].stale := false;
      tracker[e].version := dram[p];
      tracker[e].wait := 1;
      transfers := transfers + 1;
    end;

    -- edge: request credits for the next edge
    credit := hit_count + 1;
    if result.valid & result.kind = READ & result.hit then
      credit := credit + 1;
    end;
    if lookup_valid & lookup.kind = READ then
      credit := credit + 1;
    end;
    for i: request_slot_t do
      if i < request_count & requests[i].kind = READ then
        credit := credit + 1;
      end;
    end;
    ready := request_count < REQUEST_SLOTS & credit <= HIT_QUEUE;

    if fill_waits then
      fill_wait := fill_wait + 1;
    else
      fill_wait := 0;
    end;

    -- edge: STATUS
    status := status | set_status;
    if ignored & !status then
      error "ignored fill line left STATUS clear";
    end;

    tidy_data();
    rename_line_slots();
    rename_entries();
  end;
end;

-- properties

invariant "stray fill taken as a prefetch fill"
  !(fill_ready() & staging[0].stray);

invariant "STATUS set with no stray fill line sent"
  status -> strays > 0;

invariant "request credits return once the pipeline drains"
  !ready -> pipeline_busy();

invariant "an idle pipeline has answered every demand"
  !pipeline_busy() & staged = 0
  -> forall s: seq_t do demand[s].state = UNSENT | demand[s].state = DONE end;
