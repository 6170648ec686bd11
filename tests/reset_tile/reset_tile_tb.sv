// Tile reset bench

`timescale 1ns/1ps

module reset_tile_tb;
  import bary_pkg::*;

  // Periods and counts of the specification
  localparam realtime CORE_PERIOD = 0.694ns;
  localparam realtime RING_PERIOD = 10ns;
  localparam int CORE_RESET_CYCLES = 5;
  localparam int RING_RESET_CYCLES = 3;
  localparam int SYNC_STAGES = 2;
  localparam int CREDIT_FIRST = 3;

  // Vector limits of the case (tests/gen_cases.py)
  localparam int QUAD_MAX = 2048;
  localparam int PRIMITIVE_MAX = 512;
  localparam int TABLE_MAX = 32;
  localparam int CANDIDATE_MAX = 8192;
  localparam int RECORD_MAX = 65536;

  // Bench limits
  localparam int HISTORY = 64;
  localparam int FRAME_MAX = 65536;
  localparam int TAG_MAX = 65536;
  localparam int FAILURE_LINES = 16;
  localparam int FAILURE_STOP = 400;
  localparam int IDLE_RING_CYCLES = 12;
  localparam int SETTLE_RING_CYCLES = 400;
  localparam int TRIES = 20;

  // Quad and frame states
  localparam int SENT = 1;
  localparam int DONE = 2;
  localparam int LOST = 3;
  localparam int QUEUED = 0;
  localparam int ENTERED = 1;
  localparam int RETURNED = 2;
  localparam int DROPPED = 3;

  // Ready modes of the result port
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;

  // Background kinds of ring frames
  localparam int RING_QUIET = 0;
  localparam int RING_PASSING = 1;
  localparam int RING_ALL = 2;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic pkt_in_valid = 1'b0;
  logic pkt_in_sop = 1'b0;
  logic [2:0] pkt_in_dest = '0;
  logic [159:0] pkt_in_data = '0;
  logic [7:0] credit_out;
  logic ring_fwd_in_valid = 1'b0;
  logic [31:0] ring_fwd_in_data = '0;
  logic ring_ret_out_valid;
  logic [31:0] ring_ret_out_data;
  logic pkt_out_valid;
  logic pkt_out_sop;
  logic [2:0] pkt_out_dest;
  logic [159:0] pkt_out_data;
  logic [6:0] credit_in = '0;
  logic ring_fwd_out_valid;
  logic [31:0] ring_fwd_out_data;
  logic ring_ret_in_valid = 1'b0;
  logic [31:0] ring_ret_in_data = '0;
  logic [8:0] scan_out;
  logic res_valid;
  logic res_ready = 1'b0;
  logic res_last;
  logic [127:0] res_data;

  bary_tile dut (
    .pkt_in_valid       (pkt_in_valid),
    .pkt_in_sop         (pkt_in_sop),
    .pkt_in_dest        (pkt_in_dest),
    .pkt_in_data        (pkt_in_data),
    .credit_out         (credit_out),
    .ring_fwd_in_valid  (ring_fwd_in_valid),
    .ring_fwd_in_data   (ring_fwd_in_data),
    .ring_ret_out_valid (ring_ret_out_valid),
    .ring_ret_out_data  (ring_ret_out_data),
    .scan_in            (9'd0),
    .pkt_out_valid      (pkt_out_valid),
    .pkt_out_sop        (pkt_out_sop),
    .pkt_out_dest       (pkt_out_dest),
    .pkt_out_data       (pkt_out_data),
    .credit_in          (credit_in),
    .ring_fwd_out_valid (ring_fwd_out_valid),
    .ring_fwd_out_data  (ring_fwd_out_data),
    .ring_ret_in_valid  (ring_ret_in_valid),
    .ring_ret_in_data   (ring_ret_in_data),
    .scan_out           (scan_out),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_last           (res_last),
    .res_data           (res_data),
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (rst_n),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (1'b0),
    .test_mode          (1'b0)
  );

  // Signals read inside the tile
  wire tile_reset = dut.reset;
  wire tile_ring_reset = dut.ring_reset;
  wire take_valid = dut.take_valid;
  wire [1:0] take_beat = dut.take_beat;
  wire ring_request = dut.ring_request;
  wire core_ack = dut.ack;
  wire request_synced = dut.u_table.request_synced;
  wire request_first = dut.u_table.u_request_sync.first_stage;
  wire ack_synced = dut.u_ring_node.ack_synced;
  wire ack_first = dut.u_ring_node.u_ack_sync.first_stage;
  wire core_in_reset = dut.core_in_reset;
  wire core_reset_synced = dut.u_ring_node.core_reset_synced;
  wire node_awake = dut.u_ring_node.awake;
  wire [20:0] hold = {dut.hold_write, dut.hold_address, dut.hold_data};
  wire [255:0] table_bits = dut.sample_offsets;

  // Vectors
  logic [95:0] quads [QUAD_MAX];
  logic [31:0] quad_candidates [QUAD_MAX];
  logic [63:0] candidates [CANDIDATE_MAX];
  logic [127:0] records [RECORD_MAX];
  logic [127:0] setup [4 * PRIMITIVE_MAX];
  logic [15:0] tables [16 * TABLE_MAX];
  logic [31:0] meta [64];
  int quad_count;

  // Run settings
  int seed = 1;
  int phase_b_trials = 48;
  bit sweep = 1'b1;
  realtime core_phase;
  realtime ring_phase;
  int failures;
  bit stop_run;
  string stage = "start";
  int fail_count [string];

  // Pin windows, in cycles of the pin's own clock, and the pins driven in each cycle
  longint core_low_first = -1;
  longint core_low_last = -1;
  longint ring_low_first = -1;
  longint ring_low_last = -1;
  bit core_pin_h [HISTORY];
  bit ring_pin_h [HISTORY];
  bit core_model_h [HISTORY];
  bit ring_model_h [HISTORY];
  bit core_actual_h [HISTORY];
  bit ring_actual_h [HISTORY];

  // Cycle counts and check windows
  longint cycle;
  longint ring_cycle;
  longint core_armed = -1;
  longint ring_armed = -1;
  bit crossing_checks;
  event core_tick;
  event ring_tick;
  int core_resets;
  int ring_resets;

  // Packet port, by cycle
  bit beat_valid_h [HISTORY];
  bit beat_sop_h [HISTORY];
  logic [2:0] beat_dest_h [HISTORY];
  logic [159:0] beat_data_h [HISTORY];
  bit beat_mine_h [HISTORY];
  logic [1:0] beat_index_h [HISTORY];
  logic [6:0] credit_in_h [HISTORY];
  bit ready_h [HISTORY];

  // Packet driver
  bit packets_on;
  int mine_percent = 40;
  int gap_percent = 30;
  int credit_percent = 15;
  int ready_mode = READY_RANDOM;
  int ready_percent = 60;
  int packet_next;
  int packet_tag;
  int packet_quad;
  logic [2:0] packet_dest;
  logic [159:0] packet_forward [4];
  int next_quad;
  int next_tag = 1;
  int forwarded;
  int first_cycle_packets;

  // Quads and records
  int tag_quad [TAG_MAX];
  byte tag_state [TAG_MAX];
  int launched [$];
  int sent_quads;
  int done_quads;
  int lost_quads;
  int port_tag = -1;
  int port_position;
  bit port_skip;
  bit port_held;
  logic [128:0] port_held_record;
  int records_checked;

  // Credits: free entries that the bench knows of, and the two that each reset owes
  int credits;
  int reset_credits_left;
  longint reset_rise_cycle;
  int credit_pulses;

  // Ring frames
  logic [31:0] frame_sent [FRAME_MAX];
  logic [31:0] frame_got [FRAME_MAX];
  longint frame_cycle [FRAME_MAX];
  byte frame_state [FRAME_MAX];
  bit frame_started [FRAME_MAX];
  int frame_next;
  int ring_queue [$];
  int scheduled_frame = -1;
  longint scheduled_cycle = -1;
  int ring_background = RING_QUIET;
  int ring_first_kind = RING_PASSING;
  int fwd_id_h [HISTORY];
  bit ret_valid_h [HISTORY];
  logic [31:0] ret_data_h [HISTORY];
  bit request_h [HISTORY];
  int frames_returned;
  int frames_dropped;
  int returns_passed;
  int first_cycle_frames;

  // Table registers: the values each byte may hold, a written value not yet confirmed by a read, and the
  // addresses whose read has gone out busy since the node last lost its fetched value
  logic [255:0] allowed [16][2];
  logic [255:0] before_write [16][2];
  bit unconfirmed [16];
  bit armed [16];

  // Crossing, by core cycle
  bit ack_h [HISTORY];
  logic [255:0] table_h [HISTORY];
  logic [20:0] hold_h [HISTORY];
  bit request_synced_h [HISTORY];

  // Trial counts
  int trials_core;
  int trials_ring;
  int trials_both;
  int sweep_trials;
  int writes_done;
  int writes_busy;
  int writes_dropped;
  int writes_kept_old;
  int writes_took_new;
  int fetches_across_core;

  function automatic int slot(longint c);
    return int'(((c % HISTORY) + HISTORY) % HISTORY);
  endfunction

  // Reporting

  function automatic void fail(string check, string message);
    failures++;
    if (failures == FAILURE_STOP)
      stop_run = 1'b1;
    if (!fail_count.exists(check))
      fail_count[check] = 0;
    fail_count[check]++;
    if (failures <= FAILURE_LINES)
      $display("FAIL %s seed %0d: %s: %s (cycle %0d, ring cycle %0d, %0t)", check, seed, stage, message, cycle,
               ring_cycle, $realtime);
  endfunction

  function automatic void note(string message);
    $display("[%0t] seed %0d: %s", $realtime, seed, message);
  endfunction

  // Frame fields

  function automatic logic [31:0] frame(int operation, int status, int count, int address, int data);
    return {operation[1:0], status[1:0], count[4:0], address[6:0], data[15:0]};
  endfunction

  function automatic int frame_op(logic [31:0] f);
    return int'(f[31:30]);
  endfunction

  function automatic int frame_status(logic [31:0] f);
    return int'(f[29:28]);
  endfunction

  function automatic int frame_count(logic [31:0] f);
    return int'(f[27:23]);
  endfunction

  function automatic int frame_address(logic [31:0] f);
    return int'(f[22:16]);
  endfunction

  function automatic int frame_data(logic [31:0] f);
    return int'(f[15:0]);
  endfunction

  // Vectors of the tile_reset case

  task automatic load_case();
    string folder = "tests/cases/tile_reset";
    int primitives;
    int tables_written;
    int last;
    void'($value$plusargs("case=%s", folder));
    $readmemh({folder, "/meta.hex"}, meta);
    quad_count = int'(meta[0]);
    primitives = int'(meta[1]);
    tables_written = int'(meta[2]);
    if (quad_count == 0 || quad_count > QUAD_MAX || primitives > PRIMITIVE_MAX || tables_written < 1
        || meta[4] > RECORD_MAX) begin
      fail("bench", $sformatf("vectors in %s are missing or too large", folder));
      $finish;
    end
    $readmemh({folder, "/quads.hex"}, quads, 0, quad_count - 1);
    $readmemh({folder, "/quad_candidates.hex"}, quad_candidates, 0, quad_count - 1);
    $readmemh({folder, "/records.hex"}, records, 0, int'(meta[4]) - 1);
    $readmemh({folder, "/setup.hex"}, setup, 0, 4 * primitives - 1);
    $readmemh({folder, "/tables.hex"}, tables, 0, 16 * tables_written - 1);
    last = int'(quad_candidates[quad_count - 1][31:8]) + int'(quad_candidates[quad_count - 1][7:0]);
    $readmemh({folder, "/candidates.hex"}, candidates, 0, last - 1);
  endtask

  // The first candidate of a quad, whose primitive the bench sends and whose records it expects
  function automatic logic [63:0] quad_candidate(int q);
    return candidates[int'(quad_candidates[q][31:8])];
  endfunction

  // Beat k of a quad's packet under a bench tag, with the quad's reserved bits cleared as the top clears them
  function automatic logic [159:0] packet_beat(int q, int tag, int k);
    logic [95:0] word = quads[q];
    logic [31:0] quad_part;
    int primitive_index = int'(quad_candidate(q)[63:48]);
    word[47:45] = '0;
    word[55:53] = '0;
    word[63:61] = '0;
    word[79:64] = 16'(tag);
    word[95:80] = '0;
    quad_part = k < 3 ? word[32 * k +: 32] : 32'd0;
    return {setup[4 * primitive_index + k], quad_part};
  endfunction

  function automatic logic [127:0] expected_record(int q, int tag, int position);
    logic [63:0] candidate = quad_candidate(q);
    logic [127:0] record = records[int'(candidate[31:0]) + position];
    if (position == 0)
      record[47:32] = 16'(tag);
    return record;
  endfunction

  function automatic int quad_length(int q);
    return int'(quad_candidate(q)[39:32]);
  endfunction

  // Edge times: edge n of a clock starts cycle n, and cycle 0 is the time before its first edge

  function automatic realtime core_edge_time(longint n);
    return core_phase + (n - 1) * CORE_PERIOD;
  endfunction

  function automatic realtime ring_edge_time(longint n);
    return ring_phase + (n - 1) * RING_PERIOD;
  endfunction

  function automatic longint core_cycle_at(realtime t);
    longint n = 1;
    if (t <= 0)
      return 0;
    n = longint'((t - core_phase) / CORE_PERIOD) + 1;
    if (n < 1)
      n = 1;
    while (core_edge_time(n) < t) n++;
    while (n > 1 && core_edge_time(n - 1) >= t) n--;
    return n;
  endfunction

  function automatic longint ring_cycle_at(realtime t);
    longint n = 1;
    if (t <= 0)
      return 0;
    n = longint'((t - ring_phase) / RING_PERIOD) + 1;
    if (n < 1)
      n = 1;
    while (ring_edge_time(n) < t) n++;
    while (n > 1 && ring_edge_time(n - 1) >= t) n--;
    return n;
  endfunction

  // Clocks, with a phase of each drawn from the seed

  initial begin : clocks
    int core_offset;
    int ring_offset;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    // Both periods are even in ps, so an odd difference of phases keeps every rising edge of one clock off the other's
    core_offset = $urandom_range(400, 1093);
    ring_offset = $urandom_range(400, 10399);
    if ((ring_offset - core_offset) % 2 == 0)
      ring_offset++;
    core_phase = core_offset * 1ps;
    ring_phase = ring_offset * 1ps;
    fork
      begin
        #(core_phase);
        forever begin
          clk = 1'b1;
          #(CORE_PERIOD / 2);
          clk = 1'b0;
          #(CORE_PERIOD / 2);
        end
      end
      begin
        #(ring_phase);
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD / 2);
          ring_clk = 1'b0;
          #(RING_PERIOD / 2);
        end
      end
    join_none
  end

  // Core clock: check the cycle that ends, then plan and drive the next

  // Each process draws from its own generator, so each is seeded from the run's seed
  bit core_seeded;
  bit ring_seeded;

  always @(posedge clk) begin
    if (!core_seeded) begin
      void'($urandom(seed * 4 + 1));
      core_seeded = 1'b1;
    end
    core_sample();
    cycle++;
    core_plan();
    -> core_tick;
  end

  task automatic core_sample();
    longint c = cycle;
    longint p = cycle - 1;
    bit in_reset = tile_reset;
    core_actual_h[slot(c)] = in_reset;

    // Synchronized reset: two flops behind the pin
    if (c >= SYNC_STAGES && in_reset !== core_model_h[slot(c)])
      fail("sync", $sformatf("tile reset %b in cycle %0d, rst_n was %b two cycles before", in_reset, c,
                             core_pin_h[slot(c - SYNC_STAGES)]));

    if (core_armed >= 0 && c >= core_armed) begin
      // No record while the tile is in reset
      if (in_reset && res_valid !== 1'b0)
        fail("port", "res_valid high while the tile is in reset");
      check_result_port(in_reset);
    end

    if (core_armed >= 0 && p >= core_armed) begin
      check_packet_port(p);
      check_credits(c, p, in_reset);
      if (reset_credits_left > 0 && c >= reset_rise_cycle + CREDIT_FIRST + 1) begin
        fail("credit", $sformatf("%0d of the two credits after the reset missing in cycle %0d after rst_n rose",
                                 reset_credits_left, c - reset_rise_cycle));
        reset_credits_left = 0;
      end
    end

    // Crossing, core side
    ack_h[slot(c)] = core_ack;
    table_h[slot(c)] = table_bits;
    hold_h[slot(c)] = hold;
    request_synced_h[slot(c)] = request_synced;
    if (core_armed >= 0 && p >= core_armed) begin
      if (core_ack && !ack_h[slot(p)] && core_actual_h[slot(p)])
        fail("crossing", "the core side raised its acknowledge in a cycle in reset");
      if (table_bits !== table_h[slot(p)] && core_actual_h[slot(p)])
        fail("crossing", "a table word changed at the end of a cycle in reset");
    end
    if (crossing_checks && request_synced && hold !== hold_h[slot(p)])
      fail("hold", $sformatf("holding registers changed from %h to %h while the core side saw the request",
                             hold_h[slot(p)], hold));
  endtask

  // A beat is passed east or taken one cycle later exactly when the tile was out of reset in its cycle
  task automatic check_packet_port(longint p);
    bit was_reset = core_actual_h[slot(p)];
    bit valid = beat_valid_h[slot(p)] && !was_reset;
    bit pass = valid && !beat_mine_h[slot(p)];
    bit take = valid && beat_mine_h[slot(p)];
    if (pkt_out_valid !== pass) begin
      fail("packet", $sformatf("pkt_out_valid %b for a beat %s", pkt_out_valid,
                               !beat_valid_h[slot(p)] ? "that was not sent"
                               : was_reset ? "sent while the tile was in reset"
                               : beat_mine_h[slot(p)] ? "for this tile" : "for a tile further east"));
    end else if (pass) begin
      forwarded++;
      if (pkt_out_sop !== beat_sop_h[slot(p)] || pkt_out_dest !== beat_dest_h[slot(p)] - 3'd1
          || pkt_out_data !== beat_data_h[slot(p)])
        fail("packet", $sformatf("beat for dest %0d passed east as sop %b dest %0d", beat_dest_h[slot(p)],
                                 pkt_out_sop, pkt_out_dest));
    end
    if (take_valid !== take)
      fail("packet", $sformatf("the tile %s a beat %s", take_valid ? "took" : "did not take",
                               was_reset ? "sent while it was in reset" : "for itself"));
    else if (take && take_beat !== beat_index_h[slot(p)])
      fail("packet", $sformatf("beat %0d taken as beat %0d", beat_index_h[slot(p)], take_beat));
  endtask

  // Credits from the east pass one register, and the own credit counts only outside reset
  task automatic check_credits(longint c, longint p, bit in_reset);
    if (core_actual_h[slot(p)]) begin
      if (credit_out !== 8'd0)
        fail("credit", $sformatf("credit_out %b in the cycle after a cycle in reset", credit_out));
      return;
    end
    if (credit_out[7:1] !== credit_in_h[slot(p)])
      fail("credit", $sformatf("credit_out[7:1] %b, credit_in of the cycle before was %b", credit_out[7:1],
                               credit_in_h[slot(p)]));
    if (credit_out[0] !== 1'b1 || in_reset)
      return;
    credit_pulses++;
    if (reset_credits_left > 0) begin
      longint due = reset_rise_cycle + CREDIT_FIRST + (2 - reset_credits_left);
      if (c != due)
        fail("credit", $sformatf("credit %0d after the reset in cycle %0d after rst_n rose, expected %0d",
                                 3 - reset_credits_left, c - reset_rise_cycle, due - reset_rise_cycle));
      reset_credits_left--;
    end else begin
      credits++;
      if (credits > 2)
        fail("credit", "the tile returned a credit for which no entry was free");
    end
  endtask

  // Records: valid/ready rules, launch order and every bit against the model
  task automatic check_result_port(bit in_reset);
    if (in_reset) begin
      port_held = 1'b0;
      return;
    end
    if (port_held) begin
      if (!res_valid)
        fail("record", "res_valid fell before res_ready");
      else if ({res_last, res_data} !== port_held_record)
        fail("record", "a record changed while res_ready was low");
    end
    port_held = res_valid && !res_ready;
    port_held_record = {res_last, res_data};
    if (res_valid && res_ready) begin
      records_checked++;
      check_record(res_data, res_last);
    end
  endtask

  task automatic check_record(logic [127:0] data, bit last);
    int q;
    int length;
    logic [127:0] expected;
    if (port_skip) begin
      port_skip = !last;
      return;
    end
    if (port_tag < 0) begin
      int tag = int'(data[47:32]);
      while (launched.size() > 0 && tag_state[launched[0]] != SENT)
        void'(launched.pop_front());
      if (tag_state[tag] == LOST) begin
        fail("record", $sformatf("header of quad tag %04h, which a reset had cut, after that reset", tag));
        port_skip = !last;
        return;
      end
      if (tag_state[tag] != SENT || launched.size() == 0) begin
        fail("record", $sformatf("record %h of no outstanding quad", data));
        port_skip = !last;
        return;
      end
      if (launched[0] != tag)
        fail("record", $sformatf("header of tag %04h before that of tag %04h, launched earlier", tag, launched[0]));
      port_tag = tag;
      port_position = 0;
    end
    q = tag_quad[port_tag];
    length = quad_length(q);
    expected = expected_record(q, port_tag, port_position);
    if (data !== expected || last !== (port_position == length - 1)) begin
      fail("record", $sformatf("quad tag %04h record %0d of %0d: %h last %b, expected %h", port_tag, port_position,
                               length, data, last, expected));
      tag_state[port_tag] = DONE;
      done_quads++;
      port_tag = -1;
      port_skip = !last;
      return;
    end
    port_position++;
    if (port_position == length) begin
      tag_state[port_tag] = DONE;
      done_quads++;
      port_tag = -1;
    end
  endtask

  // Plan the cycle that starts: pin, reset model, bookkeeping at the reset's edges, inputs

  task automatic core_plan();
    longint n = cycle;
    bit pin = !(n >= core_low_first && n <= core_low_last);
    bit model;
    bit model_before;
    bit model_next;
    core_pin_h[slot(n)] = pin;
    model = n >= SYNC_STAGES ? !core_pin_h[slot(n - SYNC_STAGES)] : 1'b0;
    model_before = n >= 1 ? core_model_h[slot(n - 1)] : 1'b0;
    model_next = !core_pin_h[slot(n - 1)];
    core_model_h[slot(n)] = model;
    if (model && core_armed < 0)
      core_armed = n;
    if (model && !model_before && n >= SYNC_STAGES)
      enter_core_reset();
    if (!model && model_before && n > SYNC_STAGES)
      leave_core_reset(n);

    drive_packet(n, model, model && !model_before, !model && model_before, model_next);
    for (int j = 0; j < 7; j++)
      credit_in_h[slot(n)][j] = $urandom_range(99) < credit_percent;
    if (!model && model_before && credit_in_h[slot(n)] == 0)
      credit_in_h[slot(n)][$urandom_range(6)] = 1'b1;
    ready_h[slot(n)] = ready_mode == READY_HIGH || (!model && model_before) || $urandom_range(99) < ready_percent;

    rst_n <= pin;
    pkt_in_valid <= beat_valid_h[slot(n)];
    pkt_in_sop <= beat_sop_h[slot(n)];
    pkt_in_dest <= beat_dest_h[slot(n)];
    pkt_in_data <= beat_data_h[slot(n)];
    credit_in <= credit_in_h[slot(n)];
    res_ready <= ready_h[slot(n)];
  endtask

  // Every quad in the tile is lost, and the port starts afresh
  task automatic enter_core_reset();
    core_resets++;
    for (int k = 0; k < launched.size(); k++)
      if (tag_state[launched[k]] == SENT) begin
        tag_state[launched[k]] = LOST;
        lost_quads++;
      end
    launched.delete();
    port_tag = -1;
    port_skip = 1'b0;
    port_held = 1'b0;
    credits = 0;
    reset_credits_left = 0;
  endtask

  // Both entries are free, and their credits are due 3 and 4 cycles after the pin rose
  task automatic leave_core_reset(longint n);
    credits = 2;
    reset_credits_left = 2;
    reset_rise_cycle = n - SYNC_STAGES;
  endtask

  // Packets of four beats. A packet in flight shows one beat in the first cycle of reset, as the west neighbour's
  // register still holds it, and is then cut. Further in reset, junk beats test that nothing is taken, and the first
  // cycle out of reset always offers a new packet.
  task automatic drive_packet(longint n, bit in_reset, bit entering, bit leaving, bit reset_next);
    int s = slot(n);
    beat_valid_h[s] = 1'b0;
    beat_sop_h[s] = 1'b0;
    beat_mine_h[s] = 1'b0;
    beat_index_h[s] = 2'd0;
    beat_dest_h[s] = 3'($urandom);
    beat_data_h[s] = {$urandom, $urandom, $urandom, $urandom, $urandom};
    if (in_reset) begin
      if (entering && packet_next > 0) begin
        present_beat(s);
      end else if (!entering && reset_next && $urandom_range(99) < 50) begin
        beat_valid_h[s] = 1'b1;
        beat_sop_h[s] = $urandom_range(1);
        beat_mine_h[s] = beat_sop_h[s] && beat_dest_h[s] == 0;
      end
      packet_next = 0;
      return;
    end
    if (packet_next > 0) begin
      present_beat(s);
      return;
    end
    if (!(packets_on && (leaving || $urandom_range(99) >= gap_percent)))
      return;
    if (leaving)
      first_cycle_packets++;
    if (credits > 0 && $urandom_range(99) < mine_percent) begin
      packet_quad = next_quad;
      next_quad = (next_quad + 1) % quad_count;
      packet_tag = next_tag;
      next_tag = next_tag == TAG_MAX - 1 ? 1 : next_tag + 1;
      if (tag_state[packet_tag] == SENT) begin
        fail("bench", "bench tags wrapped onto an outstanding quad");
        $finish;
      end
      tag_quad[packet_tag] = packet_quad;
      tag_state[packet_tag] = SENT;
      launched.push_back(packet_tag);
      sent_quads++;
      credits--;
      packet_dest = 3'd0;
    end else begin
      packet_quad = -1;
      packet_dest = 3'($urandom_range(1, 7));
      for (int k = 0; k < 4; k++)
        packet_forward[k] = {$urandom, $urandom, $urandom, $urandom, $urandom};
    end
    present_beat(s);
  endtask

  task automatic present_beat(int s);
    int k = packet_next;
    beat_valid_h[s] = 1'b1;
    beat_sop_h[s] = k == 0;
    beat_dest_h[s] = packet_dest;
    beat_mine_h[s] = packet_quad >= 0;
    beat_index_h[s] = 2'(k);
    beat_data_h[s] = packet_quad >= 0 ? packet_beat(packet_quad, packet_tag, k) : packet_forward[k];
    packet_next = k == 3 ? 0 : k + 1;
  endtask

  // Ring clock: check the cycle that ends, then plan and drive the next

  always @(posedge ring_clk) begin
    if (!ring_seeded) begin
      void'($urandom(seed * 4 + 2));
      ring_seeded = 1'b1;
    end
    ring_sample();
    ring_cycle++;
    ring_plan();
    -> ring_tick;
  end

  task automatic ring_sample();
    longint m = ring_cycle;
    longint p = ring_cycle - 1;
    bit in_reset = tile_ring_reset;
    ring_actual_h[slot(m)] = in_reset;
    if (m >= SYNC_STAGES && in_reset !== ring_model_h[slot(m)])
      fail("sync", $sformatf("tile ring reset %b in ring cycle %0d, ring_rst_n was %b two cycles before", in_reset,
                             m, ring_pin_h[slot(m - SYNC_STAGES)]));
    request_h[slot(m)] = ring_request;

    if (ring_armed >= 0 && p >= ring_armed) begin
      check_forward(p);
      check_return(p);
      if (ring_request && !request_h[slot(p)] && ring_actual_h[slot(p)])
        fail("crossing", "the ring side raised its request at the end of a cycle in ring reset");
    end else begin
      drop_unchecked(p);
    end

    // A ring reset ends every fetched value and leaves an unconfirmed write old or new
    if (ring_armed >= 0 && m > ring_armed && in_reset && !ring_actual_h[slot(p)]) begin
      for (int a = 0; a < 16; a++) begin
        armed[a] = 1'b0;
        if (unconfirmed[a]) begin
          allowed[a][0] |= before_write[a][0];
          allowed[a][1] |= before_write[a][1];
          unconfirmed[a] = 1'b0;
        end
      end
    end
  endtask

  task automatic drop_unchecked(longint p);
    int id = fwd_id_h[slot(p)];
    if (id >= 0) begin
      frame_state[id] = DROPPED;
      frames_dropped++;
    end
  endtask

  // A frame leaves the node one ring cycle later exactly when the node was out of reset in its cycle
  task automatic check_forward(longint p);
    int id = fwd_id_h[slot(p)];
    bit was_reset = ring_actual_h[slot(p)];
    if (id < 0) begin
      if (ring_fwd_out_valid !== 1'b0)
        fail("frame", $sformatf("ring_fwd_out_valid high with %h for no frame", ring_fwd_out_data));
      return;
    end
    if (was_reset) begin
      frame_state[id] = DROPPED;
      frames_dropped++;
      if (ring_fwd_out_valid !== 1'b0)
        fail("frame", $sformatf("frame %h sent in ring reset left the node as %h", frame_sent[id],
                                ring_fwd_out_data));
      return;
    end
    if (ring_fwd_out_valid !== 1'b1) begin
      frame_state[id] = DROPPED;
      fail("frame", $sformatf("frame %h sent out of ring reset did not leave the node", frame_sent[id]));
      return;
    end
    frame_got[id] = ring_fwd_out_data;
    frame_state[id] = RETURNED;
    frame_started[id] = ring_request && !request_h[slot(p)];
    frames_returned++;
    answer(id, frame_sent[id], ring_fwd_out_data);
  endtask

  task automatic check_return(longint p);
    bit valid = ret_valid_h[slot(p)] && !ring_actual_h[slot(p)];
    if (ring_ret_out_valid !== valid)
      fail("frame", $sformatf("ring_ret_out_valid %b for a return frame %s", ring_ret_out_valid,
                              !ret_valid_h[slot(p)] ? "that was not sent"
                              : ring_actual_h[slot(p)] ? "sent in ring reset" : "sent out of ring reset"));
    else if (valid) begin
      returns_passed++;
      if (ring_ret_out_data !== ret_data_h[slot(p)])
        fail("frame", $sformatf("return stage gave %h for %h", ring_ret_out_data, ret_data_h[slot(p)]));
    end
  endtask

  // The node's rules (Ports and registers, sections Ring frames and Registers), with the table values each
  // register may hold
  task automatic answer(int id, logic [31:0] sent, logic [31:0] got);
    int operation = frame_op(sent);
    int status = frame_status(sent);
    int count = frame_count(sent);
    int address = frame_address(sent);
    bit valid_address = address < 16;
    if (frame_op(got) != operation || frame_address(got) != address) begin
      fail("frame", $sformatf("node turned %h into %h", sent, got));
      return;
    end
    if (count == RING_COUNT_ALL) begin
      if (frame_count(got) != RING_COUNT_ALL || frame_data(got) != frame_data(sent)) begin
        fail("frame", $sformatf("node turned broadcast %h into %h", sent, got));
      end else if (operation == RING_OP_WRITE && status != RING_STATUS_ERROR && valid_address) begin
        if (status == RING_STATUS_BUSY && frame_status(got) != RING_STATUS_BUSY
            || frame_status(got) != RING_STATUS_DONE && frame_status(got) != RING_STATUS_BUSY)
          fail("frame", $sformatf("broadcast write %h returned %h", sent, got));
        else if (status == RING_STATUS_REQUEST && frame_status(got) == RING_STATUS_DONE)
          written(address, frame_data(sent));
      end else if (status == RING_STATUS_REQUEST) begin
        if (frame_status(got) != RING_STATUS_ERROR)
          fail("frame", $sformatf("broadcast %h returned %h, expected error", sent, got));
      end else if (got !== sent) begin
        fail("frame", $sformatf("node changed broadcast %h that is not a request into %h", sent, got));
      end
      return;
    end
    if (status != RING_STATUS_REQUEST) begin
      if (got !== sent)
        fail("frame", $sformatf("node changed %h, which is not a request, into %h", sent, got));
      return;
    end
    if (count != 0) begin
      if (got !== {sent[31:28], 5'(count - 1), sent[22:0]})
        fail("frame", $sformatf("node turned request %h for a node further on into %h", sent, got));
      return;
    end
    if (frame_count(got) != 0) begin
      fail("frame", $sformatf("node turned %h into %h", sent, got));
      return;
    end
    if (operation > 1 || !valid_address) begin
      if (frame_status(got) != RING_STATUS_ERROR || frame_data(got) != frame_data(sent))
        fail("frame", $sformatf("reserved request %h returned %h, expected error", sent, got));
      return;
    end
    if (operation == RING_OP_WRITE) begin
      if (frame_data(got) != frame_data(sent)
          || frame_status(got) != RING_STATUS_DONE && frame_status(got) != RING_STATUS_BUSY)
        fail("frame", $sformatf("write %h returned %h", sent, got));
      else if (frame_status(got) == RING_STATUS_DONE)
        written(address, frame_data(sent));
      return;
    end
    if (frame_status(got) == RING_STATUS_BUSY) begin
      if (frame_data(got) != frame_data(sent))
        fail("frame", $sformatf("busy read %h returned %h", sent, got));
      armed[address] = 1'b1;
    end else if (frame_status(got) == RING_STATUS_DONE) begin
      if (!armed[address])
        fail("fetch", $sformatf("read of %02h returned done with %04h, but no read of it had gone out busy since the node lost its fetched value",
                                address, frame_data(got)));
      read_value(address, frame_data(got));
      armed[address] = 1'b0;
    end else begin
      fail("frame", $sformatf("read %h returned %h", sent, got));
    end
  endtask

  // A write that the node accepted discards its fetched value
  function automatic void written(int address, int value);
    for (int a = 0; a < 16; a++)
      armed[a] = 1'b0;
    for (int b = 0; b < 2; b++) begin
      before_write[address][b] = allowed[address][b];
      allowed[address][b] = '0;
      allowed[address][b][value[8 * b +: 8]] = 1'b1;
    end
    unconfirmed[address] = 1'b1;
  endfunction

  function automatic void read_value(int address, int value);
    for (int b = 0; b < 2; b++)
      if (!allowed[address][b][value[8 * b +: 8]])
        fail("table", $sformatf("register %02h read %04h, whose entry %0d may only be %s", address, value, b,
                                byte_values(allowed[address][b])));
    for (int b = 0; b < 2; b++) begin
      allowed[address][b] = '0;
      allowed[address][b][value[8 * b +: 8]] = 1'b1;
    end
    unconfirmed[address] = 1'b0;
  endfunction

  function automatic string byte_values(logic [255:0] values);
    string text = "";
    int shown = 0;
    for (int v = 0; v < 256; v++)
      if (values[v]) begin
        if (shown == 4) return {text, " or others"};
        text = {text, shown > 0 ? " or " : "", $sformatf("%h", v[7:0])};
        shown++;
      end
    return text;
  endfunction

  function automatic bit definite(int address);
    return $countones(allowed[address][0]) == 1 && $countones(allowed[address][1]) == 1;
  endfunction

  function automatic int definite_value(int address);
    int value = 0;
    for (int b = 0; b < 2; b++)
      for (int v = 0; v < 256; v++)
        if (allowed[address][b][v]) value[8 * b +: 8] = v[7:0];
    return value;
  endfunction

  task automatic ring_plan();
    longint n = ring_cycle;
    bit pin = !(n >= ring_low_first && n <= ring_low_last);
    bit model;
    bit model_before;
    int id = -1;
    ring_pin_h[slot(n)] = pin;
    model = n >= SYNC_STAGES ? !ring_pin_h[slot(n - SYNC_STAGES)] : 1'b0;
    model_before = n >= 1 ? ring_model_h[slot(n - 1)] : 1'b0;
    ring_model_h[slot(n)] = model;
    if (model && ring_armed < 0)
      ring_armed = n;
    if (model && !model_before && n >= SYNC_STAGES)
      ring_resets++;

    // Forward frame: the scheduled one, then the queue, then background, and always one in the first cycle out
    if (scheduled_frame >= 0 && scheduled_cycle == n) begin
      id = scheduled_frame;
      scheduled_frame = -1;
    end else if (scheduled_frame >= 0 && scheduled_cycle < n) begin
      fail("bench", "a scheduled frame missed its ring cycle");
      scheduled_frame = -1;
    end else if (ring_queue.size() > 0) begin
      id = ring_queue.pop_front();
    end else if (ring_background != RING_QUIET && $urandom_range(99) < 45) begin
      id = background_frame(ring_background);
    end else if (!model && model_before && n > SYNC_STAGES) begin
      id = background_frame(ring_first_kind);
    end
    if (!model && model_before && n > SYNC_STAGES && id >= 0)
      first_cycle_frames++;
    fwd_id_h[slot(n)] = id;
    if (id >= 0) begin
      frame_state[id] = ENTERED;
      frame_cycle[id] = n;
    end

    // Return frame
    ret_valid_h[slot(n)] = $urandom_range(99) < 30 || (!model && model_before);
    ret_data_h[slot(n)] = $urandom;

    ring_rst_n <= pin;
    ring_fwd_in_valid <= id >= 0;
    ring_fwd_in_data <= id >= 0 ? frame_sent[id] : $urandom;
    ring_ret_in_valid <= ret_valid_h[slot(n)];
    ring_ret_in_data <= ret_data_h[slot(n)];
  endtask

  function automatic int new_frame(logic [31:0] f);
    int id = frame_next;
    frame_next = frame_next == FRAME_MAX - 1 ? 0 : frame_next + 1;
    frame_sent[id] = f;
    frame_state[id] = QUEUED;
    frame_started[id] = 1'b0;
    frame_got[id] = '0;
    return id;
  endfunction

  // Background frames. New values go only to registers of samples 2 to 7, which the quads of the case (two
  // samples per pixel) never read, so the expected records stay those of table 0. Passing frames leave the
  // node's crossing alone.
  function automatic int background_frame(int kind);
    bit with_writes = kind == RING_ALL;
    int choice = kind == RING_ALL ? $urandom_range(99) : $urandom_range(65, 99);
    int address = $urandom_range(15);
    int data = $urandom_range(16'hFFFF);
    if (with_writes && choice < 30) begin
      if (!definite(address))
        return new_frame(frame(RING_OP_READ, 0, 0, address, data));
      if (address % 4 != 0 && $urandom_range(1))
        return new_frame(frame(RING_OP_WRITE, 0, 0, address, data));
      return new_frame(frame(RING_OP_WRITE, 0, 0, address, definite_value(address)));
    end
    if (with_writes && choice < 35 && definite(address))
      return new_frame(frame(RING_OP_WRITE, 0, RING_COUNT_ALL, address, definite_value(address)));
    if (choice < 60)
      return new_frame(frame(RING_OP_READ, 0, 0, address, data));
    if (choice < 65 && kind == RING_ALL)
      return new_frame($urandom_range(1) ? frame($urandom_range(2, 3), 0, 0, address, data)
                                         : frame($urandom_range(1), 0, 0, $urandom_range(16, 127), data));
    if (choice < 70)
      return new_frame(frame($urandom_range(1, 3), 0, RING_COUNT_ALL, $urandom_range(127), data));
    if (choice < 85)
      return new_frame(frame($urandom_range(3), 0, $urandom_range(1, 30), $urandom_range(127), data));
    if (choice < 95)
      return new_frame(frame($urandom_range(3), $urandom_range(1, 3), $urandom_range(30), $urandom_range(127), data));
    return new_frame(frame($urandom_range(3), RING_STATUS_ERROR, RING_COUNT_ALL, $urandom_range(127), data));
  endfunction

  // Test steps

  task automatic core_step();
    @(core_tick);
  endtask

  task automatic ring_step();
    @(ring_tick);
  endtask

  function automatic bit resets_quiet();
    return cycle > core_low_last + SYNC_STAGES + 1 && ring_cycle > ring_low_last + SYNC_STAGES + 1
           && !core_model_h[slot(cycle)] && !ring_model_h[slot(ring_cycle)];
  endfunction

  task automatic wait_resets_over();
    while (!resets_quiet()) ring_step();
  endtask

  // Pull a pin low for its minimum length from the first edge of its clock at or after time t. Cycle 0 is the
  // time before the first edge, so a pin low from then is low before the clock starts.
  task automatic schedule_core_reset(realtime t);
    longint n = core_cycle_at(t);
    if (n == 0 && cycle != 0 || n != 0 && n <= cycle)
      n = cycle + 1;
    core_low_first = n;
    core_low_last = n + CORE_RESET_CYCLES - 1;
    if (n == 0) begin
      core_pin_h[0] = 1'b0;
      rst_n = 1'b0;
    end
  endtask

  task automatic schedule_ring_reset(realtime t);
    longint n = ring_cycle_at(t);
    if (n == 0 && ring_cycle != 0 || n != 0 && n <= ring_cycle)
      n = ring_cycle + 1;
    ring_low_first = n;
    ring_low_last = n + RING_RESET_CYCLES - 1;
    if (n == 0) begin
      ring_pin_h[0] = 1'b0;
      ring_rst_n = 1'b0;
    end
  endtask

  // Send a frame and wait until it has returned or was dropped
  task automatic transact(logic [31:0] f, output logic [31:0] got, output bit returned);
    int id = new_frame(f);
    ring_queue.push_back(id);
    while (frame_state[id] == QUEUED || frame_state[id] == ENTERED) ring_step();
    returned = frame_state[id] == RETURNED;
    got = frame_got[id];
  endtask

  task automatic write_register(int address, int value);
    logic [31:0] got;
    bit returned;
    for (int attempt = 0; attempt < TRIES; attempt++) begin
      transact(frame(RING_OP_WRITE, 0, 0, address, value), got, returned);
      if (returned && frame_status(got) == RING_STATUS_DONE)
        return;
      ring_step();
    end
    fail("crossing", $sformatf("write of register %02h stayed busy for %0d tries", address, TRIES));
  endtask

  task automatic read_register(int address, output int value, output int tries);
    logic [31:0] got;
    bit returned;
    value = -1;
    for (tries = 1; tries <= TRIES; tries++) begin
      transact(frame(RING_OP_READ, 0, 0, address, 0), got, returned);
      if (returned && frame_status(got) == RING_STATUS_DONE) begin
        value = frame_data(got);
        return;
      end
      ring_step();
    end
    fail("crossing", $sformatf("read of register %02h stayed busy for %0d tries", address, TRIES));
  endtask

  // Write the registers of pixel p so that 4p + p comes last, as the tile bench does
  task automatic program_table();
    int value;
    int tries;
    for (int k = 0; k < 16; k++) begin
      int pixel = k / 4;
      int address = 4 * pixel + (pixel + k % 4 + 1) % 4;
      write_register(address, int'(tables[address]));
    end
    for (int a = 0; a < 16; a++) begin
      read_register(a, value, tries);
      if (value != int'(tables[a]))
        fail("table", $sformatf("register %02h read %04h after programming, expected %04h", a, value, tables[a]));
    end
  endtask

  task automatic read_all(string what);
    int value;
    int tries;
    for (int a = 0; a < 16; a++)
      read_register(a, value, tries);
    note($sformatf("%s: all 16 registers read back", what));
  endtask

  function automatic bit crossing_idle();
    return !ring_request && !core_ack && !request_synced && !request_first && !ack_synced && !ack_first
           && !core_in_reset && !core_reset_synced && node_awake && !tile_reset && !tile_ring_reset;
  endfunction

  // Stop the traffic, let every quad finish, then check the credits and the crossing
  task automatic settle(string what);
    bit saved_packets = packets_on;
    int saved_ready = ready_mode;
    int saved_ring = ring_background;
    int waited = 0;
    packets_on = 1'b0;
    ring_background = RING_QUIET;
    ready_mode = READY_HIGH;
    wait_resets_over();
    while ((packet_next != 0 || done_quads + lost_quads < sent_quads || ring_queue.size() > 0
            || scheduled_frame >= 0) && waited < SETTLE_RING_CYCLES) begin
      ring_step();
      waited++;
    end
    if (waited == SETTLE_RING_CYCLES)
      fail("record", $sformatf("%s: %0d quads still outstanding after %0d ring cycles", what,
                               sent_quads - done_quads - lost_quads, SETTLE_RING_CYCLES));
    wait_idle(what);
    if (credits != 2 || reset_credits_left != 0)
      fail("credit", $sformatf("%s: the bench holds %0d credits for an empty tile (%0d reset credits missing)",
                               what, credits, reset_credits_left));
    packets_on = saved_packets;
    ready_mode = saved_ready;
    ring_background = saved_ring;
  endtask

  task automatic wait_idle(string what);
    int waited = 0;
    repeat (IDLE_RING_CYCLES) ring_step();
    while (!crossing_idle() && waited < SETTLE_RING_CYCLES) begin
      ring_step();
      waited++;
    end
    if (!crossing_idle())
      fail("idle", $sformatf("%s: crossing not idle: request %b ack %b synchronized %b%b%b%b, core reset seen %b%b, awake %b",
                             what, ring_request, core_ack, request_first, request_synced, ack_first, ack_synced,
                             core_in_reset, core_reset_synced, node_awake));
  endtask

  // Both resets, with the core pin falling offset after the ring pin, and the kind named for the report
  task automatic both_resets(realtime start, realtime offset);
    schedule_ring_reset(start);
    schedule_core_reset(ring_edge_time(ring_low_first) + offset);
  endtask

  // An offset of the core reset against the ring reset, drawn from one of the six ways the two can meet
  function automatic realtime draw_offset(int kind);
    realtime core_length = CORE_RESET_CYCLES * CORE_PERIOD;
    realtime ring_length = RING_RESET_CYCLES * RING_PERIOD;
    case (kind)
      0: return 0.0ns;
      1: return -core_length - 1ns - int'($urandom_range(60000)) * 1ps;
      2: return ring_length + 1ns + int'($urandom_range(60000)) * 1ps;
      3: return int'($urandom_range(1, int'((ring_length - core_length) / 1ps) - 1)) * 1ps;
      4: return -int'($urandom_range(1, int'(core_length / 1ps) - 1)) * 1ps;
      default: return ring_length - int'($urandom_range(1, int'(core_length / 1ps) - 1)) * 1ps;
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      0: return "together";
      1: return "core before ring";
      2: return "ring before core";
      3: return "core inside ring";
      4: return "core across the ring reset's start";
      default: return "core across the ring reset's end";
    endcase
  endfunction

  // Phase A: the random start state, then both resets in the order that the seed draws

  // Seeds 1 to 12 take each of the six relations of the two resets once with the first pin low before the first
  // clock edge (odd seeds) and once after the tile has run from the start state for up to 40 ns (even seeds).
  task automatic start_from_random_state();
    int kind = (seed - 1) / 2 % 6;
    bit before_clocks = seed % 2 == 1;
    realtime start = before_clocks ? 0.0ns : 1ns + $urandom_range(40000) * 1ps;
    realtime offset = draw_offset(kind);
    stage = $sformatf("random start, %s", kind_name(kind));
    note($sformatf("start state: %s, first reset pin %s", kind_name(kind),
                   before_clocks ? "low before the first clock edge" : $sformatf("low at %0t", start)));
    for (int a = 0; a < 16; a++) begin
      allowed[a][0] = '1;
      allowed[a][1] = '1;
    end
    packets_on = 1'b1;
    mine_percent = 0;
    ring_background = RING_PASSING;
    ring_first_kind = RING_PASSING;

    // The first pin falls at the start time, and the other one offset from it
    if (offset < 0) begin
      schedule_core_reset(start);
      schedule_ring_reset(core_edge_time(core_low_first) - offset);
    end else begin
      schedule_ring_reset(start);
      schedule_core_reset(ring_edge_time(ring_low_first) + offset);
    end
    wait_resets_over();
    repeat (20) ring_step();
    settle("random start");
    crossing_checks = 1'b1;
    ring_first_kind = RING_ALL;
    note("out of both resets; writing table 0");
    program_table();
  endtask

  // Phase B: each reset alone and both together in mid-traffic on every port

  task automatic traffic_trials();
    stage = "mid-traffic";
    packets_on = 1'b1;
    mine_percent = 45;
    ready_mode = READY_RANDOM;
    ring_background = RING_ALL;
    for (int trial = 0; trial < phase_b_trials; trial++) begin
      int kind = $urandom_range(11);
      repeat ($urandom_range(80, 400)) core_step();
      if (kind < 3) begin
        trials_core++;
        schedule_core_reset($realtime + 2ns);
      end else if (kind < 6) begin
        trials_ring++;
        schedule_ring_reset($realtime + 2ns);
      end else begin
        realtime offset = draw_offset(kind - 6);
        trials_both++;
        both_resets($realtime + 2ns - (offset < 0 ? offset : 0.0ns), offset);
      end
      wait_resets_over();
      if (trial % 8 == 7) begin
        settle($sformatf("after trial %0d", trial));
        read_all($sformatf("after trial %0d", trial));
      end
    end
    settle("after the traffic trials");
    read_all("after the traffic trials");
    note($sformatf("%0d traffic trials: %0d core resets alone, %0d ring resets alone, %0d with both", phase_b_trials,
                   trials_core, trials_ring, trials_both));
  endtask

  // Phase C: a reset that starts in each ring cycle of a write and of a read fetch, the core reset in each core
  // cycle of them

  task automatic crossing_sweeps();
    stage = "crossing sweep";
    packets_on = 1'b1;
    mine_percent = 45;
    ready_mode = READY_RANDOM;
    ring_background = RING_QUIET;
    ring_first_kind = RING_PASSING;
    for (int operation = 0; operation < 2; operation++) begin
      for (int position = -3; position <= 7; position++) begin
        for (int step = 0; step < 15; step++)
          sweep_trial(operation, 0, position, step);
        for (int kind = 1; kind <= 7; kind++)
          sweep_trial(operation, kind, position, 0);
      end
    end
    settle("after the sweeps");
    note($sformatf("%0d sweep trials", sweep_trials));
  endtask

  // Kind 0 is the core reset alone at core step s of ring cycle k + position, kind 1 the ring reset alone, and
  // kinds 2 to 7 both resets with the ring pin falling in that cycle and the core pin before, across the start
  // of, with, inside, across the end of or after the ring reset.
  task automatic sweep_trial(int operation, int kind, int position, int step);
    int address;
    int old_value;
    int new_value;
    int value;
    int tries;
    int id;
    longint k;
    bit ring_involved = kind != 0;
    bit core_involved = kind != 1;
    string what;
    sweep_trials++;

    if (operation == 0)
      address = 4 * (sweep_trials % 4) + 1 + sweep_trials % 3;
    else
      address = sweep_trials % 16;
    if (!definite(address))
      read_register(address, value, tries);
    old_value = definite_value(address);
    new_value = old_value ^ {8'($urandom_range(1, 255)), 8'($urandom_range(1, 255))};
    what = $sformatf("%s of %02h, %s in ring cycle %0d%s", operation == 0 ? "write" : "read", address,
                     kind == 0 ? "core reset" : kind == 1 ? "ring reset" : "both resets",
                     position, kind == 0 ? $sformatf(" core step %0d", step) : "");
    stage = {"crossing sweep, ", what};

    // Schedule the frame and the resets around ring cycle k
    k = ring_cycle + 6;
    id = new_frame(operation == 0 ? frame(RING_OP_WRITE, 0, 0, address, new_value)
                                  : frame(RING_OP_READ, 0, 0, address, 0));
    scheduled_frame = id;
    scheduled_cycle = k;
    if (kind == 0) begin
      schedule_core_reset(ring_edge_time(k + position) + step * CORE_PERIOD + 1ps);
    end else if (kind == 1) begin
      schedule_ring_reset(ring_edge_time(k + position) - 1ps);
    end else begin
      realtime offsets [6] = '{-12ns, -2ns, 0.0ns, 4ns, 28ns, 35ns};
      schedule_ring_reset(ring_edge_time(k + position) - 1ps);
      schedule_core_reset(ring_edge_time(k + position) + offsets[kind - 2] + 1ps);
    end
    while (frame_state[id] == QUEUED || frame_state[id] == ENTERED) ring_step();
    wait_resets_over();
    wait_idle(what);

    if (operation == 0) begin
      // The answer of the node and the resets decide what the register may hold
      read_register(address, value, tries);
      if (frame_state[id] != RETURNED)
        writes_dropped++;
      else if (frame_status(frame_got[id]) == RING_STATUS_DONE)
        writes_done++;
      else
        writes_busy++;
      if (value == old_value)
        writes_kept_old++;
      else if (value == new_value)
        writes_took_new++;
      if (frame_state[id] == RETURNED && frame_status(frame_got[id]) == RING_STATUS_DONE && !ring_involved
          && value != new_value)
        fail("table", $sformatf("%s: the write was marked done, register holds %04h, expected %04h", what, value,
                                new_value));
      if ((frame_state[id] != RETURNED || frame_status(frame_got[id]) != RING_STATUS_DONE) && value != old_value)
        fail("table", $sformatf("%s: the write was %s, register holds %04h, expected %04h", what,
                                frame_state[id] != RETURNED ? "dropped" : "busy", value, old_value));
      write_register(address, old_value);
      read_register(address, value, tries);
      if (value != old_value)
        fail("table", $sformatf("%s: register holds %04h after it was written back with %04h", what, value,
                                old_value));
    end else begin
      // A fetch that started is served across a core reset and forgotten at a ring reset
      read_register(address, value, tries);
      if (frame_state[id] == RETURNED && frame_started[id] && core_involved && !ring_involved)
        fetches_across_core++;
      if (frame_state[id] == RETURNED && frame_started[id] && core_involved && !ring_involved && tries != 1)
        fail("crossing", $sformatf("%s: the fetch started before the core reset was not served (%0d tries)", what,
                                   tries));
      if (value != old_value)
        fail("table", $sformatf("%s: read %04h, expected %04h", what, value, old_value));
    end
    if (sweep_trials % 16 == 0)
      settle(what);
  endtask

  // Main

  initial begin : main
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed * 4 + 3));
    void'($value$plusargs("trials=%d", phase_b_trials));
    void'($value$plusargs("sweep=%d", sweep));
    $timeformat(-9, 3, " ns", 0);
    load_case();
    for (int t = 0; t < TAG_MAX; t++) begin
      tag_state[t] = 0;
      tag_quad[t] = -1;
    end
    for (int s = 0; s < HISTORY; s++) begin
      fwd_id_h[s] = -1;
      core_pin_h[s] = 1'b1;
      ring_pin_h[s] = 1'b1;
    end
    #1ps;
    note($sformatf("clk edges from %0t, ring_clk edges from %0t", core_phase, ring_phase));
    note($sformatf("start values: request %b, acknowledge %b, holding %h, fetched %b, credits owed %0d, result queue %b",
                   ring_request, core_ack, hold, dut.u_ring_node.fetched_valid, dut.u_buffer.credits_owed,
                   dut.u_result_queue.output_valid));

    // Bench assertions inside the design wait for reset, since the start state need not meet them
    fork
      begin : phases
        $assertoff;
        start_from_random_state();
        $asserton;
        traffic_trials();
        if (sweep)
          crossing_sweeps();
        stage = "end";
        read_all("end of the run");
        packets_on = 1'b0;
        settle("end of the run");
        if (done_quads == 0)
          fail("record", "no quad was checked");
      end
      begin : stopper
        wait (stop_run);
        $display("[%0t] seed %0d: stopping after %0d failures", $realtime, seed, failures);
      end
    join_any
    disable fork;

    $display("RESET TILE seed %0d: %0d core resets and %0d ring resets (%0d traffic trials, %0d sweep trials), %0d quads sent, %0d done, %0d lost, %0d records, %0d beats passed east, %0d credits, %0d frames returned, %0d dropped, %0d return frames, %0d first-cycle packets and %0d frames, %0d failures",
             seed, core_resets, ring_resets, trials_core + trials_ring + trials_both, sweep_trials, sent_quads,
             done_quads, lost_quads, records_checked, forwarded, credit_pulses, frames_returned, frames_dropped,
             returns_passed, first_cycle_packets, first_cycle_frames, failures);
    $display("SWEEP seed %0d: writes %0d done, %0d busy, %0d dropped; registers after them %0d old, %0d new; %0d fetches started before a core reset alone",
             seed, writes_done, writes_busy, writes_dropped, writes_kept_old, writes_took_new, fetches_across_core);
    foreach (fail_count[check])
      $display("FAILED CHECK %s seed %0d: %0d", check, seed, fail_count[check]);
    if (failures == 0)
      $display("BENCH PASS seed %0d", seed);
    else
      $error("BENCH FAIL seed %0d: %0d failures", seed, failures);
    $finish;
  end

  initial begin : watchdog
    #(2ms);
    fail("bench", "watchdog expired");
    stop_run = 1'b1;
  end

endmodule
