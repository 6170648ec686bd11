diff -ruN a/tb/bary_top_enable.svh b/tb/bary_top_enable.svh
--- a/tb/bary_top_enable.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/bary_top_enable.svh	2026-12-24 22:59:30.656339104 +0000
@@ -0,0 +1,712 @@
+// Tile enable sequences
+
+    // Access the top's register 0x01
+
+    function automatic logic [31:0] enable_frame(int operation, int data);
+      return frame(operation, 0, 0, ENABLE_ADDRESS, data);
+    endfunction
+
+    // Read 0x01 until it is settled; busy is repeated, anything else fails
+    task automatic enable_read(output int value);
+      logic [31:0] got;
+      int state;
+      value = -1;
+      for (int attempt = 0; attempt < 12; attempt++) begin
+        ring_transact(enable_frame(RING_OP_READ, 0), got, state);
+        if (state != FRAME_RETURNED) continue;
+        case (frame_status(got))
+          RING_STATUS_DONE: begin
+            value = frame_data(got);
+            return;
+          end
+          RING_STATUS_BUSY: ring_idle(2);
+          default: begin
+            fail($sformatf("read of 0x01 returned status %0d", frame_status(got)));
+            return;
+          end
+        endcase
+      end
+      fail("reads of 0x01 stayed busy");
+    endtask
+
+    // Write 0x01 until it is taken, then read it back
+    task automatic enable_set(logic [15:0] mask);
+      logic [31:0] got;
+      int state;
+      int value;
+      bit taken = 0;
+      for (int attempt = 0; attempt < 12 && !taken; attempt++) begin
+        ring_transact(enable_frame(RING_OP_WRITE, mask), got, state);
+        if (state == FRAME_RETURNED && frame_status(got) == RING_STATUS_DONE)
+          taken = 1;
+        else if (state == FRAME_RETURNED && frame_status(got) != RING_STATUS_BUSY)
+          fail($sformatf("write of %h to 0x01 returned status %0d", mask, frame_status(got)));
+        else
+          ring_idle(2);
+      end
+      if (!taken)
+        fail($sformatf("writes of %h to 0x01 stayed busy", mask));
+      enable_read(value);
+      if (value >= 0 && value != mask)
+        fail($sformatf("0x01 read %h after a write of %h", value, mask));
+    endtask
+
+    // Write 0x01 until it is taken
+    task automatic enable_write(logic [15:0] mask);
+      logic [31:0] got;
+      int state;
+      for (int attempt = 0; attempt < 12; attempt++) begin
+        ring_transact(enable_frame(RING_OP_WRITE, mask), got, state);
+        if (state == FRAME_RETURNED && frame_status(got) == RING_STATUS_DONE)
+          return;
+        if (state == FRAME_RETURNED && frame_status(got) != RING_STATUS_BUSY) begin
+          fail($sformatf("write of %h to 0x01 returned status %0d", mask, frame_status(got)));
+          return;
+        end
+        ring_idle(2);
+      end
+      fail($sformatf("writes of %h to 0x01 stayed busy", mask));
+    endtask
+
+    // Read 0x01 after a reset and compare it with the one value that it may hold
+    task automatic enable_expect(int expected, string what);
+      int value;
+      enable_read(value);
+      if (value < 0)
+        return;
+      note($sformatf("%s: 0x01 reads %h", what, value));
+      if (value != expected)
+        fail($sformatf("%s: 0x01 read %h, expected %h", what, value, expected));
+    endtask
+
+    // Tiles outside the mask must return no record after the tiles' last core reset
+    task automatic expect_idle_since_reset(logic [15:0] mask, string what);
+      foreach (port_records[p])
+        if (!mask[p] && port_records[p] != records_at_tile_reset[p])
+          fail($sformatf("%s: disabled tile %0d returned %0d records after the core reset", what, p,
+                         port_records[p] - records_at_tile_reset[p]));
+    endtask
+
+    // Quads under a mask that a read has confirmed, in rounds of the run's vectors
+    task automatic quads_under_mask(int count, logic [15:0] mask, string what);
+      int records_before [TILE_COUNT];
+      foreach (records_before[p]) records_before[p] = port_records[p];
+      note($sformatf("%0d quads on tiles %h", count, mask));
+      for (int first = 0; first < count; first += quad_count) begin
+        send_quads(0, count - first < quad_count ? count - first : quad_count);
+        wait_quads_sent(20000);
+        drain(20000);
+      end
+      foreach (records_before[p])
+        if (!mask[p] && port_records[p] != records_before[p])
+          fail($sformatf("%s: disabled tile %0d returned %0d records", what, p, port_records[p] - records_before[p]));
+    endtask
+
+    // With the block idle every tile holds two credits, so a lone quad goes to the lowest enabled tile
+    task automatic lone_quad_to_lowest(logic [15:0] mask, string what);
+      int lowest = 0;
+      int guard = 0;
+      while (lowest < TILE_COUNT - 1 && !mask[lowest]) lowest++;
+      drain(20000);
+      wait_cycles(40);
+      header_port[0] = -1;
+      send_quads(0, 1);
+      wait_quads_sent(2000);
+      while (quad_state[0] == QUAD_ACCEPTED && guard < 2000) begin
+        core_step();
+        guard++;
+      end
+      if (header_port[0] != lowest)
+        fail($sformatf("%s: a lone quad went to tile %0d, the lowest enabled tile of %h is %0d", what, header_port[0],
+                       mask, lowest));
+    endtask
+
+    function automatic int enabled_count(logic [15:0] mask);
+      return $countones(mask);
+    endfunction
+
+    // Sustained workload on k enabled tiles against one quad every 60 / k cycles
+    task automatic enable_workload(logic [15:0] mask, string name);
+      int records_before [TILE_COUNT];
+      real figure;
+      real target = 60.0 / real'(enabled_count(mask));
+      enable_set(mask);
+      foreach (records_before[p]) records_before[p] = port_records[p];
+      note($sformatf("%s: sustained workload of %0d quads on tiles %h", name, quad_count, mask));
+      send_quads(0, quad_count);
+      wait_quads_sent(40000);
+      // Measure over whole rounds of the enabled tiles, so that their phases cancel
+      figure = cycles_per_quad(64, 64 + (quad_count - 65) / enabled_count(mask) * enabled_count(mask));
+      $display("%s cycles_per_quad %0.3f target %0.3f", name, figure, target);
+      $display("FIGURE cycles_per_quad_k%0d %0.3f", enabled_count(mask), figure);
+      if (figure > target)
+        fail($sformatf("%s: %0.3f cycles per quad with %0d tiles, target %0.3f", name, figure,
+                       enabled_count(mask), target));
+      drain(20000);
+      foreach (records_before[p])
+        if (!mask[p] && port_records[p] != records_before[p])
+          fail($sformatf("%s: disabled tile %0d returned %0d records", name, p, port_records[p] - records_before[p]));
+    endtask
+
+    // Workload run: 15 and 8 enabled tiles, masks written in mid-traffic, then no tile enabled
+    task automatic enable_after_workload();
+      enable_workloads();
+      enable_mid_traffic();
+      enable_none();
+    endtask
+
+    task automatic enable_workloads();
+      set_ready('1, READY_HIGH, 100);
+      quad_gap_percent = 0;
+      enable_workload(16'hFFFE, "workload_k15");
+      enable_workload(16'h5A5A, "workload_k8");
+      enable_set(16'hFFFF);
+    endtask
+
+    // Masks written while quads flow, some confirmed by a read and some not
+    task automatic enable_mid_traffic();
+      logic [15:0] masks [10] = '{16'h7FFF, 16'h00FF, 16'hF0F0, 16'h0001, 16'h8000, 16'hAAAA, 16'h0180, 16'h5555,
+                                  16'hFFFE, 16'hFFFF};
+      set_ready('1, READY_RANDOM, 85);
+      quad_gap_percent = 30;
+      note($sformatf("%0d quads with %0d mask writes among them", quad_count, $size(masks)));
+      send_quads(0, quad_count);
+      foreach (masks[k]) begin
+        logic [31:0] got;
+        int state;
+        ring_idle(5 + $urandom_range(20));
+        if (k % 2 == 0) begin
+          enable_set(masks[k]);
+        end else begin
+          for (int attempt = 0; attempt < 12; attempt++) begin
+            ring_transact(enable_frame(RING_OP_WRITE, masks[k]), got, state);
+            if (state == FRAME_RETURNED && frame_status(got) == RING_STATUS_DONE) break;
+            ring_idle(1);
+          end
+        end
+        note($sformatf("mask %h written", masks[k]));
+      end
+      wait_quads_sent(40000);
+      drain(40000);
+      quad_gap_percent = 0;
+    endtask
+
+    // With no tile enabled the quads wait; one tile then takes them in order, and every tile the rest
+    task automatic enable_none();
+      int taken;
+      int records_before = 0;
+      int records_after = 0;
+      longint previous_header = -1;
+      int previous_quad = -1;
+      int on_first = 0;
+      int accepted_before = accepted_quads;
+      int done_before = done_quads;
+      int lost_before = lost_quads;
+      int failed_before = failed_quads;
+      set_ready('1, READY_HIGH, 100);
+      enable_set(16'h0000);
+      foreach (port_records[p]) records_before += port_records[p];
+      note("no tile enabled: 96 quads offered");
+      send_quads(0, 96);
+      wait_cycles(1000);
+      foreach (port_records[p]) records_after += port_records[p];
+      taken = accepted_quads - accepted_before;
+      note($sformatf("%0d quads accepted with no tile enabled", taken));
+      if (records_after != records_before)
+        fail($sformatf("%0d records returned with no tile enabled", records_after - records_before));
+      if (taken == 0 || taken >= 96)
+        fail($sformatf("%0d of 96 quads accepted with no tile enabled; the queue must fill and hold", taken));
+      if (quad_ready)
+        fail("quad_ready high with the quad queue full and no tile enabled");
+      if (outstanding() != taken || lost_quads != lost_before)
+        fail($sformatf("%0d quads outstanding of %0d accepted, %0d lost", outstanding(), taken,
+                       lost_quads - lost_before));
+
+      note("tile 0 alone");
+      enable_set(16'h0001);
+      wait_cycles(500);
+      enable_set(16'h0000);
+      wait_cycles(200);
+      note("every tile");
+      enable_set(16'hFFFF);
+      wait_quads_sent(20000);
+      drain(20000);
+      if (done_quads - done_before != 96 || lost_quads != lost_before || failed_quads != failed_before)
+        fail($sformatf("%0d of 96 quads completed, %0d lost, %0d wrong", done_quads - done_before,
+                       lost_quads - lost_before, failed_quads - failed_before));
+
+      // Quads launched to one tile come back in acceptance order
+      for (int q = 0; q < 96; q++) begin
+        if (header_port[q] != 0) continue;
+        on_first++;
+        if (previous_quad >= 0 && header_cycle[q] <= previous_header)
+          fail($sformatf("quad %0d returned on tile 0 in cycle %0d, before quad %0d in cycle %0d", q, header_cycle[q],
+                         previous_quad, previous_header));
+        previous_quad = q;
+        previous_header = header_cycle[q];
+      end
+      note($sformatf("%0d quads went to tile 0 in acceptance order", on_first));
+      if (on_first == 0)
+        fail("no quad went to tile 0 while it was the only enabled tile");
+    endtask
+
+    // Ring run: read-back, busy windows, error cases and broadcasts at 0x01, with table version `version` in the
+    // tiles
+    task automatic enable_after_ring(int version);
+      int value;
+      int busy_reads = 0;
+      int ids [$];
+      logic [31:0] got;
+      int state;
+      logic [15:0] patterns [6] = '{16'h0000, 16'hA5A5, 16'h5A5A, 16'h8001, 16'h7FFE, 16'hFFFF};
+      set_ready('1, READY_HIGH, 100);
+
+      note("0x01 after the ring resets");
+      enable_expect(ALL_TILES, "after the ring resets");
+
+      note("read-back of written patterns");
+      foreach (patterns[k]) enable_set(patterns[k]);
+
+      note("write, read and write in consecutive ring cycles");
+      for (int k = 0; k < 3; k++) begin
+        int id;
+        ring_send(enable_frame(k == 1 ? RING_OP_READ : RING_OP_WRITE, k == 2 ? 16'h1234 : 16'h0FF0), id);
+        ids.push_back(id);
+      end
+      foreach (ids[k]) ring_wait(ids[k]);
+      if (frame_status(frame_got[ids[0]]) != RING_STATUS_DONE)
+        fail($sformatf("write of 0x01 to an idle crossing returned status %0d", frame_status(frame_got[ids[0]])));
+      if (frame_status(frame_got[ids[1]]) != RING_STATUS_BUSY)
+        fail($sformatf("read of 0x01 one ring cycle after a write returned status %0d, expected busy",
+                       frame_status(frame_got[ids[1]])));
+      if (frame_status(frame_got[ids[2]]) != RING_STATUS_BUSY)
+        fail($sformatf("write of 0x01 two ring cycles after a write returned status %0d, expected busy",
+                       frame_status(frame_got[ids[2]])));
+      enable_read(value);
+      if (value >= 0 && value != 16'h0FF0)
+        fail($sformatf("0x01 read %h, expected the first write 0FF0", value));
+
+      note("busy while the write crosses, then done");
+      begin
+        int id;
+        int first_done = -1;
+        int read_ids [16];
+        ring_send(enable_frame(RING_OP_WRITE, 16'h3C3C), id);
+        for (int k = 0; k < 16; k++) ring_send(enable_frame(RING_OP_READ, 0), read_ids[k]);
+        ring_wait(read_ids[15]);
+        if (frame_status(frame_got[id]) != RING_STATUS_DONE)
+          fail($sformatf("write of 0x01 returned status %0d", frame_status(frame_got[id])));
+        for (int k = 0; k < 16; k++) begin
+          case (frame_status(frame_got[read_ids[k]]))
+            RING_STATUS_BUSY: begin
+              busy_reads++;
+              if (first_done >= 0)
+                fail($sformatf("read %0d after the write was busy again after read %0d was done", k, first_done));
+            end
+            RING_STATUS_DONE: begin
+              if (first_done < 0) first_done = k;
+              if (frame_data(frame_got[read_ids[k]]) != 16'h3C3C)
+                fail($sformatf("read %0d after the write returned %h, expected 3C3C", k,
+                               frame_data(frame_got[read_ids[k]])));
+            end
+            default: fail($sformatf("read %0d after the write returned status %0d", k,
+                                    frame_status(frame_got[read_ids[k]])));
+          endcase
+        end
+        // The crossing stays busy for 5 ring cycles: 2 while the acknowledge crosses up, one to drop the request and
+        // 2 while the acknowledge's fall crosses back. The core side's part takes a few clk cycles inside the first.
+        note($sformatf("%0d reads busy while the write crossed", busy_reads));
+        if (busy_reads != 5 || first_done != 5)
+          fail($sformatf("reads after a write: %0d busy, first done %0d, expected 5 busy", busy_reads, first_done));
+      end
+
+      note("reserved operations, other top addresses and frames that are not requests");
+      ring_post(enable_frame(2, 16'h1111), RING_STATUS_ERROR, "operation 2 at 0x01");
+      ring_post(enable_frame(3, 16'h2222), RING_STATUS_ERROR, "operation 3 at 0x01");
+      ring_post(frame(RING_OP_WRITE, 0, 0, 0, 16'h0001), RING_STATUS_ERROR, "write of 0x00");
+      ring_post(frame(RING_OP_READ, 0, 0, 2, 0), RING_STATUS_ERROR, "read of 0x02");
+      ring_post(frame(RING_OP_WRITE, 0, 0, 2, 16'h0F0F), RING_STATUS_ERROR, "write of 0x02");
+      ring_post(frame(RING_OP_WRITE, 0, 0, 7'h41, 16'h0F0F), RING_STATUS_ERROR, "write of 0x41");
+      for (int k = 1; k < 4; k++)
+        ring_post(frame(RING_OP_WRITE, k, 0, ENABLE_ADDRESS, 16'h0000), k, "write of 0x01 that is not a request");
+      ring_post(enable_frame(2, 16'h0000), RING_STATUS_ERROR, "operation 2 at 0x01 while idle");
+      ring_check_posted();
+      ring_transact(frame(RING_OP_READ, 0, 0, 0, 0), got, state);
+      if (frame_status(got) != RING_STATUS_DONE || frame_data(got) != {8'd16, 8'(LANES)})
+        fail($sformatf("top register 0x00 read %h, expected done with %h", got, {8'd16, 8'(LANES)}));
+      enable_read(value);
+      if (value >= 0 && value != 16'h3C3C)
+        fail($sformatf("0x01 read %h after frames that must not change it, expected 3C3C", value));
+
+      // A broadcast to 0x01 is a table write in every tile and leaves the top's register alone
+      note("broadcast write of 0x01 goes to the tables");
+      broadcast_write(ENABLE_ADDRESS, 16'h0000);
+      enable_read(value);
+      if (value >= 0 && value != 16'h3C3C)
+        fail($sformatf("0x01 read %h after a broadcast write of 0x01, expected 3C3C", value));
+      begin
+        int expected [TILE_COUNT][16];
+        table_of(version, expected);
+        for (int t = 0; t < TILE_COUNT; t++) expected[t][ENABLE_ADDRESS] = 16'h0000;
+        read_back('1, 16'h0002, expected, 0, "table register 1 after a broadcast to 0x01");
+      end
+      broadcast_write(ENABLE_ADDRESS, table_register(version, ENABLE_ADDRESS));
+
+      quads_under_mask(160, 16'h3C3C, "tiles 3C3C");
+
+      note("busy windows of 0x01 after a ring reset and after a core reset");
+      reads_after_ring_reset(-1);
+      for (int offset = 0; offset < 6; offset++) reads_after_ring_reset(offset);
+      core_reset_busy_windows();
+      enable_set(16'hFFFF);
+    endtask
+
+    // Reads of 0x01 in every ring cycle from cycle 2 after a ring reset, which comes a number of ring cycles after a
+    // write or with the crossing idle. The top drops the frame of cycle 2, the refresh keeps frames of cycles 3 to 7
+    // busy, and reads from cycle 8 on are served with all tiles.
+    task automatic reads_after_ring_reset(int offset);
+      int ids [14];
+      int served = -1;
+      string what = offset < 0 ? "ring reset" : $sformatf("ring reset %0d ring cycles after a write", offset);
+      if (offset >= 0) begin
+        int id;
+        ring_send(enable_frame(RING_OP_WRITE, 16'h5AA5 ^ 16'(offset)), id);
+        while (frame_send_cycle[id] < 0) ring_step();
+        ring_idle(offset);
+      end
+      ring_reset(RING_RESET_CYCLES);
+      wait_to_send_in(RING_TOP_FIRST_CYCLE);
+      for (int k = 0; k < 14; k++) ring_send(enable_frame(RING_OP_READ, 0), ids[k]);
+      ring_wait(ids[13]);
+      for (int k = 0; k < 14; k++) begin
+        int entered = int'(frame_send_cycle[ids[k]] - ring_rise_cycle);
+        int status = frame_state[ids[k]] == FRAME_RETURNED ? frame_status(frame_got[ids[k]]) : -1;
+        if (entered != RING_TOP_FIRST_CYCLE + k)
+          fail($sformatf("%s: the bench sent a read of 0x01 in ring cycle %0d, not %0d", what, entered,
+                         RING_TOP_FIRST_CYCLE + k));
+        else if (k == 0 && frame_state[ids[k]] != FRAME_LOST)
+          fail($sformatf("%s: a read of 0x01 in ring cycle 2 came back; the top must drop it", what));
+        else if (k > 0 && status == RING_STATUS_BUSY && served >= 0)
+          fail($sformatf("%s: read of 0x01 in ring cycle %0d busy after the one of cycle %0d was served", what,
+                         entered, served));
+        else if (k > 0 && status == RING_STATUS_DONE && frame_data(frame_got[ids[k]]) != ALL_TILES)
+          fail($sformatf("%s: read of 0x01 in ring cycle %0d gave %h, expected %h", what, entered,
+                         frame_data(frame_got[ids[k]]), ALL_TILES));
+        else if (k > 0 && status != RING_STATUS_BUSY && status != RING_STATUS_DONE)
+          fail($sformatf("%s: read of 0x01 in ring cycle %0d returned status %0d", what, entered, status));
+        if (k > 0 && status == RING_STATUS_DONE && served < 0)
+          served = entered;
+      end
+      note($sformatf("%s: reads of 0x01 served from ring cycle %0d", what, served));
+      if (served != RING_ENABLE_FREE_CYCLE)
+        fail($sformatf("%s: first read of 0x01 served in ring cycle %0d, expected %0d", what, served,
+                       RING_ENABLE_FREE_CYCLE));
+    endtask
+
+    // Frames of 0x01 in every ring cycle across a core reset of minimum length, which starts a number of clk
+    // cycles after a ring edge. The node serves reads until it sees the reset, then answers busy in that cycle and
+    // in the 5 cycles of the reload's handshake, and serves them again after. The frame at write_at, if any, is a
+    // write of another value.
+    task automatic frames_across_core_reset(int phase, int write_at, output int first_busy);
+      int ids [20];
+      int value;
+      int busy = 0;
+      enable_read(value);
+      first_busy = -1;
+      for (int k = 0; k < 20; k++)
+        ring_send(enable_frame(k == write_at ? RING_OP_WRITE : RING_OP_READ, k == write_at ? value ^ 16'h0F00 : 0),
+                  ids[k]);
+      while (frame_send_cycle[ids[2]] < 0) ring_step();
+      wait_cycles(phase);
+      core_reset(CORE_RESET_CYCLES);
+      ring_wait(ids[19]);
+      for (int k = 0; k < 20; k++) begin
+        int status = frame_state[ids[k]] == FRAME_RETURNED ? frame_status(frame_got[ids[k]]) : -1;
+        if (status == RING_STATUS_BUSY) begin
+          if (first_busy < 0) first_busy = k;
+          if (first_busy >= 0 && k != first_busy + busy)
+            fail($sformatf("core reset %0d cycles after a ring edge: frame %0d of 0x01 busy after frame %0d was done",
+                           phase, k, first_busy + busy));
+          busy++;
+        end else if (status != RING_STATUS_DONE) begin
+          fail($sformatf("core reset %0d cycles after a ring edge: frame %0d of 0x01 returned status %0d", phase, k,
+                         status));
+        end else if (k != write_at && frame_data(frame_got[ids[k]]) != value) begin
+          fail($sformatf("core reset %0d cycles after a ring edge: read %0d of 0x01 gave %h, expected %h", phase, k,
+                         frame_data(frame_got[ids[k]]), value));
+        end
+      end
+      note($sformatf("core reset %0d cycles after a ring edge: frames %0d to %0d of 0x01 busy", phase, first_busy,
+                     first_busy + busy - 1));
+      if (first_busy < 1 || busy != 6)
+        fail($sformatf("core reset %0d cycles after a ring edge: %0d frames of 0x01 busy from frame %0d, expected 6 after a served one",
+                       phase, busy, first_busy));
+      if (write_at >= 0 && first_busy != write_at)
+        fail($sformatf("core reset %0d cycles after a ring edge: the write was frame %0d, but the first busy frame was %0d",
+                       phase, write_at, first_busy));
+      enable_expect(value, $sformatf("core reset %0d cycles after a ring edge", phase));
+    endtask
+
+    // Core resets at three phases of a ring cycle, then the middle one again with a write in the cycle in which the
+    // node first saw the reset, which must get busy like the read there
+    task automatic core_reset_busy_windows();
+      int first_busy [3];
+      int unused;
+      for (int k = 0; k < 3; k++) frames_across_core_reset(6 * k, -1, first_busy[k]);
+      if (first_busy[1] > 0)
+        frames_across_core_reset(6, first_busy[1], unused);
+    endtask
+
+    // Ring reset run: ring resets in each ring cycle of a mask write, then the sweep at the minimum length
+    task automatic enable_after_reset_ring();
+      int value = ALL_TILES;
+      enable_ring_resets();
+      set_ready('1, READY_RANDOM, 70);
+      reset_sweep(1, 10, 1, value);
+      enable_expect(value, "after the ring reset sweep");
+      quads_under_mask(200, 16'(value), "after the ring reset sweep");
+      lone_quad_to_lowest(16'(value), "after the ring reset sweep");
+    endtask
+
+    // Ring resets at each ring cycle of a mask write, with an access to 0x01 in the first ring cycle after each
+    task automatic enable_ring_resets();
+      int chunk = quad_count / 8;
+      set_ready('1, READY_RANDOM, 70);
+      quad_gap_percent = 40;
+      for (int offset = 0; offset < 8; offset++) begin
+        int id;
+        int first_id;
+        int crossing = -1;
+        logic [15:0] mask = 16'h0F0F ^ 16'(offset * 16'h1111);
+        logic [15:0] early = 16'hF00F ^ 16'(offset);
+        send_quads(chunk * offset, chunk);
+        enable_write(16'h00FF ^ 16'(offset << 8));
+        ring_send(enable_frame(RING_OP_WRITE, mask), id);
+        while (frame_send_cycle[id] < 0) ring_step();
+        ring_idle(offset);
+        ring_reset(RING_RESET_CYCLES);
+        wait_to_send_in(RING_FIRST_CYCLE);
+        ring_send(enable_frame(offset % 2 ? RING_OP_WRITE : RING_OP_READ, early), first_id);
+        ring_wait(first_id);
+        if (frame_state[first_id] != FRAME_RETURNED) begin
+          fail("access to 0x01 in the first ring cycle after a ring reset did not return");
+        end else if (offset % 2) begin
+          if (frame_status(frame_got[first_id]) == RING_STATUS_DONE) crossing = early;
+          else if (frame_status(frame_got[first_id]) != RING_STATUS_BUSY)
+            fail($sformatf("write of 0x01 in the first ring cycle after a ring reset returned status %0d",
+                           frame_status(frame_got[first_id])));
+        end else if (frame_status(frame_got[first_id]) == RING_STATUS_DONE) begin
+          if (frame_data(frame_got[first_id]) != ALL_TILES)
+            fail($sformatf("read of 0x01 in the first ring cycle after a ring reset returned %h",
+                           frame_data(frame_got[first_id])));
+        end else if (frame_status(frame_got[first_id]) != RING_STATUS_BUSY)
+          fail($sformatf("read of 0x01 in the first ring cycle after a ring reset returned status %0d",
+                         frame_status(frame_got[first_id])));
+        note($sformatf("ring reset %0d ring cycles after a write of %h: first access returned status %0d", offset,
+                       mask, frame_status(frame_got[first_id])));
+        enable_expect(crossing >= 0 ? crossing : ALL_TILES,
+                      $sformatf("ring reset %0d ring cycles after the write", offset));
+
+        // The refresh must carry all tiles to the scheduler, whatever the write before the reset held
+        wait_quads_sent(20000);
+        lone_quad_to_lowest(crossing >= 0 ? crossing : ALL_TILES,
+                            $sformatf("ring reset %0d ring cycles after a write of %h", offset, mask));
+      end
+    endtask
+
+    // Core reset run: core resets in mid-traffic during mask writes, then the sweep at the minimum length
+    task automatic enable_after_reset_core();
+      int value = ALL_TILES;
+      enable_core_resets();
+      long_core_reset_first_quad();
+      set_ready('1, READY_RANDOM, 70);
+      enable_set(16'hFFFF);
+      reset_sweep(0, int'(7 * 10.0 / period_ns), 1, value);
+      enable_expect(value, "after the core reset sweep");
+      quads_under_mask(200, 16'(value), "after the core reset sweep");
+      lone_quad_to_lowest(16'(value), "after the core reset sweep");
+      enable_set(16'hFFFF);
+    endtask
+
+    // Both resets run: the sweep of both resets together at their minimum lengths, then a core reset inside a
+    // long ring reset
+    task automatic enable_after_reset_both();
+      int value = ALL_TILES;
+      set_ready('1, READY_RANDOM, 70);
+      reset_sweep(2, int'(7 * 10.0 / period_ns) / 4, 4, value);
+      enable_expect(value, "after the sweep of both resets");
+      quads_under_mask(200, 16'(value), "after the sweep of both resets");
+      lone_quad_to_lowest(16'(value), "after the sweep of both resets");
+      core_reset_in_ring_reset();
+    endtask
+
+    // The node cannot send the reload while it is in ring reset, so after a core reset inside a ring reset no quad
+    // may be dispatched until the ring reset has ended, though quads are accepted into the queue
+    task automatic core_reset_in_ring_reset();
+      int accepted_before;
+      note("core reset inside a ring reset of 30 ring cycles, with quads waiting");
+      set_ready('1, READY_HIGH, 100);
+      quad_gap_percent = 0;
+      enable_set(16'h0FF0);
+      start_ring_reset(30);
+      ring_idle(5);
+      send_quads(0, 100);
+      wait_cycles(40);
+      core_reset(CORE_RESET_CYCLES);
+      accepted_before = accepted_quads;
+      check_core_first_cycle("core reset inside a ring reset");
+      while (!ring_rst_n) core_step();
+      note($sformatf("%0d quads accepted after the core reset while the ring was in reset",
+                     accepted_quads - accepted_before));
+      if (accepted_quads == accepted_before)
+        fail("no quad was accepted after a core reset while the ring was in reset");
+      foreach (port_records[p])
+        if (port_records[p] != records_at_tile_reset[p])
+          fail($sformatf("tile %0d returned %0d records after a core reset before the ring reset ended", p,
+                         port_records[p] - records_at_tile_reset[p]));
+      wait_helpers();
+      wait_quads_sent(20000);
+      drain(20000);
+      enable_expect(ALL_TILES, "after a core reset inside a ring reset");
+      lone_quad_to_lowest(ALL_TILES, "after a core reset inside a ring reset");
+    endtask
+
+    // Core resets in mid-traffic at each ring cycle of a mask write and at two phases within it, and once after the
+    // write has settled, with a read of 0x01 that meets the node in the ring cycle after the reset began. The
+    // register keeps the last value written and done, and after the reset only the tiles in it may get a quad.
+    task automatic enable_core_resets();
+      int chunk = quad_count / 14;
+      set_ready('1, READY_RANDOM, 70);
+      quad_gap_percent = 20;
+      for (int trial = 0; trial < 14; trial++) begin
+        int id;
+        int first_id;
+        int expected;
+        int done_before;
+        int delay = trial < 12 ? trial / 2 : 10;
+        int phase = (trial % 2) * 7;
+        logic [15:0] base = 16'h00FF ^ 16'(trial << 8);
+        logic [15:0] mask = 16'h0F0F ^ 16'(trial * 16'h1111);
+        string what = $sformatf("core reset %0d ring cycles and %0d cycles after a write of %h", delay, phase, mask);
+        enable_write(base);
+        send_quads(chunk * trial, chunk / 2);
+        ring_send(enable_frame(RING_OP_WRITE, mask), id);
+        while (frame_send_cycle[id] < 0) ring_step();
+        ring_idle(delay);
+
+        // Start the reset in the ring cycle in which the read enters, so that it meets the node in the next one
+        ring_send(enable_frame(RING_OP_READ, 0), first_id);
+        send_quads(chunk * trial + chunk / 2, chunk - chunk / 2);
+        while (frame_send_cycle[first_id] < 0) ring_step();
+        wait_cycles(phase);
+        core_reset(CORE_RESET_CYCLES);
+        check_core_first_cycle("core reset in a mask write");
+        done_before = done_quads;
+        ring_wait(first_id);
+        ring_wait(id);
+        expected = frame_status(frame_got[id]) == RING_STATUS_DONE ? int'(mask) : int'(base);
+        note($sformatf("%s (status %0d): first read status %0d%s", what, frame_status(frame_got[id]),
+                       frame_status(frame_got[first_id]), frame_status(frame_got[first_id]) == RING_STATUS_DONE
+                         ? $sformatf(" data %h", frame_data(frame_got[first_id])) : ""));
+        if (frame_status(frame_got[first_id]) == RING_STATUS_DONE && frame_data(frame_got[first_id]) != expected)
+          fail($sformatf("%s: read of 0x01 as the reset began returned %h, expected %h", what,
+                         frame_data(frame_got[first_id]), expected));
+        enable_expect(expected, what);
+
+        // Tiles disabled by the last write take no quad after the reset
+        wait_quads_sent(20000);
+        drain(20000);
+        expect_idle_since_reset(16'(expected), what);
+        if (done_quads == done_before)
+          fail($sformatf("%s: no quad completed after the reset", what));
+        lone_quad_to_lowest(16'(expected), what);
+      end
+    endtask
+
+    // A core reset of 600 cycles with quads waiting. The node raises the reload while the top is still in reset, so
+    // the core copy loads as the top leaves reset, and the first quad goes out when the first credits arrive. Those
+    // of tiles 0 and 8 reach the top in cycle 6 after rst_n rises, tile 0 is disabled, and tile 8 returns its header
+    // 14 cycles after that, as for a quad accepted then.
+    task automatic long_core_reset_first_quad();
+      longint first_header = -1;
+      int first_port = -1;
+      set_ready('1, READY_HIGH, 100);
+      quad_gap_percent = 0;
+      enable_set(16'hFFFE);
+      drain(20000);
+      note("core reset of 600 cycles with quads waiting on tiles fffe");
+      start_core_reset(600);
+      while (!top_in_reset) core_step();
+      wait_cycles(100);
+      send_quads(0, 8);
+      wait_helpers();
+      check_core_first_cycle("long core reset with quads waiting");
+      wait_quads_sent(2000);
+      drain(4000);
+      for (int q = 0; q < 8; q++)
+        if (header_cycle[q] >= 0 && (first_header < 0 || header_cycle[q] < first_header)) begin
+          first_header = header_cycle[q];
+          first_port = header_port[q];
+        end
+      note($sformatf("first header after the long core reset on tile %0d in cycle %0d after rst_n rose", first_port,
+                     first_header - core_rise_cycle));
+      if (first_port != 8)
+        fail($sformatf("the first quad after a long core reset went to tile %0d, expected tile 8", first_port));
+      if (first_header < 0 || first_header - core_rise_cycle > FIRST_HEADER_CYCLE)
+        fail($sformatf("first header after a long core reset in cycle %0d after rst_n rose, expected by cycle %0d",
+                       first_header - core_rise_cycle, FIRST_HEADER_CYCLE));
+    endtask
+
+    // Resets at their minimum lengths swept over a mask transfer: the core reset alone in each clk cycle, the ring
+    // reset alone in each ring cycle, and both together in every fourth clk cycle. Each trial reads 0x01 once the
+    // crossing has settled and the next trial's write follows that read. A core reset alone keeps the last value
+    // written and done, and a ring reset sets all tiles.
+    task automatic reset_sweep(int kind, int trials, int step, inout int value);
+      string which = kind == 0 ? "core reset" : kind == 1 ? "ring reset" : "both resets";
+      int busy = 0;
+      int write_ids [$];
+      int read_ids [$];
+      logic [15:0] masks [$];
+      note($sformatf("%s of minimum length in %0d positions over a mask transfer", which, trials));
+      for (int k = 0; k < trials; k++) begin
+        int id;
+        logic [15:0] mask = 16'h0F0F ^ 16'(k * 16'h0111 + kind * 16'h2000);
+        ring_send(enable_frame(RING_OP_WRITE, mask), id);
+        write_ids.push_back(id);
+        masks.push_back(mask);
+        while (frame_send_cycle[id] < 0) ring_step();
+        if (kind == 1) begin
+          ring_idle(k * step);
+          ring_reset(RING_RESET_CYCLES);
+        end else begin
+          while (cycle < frame_send_core_cycle[id] + 10 + k * step) core_step();
+          if (kind == 2) start_ring_reset(RING_RESET_CYCLES);
+          core_reset(CORE_RESET_CYCLES);
+          wait_helpers();
+        end
+        wait_core_out_of_reset();
+        wait_ring_out_of_reset();
+        ring_idle(14);
+        ring_send(enable_frame(RING_OP_READ, 0), id);
+        read_ids.push_back(id);
+        ring_idle(1);
+
+        // Wait for the read, because the next ring reset would drop it
+        if (kind != 0) ring_wait(id);
+      end
+      foreach (read_ids[k]) begin
+        ring_wait(write_ids[k]);
+        ring_wait(read_ids[k]);
+        if (kind != 0)
+          value = ALL_TILES;
+        else if (frame_state[write_ids[k]] == FRAME_RETURNED && frame_status(frame_got[write_ids[k]]) == RING_STATUS_DONE)
+          value = masks[k];
+        if (frame_state[read_ids[k]] != FRAME_RETURNED || frame_status(frame_got[read_ids[k]]) != RING_STATUS_DONE)
+          busy++;
+        else if (frame_data(frame_got[read_ids[k]]) != value)
+          fail($sformatf("%s in position %0d after a write of %h: 0x01 read %h, expected %h", which, k, masks[k],
+                         frame_data(frame_got[read_ids[k]]), value));
+      end
+      if (busy > 0)
+        fail($sformatf("%s: %0d reads of 0x01 not done 14 ring cycles after the reset", which, busy));
+    endtask
diff -ruN a/tb/bary_top_tb.sv b/tb/bary_top_tb.sv
--- a/tb/bary_top_tb.sv	2026-12-24 22:59:30.650746919 +0000
+++ b/tb/bary_top_tb.sv	2026-12-24 22:59:30.658429975 +0000
@@ -171,6 +171,20 @@
   int background_reads;
   int background_done;
 
+  // Tile enable register
+  localparam int ENABLE_ADDRESS = 1;
+  localparam int ALL_TILES = 16'hFFFF;
+  localparam int FIRST_HEADER_CYCLE = 20;
+  localparam int RING_ENABLE_FREE_CYCLE = 8;
+  int header_log_port [$];
+  longint header_log_accept [$];
+  longint header_log_cycle [$];
+  longint core_reset_log [$];
+  longint core_reset_end_log [$];
+  longint core_reset_ring_edge [$];
+  longint ring_reset_log [$];
+  int records_at_tile_reset [TILE_COUNT];
+
   // Latency figures
   int latency_port [4];
   int latency_value [4];
@@ -238,8 +252,12 @@
     tile_in_reset = test_mode ? !distribution : !tile_sync[1];
     if (core_edges == 3)
       core_checks = 1;
-    if (top_in_reset && !top_in_reset_before)
+    if (top_in_reset && !top_in_reset_before) begin
+      core_reset_log.push_back(cycle);
       enter_top_reset();
+    end
+    if (!top_in_reset && top_in_reset_before && core_reset_log.size() > core_reset_end_log.size())
+      core_reset_end_log.push_back(cycle);
     if (tile_in_reset && !tile_in_reset_before)
       enter_tile_reset();
   endtask
@@ -280,6 +298,7 @@
   endtask
 
   task automatic enter_tile_reset();
+    foreach (port_records[p]) records_at_tile_reset[p] = port_records[p];
     for (int q = 0; q < QUAD_MAX; q++) begin
       if (quad_state[q] == QUAD_ACCEPTED) begin
         quad_state[q] = QUAD_LOST;
@@ -480,6 +499,9 @@
       port_position[p] = 0;
       header_cycle[q] = port_valid_since[p] >= 0 ? port_valid_since[p] : cycle;
       header_port[q] = p;
+      header_log_port.push_back(p);
+      header_log_accept.push_back(accept_cycle[q]);
+      header_log_cycle.push_back(header_cycle[q]);
     end else begin
       q = port_quad[p];
       first = candidate_first(q);
@@ -562,6 +584,7 @@
   task automatic ring_edge();
     bit top_before;
     bit distribution_before;
+    bit ring_top_before;
     if (dut_ring_rst_n && !ring_pin_before)
       ring_rise_cycle = ring_cycle;
     if (!dut_ring_rst_n && ring_pin_before)
@@ -576,7 +599,12 @@
     ring_distribution = top_before;
     ring_tile_sync[1] = ring_tile_sync[0];
     ring_tile_sync[0] = distribution_before;
+    ring_top_before = ring_top_in_reset;
     ring_top_in_reset = test_mode ? !ring_rst_n : !ring_top_sync[1];
+    if (ring_top_in_reset && !ring_top_before)
+      ring_reset_log.push_back(cycle);
+    if (core_reset_ring_edge.size() < core_reset_log.size())
+      core_reset_ring_edge.push_back(cycle);
     ring_tile_in_reset = test_mode ? !ring_distribution : !ring_tile_sync[1];
     if (ring_edges == 3)
       ring_checks = 1;
@@ -2005,6 +2033,8 @@
                          TILE_HEADER_DELAY));
     endtask
 
+    `include "bary_top_enable.svh"
+
   endclass
 
   // Main
@@ -2095,6 +2125,7 @@
       port_valid_since[p] = -1;
       port_stalled[p] = 0;
       port_records[p] = 0;
+      records_at_tile_reset[p] = 0;
       port_skipping[p] = 0;
     end
     for (int f = 0; f < RING_FRAME_MAX; f++) begin
@@ -2120,6 +2151,193 @@
     $asserton;
   end
 
+  // Tile enable monitor
+  // The bench cannot see the core copy of the register, so it keeps the set of masks that the scheduler may hold in
+  // each core cycle and checks every quad's tile against that set over the cycles in which the quad can have been
+  // dispatched, from its acceptance to 8 cycles before its header. A frame that the bench drives at a ring edge is at
+  // the node for the next ring cycle, so a write takes effect at the end of it and reaches the core copy a few clk
+  // cycles later. A read that returns done bounds the core copy by the value read from the node's cycle on.
+  // A ring reset sets the register to all tiles and widens the set until a later write or read narrows it again. A
+  // core reset keeps the register and empties the core copy until the reload, which loads no earlier than the third
+  // clk edge after the first ring edge of the reset, after the handshake of a write that had loaded, and not before
+  // the top leaves reset. A write or refresh that the reset kept from loading can load as soon as the top leaves
+  // reset.
+  localparam int MASK_OR = 0;
+  localparam int CORE_RESET = 1;
+  localparam int RING_RESET = 2;
+  localparam int ENABLE_READ_DONE = 3;
+  localparam int ENABLE_WRITE_DONE = 4;
+  localparam int READ_WRONG = 5;
+
+  longint mask_at [$];
+  int mask_kind [$];
+  int mask_value [$];
+
+  function automatic void add_mask_event(longint at, int kind, int value);
+    int k = mask_at.size();
+    while (k > 0 && mask_at[k - 1] > at) k--;
+    mask_at.insert(k, at);
+    mask_kind.insert(k, kind);
+    mask_value.insert(k, value);
+  endfunction
+
+  function automatic bit ring_reset_near(longint from, longint to);
+    foreach (ring_reset_log[k])
+      if (ring_reset_log[k] >= from && ring_reset_log[k] <= to) return 1;
+    return 0;
+  endfunction
+
+  // End of the window after core reset r, which began in cycle at, in which the scheduler may hold no tile
+  function automatic longint empty_until(int r, longint at);
+    longint ends = r < core_reset_end_log.size() ? core_reset_end_log[r] : at;
+    longint ring_period = longint'(10.0 / period_ns);
+    longint empty_end = ends;
+    longint write_at = -1;
+
+    // A refresh after a ring reset, or a write that the reset may have kept from loading, loads as the top leaves
+    // reset
+    if (ring_reset_near(at - 250, ends))
+      return ends;
+    foreach (mask_at[k])
+      if ((mask_kind[k] == ENABLE_WRITE_DONE || mask_kind[k] == MASK_OR) && mask_at[k] <= ends && mask_at[k] > write_at)
+        write_at = mask_at[k];
+    if (write_at > at - 6)
+      return ends;
+
+    // A write that had loaded is brought back by the reload, which cannot start before its handshake has ended in
+    // ring cycle k + 5
+    if (write_at >= 0 && write_at + 5 * ring_period + 2 > empty_end)
+      empty_end = write_at + 5 * ring_period + 2;
+    if (r < core_reset_ring_edge.size() && core_reset_ring_edge[r] + 2 > empty_end)
+      empty_end = core_reset_ring_edge[r] + 2;
+    return empty_end;
+  endfunction
+
+  function automatic bit is_enable_frame(int id);
+    logic [31:0] f = frame_sent[id];
+    return frame_status(f) == RING_STATUS_REQUEST && frame_count(f) == 0 && frame_address(f) == ENABLE_ADDRESS
+           && (frame_op(f) == RING_OP_WRITE || frame_op(f) == RING_OP_READ) && frame_send_core_cycle[id] >= 0;
+  endfunction
+
+  function automatic void check_tile_enable();
+    longint node_delay = longint'(20.0 / period_ns);
+    longint node_start = longint'(10.0 / period_ns) - 1;
+    longint segment_at [$];
+    int segment_mask [$];
+    int possible = ALL_TILES;
+    int register_value = ALL_TILES;
+    int reads_checked = 0;
+    int writes_done = 0;
+    int empty_windows = 0;
+    int misses = 0;
+
+    // Order the register's events by the core cycle at the node
+    mask_at.delete();
+    mask_kind.delete();
+    mask_value.delete();
+    foreach (ring_reset_log[k]) add_mask_event(ring_reset_log[k], RING_RESET, 0);
+    for (int id = 0; id < frame_next; id++) begin
+      longint node;
+      if (!is_enable_frame(id)) continue;
+      node = frame_send_core_cycle[id] + node_delay;
+      if (frame_op(frame_sent[id]) == RING_OP_WRITE && frame_state[id] == FRAME_RETURNED
+          && frame_status(frame_got[id]) == RING_STATUS_DONE)
+        add_mask_event(node, ENABLE_WRITE_DONE, frame_data(frame_sent[id]));
+      else if (frame_op(frame_sent[id]) == RING_OP_WRITE && frame_state[id] != FRAME_RETURNED)
+        add_mask_event(node - 15, MASK_OR, frame_data(frame_sent[id]));
+      else if (frame_op(frame_sent[id]) == RING_OP_READ && frame_state[id] == FRAME_RETURNED
+               && frame_status(frame_got[id]) == RING_STATUS_DONE)
+        add_mask_event(frame_send_core_cycle[id] + node_start, ENABLE_READ_DONE, frame_data(frame_got[id]));
+    end
+    foreach (core_reset_log[k]) add_mask_event(core_reset_log[k], CORE_RESET, k);
+
+    // Check each read against the register: the last write answered done, or all tiles after a ring reset. A core
+    // reset leaves it as it is.
+    for (int k = 0; k < mask_at.size(); k++) begin
+      case (mask_kind[k])
+        ENABLE_WRITE_DONE: begin
+          writes_done++;
+          register_value = mask_value[k];
+        end
+        RING_RESET: register_value = ALL_TILES;
+        ENABLE_READ_DONE: begin
+          reads_checked++;
+          if (mask_value[k] != register_value) begin
+            fail($sformatf("read of 0x01 at the node in cycle %0d returned done with %h, expected %h", mask_at[k],
+                           mask_value[k], register_value));
+            mask_kind[k] = READ_WRONG;
+          end
+        end
+        default: ;
+      endcase
+    end
+
+    // Build the set of masks that the scheduler may hold, cycle by cycle
+    segment_at.push_back(-1);
+    segment_mask.push_back(ALL_TILES);
+    for (int k = 0; k < mask_at.size(); k++) begin
+      case (mask_kind[k])
+        RING_RESET: begin
+          possible = ALL_TILES;
+          segment_at.push_back(mask_at[k]);
+          segment_mask.push_back(possible);
+        end
+        CORE_RESET: begin
+          empty_windows++;
+          segment_at.push_back(mask_at[k]);
+          segment_mask.push_back(0);
+          segment_at.push_back(empty_until(mask_value[k], mask_at[k]));
+          segment_mask.push_back(possible);
+        end
+        MASK_OR, READ_WRONG: begin
+          possible |= mask_value[k];
+          segment_at.push_back(mask_at[k]);
+          segment_mask.push_back(possible);
+        end
+        ENABLE_WRITE_DONE: begin
+          possible |= mask_value[k];
+          segment_at.push_back(mask_at[k] - 15);
+          segment_mask.push_back(possible);
+          if (!ring_reset_near(mask_at[k] - 15, mask_at[k] + 80)) begin
+            possible = mask_value[k];
+            segment_at.push_back(mask_at[k] + 10);
+            segment_mask.push_back(possible);
+          end
+        end
+        ENABLE_READ_DONE: begin
+          if (!ring_reset_near(mask_at[k] - 30, mask_at[k] + 5)) begin
+            possible = mask_value[k];
+            segment_at.push_back(mask_at[k]);
+            segment_mask.push_back(possible);
+          end
+        end
+        default: ;
+      endcase
+    end
+    for (int k = 1; k < segment_at.size(); k++)
+      if (segment_at[k] < segment_at[k - 1]) segment_at[k] = segment_at[k - 1];
+
+    // A quad's tile must have been enabled in some cycle in which the quad can have been dispatched
+    foreach (header_log_port[h]) begin
+      longint from = header_log_accept[h];
+      longint to = header_log_cycle[h] - 8;
+      bit enabled = 0;
+      for (int k = 0; k < segment_at.size(); k++) begin
+        longint ends = k + 1 < segment_at.size() ? segment_at[k + 1] : header_log_cycle[h] + 1;
+        if (ends > from && segment_at[k] <= to && segment_mask[k][header_log_port[h]])
+          enabled = 1;
+      end
+      if (!enabled) begin
+        misses++;
+        fail($sformatf("a quad accepted in cycle %0d reached tile %0d, which was disabled until its header in cycle %0d",
+                       from, header_log_port[h], header_log_cycle[h]));
+      end
+    end
+    if (writes_done > 0 || reads_checked > 0 || empty_windows > 0)
+      note($sformatf("enable monitor: %0d writes and %0d reads of 0x01, %0d core resets, %0d quads, %0d misses",
+                     writes_done, reads_checked, empty_windows, header_log_port.size(), misses));
+  endfunction
+
   sequences runner;
 
   initial begin : main
@@ -2137,22 +2355,39 @@
              table_count, case_dir);
 
     runner = new;
+    // The tile enable sequences follow the runs of release 1.0 whose stimulus they share
     case (test_name)
-      "workload": runner.run_workload();
+      "workload": begin
+        runner.run_workload();
+        runner.enable_after_workload();
+      end
       "random": runner.run_random();
       "ordering": runner.run_ordering();
       "noreq": runner.run_noreq();
       "table_traffic": runner.run_table_traffic();
-      "ring": runner.run_ring();
-      "reset_core": runner.run_reset_core();
-      "reset_ring": runner.run_reset_ring();
-      "reset_both": runner.run_reset_both();
+      "ring": begin
+        runner.run_ring();
+        runner.enable_after_ring(1);
+      end
+      "reset_core": begin
+        runner.run_reset_core();
+        runner.enable_after_reset_core();
+      end
+      "reset_ring": begin
+        runner.run_reset_ring();
+        runner.enable_after_reset_ring();
+      end
+      "reset_both": begin
+        runner.run_reset_both();
+        runner.enable_after_reset_both();
+      end
       "latency": runner.run_latency();
       "numeric": runner.run_numeric();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
     runner.wait_cycles(20);
+    check_tile_enable();
     note($sformatf("%0d quads accepted, %0d checked, %0d lost to resets; %0d ring frames, %0d dropped in reset",
                    accepted_quads, done_quads, lost_quads, frame_next, frames_dropped));
     if (done_quads == 0)
