// Barycentric evaluator tile testbench

module bary_tile_tb;
  import bary_pkg::*;

  // Figures of the specification
  localparam int CREDIT_FIRST_CYCLE = 3;
  localparam int RING_FIRST_CYCLE = 2;
  localparam real TILE_CYCLES_PER_QUAD_LIMIT = 64.0;

  // Inputs are driven with nonblocking assignments at the rising edge from the bench's own copies
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic dut_rst_n = 1'b0;
  logic dut_ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic dut_pkt_in_valid = 1'b0;
  logic dut_pkt_in_sop = 1'b0;
  logic [2:0] dut_pkt_in_dest = '0;
  logic [159:0] dut_pkt_in_data = '0;
  logic pkt_out_valid;
  logic pkt_out_sop;
  logic [2:0] pkt_out_dest;
  logic [159:0] pkt_out_data;
  logic [7:0] credit_out;
  logic [6:0] dut_credit_in = '0;
  logic dut_ring_fwd_in_valid = 1'b0;
  logic [31:0] dut_ring_fwd_in_data = '0;
  logic ring_fwd_out_valid;
  logic [31:0] ring_fwd_out_data;
  logic dut_ring_ret_in_valid = 1'b0;
  logic [31:0] dut_ring_ret_in_data = '0;
  logic ring_ret_out_valid;
  logic [31:0] ring_ret_out_data;
  logic res_valid;
  logic dut_res_ready = 1'b0;
  logic res_last;
  logic [127:0] res_data;

  bary_tile dut (
    .pkt_in_valid(dut_pkt_in_valid),
    .pkt_in_sop(dut_pkt_in_sop),
    .pkt_in_dest(dut_pkt_in_dest),
    .pkt_in_data(dut_pkt_in_data),
    .credit_out(credit_out),
    .ring_fwd_in_valid(dut_ring_fwd_in_valid),
    .ring_fwd_in_data(dut_ring_fwd_in_data),
    .ring_ret_out_valid(ring_ret_out_valid),
    .ring_ret_out_data(ring_ret_out_data),
    .scan_in(scan_in),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_sop(pkt_out_sop),
    .pkt_out_dest(pkt_out_dest),
    .pkt_out_data(pkt_out_data),
    .credit_in(dut_credit_in),
    .ring_fwd_out_valid(ring_fwd_out_valid),
    .ring_fwd_out_data(ring_fwd_out_data),
    .ring_ret_in_valid(dut_ring_ret_in_valid),
    .ring_ret_in_data(dut_ring_ret_in_data),
    .scan_out(scan_out),
    .res_valid(res_valid),
    .res_ready(dut_res_ready),
    .res_last(res_last),
    .res_data(res_data),
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(dut_rst_n),
    .ring_rst_n(dut_ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // Bench copies of the inputs
  logic rst_n;
  logic ring_rst_n;
  logic pkt_in_valid;
  logic pkt_in_sop;
  logic [2:0] pkt_in_dest;
  logic [159:0] pkt_in_data;
  logic [6:0] credit_in;
  logic ring_fwd_in_valid;
  logic [31:0] ring_fwd_in_data;
  logic ring_ret_in_valid;
  logic [31:0] ring_ret_in_data;
  logic res_ready;
  event core_tick;
  event ring_tick;

  `include "bary_bench.svh"

  // Reset models of the tile's synchronizers
  bit core_sync [2];
  bit ring_sync [2];
  bit in_reset;
  bit in_reset_before;
  bit ring_in_reset;
  bit ring_in_reset_before;
  bit core_pin_before;
  bit ring_pin_before;
  int core_edges;
  int ring_edges;
  bit core_checks;
  bit ring_checks;
  longint core_rise_cycle;
  longint ring_rise_cycle;

  // Packets and credits
  int packet_queue [$];
  int packet_current;
  int packet_beat;
  int packet_gap_percent;
  int forward_dest;
  logic [159:0] forward_data [4];
  int credits;
  int credit_pulses;
  longint credit_cycles [$];
  int credit_in_percent;
  longint last_beat3_cycle [QUAD_MAX];
  bit previous_valid;
  bit previous_sop;
  logic [2:0] previous_dest;
  logic [159:0] previous_data;
  logic [6:0] previous_credit_in;
  int forwarded;

  // Quads and results
  int quad_state [QUAD_MAX];
  int accepted_primitive [QUAD_MAX];
  longint header_cycle [QUAD_MAX];
  int quad_table [QUAD_MAX];
  int tag_quad [65536];
  int accepted_quads;
  int done_quads;
  int lost_quads;
  int failed_quads;
  int ready_mode;
  int ready_percent;
  int port_quad;
  int port_position;
  logic [31:0] port_mask;
  int port_table_floor;
  longint port_valid_since;
  bit port_stalled;
  logic [127:0] port_stalled_data;
  bit port_stalled_last;
  bit port_skipping;

  // Ring
  int ring_send_queue [$];
  logic [31:0] frame_sent [4096];
  logic [31:0] frame_got [4096];
  longint frame_cycle [4096];
  bit frame_returned [4096];
  int frame_next;
  int ring_pending [$];
  bit ret_previous_valid;
  logic [31:0] ret_previous_data;
  int ret_frames;
  int frames_dropped;

  // Beat k of a quad's packet: the top clears the quad's reserved bits
  function automatic logic [159:0] packet_beat_data(int q, int k);
    logic [95:0] word = quads[q];
    logic [31:0] quad_part;
    word[47:45] = '0;
    word[55:53] = '0;
    word[63:61] = '0;
    word[95:80] = '0;
    quad_part = k < 3 ? word[32 * k +: 32] : 32'd0;
    return {setup[4 * accepted_primitive[q] + k], quad_part};
  endfunction

  // Clocks

  initial begin
    period_ns = 0.694;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half = period_ns * 1ns / 2.0;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    #(2.345ns);
    forever #(5ns) ring_clk = ~ring_clk;
  end

  // Core clock: check the cycle that ends, advance the reset model, drive the next cycle

  always @(posedge clk) begin
    core_sample();
    core_edge();
    core_drive();
    dut_rst_n <= rst_n;
    dut_pkt_in_valid <= pkt_in_valid;
    dut_pkt_in_sop <= pkt_in_sop;
    dut_pkt_in_dest <= pkt_in_dest;
    dut_pkt_in_data <= pkt_in_data;
    dut_credit_in <= credit_in;
    dut_res_ready <= res_ready;
    -> core_tick;
  end

  task automatic core_edge();
    if (dut_rst_n && !core_pin_before)
      core_rise_cycle = cycle;
    if (!dut_rst_n && core_pin_before) begin
      core_rise_cycle = -1;
      credit_cycles.delete();
    end
    core_pin_before = dut_rst_n;
    cycle++;
    core_edges++;
    core_sync[1] = core_sync[0];
    core_sync[0] = dut_rst_n;
    in_reset_before = in_reset;

    // In test_mode the synchronizer is bypassed and the reset follows the pin
    in_reset = test_mode ? !rst_n : !core_sync[1];
    if (core_edges == 3)
      core_checks = 1;
    if (in_reset && !in_reset_before) begin
      for (int q = 0; q < QUAD_MAX; q++)
        if (quad_state[q] == QUAD_ACCEPTED) begin
          quad_state[q] = QUAD_LOST;
          lost_quads++;
        end
      port_quad = -1;
      port_stalled = 0;
      port_skipping = 0;
      credits = 0;
      packet_beat = 0;
    end
  endtask

  task automatic core_drive();
    // Send packets as four beats on consecutive cycles, and a quad for this tile only against a credit
    begin
      int k = packet_beat;
      if (k == 0) begin
        k = -1;
        if (packet_queue.size() > 0 && !in_reset && $urandom_range(99) >= packet_gap_percent
            && (packet_queue[0] < 0 || credits > 0)) begin
          packet_current = packet_queue.pop_front();
          k = 0;
          if (packet_current >= 0) begin
            credits--;
            accepted_primitive[packet_current] = candidate_primitive(candidate_first(packet_current));
            quad_state[packet_current] = QUAD_ACCEPTED;
            accepted_quads++;
          end else begin
            forward_dest = -packet_current;
            for (int b = 0; b < 4; b++)
              forward_data[b] = {$urandom, $urandom, $urandom, $urandom, $urandom};
          end
        end
      end
      pkt_in_valid = k >= 0;
      pkt_in_sop = k == 0;
      if (k < 0) begin
        pkt_in_dest = 3'($urandom);
        pkt_in_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
      end else if (packet_current >= 0) begin
        pkt_in_dest = 3'd0;
        pkt_in_data = packet_beat_data(packet_current, k);
        if (k == 3) last_beat3_cycle[packet_current] = cycle;
      end else begin
        pkt_in_dest = 3'(forward_dest);
        pkt_in_data = forward_data[k];
      end
      packet_beat = (k < 0 || k == 3) ? 0 : k + 1;
    end

    // credits of the tiles further east
    for (int j = 0; j < 7; j++)
      credit_in[j] = $urandom_range(99) < credit_in_percent;

    case (ready_mode)
      READY_LOW: res_ready = 1'b0;
      READY_HIGH: res_ready = 1'b1;
      default: res_ready = $urandom_range(99) < ready_percent;
    endcase
  endtask

  task automatic core_sample();
    if (core_checks) begin
      if (in_reset && res_valid)
        fail("res_valid high while the tile is in reset");

      // A beat for a tile further east leaves one cycle later with dest one less
      if (in_reset_before) begin
        if (pkt_out_valid) fail("pkt_out_valid high after a cycle of reset");
      end else if (previous_valid && previous_dest != 0) begin
        forwarded++;
        if (!pkt_out_valid || pkt_out_sop !== previous_sop || pkt_out_dest !== previous_dest - 3'd1
            || pkt_out_data !== previous_data)
          fail($sformatf("beat for dest %0d was not passed east: valid %0d sop %0d dest %0d", previous_dest,
                         pkt_out_valid, pkt_out_sop, pkt_out_dest));
      end else if (pkt_out_valid) begin
        fail($sformatf("pkt_out_valid high for a beat this tile took or for no beat (dest %0d)", pkt_out_dest));
      end

      // Credit register, own credit in bit 0
      if (!in_reset_before && credit_out[7:1] !== previous_credit_in)
        fail($sformatf("credit_out[7:1] %b, expected credit_in of the cycle before %b", credit_out[7:1],
                       previous_credit_in));
      if (in_reset_before && credit_out != 0)
        fail($sformatf("credit_out %b after a cycle of reset", credit_out));
      // A credit raised just before the reset can still appear in the first cycle of reset. The top's
      // counters are in reset then, so it is not counted.
      if (credit_out[0] && !in_reset) begin
        credits++;
        credit_pulses++;
        credit_cycles.push_back(cycle);
        if (credits > 2)
          fail("the tile returned more credits than it has buffer entries");
      end
    end
    previous_valid = pkt_in_valid;
    previous_sop = pkt_in_sop;
    previous_dest = pkt_in_dest;
    previous_data = pkt_in_data;
    previous_credit_in = credit_in;
    sample_port();
  endtask

  // Result checking

  task automatic sample_port();
    if (!core_checks)
      return;
    if (port_stalled && !in_reset) begin
      if (!res_valid)
        fail("res_valid fell before res_ready");
      else if (res_data !== port_stalled_data || res_last !== port_stalled_last)
        fail("a record changed while res_ready was low");
    end
    if (res_valid && port_valid_since < 0)
      port_valid_since = cycle;
    if (!res_valid)
      port_valid_since = -1;
    port_stalled = res_valid && !res_ready;
    port_stalled_data = res_data;
    port_stalled_last = res_last;
    if (res_valid && res_ready) begin
      check_record(res_data, res_last);
      port_valid_since = -1;
    end
  endtask

  task automatic skip_quad(int q, bit last);
    quad_state[q] = QUAD_DONE;
    failed_quads++;
    port_quad = -1;
    port_skipping = !last;
  endtask

  task automatic check_record(logic [127:0] data, bit last);
    int q;
    int first;
    int number;
    int length;
    int any;
    logic [31:0] mask;
    logic [31:0] matched;
    if (port_skipping) begin
      port_skipping = !last;
      return;
    end
    if (port_quad < 0) begin
      q = tag_quad[int'(data[47:32])];
      if (q < 0 || quad_state[q] != QUAD_ACCEPTED) begin
        fail($sformatf("header with tag %h of no outstanding quad: %h", data[47:32], data));
        port_skipping = !last;
        return;
      end
      first = candidate_first(q);
      number = candidate_count(q);
      mask = '0;
      for (int k = 0; k < number; k++)
        if (candidate_primitive(first + k) == accepted_primitive[q]) mask[k] = 1'b1;
      port_quad = q;
      port_position = 0;
      header_cycle[q] = port_valid_since >= 0 ? port_valid_since : cycle;
    end else begin
      q = port_quad;
      first = candidate_first(q);
      number = candidate_count(q);
      mask = port_mask;
    end
    matched = '0;
    any = first;
    for (int k = 0; k < number; k++)
      if (mask[k]) begin
        any = first + k;
        if (records[candidate_offset(first + k) + port_position] === data) matched[k] = 1'b1;
      end
    length = candidate_length(any);
    if (matched == 0) begin
      fail($sformatf("quad %0d (tag %h) record %0d of %0d is %h, expected %h", q, quads[q][79:64], port_position,
                     length - 1, data, records[candidate_offset(any) + port_position]));
      skip_quad(q, last);
      return;
    end
    port_mask = matched;
    if (last !== (port_position == length - 1)) begin
      fail($sformatf("quad %0d: res_last=%0d on record %0d of %0d", q, last, port_position, length - 1));
      skip_quad(q, last);
      return;
    end
    port_position++;
    if (port_position == length) begin
      int chosen = -1;
      for (int k = 0; k < number; k++)
        if (port_mask[k] && candidate_table(first + k) >= port_table_floor)
          if (chosen < 0 || candidate_table(first + k) < chosen) chosen = candidate_table(first + k);
      if (chosen < 0)
        fail($sformatf("quad %0d matches only tables older than version %0d seen before", q, port_table_floor));
      else begin
        port_table_floor = chosen;
        quad_table[q] = chosen;
      end
      quad_state[q] = QUAD_DONE;
      done_quads++;
      port_quad = -1;
    end
  endtask

  // Ring clock: the node and the return stage each add one register

  always @(posedge ring_clk) begin
    ring_sample();
    ring_edge();
    ring_drive();
    dut_ring_rst_n <= ring_rst_n;
    dut_ring_fwd_in_valid <= ring_fwd_in_valid;
    dut_ring_fwd_in_data <= ring_fwd_in_data;
    dut_ring_ret_in_valid <= ring_ret_in_valid;
    dut_ring_ret_in_data <= ring_ret_in_data;
    -> ring_tick;
  end

  task automatic ring_edge();
    if (dut_ring_rst_n && !ring_pin_before)
      ring_rise_cycle = ring_cycle;
    if (!dut_ring_rst_n && ring_pin_before)
      ring_rise_cycle = -1;
    ring_pin_before = dut_ring_rst_n;
    ring_cycle++;
    ring_edges++;
    ring_sync[1] = ring_sync[0];
    ring_sync[0] = dut_ring_rst_n;
    ring_in_reset_before = ring_in_reset;
    ring_in_reset = test_mode ? !ring_rst_n : !ring_sync[1];
    if (ring_edges == 3)
      ring_checks = 1;
  endtask

  task automatic ring_drive();
    ring_fwd_in_valid = 1'b0;
    ring_fwd_in_data = {$urandom};
    if (ring_send_queue.size() > 0) begin
      int id = ring_send_queue.pop_front();
      ring_fwd_in_valid = 1'b1;
      ring_fwd_in_data = frame_sent[id];
      frame_cycle[id] = ring_cycle;
      if (ring_in_reset) begin
        frame_returned[id] = 1'b1;
        frame_got[id] = '0;
        frames_dropped++;
      end else begin
        ring_pending.push_back(id);
      end
    end
    ring_ret_in_valid = $urandom_range(3) == 0;
    ring_ret_in_data = {$urandom};
  endtask

  function automatic bit frame_matches(logic [31:0] sent, logic [31:0] got);
    if (frame_op(sent) != frame_op(got) || frame_address(sent) != frame_address(got))
      return 0;
    if (frame_count(sent) != RING_COUNT_ALL && frame_status(sent) != RING_STATUS_REQUEST)
      return got === sent;
    if (frame_data(got) != frame_data(sent)
        && !(frame_op(sent) == RING_OP_READ && frame_status(got) == RING_STATUS_DONE))
      return 0;
    if (frame_count(sent) == RING_COUNT_ALL)
      return frame_count(got) == RING_COUNT_ALL;
    if (frame_count(sent) == 0)
      return frame_count(got) == 0 && frame_status(got) != RING_STATUS_REQUEST;
    return frame_count(got) == frame_count(sent) - 1 && frame_status(got) == RING_STATUS_REQUEST;
  endfunction

  task automatic ring_sample();
    if (!ring_checks) begin
      ring_pending.delete();
      return;
    end

    // return stage
    if (ring_in_reset_before) begin
      if (ring_ret_out_valid) fail("ring_ret_out_valid high after a cycle of ring reset");
    end else if (ret_previous_valid) begin
      ret_frames++;
      if (!ring_ret_out_valid || ring_ret_out_data !== ret_previous_data)
        fail($sformatf("return stage gave %0d %h for %h", ring_ret_out_valid, ring_ret_out_data,
                       ret_previous_data));
    end else if (ring_ret_out_valid) begin
      fail("ring_ret_out_valid high for no frame");
    end
    ret_previous_valid = ring_ret_in_valid;
    ret_previous_data = ring_ret_in_data;

    // A frame leaves the node one ring cycle after it entered
    if (ring_in_reset_before) begin
      if (ring_fwd_out_valid) fail("ring_fwd_out_valid high after a cycle of ring reset");
    end else if (ring_pending.size() > 0 && frame_cycle[ring_pending[0]] == ring_cycle - 1) begin
      int id = ring_pending.pop_front();
      frame_returned[id] = 1'b1;
      if (!ring_fwd_out_valid) begin
        fail($sformatf("frame %h did not leave the node one ring cycle after it entered", frame_sent[id]));
        frame_got[id] = '0;
      end else begin
        frame_got[id] = ring_fwd_out_data;
        if (!frame_matches(frame_sent[id], ring_fwd_out_data))
          fail($sformatf("node turned frame %h into %h", frame_sent[id], ring_fwd_out_data));
      end
    end else if (ring_fwd_out_valid) begin
      fail($sformatf("ring_fwd_out_valid high for no frame: %h", ring_fwd_out_data));
    end
    while (ring_pending.size() > 0 && frame_cycle[ring_pending[0]] < ring_cycle) begin
      frame_returned[ring_pending[0]] = 1'b1;
      frame_got[ring_pending[0]] = '0;
      frames_dropped++;
      void'(ring_pending.pop_front());
    end
  endtask

  // Test sequences
  class sequences extends bench_steps;

    // Ring frames to this tile's node come back one ring cycle after they enter
    task automatic ring_send(logic [31:0] f, output int id);
      id = frame_next++;
      if (frame_next >= 4096) begin
        fail("too many ring frames for the bench arrays");
        $finish;
      end
      if (frame_op(f) == RING_OP_READ && frame_status(f) == RING_STATUS_REQUEST && frame_count(f) != RING_COUNT_ALL)
        f[15:0] = 16'(id);
      frame_sent[id] = f;
      frame_returned[id] = 1'b0;
      ring_send_queue.push_back(id);
    endtask

    task automatic ring_transact(logic [31:0] f, output logic [31:0] got);
      int id;
      ring_send(f, id);
      while (!frame_returned[id]) ring_step();
      got = frame_got[id];
    endtask

    task automatic ring_expect(logic [31:0] f, int status, string what);
      logic [31:0] got;
      ring_transact(f, got);
      if (frame_status(got) != status)
        fail($sformatf("%s: frame %h returned %h, expected status %0d", what, f, got, status));
    endtask

    task automatic write_register(int address, int data);
      logic [31:0] got;
      for (int attempt = 0; attempt < 20; attempt++) begin
        ring_transact(frame(RING_OP_WRITE, 0, 0, address, data), got);
        if (frame_status(got) == RING_STATUS_DONE) return;
        if (frame_status(got) != RING_STATUS_BUSY) begin
          fail($sformatf("write of register %h returned %h", address, got));
          return;
        end
        ring_idle(2);
      end
      fail($sformatf("write of register %h stayed busy", address));
    endtask

    task automatic read_register(int address, output int data);
      logic [31:0] got;
      data = -1;
      for (int attempt = 0; attempt < 20; attempt++) begin
        ring_transact(frame(RING_OP_READ, 0, 0, address, 0), got);
        if (frame_status(got) == RING_STATUS_DONE) begin
          data = frame_data(got);
          return;
        end
        if (frame_status(got) != RING_STATUS_BUSY) begin
          fail($sformatf("read of register %h returned %h", address, got));
          return;
        end
        ring_idle(2);
      end
      fail($sformatf("read of register %h stayed busy", address));
    endtask

    // Write the registers of pixel p so that 4p + p comes last. Each register position is then the last write
    // of one pixel, which decides that pixel's stored centroid order.
    task automatic program_table(int version);
      for (int k = 0; k < 16; k++) begin
        int pixel = k / 4;
        int address = 4 * pixel + (pixel + k % 4 + 1) % 4;
        write_register(address, table_register(version, address));
      end
    endtask

    task automatic check_table(int version, string what);
      int data;
      for (int a = 0; a < 16; a++) begin
        read_register(a, data);
        if (data != table_register(version, a))
          fail($sformatf("%s: register %h read %h, expected %h", what, a, data, table_register(version, a)));
      end
    endtask

    task automatic wait_core_out_of_reset();
      while (in_reset || !rst_n || !dut_rst_n || core_rise_cycle < 0) core_step();
    endtask

    task automatic wait_ring_out_of_reset();
      while (ring_in_reset || !ring_rst_n || !dut_ring_rst_n || ring_rise_cycle < 0) ring_step();
    endtask

    function automatic int outstanding();
      return accepted_quads - done_quads - lost_quads - failed_quads;
    endfunction

    task automatic send_quads(int first, int count, int forward_percent);
      if (first + count > quad_count) begin
        fail($sformatf("the run needs quads up to %0d, the vectors hold %0d", first + count, quad_count));
        $finish;
      end
      for (int q = first; q < first + count; q++) begin
        if ($urandom_range(99) < forward_percent) packet_queue.push_back(-int'($urandom_range(1, 7)));
        quad_state[q] = QUAD_QUEUED;
        packet_queue.push_back(q);
      end
    endtask

    task automatic drain(int limit);
      int guard = 0;
      while (outstanding() > 0 || packet_queue.size() > 0 || packet_beat != 0) begin
        core_step();
        if (++guard == limit) begin
          for (int q = 0; q < QUAD_MAX; q++)
            if (quad_state[q] == QUAD_ACCEPTED)
              fail($sformatf("quad %0d (tag %h) never completed", q, quads[q][79:64]));
          return;
        end
      end
    endtask

    // Start with both resets at their minimum length, after which the tile sends exactly its two credits
    task automatic start_run(int version);
      start_ring_reset(RING_RESET_CYCLES);
      core_reset(CORE_RESET_CYCLES);
      check_credits_after_reset("power-up reset");
      wait_helpers();
      wait_ring_out_of_reset();
      ring_idle(1);
      note($sformatf("out of reset; writing table version %0d", version));
      program_table(version);
      check_table(version, "table after programming");
    endtask

    // In test_mode the specification gives no count, so the two credits need only come on consecutive cycles
    task automatic check_credits_after_reset(string what);
      int first = CREDIT_FIRST_CYCLE;
      wait_core_out_of_reset();
      while (cycle < core_rise_cycle + first + 4) core_step();
      while (credit_cycles.size() > 0 && credit_cycles[0] <= core_rise_cycle)
        void'(credit_cycles.pop_front());
      if (test_mode && credit_cycles.size() > 0) first = int'(credit_cycles[0] - core_rise_cycle);
      if (credit_cycles.size() != 2 || credit_cycles[0] != core_rise_cycle + first
          || credit_cycles[1] != core_rise_cycle + first + 1)
        fail($sformatf("%s: %0d credits, first in cycle %0d after rst_n rose; expected 2, in cycles %0d and %0d",
                       what, credit_cycles.size(), credit_cycles.size() > 0 ? credit_cycles[0] - core_rise_cycle : -1,
                       first, first + 1));
    endtask

    task automatic random_ready(int windows);
      repeat (windows) begin
        int choice = $urandom_range(9);
        if (choice < 2) ready_mode = READY_LOW;
        else if (choice < 4) ready_mode = READY_HIGH;
        else begin
          ready_mode = READY_RANDOM;
          ready_percent = $urandom_range(15, 95);
        end
        wait_cycles($urandom_range(100, 400));
      end
      ready_mode = READY_HIGH;
    endtask

    // Runs

    task automatic run_basic();
      int opening = int'(meta[META_PHASE + 0]);
      int lone = int'(meta[META_PHASE + 1]);
      int mirrored = int'(meta[META_PHASE + 2]);
      int vanishing = int'(meta[META_PHASE + 3]);
      real figure;
      start_run(0);

      note("quads among packets for other tiles, with back-pressure and credits from the east");
      packet_gap_percent = 30;
      credit_in_percent = 20;
      send_quads(0, opening, 30);
      helpers++;
      fork
        begin
          random_ready(10);
          helpers--;
        end
      join_none
      drain(60000);
      wait_helpers();

      note("centroids of every pair of samples, with table 0 and then with its mirror image");
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      send_quads(opening, mirrored - opening, 10);
      drain(60000);
      program_table(1);
      check_table(1, "mirrored table");
      send_quads(mirrored, lone - mirrored, 10);
      drain(60000);

      note("header delay of a lone quad");
      ready_mode = READY_HIGH;
      packet_gap_percent = 0;
      wait_cycles(50);
      send_quads(lone, 1, 0);
      drain(2000);
      $display("FIGURE tile_header_delay %0d", header_cycle[lone] - last_beat3_cycle[lone]);
      if (header_cycle[lone] - last_beat3_cycle[lone] != TILE_HEADER_DELAY)
        fail($sformatf("header %0d cycles after beat 3 entered, expected %0d",
                       header_cycle[lone] - last_beat3_cycle[lone], TILE_HEADER_DELAY));

      note("sustained quads with 4 samples per pixel and every point");
      send_quads(lone + 1, vanishing - lone - 1, 0);
      drain(20000);
      figure = real'(header_cycle[vanishing - 1] - header_cycle[lone + 5]) / real'(vanishing - 1 - lone - 5);
      $display("FIGURE tile_cycles_per_quad %0.2f", figure);
      if (figure > TILE_CYCLES_PER_QUAD_LIMIT)
        fail($sformatf("%0.2f cycles per quad in one tile, limit %0.2f", figure, TILE_CYCLES_PER_QUAD_LIMIT));

      // Random gaps and back-pressure vary the spacing of the points in each lane
      note("centers and centroids whose 1/w is zero and normal in turn, with random gaps and back-pressure");
      ready_mode = READY_RANDOM;
      ready_percent = 65;
      packet_gap_percent = 60;
      send_quads(vanishing, quad_count - vanishing, 30);
      drain(20000);
    endtask

    task automatic run_ring();
      int opening = int'(meta[META_PHASE + 0]);
      int during = int'(meta[META_PHASE + 1]);
      int data;
      logic [31:0] got;
      start_run(0);

      note("node errors, counts and frames that are not requests");
      ring_expect(frame(2, 0, 0, 1, 16'h1234), RING_STATUS_ERROR, "operation 2");
      ring_expect(frame(3, 0, 0, 1, 16'h1234), RING_STATUS_ERROR, "operation 3");
      ring_expect(frame(RING_OP_READ, 0, 0, 16, 0), RING_STATUS_ERROR, "read of 0x10");
      ring_expect(frame(RING_OP_WRITE, 0, 0, 7'h7F, 16'h1234), RING_STATUS_ERROR, "write of 0x7F");
      for (int count = 1; count < RING_COUNT_ALL; count++)
        ring_expect(frame(count % 2, 0, count, count % 16, 16'h3000 + count), RING_STATUS_REQUEST, "count passing");
      for (int k = 0; k < 30; k++)
        ring_expect(frame(k % 4, 1 + k % 3, k % 31, k % 20, 16'h6000 + k), 1 + k % 3, "frame that is not a request");
      check_table(0, "table after frames for other nodes");

      note("broadcast frames");
      ring_expect(frame(RING_OP_READ, 0, RING_COUNT_ALL, 3, 0), RING_STATUS_ERROR, "broadcast read");
      ring_expect(frame(RING_OP_READ, RING_STATUS_ERROR, RING_COUNT_ALL, 3, 0), RING_STATUS_ERROR,
                  "broadcast read marked error before");
      ring_expect(frame(2, 0, RING_COUNT_ALL, 3, 0), RING_STATUS_ERROR, "broadcast of operation 2");
      ring_expect(frame(RING_OP_WRITE, 0, RING_COUNT_ALL, 16, 16'h1111), RING_STATUS_ERROR, "broadcast write of 0x10");
      ring_expect(frame(RING_OP_WRITE, RING_STATUS_ERROR, RING_COUNT_ALL, 4, 16'h1111), RING_STATUS_ERROR,
                  "broadcast write marked error before");
      ring_idle(8);
      ring_expect(frame(RING_OP_WRITE, 0, RING_COUNT_ALL, 4, 16'h4444), RING_STATUS_DONE, "broadcast write");
      ring_idle(8);
      ring_expect(frame(RING_OP_WRITE, RING_STATUS_BUSY, RING_COUNT_ALL, 5, 16'h5555), RING_STATUS_BUSY,
                  "broadcast write marked busy before");
      ring_idle(8);
      ring_expect(frame(RING_OP_WRITE, RING_STATUS_DONE, RING_COUNT_ALL, 6, 16'h6666), RING_STATUS_DONE,
                  "broadcast write marked done before");
      read_register(4, data);
      if (data != 16'h4444) fail($sformatf("register 4 read %h after a broadcast write of 4444", data));
      read_register(5, data);
      if (data != 16'h5555) fail($sformatf("register 5 read %h after a broadcast write marked busy", data));
      read_register(6, data);
      if (data != 16'h6666) fail($sformatf("register 6 read %h after a broadcast write marked done", data));
      read_register(3, data);
      if (data != table_register(0, 3)) fail("an erroneous broadcast changed register 3");

      note("busy marks and posted reads");
      ring_idle(8);
      begin
        int ids [3];
        ring_send(frame(RING_OP_WRITE, 0, 0, 7, 16'h7777), ids[0]);
        ring_send(frame(RING_OP_WRITE, 0, 0, 7, 16'h8888), ids[1]);
        ring_send(frame(RING_OP_READ, 0, 0, 7, 0), ids[2]);
        while (!frame_returned[ids[2]]) ring_step();
        if (frame_status(frame_got[ids[0]]) != RING_STATUS_DONE)
          fail($sformatf("write to a free crossing returned %h", frame_got[ids[0]]));
        if (frame_status(frame_got[ids[1]]) != RING_STATUS_BUSY)
          fail($sformatf("write one ring cycle after a write returned %h, expected busy", frame_got[ids[1]]));
        if (frame_status(frame_got[ids[2]]) != RING_STATUS_BUSY)
          fail($sformatf("read two ring cycles after a write returned %h, expected busy", frame_got[ids[2]]));
      end
      ring_idle(8);
      ring_expect(frame(RING_OP_READ, 0, 0, 7, 0), RING_STATUS_BUSY, "first read");
      ring_idle(8);
      ring_transact(frame(RING_OP_READ, 0, 0, 7, 0), got);
      if (frame_status(got) != RING_STATUS_DONE || frame_data(got) != 16'h7777)
        fail($sformatf("second read gave %h, expected done with 7777", got));
      ring_expect(frame(RING_OP_READ, 0, 0, 7, 0), RING_STATUS_BUSY, "read after the value was returned");
      ring_idle(8);

      note("a node keeps its fetched value while a fetch of another register runs");
      ring_transact(frame(RING_OP_READ, 0, 0, 7, 0), got);
      if (frame_status(got) != RING_STATUS_DONE || frame_data(got) != 16'h7777)
        fail($sformatf("read gave %h, expected done with 7777", got));
      ring_expect(frame(RING_OP_READ, 0, 0, 8, 0), RING_STATUS_BUSY, "first read of register 8");
      ring_expect(frame(RING_OP_READ, 0, 0, 8, 0), RING_STATUS_BUSY, "read while the fetch of 8 runs");
      ring_idle(8);
      ring_transact(frame(RING_OP_READ, 0, 0, 8, 0), got);
      if (frame_status(got) != RING_STATUS_DONE || frame_data(got) != table_register(0, 8))
        fail($sformatf("read of register 8 gave %h, expected done with %h", got, table_register(0, 8)));

      note("an accepted write discards the fetched value");
      ring_expect(frame(RING_OP_READ, 0, 0, 9, 0), RING_STATUS_BUSY, "first read of register 9");
      ring_idle(8);
      ring_expect(frame(RING_OP_WRITE, 0, 0, 9, 16'h9999), RING_STATUS_DONE, "write of register 9");
      ring_idle(8);
      ring_expect(frame(RING_OP_READ, 0, 0, 9, 0), RING_STATUS_BUSY, "read after the write");
      ring_idle(8);
      ring_transact(frame(RING_OP_READ, 0, 0, 9, 0), got);
      if (frame_status(got) != RING_STATUS_DONE || frame_data(got) != 16'h9999)
        fail($sformatf("read after the write gave %h, expected done with 9999", got));
      ring_expect(frame(RING_OP_READ, 0, 0, 10, 0), RING_STATUS_BUSY, "first read of register 10");
      ring_idle(8);
      ring_expect(frame(RING_OP_WRITE, 0, RING_COUNT_ALL, 11, 16'hBBBB), RING_STATUS_DONE, "broadcast write");
      ring_idle(8);
      ring_expect(frame(RING_OP_READ, 0, 0, 10, 0), RING_STATUS_BUSY, "read after a broadcast write");

      note("table writes while quads flow; each quad sees one table");
      program_table(0);
      ready_mode = READY_RANDOM;
      ready_percent = 80;
      packet_gap_percent = 20;
      send_quads(0, opening, 20);
      drain(20000);
      packet_gap_percent = 90;
      for (int v = 1; v < table_count; v++) begin
        int first = opening + (v - 1) * (during - opening) / (table_count - 1);
        int last = opening + v * (during - opening) / (table_count - 1);
        send_quads(first, last - first, 20);
        wait_cycles(40);
        for (int a = 0; a < 16; a++)
          if (table_register(v, a) != table_register(v - 1, a)) write_register(a, table_register(v, a));
        drain(20000);
      end
      read_register(0, data);
      packet_gap_percent = 0;
      send_quads(during, quad_count - during, 20);
      drain(20000);
      for (int v = 0; v < table_count; v++) begin
        int seen = 0;
        for (int q = opening; q < during; q++)
          if (quad_table[q] == v) seen++;
        note($sformatf("%0d quads of the write phase matched table version %0d", seen, v));
      end
    endtask

    task automatic run_reset();
      int next_quad = 0;
      int data;
      logic [31:0] got;
      start_run(0);
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      packet_gap_percent = 20;
      credit_in_percent = 10;

      note("core reset in mid-traffic; two credits after it, and a packet as soon as a credit is seen");
      for (int trial = 0; trial < 6; trial++) begin
        send_quads(next_quad, 20, 20);
        next_quad += 20;
        wait_cycles(40 + trial * 23);
        core_reset(CORE_RESET_CYCLES);
        check_credits_after_reset("core reset in mid-traffic");
        drain(20000);
      end

      note("ring reset in mid-traffic; frames in it are dropped, the first after it is served");
      send_quads(next_quad, 30, 20);
      next_quad += 30;
      wait_cycles(60);
      begin
        int dropped = frames_dropped;
        int id;
        start_ring_reset(RING_RESET_CYCLES);
        while (ring_rise_cycle >= 0) ring_step();
        while (ring_rise_cycle < 0 || ring_cycle < ring_rise_cycle) begin
          ring_send(frame(RING_OP_WRITE, 0, 0, 2, 16'hDEAD), id);
          ring_step();
        end
        wait_helpers();
        if (frames_dropped == dropped) fail("no frame was sent during the ring reset");
        while (ring_cycle < ring_rise_cycle + RING_FIRST_CYCLE - 1) ring_step();
        ring_send(frame(RING_OP_READ, 0, 0, 2, 0), id);
        while (!frame_returned[id]) ring_step();
        if (frame_cycle[id] != ring_rise_cycle + RING_FIRST_CYCLE)
          fail("the bench did not send the read in the first ring cycle after the ring reset");
        if (frame_status(frame_got[id]) != RING_STATUS_BUSY)
          fail($sformatf("read in the first ring cycle after the ring reset returned %h, expected busy",
                         frame_got[id]));
      end
      drain(20000);
      check_table(0, "table after the ring reset");

      note("core reset in each core cycle of a table write transfer");
      ready_mode = READY_HIGH;
      for (int offset = -20; offset < 140; offset++) begin
        int value = 16'(offset * 16'h0505 + 16'h1234);
        int address = (offset + 20) / 2 % 16;
        longint sent;
        ring_transact(frame(RING_OP_WRITE, 0, 0, address, value), got);
        sent = cycle;
        while (cycle < sent + offset) core_step();
        core_reset(CORE_RESET_CYCLES);
        wait_core_out_of_reset();
        read_register(address, data);
        if (frame_status(got) == RING_STATUS_DONE && data != value)
          fail($sformatf("write marked done %0d cycles before a core reset: register %h holds %h, expected %h",
                         offset, address, data, value));
      end

      note("core reset in each core cycle of a read fetch");
      program_table(0);
      for (int offset = -20; offset < 140; offset++) begin
        int address = (offset + 20) / 2 % 16;
        longint sent;
        ring_transact(frame(RING_OP_READ, 0, 0, address, 0), got);
        sent = cycle;
        while (cycle < sent + offset) core_step();
        core_reset(CORE_RESET_CYCLES);
        wait_core_out_of_reset();
        read_register(address, data);
        if (data != table_register(0, address))
          fail($sformatf("read after a core reset in its fetch gave %h, expected %h", data,
                         table_register(0, address)));
      end

      note("ring reset, and both resets, in each ring cycle of a table write");
      for (int both = 0; both < 2; both++)
        for (int offset = 0; offset < 10; offset++) begin
          int address = offset;
          int old_value;
          int new_value = 16'(offset * 16'h1111 + both * 16'h0808 + 16'h4321);
          read_register(address, old_value);
          ring_idle(4);
          ring_transact(frame(RING_OP_WRITE, 0, 0, address, new_value), got);
          ring_idle(offset);
          if (both) start_core_reset(CORE_RESET_CYCLES);
          ring_reset(RING_RESET_CYCLES);
          wait_helpers();
          wait_ring_out_of_reset();
          wait_core_out_of_reset();
          read_register(address, data);
          if (data != old_value && data != new_value)
            fail($sformatf("register %h holds %h after a reset in its write, expected %h or %h", address, data,
                           old_value, new_value));
          write_register(address, table_register(0, address));
          read_register(address, data);
          if (data != table_register(0, address))
            fail($sformatf("write after the reset trial: register %h holds %h", address, data));
        end

      note("test_mode: each reset follows its pin");
      test_mode = 1'b1;
      ready_mode = READY_RANDOM;
      send_quads(next_quad, 20, 20);
      next_quad += 20;
      wait_cycles(70);
      core_reset(CORE_RESET_CYCLES);
      check_credits_after_reset("core reset in test_mode");
      drain(20000);
      ring_reset(RING_RESET_CYCLES);
      while (ring_in_reset) ring_step();
      ring_transact(frame(RING_OP_READ, 0, 0, 3, 0), got);
      if (frame_status(got) != RING_STATUS_BUSY)
        fail($sformatf("read in the cycle after a ring reset in test_mode returned %h, expected busy", got));
      test_mode = 1'b0;

      note("traffic after the trials");
      check_table(0, "table after the trials");
      ready_mode = READY_RANDOM;
      send_quads(next_quad, 60, 20);
      next_quad += 60;
      drain(20000);
    endtask

  endclass

  // Main

  task automatic clear_state();
    cycle = 0;
    ring_cycle = 0;
    failures = 0;
    helpers = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    pkt_in_valid = 1'b0;
    pkt_in_sop = 1'b0;
    pkt_in_dest = '0;
    pkt_in_data = '0;
    credit_in = '0;
    ring_fwd_in_valid = 1'b0;
    ring_fwd_in_data = '0;
    ring_ret_in_valid = 1'b0;
    ring_ret_in_data = '0;
    res_ready = 1'b0;
    core_sync[0] = 0;
    core_sync[1] = 0;
    ring_sync[0] = 0;
    ring_sync[1] = 0;
    in_reset = 1;
    in_reset_before = 1;
    ring_in_reset = 1;
    ring_in_reset_before = 1;
    core_pin_before = 0;
    ring_pin_before = 0;
    core_edges = 0;
    ring_edges = 0;
    core_checks = 0;
    ring_checks = 0;
    core_rise_cycle = -1;
    ring_rise_cycle = -1;
    packet_current = 0;
    packet_beat = 0;
    packet_gap_percent = 0;
    forward_dest = 1;
    credits = 0;
    credit_pulses = 0;
    credit_in_percent = 0;
    previous_valid = 0;
    previous_sop = 0;
    previous_dest = '0;
    previous_data = '0;
    previous_credit_in = '0;
    forwarded = 0;
    for (int q = 0; q < QUAD_MAX; q++) begin
      quad_state[q] = QUAD_IDLE;
      accepted_primitive[q] = -1;
      header_cycle[q] = -1;
      quad_table[q] = -1;
      last_beat3_cycle[q] = -1;
    end
    for (int t = 0; t < 65536; t++) tag_quad[t] = -1;
    for (int q = 0; q < quad_count; q++) begin
      if (tag_quad[int'(quads[q][79:64])] >= 0) begin
        fail($sformatf("quads %0d and %0d share a tag", tag_quad[int'(quads[q][79:64])], q));
        $finish;
      end
      tag_quad[int'(quads[q][79:64])] = q;
    end
    accepted_quads = 0;
    done_quads = 0;
    lost_quads = 0;
    failed_quads = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    port_quad = -1;
    port_position = 0;
    port_mask = '0;
    port_table_floor = 0;
    port_valid_since = -1;
    port_stalled = 0;
    port_skipping = 0;
    frame_next = 0;
    ret_previous_valid = 0;
    ret_previous_data = '0;
    ret_frames = 0;
    frames_dropped = 0;
  endtask

  sequences runner;

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "tile_basic";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case_dir = $sformatf("tests/cases/%s", test_name);
    load_case();
    clear_state();
    $display("[0] %s: %0d quads, %0d primitives, %0d tables from %s", test_name, quad_count, primitive_count,
             table_count, case_dir);

    runner = new;
    case (test_name)
      "tile_basic": runner.run_basic();
      "tile_ring": runner.run_ring();
      "tile_reset": runner.run_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    runner.wait_cycles(20);
    note($sformatf("%0d quads checked, %0d lost to resets, %0d beats passed east, %0d frames returned",
                   done_quads, lost_quads, forwarded, ret_frames));
    if (done_quads == 0)
      fail("no quad was checked");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  end

endmodule
