-- Hazard tracker, replay buffer and one slice pipeline, cycle by cycle.

-- SIZES
const
  ENTRIES: 3;
  BUCKETS: 2;
  WAYS: 2;
  KEYS: 3;
  ARENA_UNITS: 3;
  MAX_ROWS: 5;
  STAGES: 5;                     -- directory read at stage 0, decision leaving stage 4

  -- 0 the rules, 1 to 12 drop or weaken one (see run_models.sh)
  MUTANT: 0;

type
  entry_t: 0..ENTRIES-1;
  slot_t: 0..ENTRIES;            -- ENTRIES marks an empty stage
  bucket_t: 0..BUCKETS-1;
  way_t: 0..WAYS-1;
  key_t: 0..KEYS-1;
  row_t: 0..MAX_ROWS-1;
  rows_t: 0..MAX_ROWS;
  last_t: -1..MAX_ROWS-1;
  units_t: 0..ARENA_UNITS;
  stage_t: 0..STAGES-1;
  fifo_t: 0..ENTRIES-1;
  depth_t: 0..ENTRIES;
  parity_t: 0..1;

  entry_state_t: enum { FREE, FLIGHT, PARKED };

  way_rec_t: record
    valid: boolean;
    key: key_t;
    tag: parity_t;
  end;

  word_t: array [way_t] of way_rec_t;
  phase_t: enum { OPEN, CLOSED, DRAINING };

  entry_rec_t: record
    state: entry_state_t;
    key: key_t;
    row: row_t;
    replay: boolean;
    stale: boolean;
    hit: boolean;
    hit_way: way_t;
    last_hit: boolean;
    wake: boolean;               -- used by mutant 1 only
    bounced: boolean;            -- sent back since it was written
    copy: word_t;                -- bucket word as read
  end;

  insertion_t: record
    valid: boolean;
    written: boolean;            -- directory and key written, sum not yet
    way: way_t;
    key: key_t;
    word: word_t;
  end;

  last_group_t: record
    valid: boolean;
    bucket: bucket_t;
    way: way_t;
    key: key_t;
    tag: parity_t;
  end;

  flag_t: record
    valid: boolean;
    bucket: bucket_t;
  end;

-- TOP
var
  phase: phase_t;
  parity: parity_t;
  rows: rows_t;
  accepted: array [key_t] of rows_t;
  entries: array [entry_t] of entry_rec_t;
  busy: array [bucket_t] of boolean;
  running: array [bucket_t] of boolean;   -- a run of replays is open
  dispatch: slot_t;
  drain_start: boolean;

-- SLICE
var
  fifo: array [fifo_t] of slot_t;
  fifo_depth: depth_t;
  pipe: array [stage_t] of slot_t;
  directory: array [bucket_t] of word_t;
  way_used: array [bucket_t] of array [way_t] of boolean;
  arena_used: units_t;
  insertion: array [bucket_t] of insertion_t;
  blocked: array [bucket_t] of boolean;
  last_group: last_group_t;
  sum_write: array [0..1] of boolean;   -- accumulator writes in the next two cycles
  count: array [bucket_t] of array [way_t] of rows_t;
  spilled: array [key_t] of rows_t;
  resolved: array [bucket_t] of last_t;

-- SLICE OUTPUT REGISTERS
var
  resolve_valid: boolean;
  resolve_entry: entry_t;
  resolve_bounce: boolean;
  insert_start: flag_t;
  insert_done: flag_t;
  drain_done: boolean;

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

-- Runs of different pairs may interleave: the clock's input p names the
-- pair that goes first when both have a ready entry.
function replay_choice(p: bucket_t): slot_t;
var
  found: slot_t;
begin
  found := ENTRIES;
  for e: entry_t do
    if next_of_pair(e) & (found = ENTRIES | bucket_of(entries[e].key) = p) then
      found := e;
    end;
  end;
  return found;
end;

