--- a/rtl/slice/gbe_slice_queue.sv
+++ b/rtl/slice/gbe_slice_queue.sv
@@ -197,22 +197,33 @@
   end
 
   // READY
-  // The top registers dispatch_valid, so a row can still arrive two cycles
-  // after ready falls. A row may be on the port for each of the last two
-  // cycles of ready, and one more for the ready being set now. They are
-  // counted against the free entries, without credit for rows leaving.
+  // A cycle with dispatch_ready high grants one row, which is on the port in
+  // either of the next two cycles. A row takes the oldest grant still open,
+  // because the slice cannot tell which grant the top used, and this leaves
+  // the most rows still to come. grant_left is the grant of two cycles ago
+  // while its row can still come, found from the input register, so that
+  // no port drives the ready logic. Every row that can still come is counted
+  // once against the free entries, without credit for rows leaving.
   logic       ready_before;
+  logic       ready_older;
+  logic       left_before;
+  logic       grant_left;
   logic [4:0] committed;
 
-  assign committed = {1'b0, count} + 5'(in_valid) + 5'(ready_before) + 5'(dispatch_ready) + 5'd1;
+  assign grant_left = ready_older && !(in_valid && !left_before);
+  assign committed  = {1'b0, count} + 5'(in_valid) + 5'(grant_left) + 5'(ready_before) + 5'(dispatch_ready) + 5'd1;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       dispatch_ready <= 1'b0;
       ready_before   <= 1'b0;
+      ready_older    <= 1'b0;
+      left_before    <= 1'b0;
     end else begin
       dispatch_ready <= open && (committed <= 5'(DEPTH));
       ready_before   <= dispatch_ready;
+      ready_older    <= ready_before;
+      left_before    <= grant_left;
     end
   end
 
