--- a/rtl/slice/gbe_slice_accumulate.sv
+++ b/rtl/slice/gbe_slice_accumulate.sv
@@ -13,8 +13,8 @@
   input  logic [63:0]  value,
 
   // SRAM READ DATA
-  input  logic [103:0] rdata0,
-  input  logic [103:0] rdata1,
+  input  logic [104:0] rdata0,
+  input  logic [104:0] rdata1,
 
   // STATE FOR THE DECISION
   output logic         next_valid,
@@ -66,31 +66,52 @@
   logic        acc_valid;
   logic [8:0]  acc_group;
   logic [63:0] acc_sum;
+  logic        acc_sum_operand_sign;   // signs of the last add
+  logic        acc_sum_value_sign;
+  logic        acc_sum_saturated;      // sticky flag of the rows before it
   logic [39:0] acc_count;
   logic        acc_clk;
 
   // LOOP
   // The sum register feeds the adder directly when the group repeats, so
-  // the SRAM is read only on a change of group. The saturating SUM adds its
-  // saturated value as one more input of this select.
-  logic [103:0] read_word;
+  // the SRAM is read only on a change of group. An overflow is not clamped
+  // in the adder's own cycle. The signs of the add are registered beside the
+  // wrapped sum and decoded in the next cycle, so nothing follows the adder,
+  // and the bound is taken from this select and from the write-back.
+  logic [104:0] read_word;
+  logic         sum_high;
+  logic         sum_low;
+  logic [63:0]  saturated_sum;
   logic [63:0]  operand_sum;
   logic [39:0]  operand_count;
+  logic         operand_saturated;
   logic [63:0]  new_sum;
   logic [39:0]  new_count;
 
-  assign read_word = (x_group[3] ^ x_group[0]) ? rdata1[103:0] : rdata0[103:0];
+  assign read_word = (x_group[3] ^ x_group[0]) ? rdata1[104:0] : rdata0[104:0];
+
+  // SIGNED OVERFLOW
+  assign sum_high      = !acc_sum_operand_sign && !acc_sum_value_sign && acc_sum[63];
+  assign sum_low       = acc_sum_operand_sign && acc_sum_value_sign && !acc_sum[63];
+  assign saturated_sum = {sum_low, {63{sum_high}}};
 
   always_comb begin
-    if (x_forward) begin
-      operand_sum   = acc_sum;
-      operand_count = acc_count;
+    if (x_forward && (sum_high || sum_low)) begin
+      operand_sum       = saturated_sum;
+      operand_count     = acc_count;
+      operand_saturated = 1'b1;
+    end else if (x_forward) begin
+      operand_sum       = acc_sum;
+      operand_count     = acc_count;
+      operand_saturated = acc_sum_saturated;
     end else if (x_insert) begin
-      operand_sum   = 64'd0;
-      operand_count = 40'd0;
+      operand_sum       = 64'd0;
+      operand_count     = 40'd0;
+      operand_saturated = 1'b0;
     end else begin
-      operand_sum   = read_word[63:0];
-      operand_count = read_word[103:64];
+      operand_sum       = read_word[63:0];
+      operand_count     = read_word[103:64];
+      operand_saturated = read_word[104];
     end
   end
 
@@ -105,9 +126,12 @@
   );
 
   always_ff @(posedge acc_clk) begin
-    acc_group <= x_group;
-    acc_sum   <= new_sum;
-    acc_count <= new_count;
+    acc_group            <= x_group;
+    acc_sum              <= new_sum;
+    acc_sum_operand_sign <= operand_sum[63];
+    acc_sum_value_sign   <= x_value[63];
+    acc_sum_saturated    <= operand_saturated;
+    acc_count            <= new_count;
   end
 
   always_ff @(posedge clk) begin
@@ -123,9 +147,14 @@
   assign evict       = x_valid && !x_forward && acc_valid;
 
   // WRITE-BACK
-  assign write_bank = acc_group[3] ^ acc_group[0];
-  assign write_addr = {acc_group[8:3], acc_group[2:1]};
-  assign write_data = {23'd0, 1'b0, acc_count, acc_sum};
+  logic [63:0] held_sum;
+  logic        held_saturated;
+
+  assign held_sum       = (sum_high || sum_low) ? saturated_sum : acc_sum;
+  assign held_saturated = acc_sum_saturated || sum_high || sum_low;
+  assign write_bank     = acc_group[3] ^ acc_group[0];
+  assign write_addr     = {acc_group[8:3], acc_group[2:1]};
+  assign write_data     = {23'd0, held_saturated, acc_count, held_sum};
 
   // DRAIN VIEW
   assign held_valid = acc_valid;
--- a/rtl/slice/gbe_slice.sv
+++ b/rtl/slice/gbe_slice.sv
@@ -380,8 +380,8 @@
     .forward     (dec_forward),
     .group       (dec_group),
     .value       (dec_value),
-    .rdata0      (acc_rdata[0][103:0]),
-    .rdata1      (acc_rdata[1][103:0]),
+    .rdata0      (acc_rdata[0][104:0]),
+    .rdata1      (acc_rdata[1][104:0]),
     .next_valid  (acc_next_valid),
     .next_group  (acc_next_group),
     .evict       (evict),
