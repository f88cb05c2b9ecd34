--- a/tb/gbe_slice_tb.sv
+++ b/tb/gbe_slice_tb.sv
@@ -403,21 +403,31 @@
   endfunction
 
   // DRIVER
-  // Stimulus changes at the falling edge. A row is offered in the cycle
-  // after one with dispatch_ready high, as the top's dispatch register
-  // does. The slice loses rows when they come two cycles after the flag
-  // (runs record Testbench runs, Slice bench), so the runs never do so;
-  // +second_cycle offers every row in the second cycle after the flag,
-  // which the interface allows, and stands as a listed miss.
+  // Stimulus changes at the falling edge. A cycle with dispatch_ready high
+  // grants one row, which goes out in the first or the second cycle after
+  // it, and at most one row crosses a cycle. Each row draws whether it
+  // changes from the cycle of the row before, with a chance of 1/8, so
+  // rows come in stretches of either cycle about a queue deep, while the
+  // top's dispatch register always takes the first. Two grants stay open
+  // behind a row on the port only within a stretch of second-cycle rows.
+  // +second_cycle sends every row in the second cycle.
   bit     ready_last = 1'b0;
   bit     ready_second = 1'b0;
+  bit     took_first = 1'b0;         // the last row took its grant in the first cycle
   bit     second_cycle = 1'b0;
-  initial second_cycle = $test$plusargs("second_cycle");
+  bit     late = 1'b0;               // the next row goes in the second cycle
+  bit     draw_cycles = 1'b1;        // rows draw their cycle
+  int     second_rows = 0;
   int     settled = 0;
   longint first_ready = -1;
   longint first_row = -1;
   longint reset_fell = -1;
 
+  initial begin
+    second_cycle = $test$plusargs("second_cycle");
+    late = second_cycle;
+  end
+
   always @(posedge clk) begin
     ready_last <= dispatch_ready && !rst_sync && settled >= 3;
     ready_second <= ready_last && !rst_sync;
@@ -448,6 +458,11 @@
     dispatched++;
     if (first_ready >= 0 && first_row < 0)
       first_row = cycle;
+    took_first = !late;
+    if (late)
+      second_rows++;
+    if (draw_cycles && !second_cycle && $urandom_range(7) == 0)
+      late = !late;
   endtask
 
   function automatic bit run_continues(int b);
@@ -460,11 +475,14 @@
     int start;
     int b;
     int e;
+
+    // GRANTS
+    ready_ok = late ? ready_second && !took_first : ready_last;
+    took_first = 1'b0;
+
     dispatch_valid = 1'b0;
     dispatch_replay = 1'b0;
     if (!rst_sync && phase == OPEN) begin
-      ready_ok = second_cycle ? ready_second : ready_last;
-
       // REPLAYS
       first = 1'b0;
       if (run_bucket >= 0 && !run_continues(run_bucket))
@@ -534,6 +552,19 @@
   end
 
   // REPORTS
+  int  insertions = 0;                  // insert_start since the last clear
+  int  insertion_units = 0;
+  int  bucket_insertions [BUCKETS];
+
+  function automatic void clear_insertions();
+    insertions = 0;
+    insertion_units = 0;
+    foreach (bucket_insertions[b])
+      bucket_insertions[b] = 0;
+  endfunction
+
+  initial clear_insertions();
+
   task automatic take_reports();
     int e;
     int k;
@@ -572,10 +603,14 @@
           entry_used[e] = 1'b0;
           entries_used--;
         end
-        if (insert_start)
+        if (insert_start) begin
+          insertions++;
+          bucket_insertions[b]++;
+          insertion_units += units_of(key_len[k]);
           for (int i = 0; i < ENTRIES; i++)
             if (entry_flight[i] && key_bucket[entry_key[i]] == b)
               entry_saw_insert[i] = 1'b1;
+        end
       end
     end
     if (insert_done && busy[insert_done_bucket]) begin
@@ -676,6 +711,7 @@
         fail($sformatf("drain_done %0d cycles after the reset", cycle - reset_fell));
       expected.delete();
       clear_groups();
+      clear_insertions();
       phase = OPEN;
     end
   endtask
