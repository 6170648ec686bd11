diff -ruN a/rtl/bary_scheduler.sv b/rtl/bary_scheduler.sv
--- a/rtl/bary_scheduler.sv	2026-12-24 20:58:28.221112989 +0000
+++ b/rtl/bary_scheduler.sv	2026-12-24 20:58:28.227601735 +0000
@@ -7,6 +7,7 @@
   input  logic [7:0]          south_credit,
   input  logic [7:0]          north_credit,
   input  logic [1:0]          row_free,
+  input  logic [15:0]         tile_enable,
 
   input  logic                head_valid,
   input  logic                head_waits,
@@ -25,15 +26,15 @@
 
   assign credit_return = {north_credit, south_credit};
 
-  // Find the tiles with credit in free rows
+  // Find the enabled tiles with credit in free rows
   always_comb begin
     for (int t = 0; t < 16; t++) begin
-      has_two[t] = credit_count[t][1] & row_free[t / 8];
-      has_one[t] = (credit_count[t] != 2'd0) & row_free[t / 8];
+      has_two[t] = credit_count[t][1] & row_free[t / 8] & tile_enable[t];
+      has_one[t] = (credit_count[t] != 2'd0) & row_free[t / 8] & tile_enable[t];
     end
   end
 
-  // Prefer the most credits, then the lowest index
+  // Prefer the most credits, then the lowest index, among the enabled tiles
   assign candidate = (has_two != '0) ? has_two : has_one;
 
   always_comb begin
@@ -66,4 +67,10 @@
                                    credit_return[t] |-> credit_count[t] != 2'd2 || (dispatch && choice == 4'(t)));
   end
 
+  // A disabled tile gets no packet
+  for (genvar t = 0; t < 16; t++) begin : gen_enable_check
+    disabled_idle: assert property (@(posedge clk) disable iff (reset)
+                                    dispatch && choice == 4'(t) |-> tile_enable[t]);
+  end
+
 endmodule
diff -ruN a/rtl/bary_tile_enable.sv b/rtl/bary_tile_enable.sv
--- a/rtl/bary_tile_enable.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/bary_tile_enable.sv	2026-12-24 20:58:28.227253091 +0000
@@ -0,0 +1,47 @@
+// Core side of the tile enable register
+
+module bary_tile_enable (
+  input  logic        clk,
+  input  logic        reset,
+
+  // Ring-domain request and holding register
+  input  logic        ring_request,
+  input  logic [15:0] hold_enable,
+
+  // Answer to the ring side
+  output logic        ack,
+  output logic        reload,
+
+  // Tiles that the scheduler may pick
+  output logic [15:0] tile_enable
+);
+
+  logic request_synced;
+  logic serve;
+
+  bary_sync u_request_sync (
+    .clk      (clk),
+    .data_in  (ring_request),
+    .data_out (request_synced)
+  );
+
+  // Serve a new request once out of reset
+  assign serve = request_synced && !ack && !reset;
+
+  // The acknowledge has no reset, so a core reset neither repeats nor drops a served request.
+  always_ff @(posedge clk) begin
+    ack <= request_synced && (ack || serve);
+  end
+
+  // A core reset stops dispatch until the ring side has sent its register again as a reload
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      tile_enable <= '0;
+      reload <= 1'b1;
+    end else if (serve) begin
+      tile_enable <= hold_enable;
+      reload <= 1'b0;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/bary_top.sv b/rtl/bary_top.sv
--- a/rtl/bary_top.sv	2026-12-24 20:58:28.221316040 +0000
+++ b/rtl/bary_top.sv	2026-12-24 20:58:28.227645748 +0000
@@ -64,6 +64,11 @@
   logic [1:0][159:0]          launch_data;
 
   logic                       node_valid;
+  logic                       enable_request;
+  logic [15:0]                enable_hold;
+  logic                       enable_ack;
+  logic                       enable_reload;
+  logic [15:0]                tile_enable;
   logic [31:0]                node_data;
 
   logic [15:0]                pkt_in_valid;
@@ -170,6 +175,7 @@
     .south_credit  (credit_out[0]),
     .north_credit  (credit_out[8]),
     .row_free      (row_free),
+    .tile_enable   (tile_enable),
     .head_valid    (head_valid),
     .head_waits    (head_waits),
     .dispatch      (dispatch),
@@ -207,7 +213,22 @@
     .return_valid   (ret_out_valid[8]),
     .return_data    (ret_out_data[8]),
     .ring_out_valid (ring_out_valid),
-    .ring_out_data  (ring_out_data)
+    .ring_out_data  (ring_out_data),
+    .enable_request (enable_request),
+    .enable_hold    (enable_hold),
+    .enable_ack     (enable_ack),
+    .enable_reload  (enable_reload)
+  );
+
+  // Core side of the tile enable register
+  bary_tile_enable u_tile_enable (
+    .clk          (clk),
+    .reset        (reset),
+    .ring_request (enable_request),
+    .hold_enable  (enable_hold),
+    .ack          (enable_ack),
+    .reload       (enable_reload),
+    .tile_enable  (tile_enable)
   );
 
   // Tile array
diff -ruN a/rtl/bary_top_ring.sv b/rtl/bary_top_ring.sv
--- a/rtl/bary_top_ring.sv	2026-12-24 20:58:28.221399907 +0000
+++ b/rtl/bary_top_ring.sv	2026-12-24 20:58:28.227554186 +0000
@@ -16,7 +16,13 @@
   input  logic [31:0]         return_data,
 
   output logic                ring_out_valid,
-  output logic [31:0]         ring_out_data
+  output logic [31:0]         ring_out_data,
+
+  // Tile enable register towards the core domain
+  output logic                enable_request,
+  output logic [15:0]         enable_hold,
+  input  logic                enable_ack,
+  input  logic                enable_reload
 );
 
   logic                       input_reset;
