diff -ruN a/tb/bary_top_enable.svh b/tb/bary_top_enable.svh
--- a/tb/bary_top_enable.svh	2026-12-25 17:46:54.356636774 +0000
+++ b/tb/bary_top_enable.svh	2026-12-25 17:54:45.314186703 +0000
@@ -623,38 +623,87 @@
       end
     endtask
 
-    // A core reset of 600 cycles with quads waiting. The node raises the reload while the top is still in reset, so
-    // the core copy loads as the top leaves reset, and the first quad goes out when the first credits arrive. Those
-    // of tiles 0 and 8 reach the top in cycle 6 after rst_n rises, tile 0 is disabled, and tile 8 returns its header
-    // 14 cycles after that, as for a quad accepted then.
+    // Tile that the scheduler rule picks for the oldest quad in cycle d after rst_n rises, with both launchers free
+    // and no quad dispatched since the reset. Tile j of a row has one credit from cycle 7 + j and two from cycle 8 + j.
+    function automatic int first_dispatch_tile(logic [15:0] mask, longint d);
+      int best = -1;
+      int best_credits = 0;
+      for (int t = 0; t < TILE_COUNT; t++) begin
+        int credits = int'(d >= 7 + t % 8) + int'(d >= 8 + t % 8);
+        if (mask[t] && credits > best_credits) begin
+          best = t;
+          best_credits = credits;
+        end
+      end
+      return best;
+    endfunction
+
+    // A core reset of 600 cycles with quads waiting. The node raised the reload's request while the top was in
+    // reset, so the core side acknowledges it without a load at the edge that ends cycle 2. As after a write, the node
+    // is idle again 5 ring cycles after the one in which the acknowledge rose, and sends the reload at the end of that
+    // cycle. The core copy loads at the third or fourth clk edge after that request, and the oldest quad is dispatched
+    // in the cycle that follows. Every tile's credits have arrived by then, so it goes to tile 1, and its header leaves
+    // tile j of the row 12 + j cycles after the dispatch, as for a quad accepted two cycles before it.
     task automatic long_core_reset_first_quad();
+      logic [15:0] mask = 16'hFFFE;
       longint first_header = -1;
