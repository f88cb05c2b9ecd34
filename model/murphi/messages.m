-- Replay protocol between the top and one slice, as messages.

-- SIZES
const
  ENTRIES: 3;
  BUCKETS: 2;
  WAYS: 1;
  KEYS: 3;
  ARENA_UNITS: 2;
  MAX_ROWS: 5;
  REPLY_SLOTS: 8;

  -- 0 the rules, 1 to 12 drop or weaken one (see run_models.sh)
  MUTANT: 0;

type
  entry_t: 0..ENTRIES-1;
  bucket_t: 0..BUCKETS-1;
  way_t: 0..WAYS-1;
  key_t: 0..KEYS-1;
  row_t: 0..MAX_ROWS-1;
  rows_t: 0..MAX_ROWS;
  last_t: -1..MAX_ROWS-1;
  units_t: 0..ARENA_UNITS;
  depth_t: 0..ENTRIES;
  parity_t: 0..1;
  slot_index_t: 0..REPLY_SLOTS-1;
  slots_t: 0..REPLY_SLOTS;

  entry_state_t: enum { FREE, FLIGHT, PARKED };
  phase_t: enum { OPEN, CLOSED, DRAINING };
  reply_kind_t: enum { DONE, DONE_INSERT, INSERT_START, BOUNCE, INSERT_DONE, DRAIN_DONE };

  entry_rec_t: record
    state: entry_state_t;
    key: key_t;
    row: row_t;
    wake: boolean;                 -- used by mutant 1 only
    bounced: boolean;              -- sent back since it was written
  end;

  reply_t: record
    kind: reply_kind_t;
    entry: entry_t;
    bucket: bucket_t;
  end;

  slot_t: record
    entry: entry_t;
    key: key_t;
    row: row_t;
    replay: boolean;
    read: boolean;
    hit: boolean;
    hit_way: way_t;
    stale: boolean;
  end;

  way_rec_t: record
    valid: boolean;
    key: key_t;
    tag: parity_t;
  end;

  pending_t: record
    valid: boolean;
    way: way_t;
    key: key_t;
  end;

-- TOP
var
  phase: phase_t;
  parity: parity_t;
  rows: rows_t;
  entries: array [entry_t] of entry_rec_t;
  busy: array [bucket_t] of boolean;
  running: array [bucket_t] of boolean;   -- a run of replays is open
  accepted: array [key_t] of rows_t;

-- CHANNELS
var
  pipe: array [0..ENTRIES-1] of slot_t;  -- dispatch bus and slice pipeline, in order
  depth: depth_t;
  replies: array [slot_index_t] of reply_t;  -- unordered, kept packed
  replies_used: slots_t;
  drain_request: boolean;

-- SLICE
var
  directory: array [bucket_t] of array [way_t] of way_rec_t;
  way_used: array [bucket_t] of array [way_t] of boolean;
  count: array [bucket_t] of array [way_t] of rows_t;
  arena_used: units_t;
  pending: array [bucket_t] of pending_t;
  blocked: array [bucket_t] of boolean;
  spilled: array [key_t] of rows_t;
  resolved: array [bucket_t] of last_t;

-- KEY PLACEMENT
-- Keys 0 and 1 collide in bucket 0. Key 2 needs two arena units.
function bucket_of(k: key_t): bucket_t;
begin
  if k = 2 then
    return 1;
  end;
  return 0;
end;

function units_of(k: key_t): units_t;
begin
  if k = 2 then
    return 2;
  end;
  return 1;
end;

-- TOP FUNCTIONS
function in_flight(b: bucket_t): boolean;
begin
  return exists e: entry_t do
    entries[e].state = FLIGHT & bucket_of(entries[e].key) = b
  end;
end;

function parked(b: bucket_t): boolean;
begin
  return exists e: entry_t do
    entries[e].state = PARKED & bucket_of(entries[e].key) = b
  end;
end;

function ready(e: entry_t): boolean;
var
  b: bucket_t;
begin
  if entries[e].state != PARKED then
    return false;
  end;
  b := bucket_of(entries[e].key);
  if MUTANT = 1 & !entries[e].wake then
    return false;
  end;
  if MUTANT = 6 then
    return !busy[b];
  end;
  return !busy[b] & (!in_flight(b) | running[b] & !entries[e].bounced);
end;

-- Runs of different pairs may interleave, so any pair with a ready entry
-- can go next. Within a pair the oldest parked entry goes first.
function next_of_pair(e: entry_t): boolean;
var
  b: bucket_t;
begin
  if !ready(e) then
    return false;
  end;
  b := bucket_of(entries[e].key);
  return forall f: entry_t do
    entries[f].state != PARKED | bucket_of(entries[f].key) != b
    | entries[f].row >= entries[e].row
  end;
end;

function any_ready(): boolean;
begin
  return exists e: entry_t do ready(e) end;