@@ -27,6 +33,18 @@
   logic [4:0]                 count;
   logic [6:0]                 address;
   logic [31:0]                answer;
+  logic                       ack_synced;
+  logic                       reload_synced;
+  logic                       awake;
+  logic                       refresh;
+  logic [15:0]                tile_enable;
+  logic                       enable_access;
+  logic                       crossing_idle;
+  logic                       settled;
+  logic                       write_enable;
+  logic                       start_reload;
+  logic                       start_refresh;
+  logic                       start;
 
   // Hold the input in reset one cycle longer
   // The tiles leave ring reset three ring cycles after this node, and a frame
@@ -53,6 +71,72 @@
   assign count = in_data[RING_COUNT_LSB +: 5];
   assign address = in_data[RING_ADDRESS_LSB +: 7];
 
+  // Tile enable register
+  // The register sits in the ring domain and the scheduler's copy in the core domain. A four-phase handshake
+  // carries each value across in enable_hold, which holds still from before the request rises until the
+  // acknowledge has fallen again. A write goes across at once. After a ring reset the node sends its register, now
+  // all tiles, and after a core reset, which the core side signals with its reload level until served, it sends
+  // the register as it stands.
+  bary_sync u_enable_ack_sync (
+    .clk      (ring_clk),
+    .data_in  (enable_ack),
+    .data_out (ack_synced)
+  );
+
+  bary_sync u_enable_reload_sync (
+    .clk      (ring_clk),
+    .data_in  (enable_reload),
+    .data_out (reload_synced)
+  );
+
+  assign enable_access = in_valid && status == RING_STATUS_REQUEST && count == 5'd0 && address == 7'd1;
+  assign crossing_idle = awake && !enable_request && !ack_synced;
+  assign settled = crossing_idle && !reload_synced && !refresh;
+  assign write_enable = enable_access && operation == RING_OP_WRITE && crossing_idle && !reload_synced;
+  assign start_reload = crossing_idle && reload_synced;
+  assign start_refresh = crossing_idle && !reload_synced && refresh && !write_enable;
+  assign start = write_enable || start_reload || start_refresh;
+
+  // The acknowledge synchronizer can still hold a level sampled in reset, so the crossing stays busy for the
+  // first cycle after a ring reset.
+  always_ff @(posedge ring_clk) begin
+    if (ring_reset)
+      awake <= 1'b0;
+    else
+      awake <= 1'b1;
+  end
+
+  always_ff @(posedge ring_clk) begin
+    if (ring_reset)
+      enable_request <= 1'b0;
+    else if (start)
+      enable_request <= 1'b1;
+    else if (ack_synced)
+      enable_request <= 1'b0;
+  end
+
+  always_ff @(posedge ring_clk) begin
+    if (ring_reset)
+      refresh <= 1'b1;
+    else if (start)
+      refresh <= 1'b0;
+  end
+
+  // A ring reset enables every tile, and a core reset keeps the register
+  always_ff @(posedge ring_clk) begin
+    if (ring_reset)
+      tile_enable <= '1;
+    else if (write_enable)
+      tile_enable <= in_data[RING_DATA_LSB +: 16];
+  end
+
+  always_ff @(posedge ring_clk) begin
+    if (write_enable)
+      enable_hold <= in_data[RING_DATA_LSB +: 16];
+    else if (start_reload || start_refresh)
+      enable_hold <= tile_enable;
+  end
+
   // Take requests for count 0, count down the others and pass broadcasts
   always_comb begin
     answer = in_data;
@@ -60,6 +144,13 @@
       if (operation == RING_OP_READ && address == 7'd0) begin
         answer[RING_DATA_LSB +: 16] = {8'd16, 8'(LANES)};
         answer[RING_STATUS_LSB +: 2] = RING_STATUS_DONE;
+      end else if (operation == RING_OP_READ && address == 7'd1 && settled) begin
+        answer[RING_DATA_LSB +: 16] = tile_enable;
+        answer[RING_STATUS_LSB +: 2] = RING_STATUS_DONE;
+      end else if (operation == RING_OP_WRITE && address == 7'd1 && write_enable) begin
+        answer[RING_STATUS_LSB +: 2] = RING_STATUS_DONE;
+      end else if ((operation == RING_OP_READ || operation == RING_OP_WRITE) && address == 7'd1) begin
+        answer[RING_STATUS_LSB +: 2] = RING_STATUS_BUSY;
       end else begin
         answer[RING_STATUS_LSB +: 2] = RING_STATUS_ERROR;
       end