-      int first_port = -1;
+      longint ack_ring_cycle;
+      longint request_clk_edge;
+      longint dispatch_from;
+      longint dispatch_to;
+      longint header_from;
+      longint header_to;
+      longint header_at;
+      int expected_port;
       set_ready('1, READY_HIGH, 100);
       quad_gap_percent = 0;
-      enable_set(16'hFFFE);
+      enable_set(mask);
       drain(20000);
-      note("core reset of 600 cycles with quads waiting on tiles fffe");
+      note($sformatf("core reset of 600 cycles with quads waiting on tiles %h", mask));
       start_core_reset(600);
       while (!top_in_reset) core_step();
       wait_cycles(100);
+      for (int q = 0; q < 8; q++) begin
+        header_cycle[q] = -1;
+        header_port[q] = -1;
+      end
       send_quads(0, 8);
       wait_helpers();
+
+      // Find the ring cycle of the acknowledge and the first clk edge after the second reload's request
+      while (core_rise_cycle < 0 || cycle < core_rise_cycle + CORE_FIRST_CYCLE + 1) core_step();
+      ack_ring_cycle = ring_cycle;
       check_core_first_cycle("long core reset with quads waiting");
+      while (ring_cycle < ack_ring_cycle + RELOAD_AGAIN_RING_CYCLES + 1) core_step();
+      request_clk_edge = cycle - core_rise_cycle;
+      dispatch_from = request_clk_edge + 2;
+      dispatch_to = request_clk_edge + 3;
+      expected_port = first_dispatch_tile(mask, dispatch_from);
+      if (expected_port != first_dispatch_tile(mask, dispatch_to))
+        fail("the scheduler rule gives different tiles over the window of the first dispatch");
+      header_from = dispatch_from + DISPATCH_HEADER_CYCLES + expected_port % 8;
+      header_to = dispatch_to + DISPATCH_HEADER_CYCLES + expected_port % 8;
+      note($sformatf("second reload request before clk edge %0d after rst_n rose, first dispatch in cycle %0d or %0d",
+                     request_clk_edge, dispatch_from, dispatch_to));
+
+      // Check the oldest quad's tile and header, and that no quad went out before it
       wait_quads_sent(2000);
       drain(4000);
       for (int q = 0; q < 8; q++)
-        if (header_cycle[q] >= 0 && (first_header < 0 || header_cycle[q] < first_header)) begin
+        if (header_cycle[q] >= 0 && (first_header < 0 || header_cycle[q] < first_header))
           first_header = header_cycle[q];
-          first_port = header_port[q];
-        end
-      note($sformatf("first header after the long core reset on tile %0d in cycle %0d after rst_n rose", first_port,
-                     first_header - core_rise_cycle));
-      if (first_port != 8)
-        fail($sformatf("the first quad after a long core reset went to tile %0d, expected tile 8", first_port));
-      if (first_header < 0 || first_header - core_rise_cycle > FIRST_HEADER_CYCLE)
-        fail($sformatf("first header after a long core reset in cycle %0d after rst_n rose, expected by cycle %0d",
-                       first_header - core_rise_cycle, FIRST_HEADER_CYCLE));
+      header_at = header_cycle[0] - core_rise_cycle;
+      note($sformatf("oldest quad after the long core reset on tile %0d with its header in cycle %0d after rst_n rose",
+                     header_port[0], header_at));
+      if (header_port[0] != expected_port)
+        fail($sformatf("the first quad after a long core reset went to tile %0d, expected tile %0d", header_port[0],
+                       expected_port));
+      if (header_cycle[0] < 0 || header_at < header_from || header_at > header_to)
+        fail($sformatf("first header after a long core reset in cycle %0d after rst_n rose, expected in %0d to %0d",
+                       header_at, header_from, header_to));
+      if (first_header < header_cycle[0])
+        fail($sformatf("a header after a long core reset left in cycle %0d, before the oldest quad's",
+                       first_header - core_rise_cycle));
     endtask
 
     // Resets at their minimum lengths swept over a mask transfer: the core reset alone in each clk cycle, the ring
diff -ruN a/tb/bary_top_scan.svh b/tb/bary_top_scan.svh
--- a/tb/bary_top_scan.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/bary_top_scan.svh	2026-12-25 17:53:48.175264019 +0000
@@ -0,0 +1,156 @@
+// Scan prologue and restore sequence
+
+    // Scan timing
+    // The shift fills every ring_clk chain (1,029 flops at most, with a margin of two) and the top's own flops at the
+    // head of every clk chain, among them the three that release 1.3 adds.
+    localparam int SHIFT_CYCLES = 1031;
+    localparam realtime SHIFT_HALF = 2.5ns;
+    localparam int TEST_RESET_PULSES = 3;
+    localparam int RESTORE_QUADS = 64;
+
+    // Draw the pattern and the mask from the run's seed, apart from the stream of $urandom
+    int pattern_state;
+
+    // Pulse the prologue clocks once at the shift period, high in its second half
+    task automatic scan_pulse(bit core, bit ring);
+      #(SHIFT_HALF);
+      scan_clk = core;
+      scan_ring_clk = ring;
+      #(SHIFT_HALF);
+      scan_clk = 1'b0;
+      scan_ring_clk = 1'b0;
+    endtask
+
+    // Shift a random pattern into all chains and capture it on one clock, then step 1 of the restore sequence.
+    // The prologue drives the ports itself, because the model starts with the free-running clocks. On RTL the scan
+    // inputs are tied off, so the shift cycles only run the block from its start state.
+    task automatic scan_prologue();
+      bit capture_ring;
+      pattern_state = seed;
+      capture_ring = 1'($random(pattern_state));
+      note($sformatf("scan prologue: %0d shift cycles of a random pattern, capture on %s", SHIFT_CYCLES,
+                     capture_ring ? "ring_clk" : "clk"));
+      prologue_clocks = 1'b1;
+
+      // Shift both clocks together, with the resets inactive and no transfer offered
+      test_mode = 1'b1;
+      scan_en = 1'b1;
+      dut_rst_n <= 1'b1;
+      dut_ring_rst_n <= 1'b1;
+      dut_quad_valid <= 1'b0;
+      dut_coef_valid <= 1'b0;
+      dut_ring_in_valid <= 1'b0;
+      dut_res_ready <= '0;
+      repeat (SHIFT_CYCLES) begin
+        scan_in = 18'($random(pattern_state));
+        scan_pulse(1'b1, 1'b1);
+      end
+
+      // Capture on one clock, 10 ns after the last shift edge, with random inputs and the other clock low
+      scan_en = 1'b0;
+      scan_in = '0;
+      dut_quad_valid <= 1'($random(pattern_state));
+      dut_quad_data <= {$random(pattern_state), $random(pattern_state), $random(pattern_state)};
+      dut_coef_valid <= 1'($random(pattern_state));
+      dut_coef_data <= {$random(pattern_state), $random(pattern_state), $random(pattern_state),
+                        $random(pattern_state)};
+      dut_ring_in_valid <= 1'($random(pattern_state));
+      dut_ring_in_data <= $random(pattern_state);
+      dut_res_ready <= 16'($random(pattern_state));
+      #(2 * SHIFT_HALF);
+      scan_pulse(!capture_ring, capture_ring);
+      #(2 * SHIFT_HALF);
+
+      // Step 1: both resets low in test_mode, then 3 pulses of each clock, one clock at a time
+      note($sformatf("restore step 1: resets low in test_mode, %0d pulses of clk, then of ring_clk",
+                     TEST_RESET_PULSES));
+      dut_rst_n <= 1'b0;
+      dut_ring_rst_n <= 1'b0;
+      dut_quad_valid <= 1'b0;
+      dut_coef_valid <= 1'b0;
+      dut_ring_in_valid <= 1'b0;
+      dut_res_ready <= '0;
+      repeat (TEST_RESET_PULSES) scan_pulse(1'b1, 1'b0);
+      #(2 * SHIFT_HALF);
+      repeat (TEST_RESET_PULSES) scan_pulse(1'b0, 1'b1);
+      #(2 * SHIFT_HALF);
+
+      // Hand the resets, still low, and the ports to the model, and start the functional clocks
+      test_mode = 1'b0;
+      set_ready('1, READY_LOW, 0);
+      prologue_clocks = 1'b0;
+      prologue_done = 1'b1;
+    endtask
+
+    // Steps 2 and 3 of the restore sequence on the functional clocks, then a mask drawn from the seed
+    task automatic restore_after_scan();
+      logic [15:0] mask = 16'($unsigned($random(pattern_state)) % 32'hFFFE + 1);
+      realtime ring_edge_at;
+      int id;
+      int tries = 0;
+      bit done = 1'b0;
+      int done_before;
+
+      // Hold both resets for 3 ring cycles, and release the core reset at the first clk edge after the ring reset
+      note("restore step 2: functional clocks, both resets low for 3 ring cycles");
+      ring_idle(RING_RESET_CYCLES);
+      ring_rst_n = 1'b1;
+      ring_edge_at = $realtime + 2 * ring_half;
+      while ($realtime + 2 * clk_half < ring_edge_at)
+        core_step();
+      rst_n = 1'b1;
+      wait_core_out_of_reset();
+      set_ready('1, READY_HIGH, 100);
+
+      // Read 0x01 in ring cycle 8, and again while it is busy
+      wait_to_send_in(RING_ENABLE_FREE_CYCLE);
+      while (!done && tries < 12) begin
+        ring_send(enable_frame(RING_OP_READ, 0), id);
+        while (frame_send_cycle[id] < 0)
+          ring_step();
+        if (tries == 0 && frame_send_cycle[id] != ring_rise_cycle + RING_ENABLE_FREE_CYCLE)
+          fail($sformatf("restore: the bench sent the first read of 0x01 in ring cycle %0d, not %0d",
+                         frame_send_cycle[id] - ring_rise_cycle, RING_ENABLE_FREE_CYCLE));
+        ring_wait(id);
+        tries++;
+        if (frame_state[id] != FRAME_RETURNED) begin
+          fail($sformatf("restore: read %0d of 0x01 did not return", tries));
+          break;
+        end
+        case (frame_status(frame_got[id]))
+          RING_STATUS_DONE: begin
+            done = 1'b1;
+            note($sformatf("restore step 3: read %0d of 0x01, sent in ring cycle %0d, returned done with %h", tries,
+                           frame_send_cycle[id] - ring_rise_cycle, frame_data(frame_got[id])));
+            if (frame_data(frame_got[id]) != ALL_TILES)
+              fail($sformatf("restore: 0x01 read %h after the scan prologue, expected %h", frame_data(frame_got[id]),
+                             ALL_TILES));
+          end
+          RING_STATUS_BUSY: ;
+          default: begin
+            fail($sformatf("restore: read of 0x01 returned status %0d", frame_status(frame_got[id])));
+            break;
+          end
+        endcase
+      end
+      if (!done)
+        fail($sformatf("restore: no read of 0x01 returned done in %0d tries", tries));
+
+      // Write the sample table and the coefficients, which the pattern left unknown
+      program_table(0, -1);
+      send_primitives(0, int'(meta[META_INITIAL_PRIMITIVES]));
+      wait_primitives_sent(20000);
+
+      // Quads under a mask from the seed come back only on the ports of its tiles
+      note($sformatf("restore: mask %h", mask));
+      enable_set(mask);
+      done_before = done_quads;
+      quads_under_mask(RESTORE_QUADS, mask, "after the restore");
+      if (done_quads - done_before != RESTORE_QUADS)
+        fail($sformatf("restore: %0d of %0d quads completed under mask %h", done_quads - done_before, RESTORE_QUADS,
+                       mask));
+      lone_quad_to_lowest(mask, "after the restore");
+
+      // Enable every tile again for the run that follows
+      enable_set(16'hFFFF);
+    endtask
diff -ruN a/tb/bary_top_tb.sv b/tb/bary_top_tb.sv
--- a/tb/bary_top_tb.sv	2026-12-25 17:46:54.357016125 +0000
+++ b/tb/bary_top_tb.sv	2026-12-25 17:54:27.447827114 +0000
@@ -25,6 +25,10 @@
   // The inputs are driven with nonblocking assignments at the rising edge from the bench's own copies
   logic clk = 1'b0;
   logic ring_clk = 1'b0;
+  logic scan_clk = 1'b0;
+  logic scan_ring_clk = 1'b0;
+  bit prologue_clocks = 1'b0;
+  bit prologue_done = 1'b0;
   logic dut_rst_n = 1'b0;
   logic dut_ring_rst_n = 1'b0;
   logic scan_en = 1'b0;
@@ -46,10 +50,14 @@
   logic [15:0] res_last;
   logic [2047:0] res_data;
 
+  // The scan prologue clocks the design until the free-running clocks start
+  wire dut_clk = prologue_clocks ? scan_clk : clk;
+  wire dut_ring_clk = prologue_clocks ? scan_ring_clk : ring_clk;
+
   bary_top dut (
-    .clk(clk),
+    .clk(dut_clk),
     .rst_n(dut_rst_n),
-    .ring_clk(ring_clk),
+    .ring_clk(dut_ring_clk),
     .ring_rst_n(dut_ring_rst_n),
     .scan_en(scan_en),
     .test_mode(test_mode),
@@ -174,7 +182,8 @@
   // Tile enable register
   localparam int ENABLE_ADDRESS = 1;
   localparam int ALL_TILES = 16'hFFFF;
-  localparam int FIRST_HEADER_CYCLE = 20;
+  localparam int RELOAD_AGAIN_RING_CYCLES = 5;
+  localparam int DISPATCH_HEADER_CYCLES = 12;
   localparam int RING_ENABLE_FREE_CYCLE = 8;
   int header_log_port [$];
   longint header_log_accept [$];
@@ -196,16 +205,27 @@
   endfunction
 
   // Clocks
+  // The reset_both run starts with a scan prologue on its own clocks, so there the free-running clocks and the model
+  // that they drive start only after it.
+
+  function automatic bit starts_with_scan();
+    string name;
+    return $value$plusargs("test=%s", name) && name == "reset_both";
+  endfunction
 
   initial begin
     period_ns = 0.694;
     void'($value$plusargs("period_ns=%f", period_ns));
     clk_half = period_ns * 1ns / 2.0;
     ring_half = 5ns;
+    if (starts_with_scan())
+      wait (prologue_done);
     forever #(clk_half) clk = ~clk;
   end
 
   initial begin
+    if (starts_with_scan())
+      wait (prologue_done);
     #(1.234ns);
     forever #(ring_half) ring_clk = ~ring_clk;
   end
@@ -2034,6 +2054,7 @@
     endtask
 
     `include "bary_top_enable.svh"
+    `include "bary_top_scan.svh"
 
   endclass
 
@@ -2378,6 +2399,8 @@
         runner.enable_after_reset_ring();
       end
       "reset_both": begin
+        runner.scan_prologue();
+        runner.restore_after_scan();
         runner.run_reset_both();
         runner.enable_after_reset_both();
       end