function any_ready(): boolean;
begin
  return exists e: entry_t do ready(e) end;
end;

function free_entry(): slot_t;
begin
  for e: entry_t do
    if entries[e].state = FREE then
      return e;
    end;
  end;
  return ENTRIES;
end;

function all_free(): boolean;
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

-- SLICE FUNCTIONS
function unlanded(b: bucket_t): boolean;
begin
  return insertion[b].valid;
end;

function directory_write(): boolean;
begin
  return exists b: bucket_t do insertion[b].valid & !insertion[b].written end;
end;

function slice_empty(): boolean;
begin
  return dispatch = ENTRIES & fifo_depth = 0
    & forall s: stage_t do pipe[s] = ENTRIES end;
end;

function has_group(b: bucket_t; k: key_t): boolean;
begin
  return (exists w: way_t do
            way_used[b][w] & directory[b][w].valid & directory[b][w].key = k
          end)
    | (insertion[b].valid & insertion[b].key = k);
end;

procedure check_order(b: bucket_t; r: row_t);
begin
  if resolved[b] >= r then
    error "rows of one pair resolved out of ingress order";
  end;
  resolved[b] := r;
end;

procedure clear_entry(e: entry_t);
begin
  entries[e].state := FREE;
  undefine entries[e].key;
  undefine entries[e].row;
  entries[e].replay := false;
  entries[e].stale := false;
  entries[e].hit := false;
  undefine entries[e].hit_way;
  entries[e].last_hit := false;
  entries[e].wake := false;
  entries[e].bounced := false;
  undefine entries[e].copy;
end;

procedure clear_stream();
begin
  for b: bucket_t do
    resolved[b] := -1;
    blocked[b] := false;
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
  if MUTANT != 9 then
    last_group.valid := false;
    undefine last_group.bucket;
    undefine last_group.way;
    undefine last_group.key;
    undefine last_group.tag;
  end;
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

-- DECISION STAGE
procedure decide(e: entry_t; unlanded_now: boolean);
var
  b: bucket_t;
  k: key_t;
  stale: boolean;
  free_way: 0..WAYS;
  w: way_t;
begin
  k := entries[e].key;
  b := bucket_of(k);
  if MUTANT = 4 then
    stale := unlanded_now;
  else
    stale := entries[e].stale;
  end;
  resolve_valid := true;
  resolve_entry := e;
  resolve_bounce := false;

  if blocked[b] & !entries[e].replay & MUTANT != 2 then
    cover "a blocked row is bounced" true;
    resolve_bounce := true;
    return;
  end;
  if entries[e].replay then
    cover "a replayed row ends a block" blocked[b];
    blocked[b] := false;
  end;

  -- hit on the directory or the last group
  if entries[e].hit | entries[e].last_hit then
    w := entries[e].hit_way;
    cover "a last group hit saves a bounce" entries[e].last_hit & stale;
    if entries[e].hit & directory[b][w].tag != parity then
      error "hit on a directory entry of an earlier stream";
    end;
    check_order(b, entries[e].row);
    count[b][w] := count[b][w] + 1;
    sum_write[1] := true;
    last_group.valid := true;
    last_group.bucket := b;
    last_group.way := w;
    last_group.key := k;
    last_group.tag := parity;
    return;
  end;

  -- insertion unlanded since the directory read
  if stale & MUTANT != 10 then
    cover "a row is bounced after the insertion landed" !unlanded_now;
    resolve_bounce := true;
    blocked[b] := true;
    return;
  end;

  -- insert or spill
  check_order(b, entries[e].row);
  free_way := WAYS;
  for v: way_t do
    if !way_used[b][v] & free_way = WAYS then
      free_way := v;
    end;
  end;
  if free_way < WAYS & arena_used + units_of(k) <= ARENA_UNITS then
    if unlanded_now then
      error "two insertions in flight in one pair";
    end;
    if has_group(b, k) then
      error "a key has two groups";
    end;
    if entries[e].copy != directory[b] then
      error "an insertion writes a stale copy of its bucket";
    end;
    way_used[b][free_way] := true;
    arena_used := arena_used + units_of(k);
    count[b][free_way] := 1;
    sum_write[1] := true;
    insertion[b].valid := true;
    insertion[b].written := false;
    insertion[b].way := free_way;
    insertion[b].key := k;
    insertion[b].word := entries[e].copy;
    insertion[b].word[free_way].valid := true;
    insertion[b].word[free_way].key := k;
    insertion[b].word[free_way].tag := parity;
    insert_start.valid := true;
    insert_start.bucket := b;
    last_group.valid := true;
    last_group.bucket := b;
    last_group.way := free_way;
    last_group.key := k;
    last_group.tag := parity;
  else
    if has_group(b, k) then
      error "a row of a key that has a group was spilled";
    end;
    cover "the arena is full" free_way < WAYS;
    spilled[k] := spilled[k] + 1;
  end;
