--- a/tb/gbe_slice_tb.sv
+++ b/tb/gbe_slice_tb.sv
@@ -179,6 +179,7 @@
   bit          grouped [MAX_KEYS];
   bit          landed [MAX_KEYS];
   logic [63:0] sum [MAX_KEYS];
+  bit          saturated [MAX_KEYS];
   logic [39:0] count [MAX_KEYS];
   int          way_key [64][WAYS];
   int          ways_used [64];
@@ -199,6 +200,7 @@
       grouped[k] = 1'b0;
       landed[k] = 1'b0;
       sum[k] = '0;
+      saturated[k] = 1'b0;
       count[k] = '0;
     end
     for (int b = 0; b < 64; b++) begin
@@ -227,12 +229,23 @@
     return landed[k] && in_flight_new[b] == 0;
   endfunction
 
+  // SUM saturates at each row, in dispatch order, and the flag is sticky.
+  function automatic void add_saturating(int k, logic [63:0] value);
+    logic [63:0] total;
+    total = sum[k] + value;
+    if (sum[k][63] == value[63] && total[63] != value[63]) begin
+      total = value[63] ? 64'h8000_0000_0000_0000 : 64'h7FFF_FFFF_FFFF_FFFF;
+      saturated[k] = 1'b1;
+    end
+    sum[k] = total;
+  endfunction
+
   function automatic void decide_row(int k, logic [63:0] value);
     int b;
     result_t spill;
     b = key_bucket[k];
     if (grouped[k]) begin
-      sum[k] += value;
+      add_saturating(k, value);
       count[k] += 40'd1;
       return;
     end
@@ -248,6 +261,7 @@
     end else begin
       grouped[k] = 1'b1;
       sum[k] = value;
+      saturated[k] = 1'b0;
       count[k] = 40'd1;
       way_key[b][ways_used[b]] = k;
       ways_used[b]++;
@@ -354,7 +368,7 @@
         group.kind = KIND_GROUP;
         group.length = 6'(key_len[k]);
         group.key = key_bytes[k];
-        group.payload = {24'd0, count[k], sum[k]};
+        group.payload = {23'd0, saturated[k], count[k], sum[k]};
         expected.push_back(group);
       end
     end
