--- a/tb/chives_gbe_tb.sv
+++ b/tb/chives_gbe_tb.sv
@@ -228,11 +228,13 @@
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
@@ -245,6 +247,7 @@
       hist_rows[hist_next] <= rows_total;
       hist_groups[hist_next] <= groups_total;
       hist_spills[hist_next] <= spill_bucket_total;
+      hist_arena_spills[hist_next] <= spill_arena_total;
       hist_streams[hist_next] <= streams_total;
       hist_next <= (hist_next + 1) % HISTORY;
     end
@@ -256,6 +259,7 @@
       REG_ROWS_HI: return (rows_total >> 16) & 64'hFFFF;
       REG_GROUPS: return groups_total & 64'hFFFF;
       REG_SPILL_BUCKET: return spill_bucket_total & 64'hFFFF;
+      REG_SPILL_ARENA: return spill_arena_total & 64'hFFFF;
       REG_STREAMS: return streams_total & 64'hFFFF;
       default: return 0;
     endcase
@@ -267,6 +271,7 @@
       REG_ROWS_HI: return (hist_rows[i] >> 16) & 64'hFFFF;
       REG_GROUPS: return hist_groups[i] & 64'hFFFF;
       REG_SPILL_BUCKET: return hist_spills[i] & 64'hFFFF;
+      REG_SPILL_ARENA: return hist_arena_spills[i] & 64'hFFFF;
       REG_STREAMS: return hist_streams[i] & 64'hFFFF;
       default: return 0;
     endcase
@@ -425,8 +430,6 @@
         entry.exact = 1'b1;
       end else if (!(address >= REG_STATUS && address <= REG_STREAMS)) begin
         entry.exact = 1'b1;
-      end else if (address == REG_SPILL_ARENA) begin
-        entry.exact = 1'b1;
       end
     end
     ring_pending.push_back(entry);
@@ -918,6 +921,7 @@
             spill_bucket_total++;
           end else begin
             spill_arena[k]++;
+            spill_arena_total++;
           end
         end
       end
@@ -941,6 +945,7 @@
     if (abort_check >= 0 && !rst_n) begin
       groups_total = 0;
       spill_bucket_total = 0;
+      spill_arena_total = 0;
       streams_total = 0;
       check_stream = abort_check;
       open_check(abort_check);
@@ -1117,12 +1122,14 @@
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
@@ -1212,6 +1219,7 @@
       hist_rows[i] = 0;
       hist_groups[i] = 0;
       hist_spills[i] = 0;
+      hist_arena_spills[i] = 0;
       hist_streams[i] = 0;
     end
     for (int i = 0; i < 16; i++) begin