end;

function all_idle(): boolean;
begin
  return forall e: entry_t do entries[e].state = FREE end;
end;

function none_in_flight(): boolean;
begin
  return forall e: entry_t do entries[e].state != FLIGHT end;
end;

function none_busy(): boolean;
begin
  return forall b: bucket_t do !busy[b] end;
end;

procedure send(kind: reply_kind_t; e: entry_t; b: bucket_t);
begin
  assert replies_used < REPLY_SLOTS "reply channel overflow";
  replies[replies_used].kind := kind;
  replies[replies_used].entry := e;
  replies[replies_used].bucket := b;
  replies_used := replies_used + 1;
end;

procedure take(m: slot_index_t);
begin
  for i: slot_index_t do
    if i >= m & i < REPLY_SLOTS - 1 then
      replies[i] := replies[i+1];
    end;
  end;
  undefine replies[REPLY_SLOTS-1];
  replies_used := replies_used - 1;
end;

function reply_pending(kind: reply_kind_t; b: bucket_t): boolean;
begin
  return exists n: slot_index_t do
    n < replies_used & replies[n].kind = kind & replies[n].bucket = b
  end;
end;

procedure push(e: entry_t; replay: boolean);
begin
  assert depth < ENTRIES "dispatch overflow";
  pipe[depth].entry := e;
  pipe[depth].key := entries[e].key;
  pipe[depth].row := entries[e].row;
  pipe[depth].replay := replay;
  pipe[depth].read := false;
  pipe[depth].hit := false;
  undefine pipe[depth].hit_way;
  pipe[depth].stale := false;
  depth := depth + 1;
end;

-- The channel keeps its reports in the order they were sent.
function start_sent_before(m: slot_index_t; b: bucket_t): boolean;
begin
  return exists n: slot_index_t do
    n < m & replies[n].bucket = b
    & (replies[n].kind = DONE_INSERT | replies[n].kind = INSERT_START)
  end;
end;

function done_sent_before(m: slot_index_t; b: bucket_t): boolean;
begin
  return exists n: slot_index_t do
    n < m & replies[n].bucket = b & replies[n].kind = INSERT_DONE
  end;
end;

function start_pending(b: bucket_t): boolean;
begin
  return reply_pending(DONE_INSERT, b) | reply_pending(INSERT_START, b);
end;

-- SLICE FUNCTIONS
procedure pop();
begin
  for i: 0..ENTRIES-2 do
    pipe[i] := pipe[i+1];
  end;
  undefine pipe[ENTRIES-1];
  depth := depth - 1;
end;

procedure mark_stale(b: bucket_t);
begin
  for i: 0..ENTRIES-1 do
    if i < depth then
      if pipe[i].read & bucket_of(pipe[i].key) = b then
        pipe[i].stale := true;
      end;
    end;
  end;
end;

procedure check_order(b: bucket_t; r: row_t);
begin
  if resolved[b] >= r then
    error "rows of one pair resolved out of ingress order";
  end;
  resolved[b] := r;
end;

procedure bounce(e: entry_t; b: bucket_t);
begin
  blocked[b] := true;
  send(BOUNCE, e, b);
end;

procedure clear_stream();
begin
  for b: bucket_t do
    resolved[b] := -1;
    for w: way_t do
      way_used[b][w] := false;
      undefine count[b][w];
      if MUTANT != 5 then
        directory[b][w].valid := false;
        undefine directory[b][w].key;
        undefine directory[b][w].tag;
      end;
    end;
  end;
  arena_used := 0;
  for k: key_t do
    spilled[k] := 0;
  end;
end;

procedure check_counts();
var
  groups: 0..WAYS*BUCKETS;
  total: 0..MAX_ROWS*2;
begin
  for k: key_t do
    groups := 0;
    total := spilled[k];
    for b: bucket_t do
      for w: way_t do
        if way_used[b][w] & directory[b][w].key = k then
          groups := groups + 1;
          total := total + count[b][w];
        end;
      end;
    end;
    if groups > 1 then
      error "a key has two groups";
    end;
    if total != accepted[k] then
      error "a row was lost or counted twice";
    end;
  end;
end;

-- START
startstate "reset"
begin
  phase := OPEN;
  parity := 0;
  rows := 0;
  for e: entry_t do
    entries[e].state := FREE;
    undefine entries[e].key;
    undefine entries[e].row;
    entries[e].wake := false;
    entries[e].bounced := false;
  end;
  for b: bucket_t do
    busy[b] := false;
    running[b] := false;
    blocked[b] := false;
    pending[b].valid := false;
    undefine pending[b].way;
    undefine pending[b].key;
    for w: way_t do
      directory[b][w].valid := false;
      undefine directory[b][w].key;
      undefine directory[b][w].tag;
    end;
  end;
  for k: key_t do
    accepted[k] := 0;
  end;
  for i: 0..ENTRIES-1 do
    undefine pipe[i];
  end;
  depth := 0;
  for m: slot_index_t do
    undefine replies[m];
  end;
  replies_used := 0;
  drain_request := false;
  clear_stream();
