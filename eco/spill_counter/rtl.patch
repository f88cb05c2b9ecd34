--- a/rtl/top/chives_gbe.sv
+++ b/rtl/top/chives_gbe.sv
@@ -429,6 +429,7 @@
   logic [31:0] ring_rows;
   logic [15:0] ring_groups;
   logic [15:0] ring_spill_bucket;
+  logic [15:0] ring_spill_arena;
   logic [15:0] ring_streams;
 
   gbe_top_status u_status (
@@ -448,6 +449,7 @@
     .ring_rows         (ring_rows),
     .ring_groups       (ring_groups),
     .ring_spill_bucket (ring_spill_bucket),
+    .ring_spill_arena  (ring_spill_arena),
     .ring_streams      (ring_streams)
   );
 
@@ -468,6 +470,7 @@
     .rows           (ring_rows),
     .groups         (ring_groups),
     .spill_bucket   (ring_spill_bucket),
+    .spill_arena    (ring_spill_arena),
     .streams        (ring_streams)
   );
 
--- a/rtl/top/gbe_top_ring_node.sv
+++ b/rtl/top/gbe_top_ring_node.sv
@@ -17,6 +17,7 @@
   input  logic [31:0] rows,
   input  logic [15:0] groups,
   input  logic [15:0] spill_bucket,
+  input  logic [15:0] spill_arena,
   input  logic [15:0] streams
 );
 
@@ -33,6 +34,7 @@
   localparam logic [7:0] ADDR_ROWS_HI      = 8'h0A;
   localparam logic [7:0] ADDR_GROUPS       = 8'h0B;
   localparam logic [7:0] ADDR_SPILL_BUCKET = 8'h0C;
+  localparam logic [7:0] ADDR_SPILL_ARENA  = 8'h0D;
   localparam logic [7:0] ADDR_STREAMS      = 8'h0E;
 
   // INPUT AND PENDING HEADER
@@ -129,6 +131,7 @@
       ADDR_ROWS_HI:      read_data = rows[31:16];
       ADDR_GROUPS:       read_data = groups;
       ADDR_SPILL_BUCKET: read_data = spill_bucket;
+      ADDR_SPILL_ARENA:  read_data = spill_arena;
       ADDR_STREAMS:      read_data = streams;
       default:           read_data = 16'd0;
     endcase
--- a/rtl/top/gbe_top_status.sv
+++ b/rtl/top/gbe_top_status.sv
@@ -17,16 +17,19 @@
   output logic [31:0] ring_rows,
   output logic [15:0] ring_groups,
   output logic [15:0] ring_spill_bucket,
+  output logic [15:0] ring_spill_arena,
   output logic [15:0] ring_streams
 );
 
   localparam logic [1:0] KIND_GROUP  = 2'd0;
   localparam logic [1:0] KIND_BUCKET = 2'd1;
+  localparam logic [1:0] KIND_ARENA  = 2'd2;
 
   // COUNTERS
   logic [31:0] rows;
   logic [15:0] groups;
   logic [15:0] spill_bucket;
+  logic [15:0] spill_arena;
   logic [15:0] streams;
 
   always_ff @(posedge clk) begin
@@ -34,6 +37,7 @@
       rows         <= '0;
       groups       <= '0;
       spill_bucket <= '0;
+      spill_arena  <= '0;
       streams      <= '0;
     end else begin
       if (row_taken)
@@ -42,6 +46,8 @@
         groups <= groups + 16'd1;
       if (sent && sent_kind == KIND_BUCKET)
         spill_bucket <= spill_bucket + 16'd1;
+      if (sent && sent_kind == KIND_ARENA)
+        spill_arena <= spill_arena + 16'd1;
       if (sent && sent_last)
         streams <= streams + 16'd1;
     end
@@ -58,7 +64,7 @@
   logic        acknowledge_core;
   logic        hold_load;
   logic        hold_clock;
-  logic [81:0] hold;
+  logic [97:0] hold;
   logic        acknowledge_toggle;
 
   gbe_sync u_sync_acknowledge (
@@ -78,7 +84,7 @@
   );
 
   always_ff @(posedge hold_clock) begin
-    hold <= {draining, stream_open, streams, spill_bucket, groups, rows};
+    hold <= {spill_arena, draining, stream_open, streams, spill_bucket, groups, rows};
   end
 
   always_ff @(posedge clk) begin
@@ -92,7 +98,7 @@
   logic        request_ring;
   logic        copy_load;
   logic        copy_clock;
-  logic [81:0] copy;
+  logic [97:0] copy;
 
   gbe_sync u_sync_request (
     .clk (ring_clk),
@@ -124,6 +130,6 @@
       acknowledge_toggle <= request_ring;
   end
 
-  assign {ring_status, ring_streams, ring_spill_bucket, ring_groups, ring_rows} = copy;
+  assign {ring_spill_arena, ring_status, ring_streams, ring_spill_bucket, ring_groups, ring_rows} = copy;
 
 endmodule
