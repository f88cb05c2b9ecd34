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
@@ -66,31 +66,66 @@
   logic        acc_valid;
   logic [8:0]  acc_group;
   logic [63:0] acc_sum;
+  logic [5:0]  acc_sum_positive;       // both operands of the last add at or above 0
+  logic [5:0]  acc_sum_negative;       // both operands of the last add below 0
+  logic        acc_sum_saturated;      // sticky flag of the rows before it
   logic [39:0] acc_count;
   logic        acc_clk;
 
   // LOOP
   // The sum register feeds the adder directly when the group repeats, so
-  // the SRAM is read only on a change of group. The saturating SUM adds its
-  // saturated value as one more input of this select.
-  logic [103:0] read_word;
+  // the SRAM is read only on a change of group. An overflow is not clamped
+  // in the adder's own cycle. The operand signs of the add are registered
+  // beside the wrapped sum and the overflow is decoded in the next cycle, so
+  // nothing follows the adder, and the bound enters at this select and at
+  // the write-back.
+  logic [104:0] read_word;
   logic [63:0]  operand_sum;
   logic [39:0]  operand_count;
+  logic         operand_saturated;
   logic [63:0]  new_sum;
   logic [39:0]  new_count;
 
-  assign read_word = (x_group[3] ^ x_group[0]) ? rdata1[103:0] : rdata0[103:0];
+  assign read_word = (x_group[3] ^ x_group[0]) ? rdata1[104:0] : rdata0[104:0];
+
+  // SIGNED OVERFLOW
+  // The sign registers are kept in six copies. Copies 0 to 3 each decode the
+  // overflow for 16 bits of the forwarded sum, so that no decode drives the
+  // whole word from inside the loop, and copies 4 and 5 serve the
+  // write-back and the flag.
+  logic [5:0]  sum_high;
+  logic [5:0]  sum_low;
+  logic        overflow;
+
+  assign sum_high = acc_sum_positive & {6{acc_sum[63]}};
+  assign sum_low  = acc_sum_negative & {6{!acc_sum[63]}};
+  assign overflow = sum_high[5] || sum_low[5];
+
+  // FORWARDED SUM
+  // The bound is taken into the forwarded sum by a gate of its own for each
+  // bit, which drives the adder's select and nothing else.
+  (* keep *) logic [63:0] forward_sum;
+
+  always_comb begin
+    for (int bit_index = 0; bit_index < 63; bit_index++) begin
+      forward_sum[bit_index] = (acc_sum[bit_index] || sum_high[bit_index / 16]) && !sum_low[bit_index / 16];
+    end
+    forward_sum[63] = (acc_sum[63] && !sum_high[3]) || sum_low[3];
+  end
 
   always_comb begin
     if (x_forward) begin
-      operand_sum   = acc_sum;
-      operand_count = acc_count;
+      operand_sum       = forward_sum;
+      operand_count     = acc_count;
+      operand_saturated = acc_sum_saturated || overflow;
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
 
@@ -105,9 +140,12 @@
   );
 
   always_ff @(posedge acc_clk) begin
-    acc_group <= x_group;
-    acc_sum   <= new_sum;
-    acc_count <= new_count;
+    acc_group         <= x_group;
+    acc_sum           <= new_sum;
+    acc_sum_positive  <= {6{!operand_sum[63] && !x_value[63]}};
+    acc_sum_negative  <= {6{operand_sum[63] && x_value[63]}};
+    acc_sum_saturated <= operand_saturated;
+    acc_count         <= new_count;
   end
 
   always_ff @(posedge clk) begin
@@ -123,9 +161,26 @@
   assign evict       = x_valid && !x_forward && acc_valid;
 
   // WRITE-BACK
-  assign write_bank = acc_group[3] ^ acc_group[0];
-  assign write_addr = {acc_group[8:3], acc_group[2:1]};
-  assign write_data = {23'd0, 1'b0, acc_count, acc_sum};
+  // The written sum takes the bound by gates apart from the forwarded sum's,
+  // so that the SRAM and drain loads stay off the loop. They take the sum in
+  // its true polarity, which the layout already has for the write data.
+  (* keep *) logic [63:0] write_sum;
+  (* keep *) logic [63:0] held_sum;
+  logic                   held_saturated;
+
+  assign write_sum = acc_sum;
+
+  always_comb begin
+    for (int bit_index = 0; bit_index < 63; bit_index++) begin
+      held_sum[bit_index] = (write_sum[bit_index] || sum_high[4 + bit_index / 32]) && !sum_low[4 + bit_index / 32];
+    end
+    held_sum[63] = (write_sum[63] && !sum_high[5]) || sum_low[5];
+  end
+
+  assign held_saturated = acc_sum_saturated || overflow;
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