end;

-- INGRESS AND HAZARD CHECK
ruleset k: key_t; last: boolean; e: entry_t do
  rule "new row"
    phase = OPEN & rows < MAX_ROWS & (last | rows < MAX_ROWS - 1)
    & entries[e].state = FREE
    & (forall f: entry_t do f >= e | entries[f].state != FREE end)
    & !any_ready()
  ==>
  var
    b: bucket_t;
  begin
    b := bucket_of(k);
    entries[e].key := k;
    entries[e].row := rows;
    entries[e].bounced := false;
    accepted[k] := accepted[k] + 1;
    rows := rows + 1;
    if last then
      phase := CLOSED;
    end;
    if busy[b] | (MUTANT != 3 & parked(b)) then
      entries[e].state := PARKED;
      entries[e].wake := !busy[b];
    else
      entries[e].state := FLIGHT;
      push(e, false);
    end;
  end;
end;

-- REPLAY
-- Only the first row of a run carries the replay flag. A later row of the
-- run that carried it would end a block that a bounce inside the run had
-- started, and the rows behind it would then pass the bounced one. A run
-- ends at a row that was bounced, which heads the next run once nothing of
-- its pair is in flight.
ruleset e: entry_t do
  rule "replay"
    next_of_pair(e) & depth < ENTRIES
  ==>
  var
    b: bucket_t;
    first: boolean;
  begin
    b := bucket_of(entries[e].key);
    first := !in_flight(b) | MUTANT = 6;
    cover "a parked row is replayed" true;
    cover "a run replays a row while the one before it is in flight" !first;
    cover "a bounced row waits to head the next run"
      running[b] & entries[e].bounced;
    entries[e].state := FLIGHT;
    entries[e].wake := false;
    push(e, first | MUTANT = 12);
    running[b] := parked(b);
  end;
end;

-- STREAM BARRIER
rule "drain start"
  phase = CLOSED & !drain_request
  & (MUTANT = 8 | all_idle()) & (MUTANT = 7 | none_busy())
  & (MUTANT != 8 | none_in_flight())
==>
begin
  phase := DRAINING;
  drain_request := true;
end;

-- TOP RECEIVES
-- Reports arrive in any order, except that insert_done never passes the
-- insert_start of its own insertion, which left the slice cycles earlier,
-- and the next insert_start of the pair never passes that insert_done,
-- because the next insertion reads the directory after the write landed.
ruleset m: slot_index_t do
  rule "top receives"
    m < replies_used
    & (replies[m].kind != INSERT_DONE | !start_sent_before(m, replies[m].bucket))
    & (replies[m].kind != DONE_INSERT & replies[m].kind != INSERT_START
       | !done_sent_before(m, replies[m].bucket))
  ==>
  var
    r: reply_t;
  begin
    r := replies[m];
    take(m);
    switch r.kind
    case DONE:
      if entries[r.entry].state != FLIGHT then
        error "done for an entry not in flight";
      end;
      entries[r.entry].state := FREE;
      entries[r.entry].bounced := false;
      undefine entries[r.entry].key;
      undefine entries[r.entry].row;
    case DONE_INSERT:
      if entries[r.entry].state != FLIGHT then
        error "done for an entry not in flight";
      end;
      if busy[r.bucket] then
        error "insert_start for a busy pair";
      end;
      busy[r.bucket] := true;
      running[r.bucket] := false;
      entries[r.entry].state := FREE;
      entries[r.entry].bounced := false;
      undefine entries[r.entry].key;
      undefine entries[r.entry].row;
    case INSERT_START:
      if busy[r.bucket] then
        error "insert_start for a busy pair";
      end;
      busy[r.bucket] := true;
      running[r.bucket] := false;
    case BOUNCE:
      if entries[r.entry].state != FLIGHT then
        error "bounce for an entry not in flight";
      end;
      cover "a bounce arrives after its insert_done"
        !busy[r.bucket] & !start_pending(r.bucket);
      entries[r.entry].state := PARKED;
      entries[r.entry].wake := false;
      entries[r.entry].bounced := true;
    case INSERT_DONE:
      cover "insert_done overtakes a bounce" reply_pending(BOUNCE, r.bucket);
      if !busy[r.bucket] then
        error "insert_done for a pair that is not busy";
      end;
      busy[r.bucket] := false;
      for e: entry_t do
        if entries[e].state = PARKED & bucket_of(entries[e].key) = r.bucket then
          entries[e].wake := true;
        end;
      end;
    case DRAIN_DONE:
      if phase != DRAINING then
        error "drain_done outside a drain";
      end;
      phase := OPEN;
      parity := 1 - parity;
      rows := 0;
      for k: key_t do
        accepted[k] := 0;
      end;
    end;
  end;
