--- a/rtl/slice/gbe_slice_queue.sv
+++ b/rtl/slice/gbe_slice_queue.sv
@@ -197,22 +197,35 @@
   end
 
   // READY
-  // The top registers dispatch_valid, so a row can still arrive two cycles
-  // after ready falls. A row may be on the port for each of the last two
-  // cycles of ready, and one more for the ready being set now. They are
-  // counted against the free entries, without credit for rows leaving.
+  // A grant is a cycle with dispatch_ready high, and its row is on the port
+  // in either of the next two cycles. A row on the port takes the oldest
+  // grant still open, since the slice cannot tell which grant the top used,
+  // and this leaves the most rows still to come. grant_left holds the grant
+  // of two cycles ago while its row can still come. Every row that may come
+  // is counted once against the free entries, without credit for rows
+  // leaving. The port's dispatch_valid selects between two sums at the end
+  // of the path.
   logic       ready_before;
+  logic       grant_left;
+  logic       left_taken;
   logic [4:0] committed;
+  logic [4:0] committed_idle;
+  logic [4:0] committed_offer;
 
-  assign committed = {1'b0, count} + 5'(in_valid) + 5'(ready_before) + 5'(dispatch_ready) + 5'd1;
+  assign committed        = {1'b0, count} + 5'(in_valid) + 5'(dispatch_ready) + 5'd1;
+  assign committed_idle   = committed + 5'(ready_before);
+  assign committed_offer  = committed + 5'd1 + 5'(ready_before && grant_left);
+  assign left_taken       = dispatch_valid && !grant_left;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       dispatch_ready <= 1'b0;
       ready_before   <= 1'b0;
+      grant_left     <= 1'b0;
     end else begin
-      dispatch_ready <= open && (committed <= 5'(DEPTH));
+      dispatch_ready <= open && (dispatch_valid ? committed_offer <= 5'(DEPTH) : committed_idle <= 5'(DEPTH));
       ready_before   <= dispatch_ready;
+      grant_left     <= ready_before && !left_taken;
     end
   end
 