@@ -720,7 +756,9 @@
     offers.delete();
     clear_tables();
     clear_groups();
+    clear_insertions();
     expected.delete();
+    late = second_cycle;
     rst_sync = 1'b0;
     reset_fell = cycle;
     first_ready = -1;
@@ -728,12 +766,13 @@
   endtask
 
   // After a reset the first row must cross in the first cycle that the
-  // slice takes one, once its directory is cleared.
+  // slice takes one, once its directory is cleared. The reset leaves that
+  // row in the first cycle after the flag, or the second with +second_cycle.
   task automatic check_first_row();
     wait_open();
     @(negedge clk);
     @(negedge clk);
-    if (first_ready < 0 || first_row != first_ready + 1)
+    if (first_ready < 0 || first_row != first_ready + (second_cycle ? 2 : 1))
       fail($sformatf("first row after the reset in cycle %0d, dispatch_ready rose in cycle %0d", first_row, first_ready));
     else if (first_ready - reset_fell < CLEAR_CYCLES)
       fail($sformatf("dispatch_ready rose %0d cycles after the reset", first_ready - reset_fell));
@@ -789,18 +828,53 @@
     drain();
   endtask
 
+  // A key of 4 to 16 bytes in the bucket, drawn again while it repeats a
+  // key already known, so that it starts a group of its own
+  function automatic int table_key(int bucket);
+    int known;
+    int k;
+    for (int attempt = 0; attempt < 16; attempt++) begin
+      known = keys;
+      k = new_key($urandom_range(16, 4), bucket, 16'($urandom()));
+      if (keys > known)
+        return k;
+    end
+    fail($sformatf("no new key found for bucket %0d", bucket));
+    return k;
+  endfunction
+
+  // Every way of every bucket and every key unit taken, counted from
+  // insert_start at the ports
+  function automatic void check_full_table(string point);
+    int short_buckets;
+    short_buckets = 0;
+    foreach (bucket_insertions[b])
+      if (bucket_insertions[b] != WAYS)
+        short_buckets++;
+    $display("%s: %0d groups in %0d key units, %0d buckets not full", point, insertions, insertion_units, short_buckets);
+    if (insertions != BUCKETS * WAYS || insertion_units != UNITS || short_buckets != 0)
+      fail($sformatf("%s: %0d groups in %0d key units with %0d buckets not full, the table takes %0d in %0d",
+                     point, insertions, insertion_units, short_buckets, BUCKETS * WAYS, UNITS));
+    if (group_keys.size() != insertions || units_used != insertion_units)
+      fail($sformatf("%s: the model holds %0d groups in %0d key units", point, group_keys.size(), units_used));
+  endfunction
+
   // Every way of every bucket, 512 groups of one key unit that also fill
   // the key storage to its last unit, then the drain's walk over all of
-  // them. Hits and spills of both causes run at random before it.
+  // them. The three zero-byte keys of 4 to 6 bytes share bucket 0 and its
+  // fingerprint. Hits and bucket spills run at random before the drain.
   task automatic drain_walk();
     int table_keys [BUCKETS][WAYS];
     int extra [$];
     ready_pct = 80;
     for (int w = 0; w < WAYS; w++)
       for (int b = 0; b < BUCKETS; b++) begin
-        table_keys[b][w] = b == 0 && w < 3 ? zero_key(w) : new_key($urandom_range(16, 1), b, 16'($urandom()));
+        table_keys[b][w] = b == 0 && w < 3 ? zero_key(w + 4) : table_key(b);
         offer(table_keys[b][w]);
       end
+    wait_idle();
+    check_full_table("table filled");
+
     for (int i = 0; i < 16; i++)
       extra.push_back(random_key($urandom_range(48)));
     for (int i = 0; i < 600; i++) begin
@@ -809,6 +883,8 @@
       else
         offer(table_keys[$urandom_range(BUCKETS - 1)][$urandom_range(WAYS - 1)]);
     end
+    wait_idle();
+    check_full_table("before the drain");
     drain();
     ready_pct = 100;
   endtask
@@ -985,7 +1061,9 @@
 
   // Rows of one group every cycle through the one-cycle accumulator loop,
   // which must take one a cycle, then groups alternating within one
-  // accumulator bank and across the two banks of a pair of ways.
+  // accumulator bank and across the two banks of a pair of ways. Rows take
+  // the first cycle after the flag here, as the top sends them, because a
+  // second-cycle row behind a first-cycle one leaves a cycle empty.
   task automatic back_to_back();
     int one;
     int same_bank [2];
@@ -995,6 +1073,8 @@
     int rows;
     int rate;
     logic [63:0] value;
+    draw_cycles = 1'b0;
+    late = second_cycle;
     one = new_key(48, 7, 16'($urandom()));
     offer(one);
     wait_idle();
@@ -1031,6 +1111,7 @@
     for (int i = 0; i < 400; i++)
       offer(i % 3 == 0 ? one : (i % 3 == 1 ? same_bank[i % 2] : across[i % 2]));
     drain(0);
+    draw_cycles = 1'b1;
   endtask
 
   // A reset while rows are in flight and parked and the result port is
@@ -1079,7 +1160,8 @@
   // One slice's share of the engine's spread run: a row offered in a
   // quarter of the cycles at random, 64 working keys of 8 to 48 bytes
   // inserted first, then rows drawn from them with 1% new keys, and the
-  // result port always ready.
+  // result port always ready. Rows take the first cycle after the flag, as
+  // the top sends them, so that the activity for power is the engine's.
   task automatic workload();
     int lengths [8] = '{8, 12, 16, 20, 24, 32, 40, 48};
     int working [$];
@@ -1088,6 +1170,8 @@
     int gap;
     int rate;
     longint window_first;
+    draw_cycles = 1'b0;
+    late = second_cycle;
     for (int i = 0; i < 64; i++) begin
       working.push_back(random_key(lengths[$urandom_range(7)]));
       offer(working[i], $urandom_range(6));
@@ -1146,7 +1230,8 @@
       default: fail($sformatf("unknown test %s", test));
     endcase
     repeat (20) @(negedge clk);
-    $display("%0d rows dispatched, %0d replays in %0d runs, %0d bounces", dispatched, replays, replay_runs, bounces);
+    $display("%0d rows dispatched, %0d in the second cycle, %0d replays in %0d runs, %0d bounces", dispatched, second_rows,
+             replays, replay_runs, bounces);
     $display("outcomes: %0d hits, %0d insertions, %0d bucket spills, %0d arena spills",
              outcomes[HIT], outcomes[INSERT], outcomes[SPILL_BUCKET], outcomes[SPILL_ARENA]);
     $display("%0d results checked", results_taken);
--- a/tb/gbe_slice_port_monitor.sv
+++ b/tb/gbe_slice_port_monitor.sv
@@ -64,6 +64,8 @@
   longint     reset_ended = -1;
   int         drained_groups = 0;
   longint     ready_seen = -1000;       // last cycle with dispatch_ready high
+  bit         grant_one = 1'b0;         // dispatch_ready one cycle ago, no row on it yet
+  bit         grant_two = 1'b0;         // dispatch_ready two cycles ago, no row on it yet
   bit         head_safe = 1'b0;
   longint     head_since = 0;
   bit         head_late = 1'b0;
@@ -165,6 +167,8 @@
       if (dispatch_valid) begin
         if (cycle - ready_seen > DISPATCH_LAG)
           fault($sformatf("row offered %0d cycles after dispatch_ready fell", cycle - ready_seen));
+        else if (!grant_one && !grant_two)
+          fault("row offered on a dispatch_ready cycle that an earlier row took");
         if (draining || drain_start)
           fault("row offered during a drain");
       end
@@ -294,6 +298,13 @@
       end
     end
 
+    // GRANTS
+    // A row takes the oldest open grant. That leaves the most grants for
+    // the rows to come, so a row finds none only if the rows together have
+    // used some grant twice.
+    grant_two = grant_one && !(dispatch_valid && !grant_two) && !rst_sync;
+    grant_one = dispatch_ready && !rst_sync;
+
     if (dispatch_ready)
       ready_seen = cycle;
     was_insert_start2 = was_insert_start && !rst_sync;
