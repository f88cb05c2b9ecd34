--- a/tb/chives_gbe_tb.sv
+++ b/tb/chives_gbe_tb.sv
@@ -2,7 +2,7 @@
 module chives_gbe_tb;
 
   // LIMITS
-  localparam int MAX_ROWS = 16384;
+  localparam int MAX_ROWS = 81920;
   localparam int MAX_KEYS = 4096;
   localparam int MAX_STREAMS = 64;
   localparam int MAX_TAGS = 4096;
@@ -196,10 +196,10 @@
     return streams_mem[s][16*r +: 16];
   endfunction
   function automatic int stream_first_row(int s);
-    return int'(streams_mem[s][95:80]);
+    return int'({streams_mem[s][207:192], streams_mem[s][95:80]});
   endfunction
   function automatic int stream_rows(int s);
-    return int'(streams_mem[s][111:96]);
+    return int'({streams_mem[s][223:208], streams_mem[s][111:96]});
   endfunction
   function automatic int stream_first_key(int s);
     return int'(streams_mem[s][127:112]);
@@ -451,11 +451,13 @@
   longint rows_total = 0;
   longint groups_total = 0;
   longint spill_bucket_total = 0;
+  longint spill_arena_total = 0;
   longint streams_total = 0;
   longint hist_time [HISTORY];
   longint hist_rows [HISTORY];
   longint hist_groups [HISTORY];
   longint hist_spills [HISTORY];
+  longint hist_arena_spills [HISTORY];
   longint hist_streams [HISTORY];
   int hist_next = 0;
   longint core_reset_start = -1000000;
@@ -468,6 +470,7 @@
       hist_rows[hist_next] <= rows_total;
       hist_groups[hist_next] <= groups_total;
       hist_spills[hist_next] <= spill_bucket_total;
+      hist_arena_spills[hist_next] <= spill_arena_total;
       hist_streams[hist_next] <= streams_total;
       hist_next <= (hist_next + 1) % HISTORY;
     end
@@ -479,6 +482,7 @@
       REG_ROWS_HI: return (rows_total >> 16) & 64'hFFFF;
       REG_GROUPS: return groups_total & 64'hFFFF;
       REG_SPILL_BUCKET: return spill_bucket_total & 64'hFFFF;
+      REG_SPILL_ARENA: return spill_arena_total & 64'hFFFF;
       REG_STREAMS: return streams_total & 64'hFFFF;
       default: return 0;
     endcase
@@ -490,6 +494,7 @@
       REG_ROWS_HI: return (hist_rows[i] >> 16) & 64'hFFFF;
       REG_GROUPS: return hist_groups[i] & 64'hFFFF;
       REG_SPILL_BUCKET: return hist_spills[i] & 64'hFFFF;
+      REG_SPILL_ARENA: return hist_arena_spills[i] & 64'hFFFF;
       REG_STREAMS: return hist_streams[i] & 64'hFFFF;
       default: return 0;
     endcase
@@ -648,8 +653,6 @@
         entry.exact = 1'b1;
       end else if (!(address >= REG_STATUS && address <= REG_STREAMS)) begin
         entry.exact = 1'b1;
-      end else if (address == REG_SPILL_ARENA) begin
-        entry.exact = 1'b1;
       end
     end
     ring_pending.push_back(entry);
@@ -747,7 +750,10 @@
     end
     check_counter(address, value, ring_sent[entry.tag]);
     slot = int'(address[3:0]);
