// Unit testbench of the status snapshot through core resets of 1 to 15 cycles.
module gbe_top_status_tb;

  // LIMITS
  localparam int CORE_RESETS = 1000;
  localparam int SHORTEST_RESET = 1;         // clk edges with rst_n low
  localparam int LONGEST_RESET = 15;
  localparam int LEAST_GAP = 20;             // clk cycles from one reset to the next
  localparam int MOST_GAP = 200;
  localparam int LEAST_COPIES = 1000;
  localparam int TAIL_CYCLES = 2000;         // after the last reset
  localparam int RING_RESET_CYCLES = 8;      // ring_clk edges at power-up
  localparam int CORE_PERIOD_PS = 937;
  localparam int CORE_HIGH_PS = 468;
  localparam int MAX_SHOWN = 20;             // error messages printed

  // CLOCKS
  // The core period is split into a high phase of 468 ps and a low phase of
  // 469 ps, because the time precision is 1 ps.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  int   seed = 1;
  int   ring_phase_ps = 0;

  initial
    forever begin
      #(real'(CORE_PERIOD_PS - CORE_HIGH_PS) / 1000.0) clk = 1'b1;
      #(real'(CORE_HIGH_PS) / 1000.0) clk = 1'b0;
    end

  task automatic start_ring_clock();
    fork
      begin
        #(real'(ring_phase_ps) / 1000.0);
        forever #2.5 ring_clk = ~ring_clk;
      end
    join_none
  endtask

  // RESETS
  logic       rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       hash_reset;
  logic [3:0] slice_reset;
  logic       core_reset;
  logic       ring_reset;
  logic       ring_reset_core;

  gbe_top_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .hash_reset      (hash_reset),
    .slice_reset     (slice_reset),
    .core_reset      (core_reset),
    .ring_reset      (ring_reset),
    .ring_reset_core (ring_reset_core)
  );

  // STATUS SNAPSHOT
  logic        row_taken = 1'b1;
  logic        sent = 1'b0;
  logic [1:0]  sent_kind = 2'd0;
  logic        sent_last = 1'b0;
  logic        stream_open = 1'b0;
  logic        draining = 1'b0;
  logic [1:0]  ring_status;
  logic [31:0] ring_rows;
  logic [15:0] ring_groups;
  logic [15:0] ring_spill_bucket;
  logic [15:0] ring_streams;

  gbe_top_status u_status (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (1'b0),
    .row_taken         (row_taken),
    .sent              (sent),
    .sent_kind         (sent_kind),
    .sent_last         (sent_last),
    .stream_open       (stream_open),
    .draining          (draining),
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .ring_reset_core   (ring_reset_core),
    .ring_status       (ring_status),
    .ring_rows         (ring_rows),
    .ring_groups       (ring_groups),
    .ring_spill_bucket (ring_spill_bucket),
    .ring_streams      (ring_streams)
  );

  // HANDSHAKE MONITOR
  // The engine's monitor, built with STATUS_UNIT_BENCH, checks the snapshot
  // alone and leaves the count of its breaches to this bench.
  bind gbe_top_status gbe_status_monitor u_status_monitor (
    .clk                    (clk),
    .ring_clk               (ring_clk),
    .hold                   (128'(hold)),
    .hold_clock             (hold_clock),
    .request_toggle         (request_toggle),
    .request_sync_reset     (u_sync_request.rst),
    .request_ring           (request_ring),
    .copy_load              (copy_load),
    .ring_reset             (ring_reset),
    .acknowledge            (1'b0),
    .config_copy            (128'd0),
    .config_copy_clock      (1'b0),
    .acknowledge_sync_reset (1'b0),
    .acknowledge_core       (1'b0),
    .capture                (1'b0)
  );

  // COUNTER INPUTS
  // Driven at the falling edge, so that the model below samples them as the
  // counters do.
  always @(negedge clk) begin
    sent = 1'($urandom_range(1));
    sent_kind = 2'($urandom_range(3));
    sent_last = 1'($urandom_range(1));
    stream_open = 1'($urandom_range(1));
    draining = 1'($urandom_range(1));
  end

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_SHOWN)
      $display("ERROR %0d ps: %s", longint'($realtime / 1ps), message);
  endfunction

  // COUNTER MODEL
  // Every clk edge outside the core reset may load hold with the counters and
  // flags that stand before it. An epoch runs from one core reset to the
  // next. A row is taken every cycle, so ROWS is the snapshot's index within
  // its epoch.
  logic [81:0] snapshots [$];
  int          epoch_first [$];              // index of each epoch's first snapshot
  logic        epoch_open = 1'b0;
  logic [31:0] model_rows = '0;
  logic [15:0] model_groups = '0;
  logic [15:0] model_spill_bucket = '0;
  logic [15:0] model_streams = '0;

  always @(posedge clk) begin
    if (core_reset) begin
      epoch_open = 1'b0;
      model_rows = '0;
      model_groups = '0;
      model_spill_bucket = '0;
      model_streams = '0;
    end else begin
      if (!epoch_open) begin
        epoch_first.push_back(snapshots.size());
        epoch_open = 1'b1;
      end
      snapshots.push_back({draining, stream_open, model_streams, model_spill_bucket, model_groups, model_rows});
      if (row_taken)
        model_rows++;
      if (sent && sent_kind == 2'd0)
        model_groups++;
      if (sent && sent_kind == 2'd1)
        model_spill_bucket++;
      if (sent && sent_last)
        model_streams++;
    end
  end

  // RING OUTPUTS
  // Every value shown must be the snapshot of one core cycle, and never one
  // older than the snapshot shown before. Where ROWS fits several epochs the
  // oldest allowed one is taken, so a shown value is never judged too new.
  logic   port_check_on = 1'b0;
  logic   resets_done = 1'b0;
  int     shown_epoch = 0;
  longint shown_rows = 0;
  int     port_reads = 0;
  int     port_reads_after = 0;                // after the last reset

  function automatic int epoch_size(int epoch);
    if (epoch + 1 < epoch_first.size())
      return epoch_first[epoch + 1] - epoch_first[epoch];
    return snapshots.size() - epoch_first[epoch];
  endfunction

  function automatic void check_ring_outputs();
    logic [81:0] shown;
    longint      rows;
    shown = {ring_status, ring_streams, ring_spill_bucket, ring_groups, ring_rows};
    rows = longint'(ring_rows);
    port_reads++;
    if (resets_done)
      port_reads_after++;
    for (int epoch = shown_epoch; epoch < epoch_first.size(); epoch++) begin
      int index;
      if (epoch == shown_epoch && rows < shown_rows)
        continue;
      if (rows >= longint'(epoch_size(epoch)))
        continue;
      index = epoch_first[epoch] + int'(rows);
      if (snapshots[index] === shown) begin
        shown_epoch = epoch;
        shown_rows = rows;
        return;
      end
    end
    fail($sformatf("ring outputs (status %0d, rows %0d, groups %0d, spill_bucket %0d, streams %0d) are no snapshot of one core cycle at or after epoch %0d, rows %0d",
                   ring_status, ring_rows, ring_groups, ring_spill_bucket, ring_streams, shown_epoch, shown_rows));
  endfunction

  always @(negedge ring_clk)
    if (port_check_on)
      check_ring_outputs();

  // RESETS BY LENGTH
  // A breach counts against the latest core reset that started before it.
  int resets_of [LONGEST_RESET + 1];
  int breached_of [LONGEST_RESET + 1];
  int window_length = 0;                     // 0 before the first reset
  int window_start_breaches = 0;
  int breaches_before_resets = 0;

  function automatic void close_window();
    int breaches;
    breaches = u_status.u_status_monitor.errors - window_start_breaches;
    if (window_length == 0)
      breaches_before_resets = breaches;
    else if (breaches > 0)
      breached_of[window_length]++;
  endfunction

  function automatic void open_window(int length);
    window_length = length;
    window_start_breaches = u_status.u_status_monitor.errors;
    resets_of[length]++;
  endfunction

  // Each reset must reach the counters as exactly its number of cycles.
  int reset_cycles = 0;

  always @(posedge clk) begin
    if (core_reset)
      reset_cycles++;
    else if (reset_cycles > 0) begin
      if (window_length > 0 && reset_cycles != window_length)
        fail($sformatf("core reset of %0d cycles at the pin lasted %0d cycles", window_length, reset_cycles));
      reset_cycles = 0;
    end
  end

  // A point strictly between two clk edges, 1 to 936 ps after a rising edge
  // and never on the falling edge at 468 ps.
  task automatic between_edges();
    int delay_ps;
    delay_ps = $urandom_range(CORE_PERIOD_PS - 2, 1);
    if (delay_ps >= CORE_HIGH_PS)
      delay_ps++;
    #(real'(delay_ps) / 1000.0);
  endtask

  // VERDICT
  task automatic finish_run();
    int      copies;
    int      breaches;
    realtime least_age;
    copies = u_status.u_status_monitor.copies;
    breaches = u_status.u_status_monitor.errors;
    least_age = u_status.u_status_monitor.least_copy_age;
    $display("FIGURE status_copies_checked %0d", copies);
    $display("FIGURE status_copy_least_age_ps %0d", least_age < 0.0 ? -1 : longint'(least_age / 1ps));
    $display("FIGURE handshake_breaches %0d", breaches);
    $display("FIGURE handshake_breaches_before_resets %0d", breaches_before_resets);
    $display("FIGURE port_reads_checked %0d", port_reads);
    $display("FIGURE port_reads_after_last_reset %0d", port_reads_after);
    for (int length = SHORTEST_RESET; length <= LONGEST_RESET; length++)
      $display("FIGURE core_resets_of_%0d_cycles %0d, %0d followed by a breach", length, resets_of[length], breached_of[length]);
    if (copies < LEAST_COPIES)
      fail($sformatf("%0d status copies checked, fewer than %0d", copies, LEAST_COPIES));
    if (port_reads_after == 0)
      fail("no ring output checked after the last reset");
    if (shown_epoch != epoch_first.size() - 1)
      fail("the ring outputs never showed a snapshot taken after the last reset");
    if (errors == 0 && breaches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d handshake breaches, %0d other errors)", breaches, errors);
    $finish;
  endtask

  // MAIN SEQUENCE
  initial begin
    int length;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    ring_phase_ps = $urandom_range(4999);
    $display("seed %0d, ring clock phase %0d ps, clk period %0d ps", seed, ring_phase_ps, CORE_PERIOD_PS);
    start_ring_clock();

    // Both resets from power-up, the ring reset released first
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (200) @(posedge clk);
    port_check_on = 1'b1;

    // Core resets in the counters' traffic
    for (int r = 0; r < CORE_RESETS; r++) begin
      repeat ($urandom_range(MOST_GAP, LEAST_GAP)) @(posedge clk);
      between_edges();
      length = $urandom_range(LONGEST_RESET, SHORTEST_RESET);
      close_window();
      open_window(length);
      rst_n = 1'b0;
      repeat (length) @(posedge clk);
      between_edges();
      rst_n = 1'b1;
    end
    resets_done = 1'b1;
    $display("%0d core resets of %0d to %0d cycles, %0d to %0d cycles apart", CORE_RESETS, SHORTEST_RESET,
             LONGEST_RESET, LEAST_GAP, MOST_GAP);

    repeat (TAIL_CYCLES) @(posedge clk);
    close_window();
    finish_run();
  end

endmodule
