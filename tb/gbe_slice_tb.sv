// Directed testbench of one group slice, driven and checked at its partition ports.
module gbe_slice_tb;

  // LIMITS
  localparam int MAX_KEYS = 1024;
  localparam int MAX_ERRORS = 20;
  localparam longint WATCHDOG_CYCLES = 100000;
  localparam int ENTRIES = 64;
  localparam int WAYS = 8;
  localparam int UNITS = 512;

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
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: run too long");
      finish_run();
    end
  end

  // KEYS
  // Every key has its own bucket and fingerprint, as the hash partition
  // would give it. Aliases share both with another key of the same length.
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

  function automatic int new_key(int length, int bucket, logic [15:0] fp);
    int k;
    k = keys++;
    key_bytes[k] = masked(random_bytes(), length);
    key_len[k] = length;
    key_bucket[k] = bucket;
    key_fp[k] = fp;
    return k;
  endfunction

  // Same length, bucket and fingerprint; bytes differ inside the length.
  function automatic int alias_of(int other);
    int k;
    k = new_key(key_len[other], key_bucket[other], key_fp[other]);
    key_bytes[k] = key_bytes[other] ^ masked(random_bytes(), key_len[other]);
    if (key_bytes[k] == key_bytes[other])
      key_bytes[k][0] = ~key_bytes[k][0];
    return k;
  endfunction

  function automatic int units_of(int length);
    if (length > 32)
      return 3;
    if (length > 16)
      return 2;
    return 1;
  endfunction

  // REFERENCE MODEL
  // Rows of one bucket are sent so that none is bounced, so every row is
  // decided in dispatch order with the outcome worked out as it is sent.
  typedef struct {
    logic [1:0]   kind;
    logic [5:0]   length;
    logic [383:0] key;
    logic [127:0] payload;
  } result_t;

  bit          grouped [MAX_KEYS];
  bit          landed [MAX_KEYS];
  logic [63:0] sum [MAX_KEYS];
  logic [39:0] count [MAX_KEYS];
  int          way_key [64][WAYS];
  int          ways_used [64];
  int          units_used = 0;
  int          in_flight_rows [64];
  int          in_flight_new [64];
  bit          busy [64];
  int          inserting_key [64];
  int          row_key [ENTRIES];
  bit          row_known_hit [ENTRIES];
  int          in_flight = 0;
  int          next_entry = 0;
  result_t     expected [$];
  int          results_taken = 0;

  function automatic void clear_model();
    for (int k = 0; k < MAX_KEYS; k++) begin
      grouped[k] = 1'b0;
      landed[k] = 1'b0;
      sum[k] = '0;
      count[k] = '0;
    end
    for (int b = 0; b < 64; b++) begin
      ways_used[b] = 0;
      in_flight_rows[b] = 0;
      in_flight_new[b] = 0;
      busy[b] = 1'b0;
      inserting_key[b] = -1;
    end
    units_used = 0;
    in_flight = 0;
    expected.delete();
  endfunction

  initial clear_model();

  // A row may follow rows of its bucket still in flight only when it and
  // all of them hit groups that have landed, so no insertion can bounce it.
  function automatic bit may_send(int k);
    int b;
    b = key_bucket[k];
    if (busy[b] || in_flight >= ENTRIES)
      return 1'b0;
    if (in_flight_rows[b] == 0)
      return 1'b1;
    return landed[k] && in_flight_new[b] == 0;
  endfunction

  function automatic void decide_row(int k, logic [63:0] value);
    int b;
    result_t spill;
    b = key_bucket[k];
    if (grouped[k]) begin
      sum[k] += value;
      count[k] += 40'd1;
      return;
    end
    spill.length = 6'(key_len[k]);
    spill.key = key_bytes[k];
    spill.payload = {64'd0, value};
    if (ways_used[b] == WAYS) begin
      spill.kind = KIND_BUCKET;
      expected.push_back(spill);
    end else if (units_used + units_of(key_len[k]) > UNITS) begin
      spill.kind = KIND_ARENA;
      expected.push_back(spill);
    end else begin
      grouped[k] = 1'b1;
      sum[k] = value;
      count[k] = 40'd1;
      way_key[b][ways_used[b]] = k;
      ways_used[b]++;
      units_used += units_of(key_len[k]);
    end
  endfunction

  // DRIVER
  // Stimulus changes at the falling edge. A row is offered only in a cycle
  // after one with dispatch_ready high, as the top's register does.
  bit ready_before = 1'b0;
  int ready_pct = 100;
  bit result_hold = 1'b0;

  always @(posedge clk)
    ready_before <= dispatch_ready;

  always @(negedge clk) begin
    if (result_hold)
      result_ready = 1'b0;
    else
      result_ready = $urandom_range(99) < ready_pct;
  end

  task automatic send(int k, int gap = 0);
    logic [63:0] value;
    repeat (gap) @(negedge clk);
    while (!(ready_before && may_send(k) && !rst_sync))
      @(negedge clk);
    value = {$urandom(), $urandom()};
    dispatch_valid = 1'b1;
    dispatch_entry = 6'(next_entry);
    dispatch_key = key_bytes[k];
    dispatch_len = 6'(key_len[k]);
    dispatch_value = value;
    dispatch_bucket = 6'(key_bucket[k]);
    dispatch_fp = key_fp[k];
    row_key[next_entry] = k;
    row_known_hit[next_entry] = landed[k];
    in_flight_rows[key_bucket[k]]++;
    if (!landed[k])
      in_flight_new[key_bucket[k]]++;
    in_flight++;
    next_entry = (next_entry + 1) % ENTRIES;
    decide_row(k, value);
    @(negedge clk);
    dispatch_valid = 1'b0;
  endtask

  // REPORTS
  always @(posedge clk) begin
    int k;
    int b;
    if (!rst_sync && resolve_valid) begin
      k = row_key[resolve_entry];
      b = key_bucket[k];
      if (resolve_bounce)
        fail($sformatf("entry %0d bounced, no insertion of its bucket was unlanded", resolve_entry));
      if (insert_start) begin
        busy[b] = 1'b1;
        inserting_key[b] = k;
      end
      in_flight_rows[b]--;
      if (!row_known_hit[resolve_entry])
        in_flight_new[b]--;
      in_flight--;
    end
    if (!rst_sync && insert_done && inserting_key[insert_done_bucket] >= 0) begin
      landed[inserting_key[insert_done_bucket]] = 1'b1;
      busy[insert_done_bucket] = 1'b0;
      inserting_key[insert_done_bucket] = -1;
    end
  end

  // RESULTS
  always @(posedge clk) begin
    result_t want;
    if (!rst_sync && result_valid && result_ready) begin
      results_taken++;
      if (expected.size() == 0) begin
        fail($sformatf("result of kind %0d with none expected", result_kind));
      end else begin
        want = expected.pop_front();
        if (result_kind != want.kind || result_len != want.length || result_key != want.key
            || result_payload != want.payload)
          fail($sformatf("result kind %0d length %0d payload %032h, expected kind %0d length %0d payload %032h%s",
                         result_kind, result_len, result_payload, want.kind, want.length, want.payload,
                         result_key == want.key ? "" : ", key differs"));
      end
    end
  end

  // DRAIN
  // drain_start follows the last report and insert_done by one cycle, the
  // earliest the rule allows.
  task automatic drain();
    result_t group;
    int k;
    while (!(in_flight == 0 && !(|busy_bits())))
      @(negedge clk);
    for (int b = 0; b < 64; b++) begin
      for (int w = 0; w < ways_used[b]; w++) begin
        k = way_key[b][w];
        group.kind = KIND_GROUP;
        group.length = 6'(key_len[k]);
        group.key = key_bytes[k];
        group.payload = {24'd0, count[k], sum[k]};
        expected.push_back(group);
      end
    end
    drain_start = 1'b1;
    @(negedge clk);
    drain_start = 1'b0;
    while (!drain_done)
      @(negedge clk);
    if (expected.size() != 0)
      fail($sformatf("%0d results missing at drain_done", expected.size()));
    clear_model();
  endtask

  function automatic logic [63:0] busy_bits();
    logic [63:0] bits;
    for (int b = 0; b < 64; b++)
      bits[b] = busy[b];
    return bits;
  endfunction

  task automatic wait_open();
    while (!ready_before)
      @(negedge clk);
  endtask

  task automatic reset_slice(int cycles);
    @(negedge clk);
    rst_sync = 1'b1;
    repeat (cycles) @(negedge clk);
    clear_model();
    rst_sync = 1'b0;
  endtask

  // PHASES
  // Keys of every length class over a few buckets, with aliases and the
  // empty key, in random order and at random gaps.
  task automatic mixed_rows();
    int pool [$];
    int k;
    int lengths [8] = '{3, 8, 16, 17, 21, 32, 40, 48};
    for (int i = 0; i < 24; i++)
      pool.push_back(new_key(lengths[i % 8], $urandom_range(15), 16'($urandom())));
    for (int i = 0; i < 6; i++)
      pool.push_back(alias_of(pool[i + 2]));
    pool.push_back(new_key(0, 0, 16'h0000));
    ready_pct = 70;
    for (int i = 0; i < 400; i++) begin
      k = pool[$urandom_range(pool.size() - 1)];
      send(k, $urandom_range(3) == 0 ? $urandom_range(4) : 0);
    end
    drain();
    ready_pct = 100;
  endtask

  // One bucket takes its last way and then spills, and the new way is hit.
  // The empty key follows itself back to back.
  task automatic last_ways();
    int ways [$];
    int empty;
    for (int i = 0; i < WAYS + 2; i++)
      ways.push_back(new_key(16, 9, 16'($urandom())));
    for (int i = 0; i < WAYS - 1; i++)
      send(ways[i], 2);
    send(ways[WAYS - 1], 2);
    send(ways[WAYS], 2);
    repeat (3) send(ways[WAYS - 1]);
    send(ways[WAYS + 1]);
    send(ways[WAYS]);
    empty = new_key(0, 0, 16'h0000);
    repeat (6) send(empty);
    repeat (6) send(empty, 1);
    drain();
  endtask

  // With the result port held, five spills fill the result buffer. Rows of
  // a bucket with four groups cannot spill and must be reported at once.
  task automatic held_results();
    int full [$];
    int four [$];
    int other;
    for (int i = 0; i < WAYS; i++) begin
      full.push_back(new_key(16, 5, 16'($urandom())));
      send(full[i], 2);
    end
    for (int i = 0; i < 4; i++) begin
      four.push_back(new_key(16, 13, 16'($urandom())));
      send(four[i], 2);
    end
    repeat (20) @(negedge clk);
    result_hold = 1'b1;
    for (int i = 0; i < 5; i++)
      send(new_key(16, 5, 16'($urandom())));
    repeat (20) @(negedge clk);
    for (int i = 0; i < 12; i++)
      send(four[i % 4]);
    other = new_key(48, 20, 16'($urandom()));
    send(other);
    repeat (4) send(other);
    repeat (200) @(negedge clk);
    result_hold = 1'b0;
    drain();
  endtask

  // The key storage is filled to two free units, so a 48-byte key spills
  // for the arena and a 16-byte key still inserts.
  task automatic full_arena();
    int k;
    for (int i = 0; i < 170; i++)
      send(new_key(48, i % 64, 16'($urandom())));
    send(new_key(48, 40, 16'($urandom())));
    k = new_key(16, 41, 16'($urandom()));
    send(k);
    send(new_key(17, 42, 16'($urandom())));
    send(k);
    drain();
  endtask

  // A reset in mid-traffic, then a row in the first cycle the slice opens
  task automatic reset_in_traffic();
    int pool [$];
    for (int i = 0; i < 12; i++)
      pool.push_back(new_key(8 * (i % 6) + 5, $urandom_range(63), 16'($urandom())));
    for (int i = 0; i < 40; i++)
      send(pool[$urandom_range(pool.size() - 1)]);
    reset_slice(4);
    wait_open();
    for (int i = 0; i < 40; i++)
      send(pool[$urandom_range(pool.size() - 1)]);
    drain();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "slice_ports";
    void'($urandom(test.len() * 7919 + 29));
    $display("test %s: clk period %0.3f ns", test, period_ns);
    repeat (10) @(negedge clk);
    rst_sync = 1'b0;
    wait_open();
    case (test)
      "slice_ports": begin
        mixed_rows();
        last_ways();
        held_results();
        full_arena();
        reset_in_traffic();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    repeat (20) @(negedge clk);
    $display("%0d results checked, %0d cycles", results_taken, cycle);
    finish_run();
  end

endmodule
