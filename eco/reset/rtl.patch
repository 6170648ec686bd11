diff -ruN a/rtl/bary_tile_enable.sv b/rtl/bary_tile_enable.sv
--- a/rtl/bary_tile_enable.sv
+++ b/rtl/bary_tile_enable.sv
@@ -18,6 +18,7 @@
 
   logic request_synced;
   logic serve;
+  logic fresh;
 
   bary_sync u_request_sync (
     .clk      (clk),
@@ -33,12 +34,23 @@
     ack <= request_synced && (ack || serve);
   end
 
+  // Load only a request that rose after this side left reset
+  // A request that is already high when the reset ends may be one that the reset cut, or one that a pattern or
+  // power-up left, with any value in hold_enable. It is acknowledged without loading, and reload stays high, so the
+  // ring side sends its register again once that transfer has closed.
+  always_ff @(posedge clk) begin
+    if (reset)
+      fresh <= 1'b0;
+    else if (!request_synced)
+      fresh <= 1'b1;
+  end
+
   // A core reset stops dispatch until the ring side has sent its register again as a reload
   always_ff @(posedge clk) begin
     if (reset) begin
       tile_enable <= '0;
       reload <= 1'b1;
-    end else if (serve) begin
+    end else if (serve && fresh) begin
       tile_enable <= hold_enable;
       reload <= 1'b0;
     end
diff -ruN a/rtl/bary_top.sv b/rtl/bary_top.sv
--- a/rtl/bary_top.sv
+++ b/rtl/bary_top.sv
@@ -35,6 +35,8 @@
   logic                       ring_reset;
   logic                       tile_rst_n;
   logic                       tile_ring_rst_n;
+  logic [1:0]                 tile_ring_reset_delay;
+  logic                       ring_out_reset;
 
   logic                       dispatch;
   logic                       dispatch_row;
@@ -116,6 +118,15 @@
     tile_ring_rst_n <= ~ring_reset;
   end
 
+  // Hold the ring output in reset until the tiles' ring logic has left reset
+  // The tiles enter ring reset 3 ring cycles after the top, so until then the last tile can still pass on a frame from
+  // before the reset. Their reset follows tile_ring_rst_n through two more flops, which these two stand for.
+  always_ff @(posedge ring_clk) begin
+    tile_ring_reset_delay <= {tile_ring_reset_delay[0], ~tile_ring_rst_n};
+  end
+
+  assign ring_out_reset = ring_reset || !tile_ring_rst_n || tile_ring_reset_delay != 2'b00;
+
   // Quads
   bary_quad_queue u_quad_queue (
     .clk            (clk),
@@ -206,6 +217,7 @@
   bary_top_ring u_ring (
     .ring_clk       (ring_clk),
     .ring_reset     (ring_reset),
+    .ring_out_reset (ring_out_reset),
     .ring_in_valid  (ring_in_valid),
     .ring_in_data   (ring_in_data),
     .node_valid     (node_valid),
diff -ruN a/rtl/bary_top_ring.sv b/rtl/bary_top_ring.sv
--- a/rtl/bary_top_ring.sv
+++ b/rtl/bary_top_ring.sv
@@ -5,6 +5,7 @@
 (
   input  logic                ring_clk,
   input  logic                ring_reset,
+  input  logic                ring_out_reset,
 
   input  logic                ring_in_valid,
   input  logic [31:0]         ring_in_data,
@@ -171,8 +172,9 @@
   end
 
   // Register the ring output
+  // Its reset lasts until the tiles' ring logic has left reset, so that no frame from before a ring reset leaves.
   always_ff @(posedge ring_clk) begin
-    if (ring_reset)
+    if (ring_out_reset)
       ring_out_valid <= 1'b0;
     else
       ring_out_valid <= return_valid;
