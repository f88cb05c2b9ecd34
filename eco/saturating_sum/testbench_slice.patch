--- a/tb/gbe_slice_tb.sv
+++ b/tb/gbe_slice_tb.sv
@@ -242,6 +242,7 @@
 
   bit          grouped [MAX_KEYS];
   logic [63:0] sum [MAX_KEYS];
+  bit          saturated [MAX_KEYS];
   logic [39:0] count [MAX_KEYS];
   int          group_keys [$];
   int          ways_used [BUCKETS];
@@ -254,6 +255,7 @@
     for (int k = 0; k < MAX_KEYS; k++) begin
       grouped[k] = 1'b0;
       sum[k] = '0;
+      saturated[k] = 1'b0;
       count[k] = '0;
     end
     for (int b = 0; b < BUCKETS; b++)
@@ -262,19 +264,28 @@
     units_used = 0;
   endfunction
 
+  // SUM saturates at each row, in the order of decisions, and the flag is
+  // sticky.
   function automatic void add_value(int k, logic [63:0] value);
-    sum[k] += value;
+    logic [63:0] total;
+    total = sum[k] + value;
+    if (sum[k][63] == value[63] && total[63] != value[63]) begin
+      total = value[63] ? 64'h8000_0000_0000_0000 : 64'h7FFF_FFFF_FFFF_FFFF;
+      saturated[k] = 1'b1;
+    end
+    sum[k] = total;
     count[k] += 40'd1;
   endfunction
 
   function automatic void start_group(int k, logic [63:0] value);
     grouped[k] = 1'b1;
     sum[k] = value;
+    saturated[k] = 1'b0;
     count[k] = 40'd1;
   endfunction
 
   function automatic logic [127:0] group_payload(int k);
-    return {24'd0, count[k], sum[k]};
+    return {23'd0, saturated[k], count[k], sum[k]};
   endfunction
 
   function automatic outcome_t decide_row(int k, logic [63:0] value);