-    if (value < last_read[slot] && address != REG_ROWS_HI
+    // A 16-bit count that moves on past 0xFFFF wraps, so only a step back
+    // of less than half its range is a fault.
+    if (16'(last_read[slot] - value) != 16'd0 && 16'(last_read[slot] - value) < 16'h8000
+        && address != REG_ROWS_HI
         && core_reset_end + SNAPSHOT_AGE < last_read_sent[slot]
         && ring_reset_end + SNAPSHOT_AGE < last_read_sent[slot])
       fail($sformatf("register 0x%02h went back from %0d to %0d without a core reset",
@@ -1157,6 +1163,7 @@
             spill_bucket_total++;
           end else begin
             spill_arena[k]++;
+            spill_arena_total++;
           end
         end
       end
@@ -1180,6 +1187,7 @@
     if (abort_check >= 0 && !rst_n) begin
       groups_total = 0;
       spill_bucket_total = 0;
+      spill_arena_total = 0;
       streams_total = 0;
       check_stream = abort_check;
       open_check(abort_check);
@@ -1403,12 +1411,14 @@
     if (value != 16'(spill_bucket_total))
       fail($sformatf("SPILL_BUCKET %0d, expected %0d", value, spill_bucket_total));
     ring_read(REG_SPILL_ARENA, value);
+    if (value != 16'(spill_arena_total))
+      fail($sformatf("SPILL_ARENA %0d, expected %0d", value, spill_arena_total));
     ring_read(REG_STREAMS, value);
     if (value != 16'(streams_total)) fail($sformatf("STREAMS %0d, expected %0d", value, streams_total));
     ring_read(REG_STATUS, value);
     ring_read(REG_ID, value);
-    $display("counters: rows %0d groups %0d bucket spills %0d streams %0d",
-             rows_total, groups_total, spill_bucket_total, streams_total);
+    $display("counters: rows %0d groups %0d bucket spills %0d arena spills %0d streams %0d",
+             rows_total, groups_total, spill_bucket_total, spill_arena_total, streams_total);
     $display("STATUS reads checked: %0d with rows entering, %0d in a held drain",
              status_open_reads, status_drain_reads);
   endtask
@@ -1480,9 +1490,26 @@
       end
     end
     $display("longest spill latency %0d cycles", spill_latency_max);
+    $display("FIGURE arena_spills %0d", spill_arena_total);
     $display("FIGURE cycles %0d", cycle);
   endtask
 
+  // The first stream of the wrap run ends with the arena spill counter at
+  // its largest value. The second stream opens slowly, so that this read
+  // sees the settled count before its first spill.
+  task automatic arena_limit_read();
+    logic [15:0] value;
+    while (!(check_stream >= 1))
+      @(posedge clk);
+    repeat (SNAPSHOT_AGE + 100) @(posedge clk);
+    ring_read(REG_SPILL_ARENA, value);
+    if (spill_arena_total != 64'hFFFF)
+      fail($sformatf("the first stream sent %0d arena spills, not 65535", spill_arena_total));
+    if (value != 16'hFFFF)
+      fail($sformatf("SPILL_ARENA %0d at the end of the first stream, expected 65535", value));
+    $display("SPILL_ARENA read 0x%04h after %0d arena spills", value, spill_arena_total);
+  endtask
+
   // Abort a stream partway with a core reset.
   task automatic abort_stream(int s);
     while (!(stream_accepted[s] >= stream_abort_after(s)))
@@ -1498,6 +1525,8 @@
     end
     if (test == "status_reset" && s == 0)
       short_core_resets();
+    if (test == "wrap_arena_spills" && s == 1)
+      arena_limit_read();
     if (test == "ring_reset" && s == 0) begin
       while (!(stream_accepted[0] >= 300))
         @(posedge clk);
@@ -1523,6 +1552,7 @@
       hist_rows[i] = 0;
       hist_groups[i] = 0;
       hist_spills[i] = 0;
+      hist_arena_spills[i] = 0;
       hist_streams[i] = 0;
     end
     for (int i = 0; i < 16; i++) begin
@@ -1572,6 +1602,9 @@
         ring_poll = 1'b1;
         drain_hold_stream = 1;
       end
+      "wrap_arena_spills": begin
+        ring_poll = 1'b1;
+      end
       "ring_registers": begin
         out_ready_pct = 80;
         ring_ready_pct = 50;
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -185,13 +185,15 @@
     word |= regs[ref.REG_KEY_MAP0] << 32
     word |= regs[ref.REG_KEY_MAP1] << 48
     word |= regs[ref.REG_KEY_MAP2] << 64
-    word |= first_row << 80
-    word |= row_count << 96
+    word |= (first_row & 0xFFFF) << 80
+    word |= (row_count & 0xFFFF) << 96
     word |= first_key << 112
     word |= key_count << 128
     word |= s.cfg_source << 144
     word |= s.abort_after << 160
     word |= s.hold_after_last << 176
+    word |= (first_row >> 16) << 192     # upper bits, for runs of more than 65,535 rows
+    word |= (row_count >> 16) << 208
     return word
 
 
@@ -841,6 +843,54 @@
     s.add(case.rng.choice(pool))
 
 
+def arena_fill(case, s, slow_rows=0):
+    """Each slice filled to two free units by 170 groups of 48 bytes, at
+    most six in a bucket, then 16 keys a slice that can only spill."""
+    fills = [[] for _ in range(ref.SLICES)]
+    spills = [[] for _ in range(ref.SLICES)]
+    occupancy = {}
+    used = set()
+    for sl in range(ref.SLICES):
+        while len(fills[sl]) < 170:
+            key = case.key_at(48, sl, avoid=used)
+            _, bucket, _ = ref.place(key)
+            if occupancy.get((sl, bucket), 0) < ref.WAYS - 2:
+                occupancy[(sl, bucket)] = occupancy.get((sl, bucket), 0) + 1
+                used.add((48, key))
+                fills[sl].append(key)
+        while len(spills[sl]) < 16:
+            key = case.key_at(48, sl, avoid=used)
+            used.add((48, key))
+            spills[sl].append(key)
+    for i in range(170):
+        for sl in range(ref.SLICES):
+            case.row(s, fills[sl][i], 48, gap=255 if i * ref.SLICES + sl < slow_rows else 0)
+    return [key for row in zip(*spills) for key in row]
+
+
+def wrap_arena_spills(case):
+    limit = 0xFFFF
+    s = case.stream()
+    spills = arena_fill(case, s)
+    for i in range(limit):
+        case.row(s, spills[i % len(spills)], 48)
+
+    # The second stream opens with slow rows, so that the bench reads the
+    # counter at its limit before the counter moves on and wraps.
+    s = case.stream()
+    spills = arena_fill(case, s, slow_rows=8)
+    for i in range(200):
+        case.row(s, spills[i % len(spills)], 48)
+
+    counts = []
+    for s in case.streams:
+        rows = [ref.Row(beat, s.config) for beat, _, _, _ in s.items]
+        engine, _ = ref.run_stream(rows)
+        counts.append(sum(1 for kind, _ in engine.spills if kind == ref.KIND_SPILL_ARENA))
+    if counts != [limit, 200]:
+        raise ValueError("wrap_arena_spills: arena spills per stream %s" % counts)
+
+
 RUNS = {
     "spread": spread,
     "collide": collide,
@@ -854,6 +904,7 @@
     "ring_reset": ring_reset,
     "r5_ring_during_core_reset": ring_during_core_reset,
     "ring_registers": ring_registers,
+    "wrap_arena_spills": wrap_arena_spills,
 }
 
 
--- a/mk/bench.mk
+++ b/mk/bench.mk
@@ -3,7 +3,7 @@
 BENCH_RUNS := spread collide r10_clustered_48 spill_storm_backpressure r9_alias \
               r1_stale_directory r2_bounce_after_done r4_stream_barrier core_reset \
               status_reset \
-              ring_reset r5_ring_during_core_reset ring_registers
+              ring_reset r5_ring_during_core_reset ring_registers wrap_arena_spills
 BENCH_PERIOD := 0.937
 BENCH_JSON  = python3 -c 'import json,sys; d=json.load(open("design.json")); print(" ".join(eval(sys.argv[1])))'
 BENCH_RTL   = $(shell $(BENCH_JSON) 'd["files"]')