end;

-- START
startstate "reset"
begin
  phase := OPEN;
  parity := 0;
  rows := 0;
  for k: key_t do
    accepted[k] := 0;
  end;
  for e: entry_t do
    clear_entry(e);
  end;
  for b: bucket_t do
    busy[b] := false;
    running[b] := false;
    insertion[b].valid := false;
    insertion[b].written := false;
    undefine insertion[b].way;
    undefine insertion[b].key;
    for w: way_t do
      directory[b][w].valid := false;
      undefine directory[b][w].key;
      undefine directory[b][w].tag;
    end;
  end;
  dispatch := ENTRIES;
  drain_start := false;
  for i: fifo_t do
    fifo[i] := ENTRIES;
  end;
  fifo_depth := 0;
  for s: stage_t do
    pipe[s] := ENTRIES;
  end;
  last_group.valid := false;
  undefine last_group.bucket;
  undefine last_group.way;
  undefine last_group.key;
  undefine last_group.tag;
  sum_write[0] := false;
  sum_write[1] := false;
  resolve_valid := false;
  undefine resolve_entry;
  resolve_bounce := false;
  insert_start.valid := false;
  undefine insert_start.bucket;
  insert_done.valid := false;
  undefine insert_done.bucket;
  drain_done := false;
  clear_stream();
end;