end;

-- SLICE DIRECTORY READ
rule "directory read"
  exists i: 0..ENTRIES-1 do i < depth & !pipe[i].read end
==>
var
  i: 0..ENTRIES;
  b: bucket_t;
begin
  i := 0;
  while pipe[i].read do
    i := i + 1;
  end;
  b := bucket_of(pipe[i].key);
  pipe[i].read := true;
  if MUTANT != 4 then
    pipe[i].stale := pending[b].valid;
  end;
  for w: way_t do
    if directory[b][w].valid & directory[b][w].key = pipe[i].key then
      pipe[i].hit := true;
      pipe[i].hit_way := w;
    end;
  end;
end;

-- SLICE DECISION
rule "decision"
  depth > 0 & pipe[0].read
==>
var
  s: slot_t;
  b: bucket_t;
  free_way: 0..WAYS;
begin
  s := pipe[0];
  pop();
  b := bucket_of(s.key);
  if MUTANT = 4 & pending[b].valid then
    s.stale := true;
  end;

  if blocked[b] & !s.replay & MUTANT != 2 then
    cover "a blocked row is bounced" true;
    send(BOUNCE, s.entry, b);
  else
    cover "a replayed row ends a block" blocked[b];
    blocked[b] := false;
    if s.hit then
      if directory[b][s.hit_way].tag != parity then
        error "hit on a group of an earlier stream";
      end;
      check_order(b, s.row);
      count[b][s.hit_way] := count[b][s.hit_way] + 1;
      send(DONE, s.entry, b);
    elsif s.stale & MUTANT != 10 then
      cover "a row is bounced after the insertion landed" !pending[b].valid;
      bounce(s.entry, b);
    else
      free_way := WAYS;
      for w: way_t do
        if !way_used[b][w] & free_way = WAYS then
          free_way := w;
        end;
      end;
      check_order(b, s.row);
      if free_way < WAYS & arena_used + units_of(s.key) <= ARENA_UNITS then
        if pending[b].valid then
          error "two insertions in flight in one pair";
        end;
        for w: way_t do
          if way_used[b][w] & directory[b][w].valid & directory[b][w].key = s.key then
            error "a key has two groups";
          end;
        end;
        way_used[b][free_way] := true;
        count[b][free_way] := 1;
        arena_used := arena_used + units_of(s.key);
        pending[b].valid := true;
        pending[b].way := free_way;
        pending[b].key := s.key;
        mark_stale(b);
        if MUTANT = 11 then
          send(DONE, s.entry, b);
          send(INSERT_START, 0, b);
        else
          send(DONE_INSERT, s.entry, b);
        end;
      else
        if exists w: way_t do
             way_used[b][w] & directory[b][w].valid & directory[b][w].key = s.key
           end
           | (pending[b].valid & pending[b].key = s.key) then
          error "a row of a key that has a group was spilled";
        end;
        cover "a bucket is full" free_way = WAYS;
        cover "the arena is full" free_way < WAYS;
        spilled[s.key] := spilled[s.key] + 1;
        send(DONE, s.entry, b);
      end;
    end;
  end;
end;

-- SLICE WRITES LAND
ruleset b: bucket_t do
  rule "insertion lands"
    pending[b].valid
  ==>
  begin
    directory[b][pending[b].way].valid := true;
    directory[b][pending[b].way].key := pending[b].key;
    directory[b][pending[b].way].tag := parity;
    pending[b].valid := false;
    undefine pending[b].way;
    undefine pending[b].key;
    send(INSERT_DONE, 0, b);
  end;
end;

-- SLICE DRAIN
rule "drain"
  drain_request
==>
begin
  if depth > 0 then
    error "drain_start with rows in the slice";
  end;
  if exists b: bucket_t do pending[b].valid end then
    error "drain_start with an insertion not landed";
  end;
  check_counts();
  clear_stream();
  for b: bucket_t do
    blocked[b] := false;
  end;
  drain_request := false;
  send(DRAIN_DONE, 0, 0);
end;

-- PROPERTIES
invariant "one insertion in flight per pair"
  forall b: bucket_t do
    pending[b].valid -> busy[b] | start_pending(b)
  end;

invariant "every entry accounted for"
  forall e: entry_t do
    entries[e].state = FLIGHT ->
      (exists i: 0..ENTRIES-1 do i < depth & pipe[i].entry = e end)
      | (exists m: slot_index_t do
           m < replies_used & replies[m].entry = e
           & (replies[m].kind = DONE | replies[m].kind = DONE_INSERT | replies[m].kind = BOUNCE)
         end)
  end;

liveness "every stream drains"
  phase = OPEN & rows = 0;
