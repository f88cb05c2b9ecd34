// Testbench of one group slice, driven as the top drives it and checked at its partition ports.
module gbe_slice_tb;

  // LIMITS
  localparam int MAX_KEYS = 2048;
  localparam int MAX_ERRORS = 20;
  localparam int ENTRIES = 64;
  localparam int BUCKETS = 64;
  localparam int WAYS = 8;
  localparam int UNITS = 512;
  localparam int CLEAR_CYCLES = 64;
  localparam int MIN_SAME_GROUP_RATE = 990;    // rows a kilocycle, one group back to back
  localparam int WORKLOAD_SLACK = 20;          // cycles the workload may lag its offers

  localparam logic [1:0] KIND_GROUP = 2'd0;
  localparam logic [1:0] KIND_BUCKET = 2'd1;
  localparam logic [1:0] KIND_ARENA = 2'd2;

  // CLOCK AND RESET
  real period_ns = 0.937;
  logic clk = 1'b0;
  logic rst_sync = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.937;
  end

  always #(period_ns / 2.0) clk = ~clk;

  // DUT
  logic         dispatch_valid = 1'b0;
  logic         dispatch_ready;
  logic [5:0]   dispatch_entry = '0;
  logic         dispatch_replay = 1'b0;
  logic [383:0] dispatch_key = '0;
  logic [5:0]   dispatch_len = '0;
  logic [63:0]  dispatch_value = '0;
  logic [5:0]   dispatch_bucket = '0;
  logic [15:0]  dispatch_fp = '0;
  logic         resolve_valid;
  logic [5:0]   resolve_entry;
  logic         resolve_bounce;
  logic         insert_start;
  logic [5:0]   insert_start_bucket;
  logic         insert_done;
  logic [5:0]   insert_done_bucket;
  logic         result_valid;
  logic         result_ready = 1'b0;
  logic [383:0] result_key;
  logic [5:0]   result_len;
  logic [1:0]   result_kind;
  logic [127:0] result_payload;
  logic         drain_start = 1'b0;
  logic         drain_done;
  logic [3:0]   scan_out;

  gbe_slice dut (
    .clk                 (clk),
    .rst_sync            (rst_sync),
    .scan_en             (1'b0),
    .scan_in             (4'd0),
    .scan_out            (scan_out),
    .dispatch_valid      (dispatch_valid),
    .dispatch_ready      (dispatch_ready),
    .dispatch_entry      (dispatch_entry),
    .dispatch_replay     (dispatch_replay),
    .dispatch_key        (dispatch_key),
    .dispatch_len        (dispatch_len),
    .dispatch_value      (dispatch_value),
    .dispatch_bucket     (dispatch_bucket),
    .dispatch_fp         (dispatch_fp),
    .resolve_valid       (resolve_valid),
    .resolve_entry       (resolve_entry),
    .resolve_bounce      (resolve_bounce),
    .insert_start        (insert_start),
    .insert_start_bucket (insert_start_bucket),
    .insert_done         (insert_done),
    .insert_done_bucket  (insert_done_bucket),
    .result_valid        (result_valid),
    .result_ready        (result_ready),
    .result_key          (result_key),
    .result_len          (result_len),
    .result_kind         (result_kind),
    .result_payload      (result_payload),
    .drain_start         (drain_start),
    .drain_done          (drain_done)
  );

  gbe_slice_port_monitor u_monitor (.*);

  // ERRORS
  string  test = "";
  int     errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 60000;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (errors >= MAX_ERRORS) begin
      $display("too many errors");
      finish_run();
    end
    if (cycle > watchdog_cycles) begin
      fail("watchdog: run too long");
      finish_run();
    end
  end

  // KEYS
  // Every key has a bucket and fingerprint, as the hash partition would
  // give it. Keys of equal bytes share both whatever their lengths, since
  // the hash reads the masked key alone, so every key of zero bytes lies
  // in bucket 0 with fingerprint 0.
  logic [383:0] key_bytes [MAX_KEYS];
  int           key_len [MAX_KEYS];
  int           key_bucket [MAX_KEYS];
  logic [15:0]  key_fp [MAX_KEYS];
  int           keys = 0;

  function automatic logic [383:0] masked(logic [383:0] bytes, int length);
    for (int j = length; j < 48; j++)
      bytes[8*j +: 8] = 8'd0;
    return bytes;
  endfunction

  function automatic logic [383:0] random_bytes();
    logic [383:0] bytes;
    for (int w = 0; w < 12; w++)
      bytes[32*w +: 32] = $urandom();
    return bytes;
  endfunction

  int           zero_keys [49];

  initial
    foreach (zero_keys[length])
      zero_keys[length] = -1;

  // A key drawn again keeps its first bucket and fingerprint, since the
  // model takes every key index for a group of its own.
  function automatic int add_key(logic [383:0] bytes, int length, int bucket, logic [15:0] fp);
    int k;
    for (int i = 0; i < keys; i++)
      if (key_len[i] == length && key_bytes[i] == bytes)
        return i;
    if (keys >= MAX_KEYS) begin
      fail("key table full");
      return 0;
    end
    k = keys++;
    key_bytes[k] = bytes;
    key_len[k] = length;
    key_bucket[k] = bucket;
    key_fp[k] = fp;
    return k;
  endfunction

  // One key of zero bytes for each length, in bucket 0 with fingerprint 0
  function automatic int zero_key(int length);
    if (zero_keys[length] < 0)
      zero_keys[length] = add_key('0, length, 0, 16'h0000);
    return zero_keys[length];
  endfunction

  function automatic int new_key(int length, int bucket, logic [15:0] fp);
    logic [383:0] bytes;
    if (length == 0)
      return zero_key(0);
    bytes = masked(random_bytes(), length);
    if (bytes == '0)
      bytes[0] = 1'b1;
    return add_key(bytes, length, bucket, fp);
  endfunction

  function automatic int random_key(int length);
    return new_key(length, $urandom_range(BUCKETS - 1), 16'($urandom()));
  endfunction

  // Same length, bucket and fingerprint, bytes that differ inside the length
  function automatic int alias_of(int other);
    logic [383:0] bytes;
    int k;
    for (int attempt = 0; attempt < 16; attempt++) begin
      bytes = key_bytes[other] ^ masked(random_bytes(), key_len[other]);
      if (bytes != key_bytes[other] && bytes != '0) begin
        k = add_key(bytes, key_len[other], key_bucket[other], key_fp[other]);
        if (key_bucket[k] == key_bucket[other] && key_fp[k] == key_fp[other] && k != other)
          return k;
      end
    end
    fail($sformatf("no alias found for key %0d", other));
    return other;
  endfunction

  // Same bytes, so the same bucket and fingerprint, at another length. A
  // 48-byte key first loses its last byte, which the shorter key then
  // leaves out.
  function automatic int other_length_of(int other);
    if (key_len[other] == 48) begin
      key_bytes[other][383:376] = 8'd0;
      if (key_bytes[other] == '0)
        key_bytes[other][0] = 1'b1;
      return add_key(key_bytes[other], 47, key_bucket[other], key_fp[other]);
    end
    return add_key(key_bytes[other], key_len[other] + 1, key_bucket[other], key_fp[other]);
  endfunction

  function automatic int units_of(int length);
    if (length > 32)
      return 3;
    if (length > 16)
      return 2;
    return 1;
  endfunction

  // REFERENCE MODEL
  // A row is decided when the slice reports it done. Reports come in
  // dispatch order, and the rows of a bucket are decided in that order,
  // so the model follows the slice's own order of decisions.
  typedef struct {
    logic [1:0]   kind;
    logic [5:0]   length;
    logic [383:0] key;
    logic [127:0] payload;
  } result_t;

  typedef enum int {HIT, INSERT, SPILL_BUCKET, SPILL_ARENA} outcome_t;

  bit          grouped [MAX_KEYS];
  logic [63:0] sum [MAX_KEYS];
  logic [39:0] count [MAX_KEYS];
  int          group_keys [$];
  int          ways_used [BUCKETS];
  int          units_used = 0;
  result_t     expected [$];
  int          results_taken = 0;
  int          outcomes [4];

  function automatic void clear_groups();
    for (int k = 0; k < MAX_KEYS; k++) begin
      grouped[k] = 1'b0;
      sum[k] = '0;
      count[k] = '0;
    end
    for (int b = 0; b < BUCKETS; b++)
      ways_used[b] = 0;
    group_keys.delete();
    units_used = 0;
  endfunction

  function automatic void add_value(int k, logic [63:0] value);
    sum[k] += value;
    count[k] += 40'd1;
  endfunction

  function automatic void start_group(int k, logic [63:0] value);
    grouped[k] = 1'b1;
    sum[k] = value;
    count[k] = 40'd1;
  endfunction

  function automatic logic [127:0] group_payload(int k);
    return {24'd0, count[k], sum[k]};
  endfunction

  function automatic outcome_t decide_row(int k, logic [63:0] value);
    int b;
    result_t spill;
    b = key_bucket[k];
    if (grouped[k]) begin
      add_value(k, value);
      return HIT;
    end
    spill.length = 6'(key_len[k]);
    spill.key = key_bytes[k];
    spill.payload = {64'd0, value};
    if (ways_used[b] == WAYS) begin
      spill.kind = KIND_BUCKET;
      expected.push_back(spill);
      return SPILL_BUCKET;
    end
    if (units_used + units_of(key_len[k]) > UNITS) begin
      spill.kind = KIND_ARENA;
      expected.push_back(spill);
      return SPILL_ARENA;
    end
    start_group(k, value);
    group_keys.push_back(k);
    ways_used[b]++;
    units_used += units_of(key_len[k]);
    return INSERT;
  endfunction

  // THE TOP'S TABLES
  // Each row holds a replay entry from its arrival until it is reported
  // done. A row whose bucket is busy or has parked rows is parked, and
  // parked rows are replayed in arrival order once nothing of the bucket
  // is in flight, the first of a run with dispatch_replay.
  typedef struct {
    int          key;
    logic [63:0] value;
    int          gap;
  } offer_t;

  offer_t      offers [$];
  bit          entry_used [ENTRIES];
  bit          entry_flight [ENTRIES];
  bit          entry_bounced [ENTRIES];
  bit          entry_replay [ENTRIES];
  bit          entry_saw_insert [ENTRIES];
  int          entry_key [ENTRIES];
  logic [63:0] entry_value [ENTRIES];
  longint      entry_order [ENTRIES];
  int          parked [BUCKETS][$];
  int          flight [BUCKETS];
  bit          busy [BUCKETS];
  bit          blocked [BUCKETS];
  int          entries_used = 0;
  int          rows_in_flight = 0;
  int          busy_count = 0;
  longint      arrivals = 0;
  int          run_bucket = -1;
  int          next_free = 0;
  int          dispatched = 0;
  int          replays = 0;
  int          replay_runs = 0;
  int          bounces = 0;

  typedef enum int {CLOSED, OPEN, DRAINING} phase_t;
  phase_t      phase = CLOSED;

  function automatic void clear_tables();
    for (int e = 0; e < ENTRIES; e++) begin
      entry_used[e] = 1'b0;
      entry_flight[e] = 1'b0;
      entry_bounced[e] = 1'b0;
      entry_replay[e] = 1'b0;
      entry_saw_insert[e] = 1'b0;
    end
    for (int b = 0; b < BUCKETS; b++) begin
      parked[b].delete();
      flight[b] = 0;
      busy[b] = 1'b0;
      blocked[b] = 1'b0;
    end
    entries_used = 0;
    rows_in_flight = 0;
    busy_count = 0;
    run_bucket = -1;
  endfunction

  initial begin
    clear_groups();
    clear_tables();
    for (int i = 0; i < 4; i++)
      outcomes[i] = 0;
  end

  function automatic bit idle();
    int waiting;
    waiting = 0;
    for (int b = 0; b < BUCKETS; b++)
      waiting += parked[b].size();
    return offers.size() == 0 && entries_used == 0 && rows_in_flight == 0 && busy_count == 0 && waiting == 0;
  endfunction

  function automatic int take_entry();
    int e;
    for (int i = 0; i < ENTRIES; i++) begin
      e = (next_free + i) % ENTRIES;
      if (!entry_used[e]) begin
        next_free = (e + 1) % ENTRIES;
        entry_used[e] = 1'b1;
        entries_used++;
        return e;
      end
    end
    return -1;
  endfunction

  function automatic void park(int e);
    int b;
    int place;
    b = key_bucket[entry_key[e]];
    place = parked[b].size();
    while (place > 0 && entry_order[parked[b][place - 1]] > entry_order[e])
      place--;
    parked[b].insert(place, e);
  endfunction

  // DRIVER
  // Stimulus changes at the falling edge. A row is offered in the cycle
  // after one with dispatch_ready high, as the top's dispatch register
  // does. The slice loses rows when they come two cycles after the flag
  // (runs record Testbench runs, Slice bench), so the runs never do so;
  // +second_cycle offers every row in the second cycle after the flag,
  // which the interface allows, and stands as a listed miss.
  bit     ready_last = 1'b0;
  bit     ready_second = 1'b0;
  bit     second_cycle = 1'b0;
  initial second_cycle = $test$plusargs("second_cycle");
  int     settled = 0;
  longint first_ready = -1;
  longint first_row = -1;
  longint reset_fell = -1;

  always @(posedge clk) begin
    ready_last <= dispatch_ready && !rst_sync && settled >= 3;
    ready_second <= ready_last && !rst_sync;
    if (rst_sync)
      settled <= 0;
    else if (settled < 3)
      settled <= settled + 1;
  end

  task automatic put_row(int e, bit replay);
    int b;
    int k;
    k = entry_key[e];
    b = key_bucket[k];
    dispatch_valid = 1'b1;
    dispatch_entry = 6'(e);
    dispatch_replay = replay;
    dispatch_key = key_bytes[k];
    dispatch_len = 6'(key_len[k]);
    dispatch_value = entry_value[e];
    dispatch_bucket = 6'(b);
    dispatch_fp = key_fp[k];
    entry_flight[e] = 1'b1;
    entry_replay[e] = replay;
    entry_saw_insert[e] = busy[b];
    flight[b]++;
    rows_in_flight++;
    dispatched++;
    if (first_ready >= 0 && first_row < 0)
      first_row = cycle;
  endtask

  function automatic bit run_continues(int b);
    return parked[b].size() > 0 && !busy[b] && !entry_bounced[parked[b][0]];
  endfunction

  always @(negedge clk) begin
    bit ready_ok;
    bit first;
    int start;
    int b;
    int e;
    dispatch_valid = 1'b0;
    dispatch_replay = 1'b0;
    if (!rst_sync && phase == OPEN) begin
      ready_ok = second_cycle ? ready_second : ready_last;

      // REPLAYS
      first = 1'b0;
      if (run_bucket >= 0 && !run_continues(run_bucket))
        run_bucket = -1;
      if (run_bucket < 0) begin
        start = $urandom_range(BUCKETS - 1);
        for (int i = 0; i < BUCKETS && run_bucket < 0; i++) begin
          b = (start + i) % BUCKETS;
          if (parked[b].size() > 0 && !busy[b] && flight[b] == 0) begin
            run_bucket = b;
            first = 1'b1;
          end
        end
      end

      if (run_bucket >= 0) begin
        if (ready_ok) begin
          e = parked[run_bucket].pop_front();
          put_row(e, first);
          replays++;
          if (first)
            replay_runs++;
        end else if (first) begin
          run_bucket = -1;
        end
      end else if (offers.size() > 0) begin
        // NEW ROWS
        if (offers[0].gap > 0) begin
          offers[0].gap = offers[0].gap - 1;
        end else if (entries_used < ENTRIES) begin
          b = key_bucket[offers[0].key];
          if (busy[b] || parked[b].size() > 0 || ready_ok) begin
            e = take_entry();
            entry_key[e] = offers[0].key;
            entry_value[e] = offers[0].value;
            entry_order[e] = arrivals++;
            entry_bounced[e] = 1'b0;
            void'(offers.pop_front());
            if (busy[b] || parked[b].size() > 0)
              park(e);
            else
              put_row(e, 1'b0);
          end
        end
      end
    end
  end

  // RESULT PORT
  int  ready_pct = 100;
  int  stall_pct = 0;
  bit  result_hold = 1'b0;
  int  stall_left = 0;

  always @(negedge clk) begin
    if (result_hold) begin
      result_ready = 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      result_ready = 1'b0;
    end else if (stall_pct > 0 && $urandom_range(999) < stall_pct) begin
      stall_left = $urandom_range(150, 20);
      result_ready = 1'b0;
    end else begin
      result_ready = $urandom_range(99) < ready_pct;
    end
  end

  // REPORTS
  task automatic take_reports();
    int e;
    int k;
    int b;
    outcome_t outcome;
    if (resolve_valid) begin
      e = resolve_entry;
      if (!entry_flight[e]) begin
        fail($sformatf("report of entry %0d, which is not in flight", e));
      end else begin
        k = entry_key[e];
        b = key_bucket[k];
        entry_flight[e] = 1'b0;
        flight[b]--;
        rows_in_flight--;
        if (resolve_bounce) begin
          if (!blocked[b] && !entry_saw_insert[e])
            fail($sformatf("entry %0d of bucket %0d bounced, no insertion of its bucket was unlanded", e, b));
          blocked[b] = 1'b1;
          entry_bounced[e] = 1'b1;
          bounces++;
          park(e);
        end else begin
          if (blocked[b] && !entry_replay[e])
            fail($sformatf("entry %0d of bucket %0d done behind a bounce of its bucket", e, b));
          blocked[b] = 1'b0;
          outcome = decide_row(k, entry_value[e]);
          outcomes[int'(outcome)]++;
          if (insert_start != (outcome == INSERT))
            fail($sformatf("entry %0d (key %0d, bucket %0d): insert_start %0b, the row %s", e, k, b, insert_start,
                           outcome == INSERT ? "starts a group" : "does not start a group"));
          if (outcome == INSERT) begin
            busy[b] = 1'b1;
            busy_count++;
          end
          entry_used[e] = 1'b0;
          entries_used--;
        end
        if (insert_start)
          for (int i = 0; i < ENTRIES; i++)
            if (entry_flight[i] && key_bucket[entry_key[i]] == b)
              entry_saw_insert[i] = 1'b1;
      end
    end
    if (insert_done && busy[insert_done_bucket]) begin
      busy[insert_done_bucket] = 1'b0;
      busy_count--;
    end
  endtask

  // RESULTS
  // Beats may leave in any order, so each one must match an expected beat.
  function automatic string describe(logic [1:0] kind, logic [5:0] length, logic [127:0] payload);
    return $sformatf("kind %0d length %0d payload %032h", kind, length, payload);
  endfunction

  task automatic take_result();
    int found;
    if (result_valid && result_ready) begin
      results_taken++;
      found = -1;
      foreach (expected[i])
        if (found < 0 && expected[i].kind == result_kind && expected[i].length == result_len
            && expected[i].key == result_key && expected[i].payload == result_payload)
          found = i;
      if (found >= 0) begin
        expected.delete(found);
      end else begin
        found = -1;
        foreach (expected[i])
          if (found < 0 && expected[i].kind == result_kind && expected[i].length == result_len
              && expected[i].key == result_key)
            found = i;
        if (found >= 0)
          fail($sformatf("result %s, expected %s", describe(result_kind, result_len, result_payload),
                         describe(expected[found].kind, expected[found].length, expected[found].payload)));
        else
          fail($sformatf("result %s of a key with no such result expected",
                         describe(result_kind, result_len, result_payload)));
      end
    end
  endtask

  // STREAM CONTROL
  task automatic offer(int k, int gap = 0);
    offer_t row;
    row.key = k;
    row.value = {$urandom(), $urandom()};
    row.gap = gap;
    offers.push_back(row);
  endtask

  task automatic offer_value(int k, logic [63:0] value, int gap = 0);
    offer_t row;
    row.key = k;
    row.value = value;
    row.gap = gap;
    offers.push_back(row);
  endtask

  task automatic wait_idle();
    while (!idle())
      @(negedge clk);
  endtask

  task automatic wait_open();
    while (phase != OPEN)
      @(negedge clk);
    while (!ready_last)
      @(negedge clk);
  endtask

  // drain_start goes out when every row is reported and every insertion
  // has landed, both at an earlier edge, after a random wait of 0 to 3.
  task automatic drain(int wait_cycles = -1);
    wait_idle();
    repeat (wait_cycles < 0 ? $urandom_range(3) : wait_cycles) @(negedge clk);
    foreach (group_keys[i]) begin
      result_t group;
      group.kind = KIND_GROUP;
      group.length = 6'(key_len[group_keys[i]]);
      group.key = key_bytes[group_keys[i]];
      group.payload = group_payload(group_keys[i]);
      expected.push_back(group);
    end
    phase = DRAINING;
    drain_start = 1'b1;
    @(negedge clk);
    drain_start = 1'b0;
    while (phase == DRAINING)
      @(negedge clk);
  endtask

  task automatic take_drain_done();
    if (drain_done) begin
      if (phase == DRAINING && expected.size() != 0)
        fail($sformatf("%0d results missing at drain_done, the first %s", expected.size(),
                       describe(expected[0].kind, expected[0].length, expected[0].payload)));
      if (phase == CLOSED && reset_fell >= 0 && cycle - reset_fell < CLEAR_CYCLES)
        fail($sformatf("drain_done %0d cycles after the reset", cycle - reset_fell));
      expected.delete();
      clear_groups();
      phase = OPEN;
    end
  endtask

  // TRACE
  bit trace = 1'b0;

  initial trace = $test$plusargs("trace");

  always @(posedge clk)
    if (trace && !rst_sync) begin
      if (dispatch_valid)
        $display("cycle %0d: dispatch entry %0d key %0d bucket %0d replay %0b", cycle, dispatch_entry,
                 entry_key[dispatch_entry], dispatch_bucket, dispatch_replay);
      if (resolve_valid)
        $display("cycle %0d: report entry %0d key %0d bounce %0b insert_start %0b", cycle, resolve_entry,
                 entry_key[resolve_entry], resolve_bounce, insert_start);
      if (insert_done)
        $display("cycle %0d: insert_done bucket %0d", cycle, insert_done_bucket);
    end

  // Reports first, so that a spill taken in the cycle of its report is
  // expected by then
  always @(posedge clk) begin
    if (!rst_sync) begin
      take_reports();
      take_result();
      take_drain_done();
    end
  end

  always @(posedge clk) begin
    if (!rst_sync && reset_fell >= 0 && dispatch_ready && first_ready < 0)
      first_ready = cycle;
  end

  task automatic reset_slice(int cycles);
    @(negedge clk);
    rst_sync = 1'b1;
    phase = CLOSED;
    repeat (cycles) @(negedge clk);
    offers.delete();
    clear_tables();
    clear_groups();
    expected.delete();
    rst_sync = 1'b0;
    reset_fell = cycle;
    first_ready = -1;
    first_row = -1;
  endtask

  // After a reset the first row must cross in the first cycle that the
  // slice takes one, once its directory is cleared.
  task automatic check_first_row();
    wait_open();
    @(negedge clk);
    @(negedge clk);
    if (first_ready < 0 || first_row != first_ready + 1)
      fail($sformatf("first row after the reset in cycle %0d, dispatch_ready rose in cycle %0d", first_row, first_ready));
    else if (first_ready - reset_fell < CLEAR_CYCLES)
      fail($sformatf("dispatch_ready rose %0d cycles after the reset", first_ready - reset_fell));
  endtask

  // RUNS
  // Keys of every length class over a few buckets, with aliases, keys
  // of one set of bytes at two lengths and the empty key, in random order
  // at random gaps, with the result port 70% ready.
  task automatic mixed_keys();
    int pool [$];
    int lengths [9] = '{3, 8, 15, 16, 17, 21, 32, 40, 48};
    for (int i = 0; i < 27; i++)
      pool.push_back(new_key(lengths[i % 9], $urandom_range(11), 16'($urandom())));
    for (int i = 0; i < 6; i++)
      pool.push_back(alias_of(pool[i + 2]));
    pool.push_back(other_length_of(pool[0]));
    pool.push_back(other_length_of(pool[4]));
    pool.push_back(zero_key(0));
    pool.push_back(zero_key(5));
    ready_pct = 70;
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 500; i++)
        offer(pool[$urandom_range(pool.size() - 1)], $urandom_range(3) == 0 ? $urandom_range(4) : 0);
      drain();
    end
    ready_pct = 100;
  endtask

  // A bucket takes its last way (way 7) and then spills, in every bucket
  // of a group of eight, with the new ways hit and the full buckets' keys
  // spilling again. New keys of one bucket back to back bounce each other.
  task automatic full_bucket();
    int ways [8][$];
    for (int b = 0; b < 8; b++)
      for (int w = 0; w < WAYS + 2; w++)
        ways[b].push_back(new_key((8 * w + 4 * b) % 48 + 1, 8 * b + 3, 16'($urandom())));
    for (int w = 0; w < WAYS - 1; w++)
      for (int b = 0; b < 8; b++)
        offer(ways[b][w], $urandom_range(2));
    wait_idle();
    for (int b = 0; b < 8; b++) begin
      offer(ways[b][WAYS]);
      offer(ways[b][WAYS - 1]);
      offer(ways[b][WAYS + 1]);
      offer(ways[b][WAYS - 1]);
      offer(ways[b][WAYS]);
      offer(ways[b][WAYS + 1], 3);
    end
    wait_idle();
    for (int i = 0; i < 200; i++)
      offer(ways[$urandom_range(7)][$urandom_range(WAYS + 1)], $urandom_range(1));
    drain();
  endtask

  // Every way of every bucket, 512 groups of one key unit that also fill
  // the key storage to its last unit, then the drain's walk over all of
  // them. Hits and spills of both causes run at random before it.
  task automatic drain_walk();
    int table_keys [BUCKETS][WAYS];
    int extra [$];
    ready_pct = 80;
    for (int w = 0; w < WAYS; w++)
      for (int b = 0; b < BUCKETS; b++) begin
        table_keys[b][w] = b == 0 && w < 3 ? zero_key(w) : new_key($urandom_range(16, 1), b, 16'($urandom()));
        offer(table_keys[b][w]);
      end
    for (int i = 0; i < 16; i++)
      extra.push_back(random_key($urandom_range(48)));
    for (int i = 0; i < 600; i++) begin
      if ($urandom_range(7) == 0)
        offer(extra[$urandom_range(extra.size() - 1)]);
      else
        offer(table_keys[$urandom_range(BUCKETS - 1)][$urandom_range(WAYS - 1)]);
    end
    drain();
    ready_pct = 100;
  endtask

  // Key storage filled to two free units by 48-byte keys, so a 48-byte and
  // a 17-byte key spill for the arena while a 16-byte key takes one unit
  // and an empty key the last one. The result port stalls at random.
  task automatic full_arena();
    int big [$];
    int one_unit;
    int empty;
    int last_big;
    int middle;
    stall_pct = 10;
    ready_pct = 60;
    for (int i = 0; i < 170; i++) begin
      big.push_back(new_key(48 - i % 16, i % BUCKETS, 16'($urandom())));
      offer(big[i], $urandom_range(1));
    end
    wait_idle();
    last_big = new_key(48, 40, 16'($urandom()));
    one_unit = new_key(16, 41, 16'($urandom()));
    middle = new_key(17, 42, 16'($urandom()));
    empty = zero_key(0);
    offer(last_big);
    offer(one_unit);
    offer(middle);
    offer(one_unit);
    offer(big[3]);
    offer(empty);
    offer(empty);
    offer(zero_key(1));
    offer(last_big);
    for (int i = 0; i < 60; i++)
      offer(big[$urandom_range(big.size() - 1)]);
    offer(middle);
    drain();
    stall_pct = 0;
    ready_pct = 100;
  endtask

  // The result port held low while five spills fill the result buffer,
  // and rows of a bucket of four groups that must still be reported, then
  // more spills waiting behind the held port. Then random stalls.
  task automatic held_results();
    int full [$];
    int four [$];
    int other;
    for (int i = 0; i < WAYS; i++) begin
      full.push_back(new_key(16, 5, 16'($urandom())));
      offer(full[i], 2);
    end
    for (int i = 0; i < 4; i++) begin
      four.push_back(new_key(24, 13, 16'($urandom())));
      offer(four[i], 2);
    end
    wait_idle();
    repeat (10) @(negedge clk);
    result_hold = 1'b1;
    for (int i = 0; i < 5; i++)
      offer(new_key(16, 5, 16'($urandom())));
    repeat (30) @(negedge clk);
    for (int i = 0; i < 12; i++)
      offer(four[i % 4]);
    other = new_key(48, 20, 16'($urandom()));
    offer(other);
    repeat (4) offer(other);
    repeat (100) @(negedge clk);
    for (int i = 0; i < 4; i++)
      offer(new_key(16, 5, 16'($urandom())));
    offer(four[0]);
    repeat (200) @(negedge clk);
    result_hold = 1'b0;
    wait_idle();
    stall_pct = 20;
    ready_pct = 50;
    for (int i = 0; i < 300; i++) begin
      case ($urandom_range(3))
        0: offer(new_key(16, 5, 16'($urandom())));
        1: offer(four[$urandom_range(3)]);
        2: offer(full[$urandom_range(WAYS - 1)]);
        default: offer(random_key($urandom_range(48)), $urandom_range(2));
      endcase
    end
    drain();
    result_hold = 1'b1;
    repeat (40) @(negedge clk);
    result_hold = 1'b0;
    stall_pct = 0;
    ready_pct = 100;
  endtask

  // Fingerprint aliases: two stored keys of one bucket with the same
  // fingerprint and length, rows of the second (the wrong one compared
  // first) and rows that match neither, then the empty key and keys of
  // zero bytes, which all share bucket 0 and fingerprint 0.
  task automatic aliases();
    int first;
    int second;
    int third;
    int lengths [6] = '{1, 15, 16, 20, 33, 48};
    int zeros [$];
    for (int i = 0; i < 6; i++) begin
      first = new_key(lengths[i], 20 + i, 16'($urandom()));
      second = alias_of(first);
      third = alias_of(first);
      offer(first, 2);
      offer(second, 4);
      repeat (6) offer(second);
      offer(third, 3);
      offer(first, 1);
      offer(other_length_of(first), 2);
      offer(third);
      for (int w = 0; w < 4; w++)
        offer(new_key(lengths[i], 20 + i, 16'($urandom())), 1);
      for (int w = 0; w < 3; w++)
        offer(alias_of(first), 2);
      offer(second, 2);
      offer(third);
    end
    wait_idle();
    for (int length = 0; length < 10; length++)
      zeros.push_back(zero_key(length));
    for (int i = 0; i < 10; i++) begin
      offer(zeros[i], $urandom_range(8));
      offer(zeros[0], $urandom_range(2));
      offer(zeros[i]);
    end
    for (int i = 0; i < 100; i++)
      offer(zeros[$urandom_range(zeros.size() - 1)], $urandom_range(3) == 0 ? $urandom_range(8) : 0);
    drain();
  endtask

  // New keys of one bucket back to back, rows of one key at gaps of 0 to 8
  // behind its insertion and behind another insertion of its bucket, so
  // rows are bounced, parked and replayed in runs.
  task automatic replays_in_order();
    int keys_here [$];
    int bucket;
    int other;
    ready_pct = 90;
    for (int burst = 0; burst < 6; burst++) begin
      bucket = $urandom_range(BUCKETS - 1);
      keys_here.delete();
      for (int i = 0; i < WAYS + 1; i++)
        keys_here.push_back(new_key(8 * (i % 6) + 4, bucket, 16'($urandom())));
      foreach (keys_here[i])
        offer(keys_here[i]);
      for (int i = 0; i < 30; i++)
        offer(keys_here[$urandom_range(WAYS)], $urandom_range(1));
    end
    wait_idle();
    for (int gap = 0; gap <= 8; gap++) begin
      bucket = 30 + gap;
      keys_here.delete();
      keys_here.push_back(new_key(4 + 4 * gap, bucket, 16'($urandom())));
      keys_here.push_back(new_key(48 - 4 * gap, bucket, 16'($urandom())));
      offer(keys_here[0]);
      offer(keys_here[0], gap);
      offer(keys_here[0]);
      offer(keys_here[1], gap);
      offer(keys_here[0]);
      offer(keys_here[1]);
      offer(keys_here[0], gap);
      other = new_key(12, bucket, 16'($urandom()));
      offer(other);
      repeat (3) offer(keys_here[1]);
    end
    for (int i = 0; i < 300; i++)
      offer(new_key($urandom_range(48), $urandom_range(3), 16'($urandom())), $urandom_range(3) == 0 ? 1 : 0);
    drain();
    ready_pct = 100;
  endtask

  // Rows of one group every cycle through the one-cycle accumulator loop,
  // which must take one a cycle, then groups alternating within one
  // accumulator bank and across the two banks of a pair of ways.
  task automatic back_to_back();
    int one;
    int same_bank [2];
    int across [2];
    int window_start;
    longint first_cycle;
    int rows;
    int rate;
    logic [63:0] value;
    one = new_key(48, 7, 16'($urandom()));
    offer(one);
    wait_idle();
    repeat (1500) offer(one);
    while (offers.size() == 1500)
      @(negedge clk);
    window_start = dispatched;
    first_cycle = cycle;
    while (offers.size() > 0)
      @(negedge clk);
    rows = dispatched - window_start;
    rate = int'(longint'(rows) * 1000 / (cycle - first_cycle + 1));
    $display("FIGURE same_group_rows_per_kcycle %0d", rate);
    if (rate < MIN_SAME_GROUP_RATE)
      fail($sformatf("one group back to back took %0d rows in %0d cycles", rows, cycle - first_cycle + 1));

    // Groups g = {bucket, way} lie in bank g[3] xor g[0]. Buckets 2 and 4
    // at way 0 share bank 0, and ways 0 and 1 of bucket 6 differ.
    same_bank[0] = new_key(16, 2, 16'($urandom()));
    same_bank[1] = new_key(16, 4, 16'($urandom()));
    across[0] = new_key(40, 6, 16'($urandom()));
    across[1] = new_key(8, 6, 16'($urandom()));
    foreach (same_bank[i])
      offer(same_bank[i], 2);
    foreach (across[i])
      offer(across[i], 4);
    wait_idle();
    for (int i = 0; i < 400; i++) begin
      value = i % 50 == 0 ? 64'h7FFF_FFFF_FFFF_FFF0 : {$urandom(), $urandom()};
      offer_value(same_bank[i % 2], value);
    end
    for (int i = 0; i < 400; i++)
      offer(across[i % 2]);
    for (int i = 0; i < 400; i++)
      offer(i % 3 == 0 ? one : (i % 3 == 1 ? same_bank[i % 2] : across[i % 2]));
    drain(0);
  endtask

  // A reset while rows are in flight and parked and the result port is
  // held, a reset in the middle of a drain and one during the clear after
  // a reset, each followed by a row in the first cycle the slice opens.
  task automatic reset_in_traffic();
    int pool [$];
    for (int i = 0; i < 12; i++)
      pool.push_back(random_key(8 * (i % 6) + 5));
    for (int i = 0; i < 6; i++)
      pool.push_back(new_key(16, 9, 16'($urandom())));
    ready_pct = 50;
    for (int i = 0; i < 60; i++)
      offer(pool[$urandom_range(pool.size() - 1)]);
    repeat (40) @(negedge clk);
    result_hold = 1'b1;
    repeat (10) @(negedge clk);
    reset_slice(4);
    result_hold = 1'b0;
    for (int i = 0; i < 60; i++)
      offer(pool[$urandom_range(pool.size() - 1)]);
    check_first_row();
    repeat (30) @(negedge clk);
    drain();

    for (int i = 0; i < 60; i++)
      offer(pool[$urandom_range(pool.size() - 1)]);
    wait_idle();
    fork
      drain(0);
    join_none
    repeat (8) @(negedge clk);
    reset_slice(3);
    disable fork;
    drain_start = 1'b0;
    repeat (20) @(negedge clk);
    reset_slice(1);
    for (int i = 0; i < 80; i++)
      offer(pool[$urandom_range(pool.size() - 1)]);
    check_first_row();
    drain();
    ready_pct = 100;
  endtask

  // WORKLOAD
  // One slice's share of the engine's spread run: a row offered in a
  // quarter of the cycles at random, 64 working keys of 8 to 48 bytes
  // inserted first, then rows drawn from them with 1% new keys, and the
  // result port always ready.
  task automatic workload();
    int lengths [8] = '{8, 12, 16, 20, 24, 32, 40, 48};
    int working [$];
    int window_rows;
    int slots;
    int gap;
    int rate;
    longint window_first;
    for (int i = 0; i < 64; i++) begin
      working.push_back(random_key(lengths[$urandom_range(7)]));
      offer(working[i], $urandom_range(6));
    end
    wait_idle();
    window_rows = 2000;
    slots = 0;
    for (int i = 0; i < window_rows; i++) begin
      gap = 0;
      while ($urandom_range(3) != 0)
        gap++;
      slots += gap + 1;
      if ($urandom_range(99) == 0)
        offer(random_key(lengths[$urandom_range(7)]), gap);
      else
        offer(working[$urandom_range(working.size() - 1)], gap);
    end
    window_first = cycle;
    while (offers.size() > 0)
      @(negedge clk);
    rate = int'(longint'(window_rows) * 1000 / (cycle - window_first));
    $display("FIGURE slice_workload_rows_per_kcycle %0d", rate);
    $display("workload: %0d rows offered over %0d cycles, taken in %0d", window_rows, slots, cycle - window_first);
    if (cycle - window_first > slots + WORKLOAD_SLACK)
      fail($sformatf("%0d rows offered over %0d cycles took %0d", window_rows, slots, cycle - window_first));
    for (int i = 0; i < 4; i++)
      offer(working[$urandom_range(working.size() - 1)]);
    drain();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test)) begin
      fail("no +test given");
      finish_run();
    end
    seed = test.len() * 7919 + 29;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s: clk period %0.3f ns", test, period_ns);
    repeat (10) @(negedge clk);
    rst_sync = 1'b0;
    reset_fell = cycle;
    wait_open();
    case (test)
      "mixed_keys": mixed_keys();
      "full_bucket": full_bucket();
      "drain_walk": drain_walk();
      "full_arena": full_arena();
      "held_results": held_results();
      "aliases": aliases();
      "replays": replays_in_order();
      "back_to_back": back_to_back();
      "reset_in_traffic": reset_in_traffic();
      "workload": workload();
      default: fail($sformatf("unknown test %s", test));
    endcase
    repeat (20) @(negedge clk);
    $display("%0d rows dispatched, %0d replays in %0d runs, %0d bounces", dispatched, replays, replay_runs, bounces);
    $display("outcomes: %0d hits, %0d insertions, %0d bucket spills, %0d arena spills",
             outcomes[HIT], outcomes[INSERT], outcomes[SPILL_BUCKET], outcomes[SPILL_ARENA]);
    $display("%0d results checked", results_taken);
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