-- ONE CLOCK EDGE
-- Every step below reads the state before the edge, as registers do. The
-- inputs are the row offered at ingress (key k, none when k = KEYS) and
-- whether the accumulator port holds the front end in this cycle. The hold
-- is allowed in any cycle with an accumulator write, which covers every
-- case where a new group's read meets a write-back, and more.
ruleset k: 0..KEYS; last: boolean; hold: boolean; p: bucket_t do
  rule "clock"
    (k = KEYS -> !last)
    & (p != 0 -> exists e: entry_t do
                   next_of_pair(e) & bucket_of(entries[e].key) = 0
                 end
               & exists e: entry_t do
                   next_of_pair(e) & bucket_of(entries[e].key) = 1
                 end)
    & (k < KEYS -> phase = OPEN & rows < MAX_ROWS & free_entry() < ENTRIES
                   & !any_ready() & (last | rows < MAX_ROWS - 1))
    & (hold -> sum_write[0] & pipe[STAGES-1] != ENTRIES)
  ==>
  var
    old_resolve_valid: boolean;
    old_resolve_entry: entry_t;
    old_resolve_bounce: boolean;
    old_insert_start: flag_t;
    old_insert_done: flag_t;
    old_drain_start: boolean;
    old_drain_done: boolean;
    old_dispatch: slot_t;
    old_write: boolean;
    old_sum_write: boolean;
    old_unlanded: array [bucket_t] of boolean;
    old_last_group: last_group_t;
    next_dispatch: slot_t;
    e: slot_t;
    b: bucket_t;
    back_to_back: boolean;
    first: boolean;
  begin
    old_resolve_valid := resolve_valid;
    if resolve_valid then
      old_resolve_entry := resolve_entry;
    else
      undefine old_resolve_entry;
    end;
    old_resolve_bounce := resolve_bounce;
    old_insert_start := insert_start;
    old_insert_done := insert_done;
    old_drain_start := drain_start;
    old_drain_done := drain_done;
    old_dispatch := dispatch;
    old_write := directory_write();
    old_sum_write := sum_write[0] | sum_write[1];
    for c: bucket_t do
      old_unlanded[c] := unlanded(c);
    end;
    old_last_group := last_group;

    -- TOP: REPLAY OR NEW ROW
    -- Only the first row of a run carries the replay flag. A later row of
    -- the run that carried it would end a block that a bounce inside the
    -- run had started, and the rows behind it would then pass the bounced
    -- one. A run ends at a row that was bounced, which heads the next run
    -- once nothing of its pair is in flight.
    next_dispatch := ENTRIES;
    e := replay_choice(p);
    if e != ENTRIES then
      b := bucket_of(entries[e].key);
      first := !in_flight(b) | MUTANT = 6;
      cover "a parked row is replayed" true;
      back_to_back := !first & dispatch != ENTRIES;
      if back_to_back then
        back_to_back := bucket_of(entries[dispatch].key) = b;
      end;
      cover "a run replays a row in the clock after the one before it"
        back_to_back;
      cover "a bounced row waits to head the next run"
        running[b] & entries[e].bounced;
      entries[e].state := FLIGHT;
      entries[e].replay := first | MUTANT = 12;
      entries[e].stale := false;
      entries[e].hit := false;
      undefine entries[e].hit_way;
      entries[e].last_hit := false;
      entries[e].wake := false;
      undefine entries[e].copy;
      next_dispatch := e;
      running[b] := parked(b);
    end;
    if k < KEYS then
      e := free_entry();
      b := bucket_of(k);
      entries[e].key := k;
      entries[e].row := rows;
      entries[e].replay := false;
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
        next_dispatch := e;
      end;
    end;

    -- TOP: STREAM BARRIER
    drain_start := false;
    if phase = CLOSED & !old_drain_start & (MUTANT = 7 | none_busy())
       & (MUTANT = 8 | all_free()) & (MUTANT != 8 | none_in_flight()) then
      drain_start := true;
      phase := DRAINING;
    end;
    if old_drain_done then
      if phase != DRAINING then
        error "drain_done outside a drain";
      end;
      phase := OPEN;
      parity := 1 - parity;
      rows := 0;
      for c: key_t do
        accepted[c] := 0;
      end;
    end;

    -- TOP: SLICE REPORTS
    if old_resolve_valid then
      if entries[old_resolve_entry].state != FLIGHT then
        error "resolve for an entry not in flight";
      end;
      if old_resolve_bounce then
        cover "a bounce arrives after its insert_done"
          !busy[bucket_of(entries[old_resolve_entry].key)]
          & !(old_insert_start.valid
              & old_insert_start.bucket = bucket_of(entries[old_resolve_entry].key));
        entries[old_resolve_entry].state := PARKED;
        entries[old_resolve_entry].wake := false;
        entries[old_resolve_entry].bounced := true;
      else
        clear_entry(old_resolve_entry);
      end;
    end;
    if old_insert_done.valid then
      if !busy[old_insert_done.bucket] then
        error "insert_done for a pair that is not busy";
      end;
      busy[old_insert_done.bucket] := false;
      for f: entry_t do
        if entries[f].state = PARKED & bucket_of(entries[f].key) = old_insert_done.bucket then
          entries[f].wake := true;
        end;
      end;
    end;
    if old_insert_start.valid then
      if busy[old_insert_start.bucket] then
        error "insert_start for a busy pair";
      end;
      busy[old_insert_start.bucket] := true;
      running[old_insert_start.bucket] := false;
    end;
    dispatch := next_dispatch;

    -- SLICE: OUTPUT REGISTERS
    resolve_valid := false;
    undefine resolve_entry;
    resolve_bounce := false;
    insert_start.valid := false;
    undefine insert_start.bucket;
    insert_done.valid := false;
    undefine insert_done.bucket;
    drain_done := false;

    -- SLICE: INSERTIONS LAND
    for c: bucket_t do
      if insertion[c].valid then
        if !insertion[c].written then
          directory[c] := insertion[c].word;
          undefine insertion[c].word;
          insertion[c].written := true;
        else
          insertion[c].valid := false;
          insertion[c].written := false;
          undefine insertion[c].way;
          undefine insertion[c].key;
          insert_done.valid := true;
          insert_done.bucket := c;
        end;
      end;
    end;
    sum_write[0] := sum_write[1];
    sum_write[1] := false;

    -- SLICE: UNLANDED SINCE THE DIRECTORY READ
    for s: stage_t do
      if pipe[s] != ENTRIES then
        if old_unlanded[bucket_of(entries[pipe[s]].key)] then
          entries[pipe[s]].stale := true;
        end;
      end;
    end;

    -- SLICE: PIPELINE
    cover "the accumulator port holds the front end" hold;
    if !hold then
      if pipe[STAGES-1] != ENTRIES then
        e := pipe[STAGES-1];
        decide(e, old_unlanded[bucket_of(entries[e].key)]);
        entries[e].stale := false;
        entries[e].hit := false;
        undefine entries[e].hit_way;
        entries[e].last_hit := false;
        undefine entries[e].copy;
      end;
      for s: 1..STAGES-1 do
        pipe[STAGES-s] := pipe[STAGES-1-s];
      end;
      pipe[0] := ENTRIES;

      -- last group compare, one stage after the directory read
      if pipe[1] != ENTRIES & old_last_group.valid then
        e := pipe[1];
        if old_last_group.key = entries[e].key then
          if old_last_group.tag != parity then
            error "hit on the last group of an earlier stream";
          end;
          if !entries[e].hit then
            entries[e].last_hit := true;
            entries[e].hit_way := old_last_group.way;
          end;
        end;
      end;

      -- directory read, unless the write takes the port
      cover "a directory read waits for a write" fifo_depth > 0 & old_write;
      if fifo_depth > 0 & !old_write then
        e := fifo[0];
        pipe[0] := e;
        for i: fifo_t do
          if i < ENTRIES-1 then
            fifo[i] := fifo[i+1];
          end;
        end;
        fifo[ENTRIES-1] := ENTRIES;
        fifo_depth := fifo_depth - 1;
        b := bucket_of(entries[e].key);
        entries[e].stale := old_unlanded[b];
        entries[e].copy := directory[b];
        for w: way_t do
          if directory[b][w].valid & directory[b][w].key = entries[e].key then
            entries[e].hit := true;
            entries[e].hit_way := w;
          end;
        end;
      end;
    end;

    -- SLICE: INPUT QUEUE
    if old_dispatch != ENTRIES then
      assert fifo_depth < ENTRIES "input queue overflow";
      fifo[fifo_depth] := old_dispatch;
      fifo_depth := fifo_depth + 1;
    end;

    -- SLICE: DRAIN
    if old_drain_start then
      if !slice_empty() | exists c: bucket_t do old_unlanded[c] end then
        error "drain_start with work in the slice";
      end;
      if old_sum_write then
        error "drain_start before the last accumulator write";
      end;
      check_counts();
      clear_stream();
      drain_done := true;
    end;
  end;
end;

-- PROPERTIES
invariant "one insertion in flight per pair"
  forall b: bucket_t do
    insertion[b].valid -> busy[b] | (insert_start.valid & insert_start.bucket = b)
  end;

liveness "every stream drains"
  phase = OPEN & rows = 0;
