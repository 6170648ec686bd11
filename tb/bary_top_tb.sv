// Barycentric evaluator top testbench

module bary_top_tb;
  import bary_pkg::*;

  // Bench sizes
  localparam int TILE_COUNT = 16;
  localparam int RING_FRAME_MAX = 16384;

  // Figures of the specification
  localparam int CORE_FIRST_CYCLE = 2;
  localparam int RING_TOP_FIRST_CYCLE = 2;
  localparam int RING_FIRST_CYCLE = 3;
  localparam int RING_LATENCY = 35;
  localparam int LAST_BEAT_CYCLE = 15;
  localparam real CYCLES_PER_QUAD_LIMIT = 4.0;

  // Ring frame states
  localparam int FRAME_WAITING = 0;
  localparam int FRAME_RETURNED = 1;
  localparam int FRAME_LOST = 2;
  localparam int FRAME_DROPPED = 3;

  // Clocks and ports
  // The inputs are driven with nonblocking assignments at the rising edge from the bench's own copies
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic dut_rst_n = 1'b0;
  logic dut_ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;
  logic dut_quad_valid = 1'b0;
  logic quad_ready;
  logic [95:0] dut_quad_data = '0;
  logic dut_coef_valid = 1'b0;
  logic coef_ready;
  logic [127:0] dut_coef_data = '0;
  logic dut_ring_in_valid = 1'b0;
  logic [31:0] dut_ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic [15:0] res_valid;
  logic [15:0] dut_res_ready = '0;
  logic [15:0] res_last;
  logic [2047:0] res_data;

  bary_top dut (
    .clk(clk),
    .rst_n(dut_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(dut_ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .quad_valid(dut_quad_valid),
    .quad_ready(quad_ready),
    .quad_data(dut_quad_data),
    .coef_valid(dut_coef_valid),
    .coef_ready(coef_ready),
    .coef_data(dut_coef_data),
    .ring_in_valid(dut_ring_in_valid),
    .ring_in_data(dut_ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .res_valid(res_valid),
    .res_ready(dut_res_ready),
    .res_last(res_last),
    .res_data(res_data)
  );

  // Bench copies of the inputs
  logic rst_n;
  logic ring_rst_n;
  logic quad_valid;
  logic [95:0] quad_data;
  logic coef_valid;
  logic [127:0] coef_data;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic [15:0] res_ready;
  event core_tick;
  event ring_tick;

  `include "bary_bench.svh"
  realtime ring_half;

  // Reset models of the synchronizers and the distribution register
  bit top_sync [2];
  bit distribution;
  bit tile_sync [2];
  bit top_in_reset;
  bit tile_in_reset;
  bit tile_in_reset_before;
  bit ring_top_sync [2];
  bit ring_distribution;
  bit ring_tile_sync [2];
  bit ring_top_in_reset;
  bit ring_tile_in_reset;
  bit top_in_reset_before;
  bit core_pin_before;
  bit ring_pin_before;
  int core_edges;
  int ring_edges;
  bit core_checks;
  bit ring_checks;
  longint core_rise_cycle;
  longint ring_rise_cycle;
  bit junk_when_idle;
  longint first_quad_ready_cycle;
  longint first_coef_ready_cycle;

  // Quads
  int quad_state [QUAD_MAX];
  int quad_tag [QUAD_MAX];
  int accepted_primitive [QUAD_MAX];
  longint accept_cycle [QUAD_MAX];
  longint header_cycle [QUAD_MAX];
  int header_port [QUAD_MAX];
  int quad_table [QUAD_MAX];
  int tag_quad [65536];
  int quad_queue [$];
  int quad_gap_percent;
  int quad_presented;
  int accepted_quads;
  int done_quads;
  int lost_quads;

  // Setup
  int slot_version [256];
  int primitive_queue [$];
  int coef_primitive;
  int coef_beat;
  int coef_gap_percent;
  int coef_pause_after_beat0;
  int coef_pause;
  longint beat0_cycle [PRIMITIVE_MAX];
  longint primitive_done_cycle [PRIMITIVE_MAX];
  int primitives_done;
  int cut_primitives;

  // Result ports
  int ready_mode [TILE_COUNT];
  int ready_percent [TILE_COUNT];
  int port_quad [TILE_COUNT];
  int port_position [TILE_COUNT];
  logic [31:0] port_mask [TILE_COUNT];
  int port_table_floor [TILE_COUNT];
  longint port_valid_since [TILE_COUNT];
  bit port_stalled [TILE_COUNT];
  logic [127:0] port_stalled_data [TILE_COUNT];
  bit port_stalled_last [TILE_COUNT];
  int port_records [TILE_COUNT];
  bit port_skipping [TILE_COUNT];
  int failed_quads;

  // Ring
  logic [31:0] frame_sent [RING_FRAME_MAX];
  logic [31:0] frame_got [RING_FRAME_MAX];
  int frame_state [RING_FRAME_MAX];
  bit frame_maybe_lost [RING_FRAME_MAX];
  longint frame_send_cycle [RING_FRAME_MAX];
  longint frame_send_core_cycle [RING_FRAME_MAX];
  int frame_next;
  int ring_send_queue [$];
  int ring_fifo [$];
  int frames_dropped;
  bit ring_background;
  int background_reads;
  int background_done;

  // Latency figures
  int latency_port [4];
  int latency_value [4];

  // Candidate fields

  function automatic int quad_slot(int q);
    return int'(quads[q][39:32]);
  endfunction

  // Clocks

  initial begin
    period_ns = 0.694;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half = period_ns * 1ns / 2.0;
    ring_half = 5ns;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    #(1.234ns);
    forever #(ring_half) ring_clk = ~ring_clk;
  end

  // Core clock: check the cycle that ends, advance the reset model, drive the next cycle
  always @(posedge clk) begin
    core_sample();
    core_edge();
    core_drive();
    dut_rst_n <= rst_n;
    dut_quad_valid <= quad_valid;
    dut_quad_data <= quad_data;
    dut_coef_valid <= coef_valid;
    dut_coef_data <= coef_data;
    dut_res_ready <= res_ready;
    -> core_tick;
  end

  task automatic core_edge();
    bit top_before;
    bit distribution_before;
    if (dut_rst_n && !core_pin_before)
      core_rise_cycle = cycle;
    if (!dut_rst_n && core_pin_before) begin
      core_rise_cycle = -1;
      first_quad_ready_cycle = -1;
      first_coef_ready_cycle = -1;
    end
    core_pin_before = dut_rst_n;
    cycle++;
    core_edges++;
    top_before = !top_in_reset;
    distribution_before = distribution;
    top_sync[1] = top_sync[0];
    top_sync[0] = dut_rst_n;
    distribution = top_before;
    tile_sync[1] = tile_sync[0];
    tile_sync[0] = distribution_before;
    top_in_reset_before = top_in_reset;
    tile_in_reset_before = tile_in_reset;

    // In test_mode the synchronizers are bypassed, and each level's reset follows its own pin
    top_in_reset = test_mode ? !rst_n : !top_sync[1];
    tile_in_reset = test_mode ? !distribution : !tile_sync[1];
    if (core_edges == 3)
      core_checks = 1;
    if (top_in_reset && !top_in_reset_before)
      enter_top_reset();
    if (tile_in_reset && !tile_in_reset_before)
      enter_tile_reset();
  endtask

  // Setup writes that a core reset may have cut are sent again from beat 0
  task automatic enter_top_reset();
    if (coef_primitive >= 0) begin
      if (coef_beat > 0) begin
        slot_version[int'(setup[4 * coef_primitive][7:0])] = -1;
        cut_primitives++;
      end
      coef_beat = 0;
    end
    begin
      int recent [$];
      int latest [256];
      for (int s = 0; s < 256; s++) latest[s] = -1;
      for (int p = 0; p < primitive_count; p++)
        if (primitive_done_cycle[p] >= 0 && cycle - primitive_done_cycle[p] < 64)
          if (latest[int'(setup[4 * p][7:0])] < 0
              || primitive_done_cycle[p] > primitive_done_cycle[latest[int'(setup[4 * p][7:0])]])
            latest[int'(setup[4 * p][7:0])] = p;
      for (int s = 0; s < 256; s++)
        if (latest[s] >= 0) recent.push_back(latest[s]);
      recent.sort() with (primitive_done_cycle[item]);
      for (int k = recent.size() - 1; k >= 0; k--) begin
        slot_version[int'(setup[4 * recent[k]][7:0])] = -1;
        primitive_done_cycle[recent[k]] = -1;
        primitive_queue.push_front(recent[k]);
        cut_primitives++;
      end
    end
    if (quad_valid && quad_presented >= 0 && slot_version[quad_slot(quad_presented)] < 0) begin
      quad_queue.push_front(quad_presented);
      quad_presented = -1;
      quad_valid = 1'b0;
    end
  endtask

  task automatic enter_tile_reset();
    for (int q = 0; q < QUAD_MAX; q++) begin
      if (quad_state[q] == QUAD_ACCEPTED) begin
        quad_state[q] = QUAD_LOST;
        lost_quads++;
      end
    end
    for (int p = 0; p < TILE_COUNT; p++) begin
      port_quad[p] = -1;
      port_stalled[p] = 0;
      port_skipping[p] = 0;
    end
  endtask

  task automatic core_drive();
    // quads
    if (!quad_valid) begin
      quad_presented = -1;
      if (quad_queue.size() > 0 && $urandom_range(99) >= quad_gap_percent) begin
        if (slot_version[quad_slot(quad_queue[0])] >= 0) begin
          quad_presented = quad_queue.pop_front();
          quad_valid = 1'b1;
          quad_data = quads[quad_presented];
        end
      end
      if (!quad_valid && junk_when_idle)
        quad_data = {$urandom, $urandom, $urandom};
    end

    // setup beats
    if (!coef_valid) begin
      if (coef_primitive < 0 && primitive_queue.size() > 0 && $urandom_range(99) >= coef_gap_percent) begin
        coef_primitive = primitive_queue.pop_front();
        coef_beat = 0;
      end
      if (coef_pause > 0)
        coef_pause--;
      else if (coef_primitive >= 0 && (coef_beat == 0 || $urandom_range(99) >= coef_gap_percent)) begin
        coef_valid = 1'b1;
        coef_data = setup[4 * coef_primitive + coef_beat];
      end
      if (!coef_valid && junk_when_idle)
        coef_data = {$urandom, $urandom, $urandom, $urandom};
    end else if (coef_primitive >= 0) begin
      coef_data = setup[4 * coef_primitive + coef_beat];
    end

    // result ports
    for (int p = 0; p < TILE_COUNT; p++) begin
      case (ready_mode[p])
        READY_LOW: res_ready[p] = 1'b0;
        READY_HIGH: res_ready[p] = 1'b1;
        default: res_ready[p] = $urandom_range(99) < ready_percent[p];
      endcase
    end
  endtask

  task automatic core_sample();
    bit quad_taken;
    bit coef_taken;

    // ports in reset
    if (core_checks && top_in_reset && (quad_ready || coef_ready))
      fail($sformatf("quad_ready=%0d coef_ready=%0d in a cycle of core reset", quad_ready, coef_ready));
    // From a random start the tiles' own synchronizers hold the reset only from the sixth edge on
    if (core_checks && core_edges >= 6 && tile_in_reset && res_valid != 0)
      fail($sformatf("res_valid=%h while the tiles are in reset", res_valid));
    if (core_rise_cycle >= 0 && cycle >= core_rise_cycle && first_quad_ready_cycle < 0 && quad_ready)
      first_quad_ready_cycle = cycle;
    if (core_rise_cycle >= 0 && cycle >= core_rise_cycle && first_coef_ready_cycle < 0 && coef_ready)
      first_coef_ready_cycle = cycle;

    // quad handshake
    quad_taken = quad_valid && quad_ready;
    if (quad_taken) begin
      int q = quad_presented;
      quad_state[q] = QUAD_ACCEPTED;
      accepted_primitive[q] = slot_version[quad_slot(q)];
      accept_cycle[q] = cycle;
      accepted_quads++;
      quad_valid = 1'b0;
      quad_presented = -1;
    end

    // setup handshake, after the quad's, so that a quad of the same cycle sees the old primitive
    coef_taken = coef_valid && coef_ready;
    if (coef_taken) begin
      if (coef_beat == 0) begin
        slot_version[int'(setup[4 * coef_primitive][7:0])] = coef_primitive;
        beat0_cycle[coef_primitive] = cycle;
        coef_pause = coef_pause_after_beat0;
      end
      coef_beat++;
      coef_valid = 1'b0;
      if (coef_beat == 4) begin
        primitive_done_cycle[coef_primitive] = cycle;
        primitives_done++;
        coef_primitive = -1;
        coef_beat = 0;
      end
    end

    // result ports, once the tiles' reset has acted
    if (core_edges >= 6)
      for (int p = 0; p < TILE_COUNT; p++)
        sample_port(p);
  endtask

  // Result checking

  task automatic sample_port(int p);
    logic [127:0] data;
    bit valid;
    bit last;
    valid = res_valid[p];
    data = res_data[128 * p +: 128];
    last = res_last[p];

    if (!core_checks)
      return;

    // held records
    if (port_stalled[p] && !tile_in_reset) begin
      if (!valid)
        fail($sformatf("port %0d dropped res_valid before res_ready", p));
      else if (data !== port_stalled_data[p] || last !== port_stalled_last[p])
        fail($sformatf("port %0d changed a record while res_ready was low", p));
    end
    if (valid && port_valid_since[p] < 0)
      port_valid_since[p] = cycle;
    if (!valid)
      port_valid_since[p] = -1;
    port_stalled[p] = valid && !res_ready[p];
    port_stalled_data[p] = data;
    port_stalled_last[p] = last;

    if (valid && res_ready[p]) begin
      port_records[p]++;
      check_record(p, data, last);
      port_valid_since[p] = -1;
    end
  endtask

  function automatic string header_difference(logic [127:0] got, logic [127:0] expected);
    string text = "";
    if (got[31:0] !== expected[31:0]) text = {text, $sformatf(" coverage %h/%h", got[31:0], expected[31:0])};
    if (got[47:32] !== expected[47:32]) text = {text, $sformatf(" tag %h/%h", got[47:32], expected[47:32])};
    if (got[55:48] !== expected[55:48]) text = {text, $sformatf(" x %h/%h", got[55:48], expected[55:48])};
    if (got[63:56] !== expected[63:56]) text = {text, $sformatf(" y %h/%h", got[63:56], expected[63:56])};
    if (got[65:64] !== expected[65:64]) text = {text, $sformatf(" samples %h/%h", got[65:64], expected[65:64])};
    if (got[68:66] !== expected[68:66]) text = {text, $sformatf(" requests %h/%h", got[68:66], expected[68:66])};
    if (got[95:69] !== expected[95:69]) text = {text, $sformatf(" zero bits %h", got[95:69])};
    if (got[127:96] !== expected[127:96]) text = {text, $sformatf(" offsets %h/%h", got[127:96], expected[127:96])};
    return text;
  endfunction

  // After a wrong record the rest of that quad's records are passed over
  task automatic skip_quad(int p, int q, bit last);
    quad_state[q] = QUAD_DONE;
    failed_quads++;
    port_quad[p] = -1;
    port_skipping[p] = !last;
  endtask

  task automatic check_record(int p, logic [127:0] data, bit last);
    int q;
    int first;
    int number;
    int length;
    logic [31:0] mask;
    if (port_skipping[p]) begin
      port_skipping[p] = !last;
      return;
    end
    if (port_quad[p] < 0) begin
      // header: find the quad by its tag
      q = tag_quad[int'(data[47:32])];
      if (q < 0) begin
        fail($sformatf("port %0d: header with unknown tag %h: %h", p, data[47:32], data));
        return;
      end
      if (quad_state[q] != QUAD_ACCEPTED) begin
        fail($sformatf("port %0d: header of quad %0d (tag %h) in state %0d, not outstanding",
                       p, q, data[47:32], quad_state[q]));
        return;
      end
      first = candidate_first(q);
      number = candidate_count(q);
      mask = '0;
      for (int k = 0; k < number; k++)
        if (candidate_primitive(first + k) == accepted_primitive[q])
          mask[k] = 1'b1;
      if (mask == 0) begin
        fail($sformatf("quad %0d was accepted with primitive %0d, which its vectors do not cover",
                       q, accepted_primitive[q]));
        return;
      end
      port_quad[p] = q;
      port_position[p] = 0;
      header_cycle[q] = port_valid_since[p] >= 0 ? port_valid_since[p] : cycle;
      header_port[q] = p;
    end else begin
      q = port_quad[p];
      first = candidate_first(q);
      number = candidate_count(q);
      mask = port_mask[p];
    end

    // keep the candidates that this record matches
    begin
      logic [31:0] matched = '0;
      int any = -1;
      for (int k = 0; k < number; k++) begin
        if (mask[k]) begin
          any = first + k;
          if (records[candidate_offset(first + k) + port_position[p]] === data)
            matched[k] = 1'b1;
        end
      end
      length = candidate_length(any);
      if (matched == 0) begin
        logic [127:0] expected = records[candidate_offset(any) + port_position[p]];
        if (port_position[p] == 0)
          fail($sformatf("port %0d quad %0d (tag %h, primitive %0d): header %h, expected %h:%s",
                         p, q, quad_tag[q], accepted_primitive[q], data, expected,
                         header_difference(data, expected)));
        else
          fail($sformatf("port %0d quad %0d (tag %h, primitive %0d): record %0d of %0d is %h, expected %h",
                         p, q, quad_tag[q], accepted_primitive[q], port_position[p], length - 1, data, expected));
        skip_quad(p, q, last);
        return;
      end
      port_mask[p] = matched;
    end

    if (last !== (port_position[p] == length - 1)) begin
      fail($sformatf("port %0d quad %0d (tag %h): res_last=%0d on record %0d of %0d",
                     p, q, quad_tag[q], last, port_position[p], length - 1));
      skip_quad(p, q, last);
      return;
    end
    port_position[p]++;
    if (port_position[p] == length) begin
      finish_quad(p, q);
      port_quad[p] = -1;
    end
  endtask

  // Each tile applies table writes between quads and in order, so its quads see non-decreasing versions
  task automatic finish_quad(int p, int q);
    int first = candidate_first(q);
    int chosen = -1;
    for (int k = 0; k < candidate_count(q); k++) begin
      if (port_mask[p][k] && candidate_table(first + k) >= port_table_floor[p]) begin
        if (chosen < 0 || candidate_table(first + k) < chosen)
          chosen = candidate_table(first + k);
      end
    end
    if (chosen < 0)
      fail($sformatf("port %0d quad %0d (tag %h) matches only tables older than version %0d seen before",
                     p, q, quad_tag[q], port_table_floor[p]));
    else begin
      port_table_floor[p] = chosen;
      quad_table[q] = chosen;
    end
    quad_state[q] = QUAD_DONE;
    done_quads++;
  endtask

  // Ring clock: check the cycle that ends, advance the reset model, drive the next cycle
  always @(posedge ring_clk) begin
    ring_sample();
    ring_edge();
    ring_drive();
    dut_ring_rst_n <= ring_rst_n;
    dut_ring_in_valid <= ring_in_valid;
    dut_ring_in_data <= ring_in_data;
    -> ring_tick;
  end

  task automatic ring_edge();
    bit top_before;
    bit distribution_before;
    if (dut_ring_rst_n && !ring_pin_before)
      ring_rise_cycle = ring_cycle;
    if (!dut_ring_rst_n && ring_pin_before)
      ring_rise_cycle = -1;
    ring_pin_before = dut_ring_rst_n;
    ring_cycle++;
    ring_edges++;
    top_before = !ring_top_in_reset;
    distribution_before = ring_distribution;
    ring_top_sync[1] = ring_top_sync[0];
    ring_top_sync[0] = dut_ring_rst_n;
    ring_distribution = top_before;
    ring_tile_sync[1] = ring_tile_sync[0];
    ring_tile_sync[0] = distribution_before;
    ring_top_in_reset = test_mode ? !ring_rst_n : !ring_top_sync[1];
    ring_tile_in_reset = test_mode ? !ring_distribution : !ring_tile_sync[1];
    if (ring_edges == 3)
      ring_checks = 1;
    if (!dut_ring_rst_n)
      foreach (ring_fifo[k])
        frame_maybe_lost[ring_fifo[k]] = 1'b1;
    for (int k = ring_fifo.size() - 1; k >= 0; k--) begin
      if (frame_maybe_lost[ring_fifo[k]] && ring_cycle > frame_send_cycle[ring_fifo[k]] + RING_LATENCY + 1) begin
        frame_state[ring_fifo[k]] = FRAME_LOST;
        ring_fifo.delete(k);
      end
    end
  endtask

  task automatic ring_drive();
    if (ring_send_queue.size() > 0) begin
      int id = ring_send_queue.pop_front();
      ring_in_valid = 1'b1;
      ring_in_data = frame_sent[id];
      frame_send_cycle[id] = ring_cycle;
      frame_send_core_cycle[id] = cycle;
      if (ring_top_in_reset) begin
        frame_state[id] = FRAME_DROPPED;
        frames_dropped++;
      end else begin
        // frames sent before the ring port's first cycle may meet a tile still in reset
        if (!ring_rst_n || (ring_rise_cycle >= 0 && ring_cycle < ring_rise_cycle + RING_FIRST_CYCLE))
          frame_maybe_lost[id] = 1'b1;
        ring_fifo.push_back(id);
      end
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = junk_when_idle ? $urandom : '0;
    end
  endtask

  function automatic bit frame_matches(logic [31:0] sent, logic [31:0] got);
    if (frame_op(sent) != frame_op(got) || frame_address(sent) != frame_address(got))
      return 0;
    if (frame_status(sent) != RING_STATUS_REQUEST)
      return got === sent;
    if (frame_data(got) != frame_data(sent)
        && !(frame_op(sent) == RING_OP_READ && frame_status(got) == RING_STATUS_DONE))
      return 0;
    if (frame_count(sent) == RING_COUNT_ALL)
      return frame_count(got) == RING_COUNT_ALL && frame_status(got) != RING_STATUS_REQUEST;
    if (frame_count(sent) <= TILE_COUNT)
      return frame_count(got) == 0 && frame_status(got) != RING_STATUS_REQUEST;
    return frame_count(got) == frame_count(sent) - TILE_COUNT - 1 && frame_status(got) == RING_STATUS_REQUEST
           && frame_data(got) == frame_data(sent);
  endfunction

  task automatic ring_sample();
    if (ring_checks && ring_top_in_reset && ring_out_valid)
      fail($sformatf("ring_out_valid high in a cycle of ring reset, frame %h", ring_out_data));
    if (!ring_checks || !ring_out_valid)
      return;
    forever begin
      if (ring_fifo.size() == 0) begin
        fail($sformatf("ring_out carries %h, but no frame is in the ring", ring_out_data));
        return;
      end
      if (frame_matches(frame_sent[ring_fifo[0]], ring_out_data)) begin
        if (ring_cycle - frame_send_cycle[ring_fifo[0]] != RING_LATENCY && !frame_maybe_lost[ring_fifo[0]])
          fail($sformatf("frame %h left %0d ring cycles after it entered, expected %0d", frame_sent[ring_fifo[0]],
                         ring_cycle - frame_send_cycle[ring_fifo[0]], RING_LATENCY));
        frame_got[ring_fifo[0]] = ring_out_data;
        frame_state[ring_fifo[0]] = FRAME_RETURNED;
        void'(ring_fifo.pop_front());
        return;
      end
      if (!frame_maybe_lost[ring_fifo[0]]) begin
        fail($sformatf("ring_out carries %h for frame %h sent in ring cycle %0d", ring_out_data,
                       frame_sent[ring_fifo[0]], frame_send_cycle[ring_fifo[0]]));
        frame_state[ring_fifo[0]] = FRAME_LOST;
        void'(ring_fifo.pop_front());
        return;
      end
      frame_state[ring_fifo[0]] = FRAME_LOST;
      void'(ring_fifo.pop_front());
    end
  endtask

  // Test sequences
  class sequences extends bench_steps;

    // Ring transactions

    task automatic ring_send(logic [31:0] f, output int id);
      id = frame_next++;
      if (frame_next >= RING_FRAME_MAX) begin
        fail("too many ring frames for the bench arrays");
        $finish;
      end
      if (frame_op(f) == RING_OP_READ && frame_status(f) == RING_STATUS_REQUEST)
        f[15:0] = 16'(id);
      frame_sent[id] = f;
      frame_state[id] = FRAME_WAITING;
      frame_maybe_lost[id] = 1'b0;
      ring_send_queue.push_back(id);
    endtask

    // A frame that a ring reset may have caught counts as lost once it is overdue
    task automatic ring_wait(int id);
      int guard = 0;
      while (frame_state[id] == FRAME_WAITING) begin
        ring_step();
        guard++;
        if (guard == 400 + 2 * ring_send_queue.size()) begin
          fail($sformatf("frame %h sent in ring cycle %0d never returned", frame_sent[id], frame_send_cycle[id]));
          frame_state[id] = FRAME_LOST;
          for (int k = ring_fifo.size() - 1; k >= 0; k--)
            if (ring_fifo[k] == id) ring_fifo.delete(k);
        end
      end
    endtask

    task automatic ring_transact(logic [31:0] f, output logic [31:0] got, output int state);
      int id;
      ring_send(f, id);
      ring_wait(id);
      got = frame_got[id];
      state = frame_state[id];
    endtask

    task automatic ring_expect(logic [31:0] f, int status, string what);
      logic [31:0] got;
      int state;
      ring_transact(f, got, state);
      if (state != FRAME_RETURNED)
        fail($sformatf("%s: frame %h did not return", what, f));
      else if (frame_status(got) != status)
        fail($sformatf("%s: frame %h returned %h with status %0d, expected %0d", what, f, got,
                       frame_status(got), status));
    endtask

    // Frames without side effects go round together and are checked when all are back
    int posted_ids [$];
    int posted_status [$];
    string posted_what [$];

    task automatic ring_post(logic [31:0] f, int status, string what);
      int id;
      ring_send(f, id);
      posted_ids.push_back(id);
      posted_status.push_back(status);
      posted_what.push_back(what);
    endtask

    task automatic ring_check_posted();
      foreach (posted_ids[k]) begin
        ring_wait(posted_ids[k]);
        if (frame_state[posted_ids[k]] != FRAME_RETURNED)
          fail($sformatf("%s: frame %h did not return", posted_what[k], frame_sent[posted_ids[k]]));
        else if (frame_status(frame_got[posted_ids[k]]) != posted_status[k])
          fail($sformatf("%s: frame %h returned %h with status %0d, expected %0d", posted_what[k],
                         frame_sent[posted_ids[k]], frame_got[posted_ids[k]], frame_status(frame_got[posted_ids[k]]),
                         posted_status[k]));
      end
      posted_ids.delete();
      posted_status.delete();
      posted_what.delete();
    endtask

    // Read a tile register, retrying while busy
    task automatic read_register(int tile, int address, output int data);
      int tiles [$];
      int addresses [$];
      int values [$];
      tiles.push_back(tile);
      addresses.push_back(address);
      read_registers(tiles, addresses, 0, values);
      data = values[0];
    endtask

    // Read many registers. A node holds one fetched value, so the reads go in rounds with at most one
    // register of each tile: the first reads of a round start the fetches, its second reads collect them.
    // With strict set, every first read must be busy, because no fetched data is held for it.
    task automatic read_registers(int tiles [$], int addresses [$], bit strict, output int values [$]);
      int pending [$];
      int retries = 0;
      int first_id [];
      int second_id [];
      first_id = new[tiles.size()];
      second_id = new[tiles.size()];
      values.delete();
      foreach (tiles[k]) begin
        values.push_back(-1);
        pending.push_back(k);
      end
      for (int attempt = 0; attempt < 20 && pending.size() > 0; attempt++) begin
        int still [$];
        int rank [TILE_COUNT];
        int round_of [$];
        int rounds = 0;
        if (attempt > 0) begin
          retries += pending.size();
          ring_idle(8);
        end
        foreach (rank[t]) rank[t] = 0;
        foreach (pending[n]) begin
          round_of.push_back(rank[tiles[pending[n]]]++);
          if (round_of[n] + 1 > rounds) rounds = round_of[n] + 1;
        end
        for (int r = 0; r < rounds; r++) begin
          int members [$];
          foreach (pending[n])
            if (round_of[n] == r) members.push_back(pending[n]);
          foreach (members[m]) ring_send(frame(RING_OP_READ, 0, tiles[members[m]] + 1, addresses[members[m]], 0),
                                         first_id[members[m]]);
          foreach (members[m]) ring_send(frame(RING_OP_READ, 0, tiles[members[m]] + 1, addresses[members[m]], 0),
                                         second_id[members[m]]);
        end
        foreach (pending[n]) begin
          int k = pending[n];
          ring_wait(first_id[k]);
          ring_wait(second_id[k]);
          if (strict && attempt == 0 && frame_state[first_id[k]] == FRAME_RETURNED
              && frame_status(frame_got[first_id[k]]) != RING_STATUS_BUSY)
            fail($sformatf("first read of tile %0d register %h returned status %0d, expected busy", tiles[k],
                           addresses[k], frame_status(frame_got[first_id[k]])));
          for (int w = 0; w < 2; w++) begin
            int id = w == 0 ? first_id[k] : second_id[k];
            if (frame_state[id] != FRAME_RETURNED) continue;
            case (frame_status(frame_got[id]))
              RING_STATUS_DONE: begin
                if (values[k] >= 0 && values[k] != frame_data(frame_got[id]))
                  fail($sformatf("two reads of tile %0d register %h gave %h and %h", tiles[k], addresses[k],
                                 values[k], frame_data(frame_got[id])));
                values[k] = frame_data(frame_got[id]);
              end
              RING_STATUS_BUSY: ;
              default: fail($sformatf("read of tile %0d register %h returned status %0d", tiles[k],
                                      addresses[k], frame_status(frame_got[id])));
            endcase
          end
          if (values[k] < 0) still.push_back(k);
        end
        pending = still;
      end
      foreach (pending[n])
        fail($sformatf("reads of tile %0d register %h stayed busy", tiles[pending[n]], addresses[pending[n]]));
      if (retries > 0)
        note($sformatf("%0d reads were repeated after a busy second read", retries));
    endtask

    // Read registers of the tiles in a mask and compare them with the expected values
    task automatic read_back(logic [15:0] tile_mask, logic [15:0] address_mask, int expected [TILE_COUNT][16],
                             bit strict, string what);
      int tiles [$];
      int addresses [$];
      int values [$];
      note($sformatf("reading back registers %h of tiles %h (%s)", address_mask, tile_mask, what));
      for (int a = 0; a < 16; a++)
        for (int t = 0; t < TILE_COUNT; t++)
          if (tile_mask[t] && address_mask[a]) begin
            tiles.push_back(t);
            addresses.push_back(a);
          end
      read_registers(tiles, addresses, strict, values);
      foreach (tiles[k])
        if (values[k] >= 0 && values[k] != expected[tiles[k]][addresses[k]])
          fail($sformatf("%s: tile %0d register %h read %h, expected %h", what, tiles[k], addresses[k], values[k],
                         expected[tiles[k]][addresses[k]]));
    endtask

    task automatic table_of(int version, output int expected [TILE_COUNT][16]);
      for (int t = 0; t < TILE_COUNT; t++)
        for (int a = 0; a < 16; a++)
          expected[t][a] = table_register(version, a);
    endtask

    // Broadcast writes of every register of a table version, retried while any tile is busy. Each pixel's
    // registers go in an order that ends on a different position in each pixel.
    task automatic program_table(int version, int from_version);
      int ids [16];
      bit pending [16];
      int remaining = 0;
      for (int a = 0; a < 16; a++) begin
        pending[a] = from_version < 0 || table_register(version, a) != table_register(from_version, a);
        if (pending[a]) remaining++;
      end
      for (int round = 0; round < 12 && remaining > 0; round++) begin
        for (int k = 0; k < 16; k++) begin
          int a = 4 * (k / 4) + (k / 4 + k % 4 + 1) % 4;
          if (!pending[a]) continue;
          ring_send(frame(RING_OP_WRITE, 0, RING_COUNT_ALL, a, table_register(version, a)), ids[a]);
          ring_idle(8);
        end
        for (int a = 0; a < 16; a++) begin
          if (!pending[a]) continue;
          ring_wait(ids[a]);
          if (frame_state[ids[a]] != FRAME_RETURNED)
            continue;
          case (frame_status(frame_got[ids[a]]))
            RING_STATUS_DONE: begin
              pending[a] = 0;
              remaining--;
            end
            RING_STATUS_BUSY: ;
            default: fail($sformatf("broadcast write of register %h returned status %0d", a,
                                    frame_status(frame_got[ids[a]])));
          endcase
        end
      end
      if (remaining > 0)
        fail($sformatf("table version %0d: %0d broadcast writes stayed busy", version, remaining));
    endtask

    // Broadcast write of one register, sent again until no tile is busy
    task automatic broadcast_write(int address, int data);
      logic [31:0] got;
      int state;
      for (int attempt = 0; attempt < 16; attempt++) begin
        ring_transact(frame(RING_OP_WRITE, 0, RING_COUNT_ALL, address, data), got, state);
        if (state == FRAME_RETURNED && frame_status(got) == RING_STATUS_DONE)
          return;
        if (state == FRAME_RETURNED && frame_status(got) != RING_STATUS_BUSY) begin
          fail($sformatf("broadcast write of register %h returned status %0d", address, frame_status(got)));
          return;
        end
        ring_idle(6);
      end
      fail($sformatf("broadcast write of register %h stayed busy", address));
    endtask

    // Core-side helpers

    task automatic set_ready(logic [15:0] mask, int mode, int percent);
      for (int p = 0; p < TILE_COUNT; p++) begin
        if (mask[p]) begin
          ready_mode[p] = mode;
          ready_percent[p] = percent;
        end
      end
    endtask

    task automatic send_quads(int first, int count);
      if (first + count > quad_count) begin
        fail($sformatf("the run needs quads up to %0d, the vectors hold %0d", first + count, quad_count));
        $finish;
      end
      for (int q = first; q < first + count; q++) begin
        quad_state[q] = QUAD_QUEUED;
        quad_queue.push_back(q);
      end
    endtask

    task automatic send_primitives(int first, int count);
      for (int p = first; p < first + count; p++)
        primitive_queue.push_back(p);
    endtask

    task automatic wait_quads_sent(int limit);
      int guard = 0;
      while (quad_queue.size() > 0 || quad_valid) begin
        core_step();
        if (++guard == limit) begin
          fail($sformatf("%0d quads still waiting for quad_ready after %0d cycles", quad_queue.size(), limit));
          return;
        end
      end
    endtask

    task automatic wait_primitives_sent(int limit);
      int guard = 0;
      while (primitive_queue.size() > 0 || coef_primitive >= 0) begin
        core_step();
        if (++guard == limit) begin
          fail($sformatf("setup still waiting for coef_ready after %0d cycles", limit));
          return;
        end
      end
    endtask

    function automatic int outstanding();
      return accepted_quads - done_quads - lost_quads - failed_quads;
    endfunction

    task automatic drain(int limit);
      int guard = 0;
      while (outstanding() > 0 || quad_queue.size() > 0 || quad_valid) begin
        core_step();
        if (++guard == limit) begin
          for (int q = 0; q < QUAD_MAX; q++)
            if (quad_state[q] == QUAD_ACCEPTED)
              fail($sformatf("quad %0d (tag %h) accepted in cycle %0d never completed", q, quad_tag[q],
                             accept_cycle[q]));
          return;
        end
      end
    endtask

    task automatic wait_core_out_of_reset();
      while (top_in_reset || tile_in_reset || !rst_n || !dut_rst_n || core_rise_cycle < 0) core_step();
    endtask

    task automatic wait_ring_out_of_reset();
      while (ring_top_in_reset || ring_tile_in_reset || !ring_rst_n || !dut_ring_rst_n || ring_rise_cycle < 0)
        ring_step();
    endtask

    // The ports must accept in the specification's first cycle after rst_n rises. Its counts do not apply in
    // test_mode, where the ports need only be ready soon after.
    task automatic check_core_first_cycle(string what);
      int expected = CORE_FIRST_CYCLE;
      wait_core_out_of_reset();
      if (test_mode) begin
        while (cycle < core_rise_cycle + 4) core_step();
        if (first_quad_ready_cycle < 0 || first_coef_ready_cycle < 0)
          fail($sformatf("%s: quad_ready or coef_ready not high within 3 cycles after rst_n rose", what));
        return;
      end
      while (cycle < core_rise_cycle + expected + 2) core_step();
      if (first_quad_ready_cycle < 0 || first_quad_ready_cycle - core_rise_cycle != expected)
        fail($sformatf("%s: quad_ready first high in cycle %0d after rst_n rose, expected %0d", what,
                       first_quad_ready_cycle < 0 ? -1 : first_quad_ready_cycle - core_rise_cycle, expected));
      if (first_coef_ready_cycle < 0 || first_coef_ready_cycle - core_rise_cycle != expected)
        fail($sformatf("%s: coef_ready first high in cycle %0d after rst_n rose, expected %0d", what,
                       first_coef_ready_cycle < 0 ? -1 : first_coef_ready_cycle - core_rise_cycle, expected));
    endtask

    task automatic wait_ring_first_cycle();
      while (ring_rise_cycle < 0 || ring_cycle < ring_rise_cycle + RING_FIRST_CYCLE) ring_step();
    endtask

    // Send a frame in every ring cycle from the fall of ring_rst_n to the cycle before the top's ring logic
    // leaves reset, which ends in ring cycle 1 after ring_rst_n rose
    task automatic send_through_ring_reset(logic [31:0] f);
      int id;
      while (ring_rise_cycle >= 0) ring_step();
      while (ring_rise_cycle < 0 || ring_cycle < ring_rise_cycle) begin
        ring_send(f, id);
        ring_step();
      end
    endtask

    // Return in time to queue a frame that enters in ring cycle n after ring_rst_n rose
    task automatic wait_to_send_in(int n);
      while (ring_rise_cycle < 0 || ring_cycle < ring_rise_cycle + n - 1) ring_step();
    endtask

    // Background reads of table registers whose data, when done, must equal the current table.
    // Each tile is always asked for the same register, so a second read finds the fetched value.
    task automatic background_reader(int version);
      int ids [$];
      int addresses [$];
      while (ring_background) begin
        int id;
        int tile = $urandom_range(TILE_COUNT - 1);
        ring_send(frame(RING_OP_READ, 0, tile + 1, (tile + version) % 16, 0), id);
        ids.push_back(id);
        addresses.push_back((tile + version) % 16);
        ring_idle(1 + $urandom_range(3));
      end
      foreach (ids[k]) begin
        ring_wait(ids[k]);
        background_reads++;
        if (frame_state[ids[k]] != FRAME_RETURNED) continue;
        case (frame_status(frame_got[ids[k]]))
          RING_STATUS_DONE: begin
            background_done++;
            if (frame_data(frame_got[ids[k]]) != table_register(version, addresses[k]))
              fail($sformatf("background read of register %h gave %h, expected %h", addresses[k],
                             frame_data(frame_got[ids[k]]), table_register(version, addresses[k])));
          end
          RING_STATUS_BUSY: ;
          default: fail($sformatf("background read of register %h returned status %0d", addresses[k],
                                  frame_status(frame_got[ids[k]])));
        endcase
      end
    endtask

    // Random back-pressure that changes every few hundred cycles, with some ports held low for a while
    task automatic random_ready(int windows);
      repeat (windows) begin
        for (int p = 0; p < TILE_COUNT; p++) begin
          int choice = $urandom_range(9);
          if (choice < 2) set_ready(16'(1) << p, READY_LOW, 0);
          else if (choice < 4) set_ready(16'(1) << p, READY_HIGH, 100);
          else set_ready(16'(1) << p, READY_RANDOM, $urandom_range(15, 95));
        end
        wait_cycles($urandom_range(100, 400));
      end
      set_ready('1, READY_HIGH, 100);
    endtask

    // Start with both resets at their minimum length, then table version 0 and the initial primitives
    task automatic start_run(int table_version);
      fork
        core_reset(CORE_RESET_CYCLES);
        ring_reset(RING_RESET_CYCLES);
      join
      wait_core_out_of_reset();
      wait_ring_out_of_reset();
      wait_ring_first_cycle();
      wait_cycles(4);
      note($sformatf("out of reset; programming table version %0d", table_version));
      program_table(table_version, -1);
      send_primitives(0, int'(meta[META_INITIAL_PRIMITIVES]));
      wait_primitives_sent(20000);
      note($sformatf("%0d primitives written", int'(meta[META_INITIAL_PRIMITIVES])));
    endtask

    function automatic real cycles_per_quad(int first, int last);
      return real'(accept_cycle[last] - accept_cycle[first]) / real'(last - first);
    endfunction

    // Runs

    task automatic run_workload();
      real figure;
      junk_when_idle = 0;
      start_run(0);
      set_ready('1, READY_HIGH, 100);
      note($sformatf("sustained workload of %0d quads", quad_count));
      send_quads(0, quad_count);
      wait_quads_sent(40000);
      figure = cycles_per_quad(64, quad_count - 1);
      $display("FIGURE cycles_per_quad %0.2f", figure);
      drain(20000);
    endtask

    task automatic run_random();
      int initial_primitives = int'(meta[META_INITIAL_PRIMITIVES]);
      start_run(0);
      quad_gap_percent = 25;
      coef_gap_percent = 40;
      note($sformatf("%0d random quads with %0d more setup writes among them", quad_count,
                     primitive_count - initial_primitives));
      send_quads(0, quad_count);
      send_primitives(initial_primitives, primitive_count - initial_primitives);
      helpers++;
      fork
        begin
          random_ready(12);
          helpers--;
        end
      join_none
      wait_quads_sent(60000);
      wait_primitives_sent(20000);
      wait_helpers();
      drain(40000);
    endtask

    task automatic run_ordering();
      int held = int'(meta[META_PHASE + 0]);
      int single = int'(meta[META_PHASE + 1]);
      int coincident = 0;
      start_run(0);

      note("result ports held not ready; quads fill the tiles and the queue");
      set_ready('1, READY_LOW, 0);
      send_quads(0, held);
      wait_cycles(400);
      note($sformatf("%0d quads accepted; rewriting their slots", accepted_quads));
      send_primitives(16, 16);
      wait_cycles(400);
      note($sformatf("%0d quads accepted and %0d setup writes done while held", accepted_quads, primitives_done - 16));
      if (outstanding() == 0)
        fail("no quad was held by the result ports");
      set_ready('1, READY_RANDOM, 60);
      wait_quads_sent(40000);
      wait_primitives_sent(20000);
      drain(40000);

      note("quads accepted after beat 0 of their slot's write wait for beat 3");
      set_ready('1, READY_HIGH, 100);
      for (int s = 0; s < 8; s++) begin
        int primitive_index = 32 + s;
        int q = held + s;
        coef_pause_after_beat0 = 40;
        send_primitives(primitive_index, 1);
        while (beat0_cycle[primitive_index] < 0) core_step();
        send_quads(q, 1);
        wait_quads_sent(2000);
        coef_pause_after_beat0 = 0;
        wait_primitives_sent(2000);
        if (accepted_primitive[q] != primitive_index)
          fail($sformatf("quad %0d was accepted after beat 0 of primitive %0d but the bench tracked %0d",
                         q, primitive_index, accepted_primitive[q]));
        drain(4000);
      end

      note("beat 0 and a quad of the same slot presented in the same cycle");
      for (int s = 8; s < 16; s++) begin
        int primitive_index = 32 + s;
        int q = held + s;
        core_step();
        send_primitives(primitive_index, 1);
        send_quads(q, 1);
        wait_quads_sent(2000);
        wait_primitives_sent(2000);
        if (accept_cycle[q] == beat0_cycle[primitive_index]) coincident++;
        drain(4000);
      end
      note($sformatf("%0d of 8 quads were accepted in the cycle of beat 0", coincident));

      note("every header field");
      send_quads(single, quad_count - single);
      helpers++;
      fork
        begin
          random_ready(6);
          helpers--;
        end
      join_none
      wait_quads_sent(40000);
      wait_helpers();
      drain(40000);
    endtask

    // Hold every result port low and count the quads that the block takes: one for each credit and the queue
    task automatic held_fill(int first, int count, output int taken);
      int start = accepted_quads;
      set_ready('1, READY_LOW, 0);
      send_quads(first, count);
      wait_cycles(400);
      taken = accepted_quads - start;
      set_ready('1, READY_RANDOM, 70);
      wait_quads_sent(20000);
      drain(20000);
    endtask

    task automatic run_noreq();
      int mixed = int'(meta[META_PHASE + 0]);
      int opening = int'(meta[META_PHASE + 1]);
      int closing = int'(meta[META_PHASE + 2]);
      int taken_before;
      int taken_after;
      real figure;
      start_run(0);
      held_fill(0, opening, taken_before);
      note($sformatf("%0d quads taken with every result port held", taken_before));

      note("quads with no requested point in mid-traffic");
      quad_gap_percent = 10;
      send_quads(opening, closing - opening);
      wait_quads_sent(40000);
      drain(40000);

      // A credit that a quad with no point failed to return shows as one quad fewer
      quad_gap_percent = 0;
      held_fill(closing, mixed - closing, taken_after);
      note($sformatf("%0d quads taken with every result port held after them", taken_after));
      if (taken_after != taken_before)
        fail($sformatf("the block took %0d quads with its result ports held after quads with no point, %0d before",
                       taken_after, taken_before));

      note("sustained workload after them");
      set_ready('1, READY_HIGH, 100);
      send_quads(mixed, quad_count - mixed);
      wait_quads_sent(40000);
      figure = cycles_per_quad(mixed + 64, quad_count - 1);
      $display("FIGURE cycles_per_quad_after_empty %0.2f", figure);
      if (figure > CYCLES_PER_QUAD_LIMIT)
        fail($sformatf("%0.2f cycles per quad after quads with no point, limit %0.2f", figure,
                       CYCLES_PER_QUAD_LIMIT));
      drain(20000);
    endtask

    task automatic run_table_traffic();
      int opening = int'(meta[META_PHASE + 0]);
      int during = int'(meta[META_PHASE + 1]);
      int chunk;
      int seen [TABLE_MAX];
      start_run(0);
      set_ready('1, READY_RANDOM, 80);
      send_quads(0, opening);
      wait_quads_sent(20000);
      drain(20000);

      note($sformatf("table writes in mid-traffic, %0d versions", table_count));
      chunk = (during - opening) / (table_count - 1);
      quad_gap_percent = 96;
      for (int v = 1; v < table_count; v++) begin
        int first = opening + (v - 1) * chunk;
        int count = v == table_count - 1 ? during - first : chunk;
        send_quads(first, count);
        for (int a = 0; a < 16; a++)
          if (table_register(v, a) != table_register(v - 1, a))
            broadcast_write(a, table_register(v, a));
        wait_quads_sent(20000);
      end
      drain(20000);
      wait_cycles(50);

      note("quads after the last write");
      quad_gap_percent = 0;
      send_quads(during, quad_count - during);
      wait_quads_sent(20000);
      drain(20000);
      for (int v = 0; v < TABLE_MAX; v++) seen[v] = 0;
      for (int q = opening; q < during; q++)
        if (quad_state[q] == QUAD_DONE && quad_table[q] >= 0) seen[quad_table[q]]++;
      for (int v = 0; v < table_count; v++)
        note($sformatf("%0d quads of the write phase matched table version %0d", seen[v], v));
    endtask

    task automatic run_ring();
      int expected [TILE_COUNT][16];
      int data;
      logic [31:0] got;
      int state;
      int id;
      start_run(0);

      note("read back of every tile after the broadcast writes");
      table_of(0, expected);
      read_back('1, '1, expected, 1, "broadcast table");

      // Write 16 frames apart to each tile, so every crossing is free again
      note("own values in registers 0 to 7 of every tile");
      begin
        int ids [8][TILE_COUNT];
        for (int a = 0; a < 8; a++)
          for (int t = 0; t < TILE_COUNT; t++) begin
            expected[t][a] = 16'((t * 16 + a) * 16'h0101 ^ 16'h5A3C);
            ring_send(frame(RING_OP_WRITE, 0, t + 1, a, expected[t][a]), ids[a][t]);
          end
        for (int a = 0; a < 8; a++)
          for (int t = 0; t < TILE_COUNT; t++) begin
            ring_wait(ids[a][t]);
            if (frame_state[ids[a][t]] != FRAME_RETURNED || frame_status(frame_got[ids[a][t]]) != RING_STATUS_DONE)
              fail($sformatf("write of tile %0d register %h to a free crossing returned status %0d", t, a,
                             frame_status(frame_got[ids[a][t]])));
          end
      end
      read_back('1, 16'h00FF, expected, 1, "own values");

      note("busy marks");
      begin
        int first_id;
        int second_id;
        int third_id;
        ring_send(frame(RING_OP_WRITE, 0, 4, 1, 16'h1111), first_id);
        ring_send(frame(RING_OP_WRITE, 0, 4, 1, 16'h2222), second_id);
        ring_send(frame(RING_OP_READ, 0, 4, 1, 0), third_id);
        ring_wait(third_id);
        if (frame_status(frame_got[first_id]) != RING_STATUS_DONE)
          fail($sformatf("write to a free crossing returned status %0d", frame_status(frame_got[first_id])));
        if (frame_status(frame_got[second_id]) != RING_STATUS_BUSY)
          fail($sformatf("write one ring cycle after a write returned status %0d, expected busy",
                         frame_status(frame_got[second_id])));
        if (frame_status(frame_got[third_id]) != RING_STATUS_BUSY)
          fail($sformatf("read two ring cycles after a write returned status %0d, expected busy",
                         frame_status(frame_got[third_id])));
        read_register(3, 1, data);
        if (data != 16'h1111)
          fail($sformatf("register written while busy holds %h, expected the first write 1111", data));
        expected[3][1] = 16'h1111;
      end

      note("posted reads");
      ring_transact(frame(RING_OP_READ, 0, 6, 2, 0), got, state);
      if (frame_status(got) != RING_STATUS_BUSY)
        fail($sformatf("first read of an address returned status %0d, expected busy", frame_status(got)));
      ring_idle(20);
      ring_transact(frame(RING_OP_READ, 0, 6, 2, 0), got, state);
      if (frame_status(got) != RING_STATUS_DONE || frame_data(got) != expected[5][2])
        fail($sformatf("second read returned %h, expected done with %h", got, expected[5][2]));
      ring_transact(frame(RING_OP_READ, 0, 6, 2, 0), got, state);
      if (frame_status(got) != RING_STATUS_BUSY)
        fail($sformatf("read after the data was returned gave status %0d, expected busy", frame_status(got)));
      ring_idle(20);
      ring_transact(frame(RING_OP_READ, 0, 6, 2, 0), got, state);
      if (frame_status(got) != RING_STATUS_DONE || frame_data(got) != expected[5][2])
        fail($sformatf("read after a new fetch returned %h, expected done with %h", got, expected[5][2]));

      note("a write discards fetched read data");
      ring_transact(frame(RING_OP_READ, 0, 6, 2, 0), got, state);
      ring_idle(20);
      ring_expect(frame(RING_OP_WRITE, 0, 6, 7, 16'hBEEF), RING_STATUS_DONE, "write after a fetch");
      expected[5][7] = 16'hBEEF;
      ring_idle(20);
      ring_transact(frame(RING_OP_READ, 0, 6, 2, 0), got, state);
      if (frame_status(got) != RING_STATUS_BUSY)
        fail($sformatf("read after a write returned status %0d; the write must discard fetched data",
                       frame_status(got)));
      read_register(5, 2, data);
      if (data != expected[5][2])
        fail($sformatf("tile 5 register 2 read %h, expected %h", data, expected[5][2]));
      ring_transact(frame(RING_OP_READ, 0, 7, 1, 0), got, state);
      ring_idle(20);
      ring_expect(frame(RING_OP_WRITE, 0, RING_COUNT_ALL, 9, 16'h0990), RING_STATUS_DONE, "broadcast write");
      for (int t = 0; t < TILE_COUNT; t++) expected[t][9] = 16'h0990;
      ring_idle(20);
      ring_transact(frame(RING_OP_READ, 0, 7, 1, 0), got, state);
      if (frame_status(got) != RING_STATUS_BUSY)
        fail($sformatf("read after a broadcast write returned status %0d; the write must discard fetched data",
                       frame_status(got)));

      note("errors, the top node, counts beyond the last node and frames that are not requests");
      ring_post(frame(RING_OP_READ, 0, RING_COUNT_ALL, 3, 0), RING_STATUS_ERROR, "broadcast read");
      ring_post(frame(RING_OP_WRITE, 0, RING_COUNT_ALL, 16, 16'h1234), RING_STATUS_ERROR, "broadcast write of 0x10");
      ring_post(frame(2, 0, RING_COUNT_ALL, 2, 16'h1234), RING_STATUS_ERROR, "broadcast of operation 2");
      ring_post(frame(3, 0, RING_COUNT_ALL, 2, 16'h1234), RING_STATUS_ERROR, "broadcast of operation 3");
      ring_post(frame(RING_OP_WRITE, 0, 0, 0, 16'h0001), RING_STATUS_ERROR, "write of the top register");
      ring_post(frame(RING_OP_READ, 0, 0, 5, 0), RING_STATUS_ERROR, "read of top address 0x05");
      ring_post(frame(RING_OP_WRITE, 0, 0, 7'h40, 16'h0001), RING_STATUS_ERROR, "write of top address 0x40");
      ring_post(frame(2, 0, 0, 0, 0), RING_STATUS_ERROR, "operation 2 at the top");
      ring_post(frame(3, 0, 0, 0, 0), RING_STATUS_ERROR, "operation 3 at the top");
      ring_post(frame(RING_OP_READ, 0, 6, 16, 0), RING_STATUS_ERROR, "tile read of 0x10");
      ring_post(frame(RING_OP_READ, 0, 16, 7'h7F, 0), RING_STATUS_ERROR, "tile read of 0x7F");
      ring_post(frame(RING_OP_WRITE, 0, 9, 7'h33, 16'h4321), RING_STATUS_ERROR, "tile write of 0x33");
      ring_post(frame(3, 0, 12, 1, 0), RING_STATUS_ERROR, "operation 3 at a tile");
      ring_post(frame(2, 0, 1, 1, 0), RING_STATUS_ERROR, "operation 2 at a tile");
      for (int count = TILE_COUNT + 1; count < RING_COUNT_ALL; count++)
        ring_post(frame(count % 2, 0, count, count, 16'hC000 + count), RING_STATUS_REQUEST, "count past the ring");
      for (int k = 0; k < 24; k++)
        ring_post(frame(k % 4, 1 + k % 3, (k * 7) % RING_COUNT_ALL, k, 16'h7000 + k), 1 + k % 3,
                  "frame that is not a request");
      ring_check_posted();
      ring_transact(frame(RING_OP_READ, 0, 0, 0, 0), got, state);
      if (frame_status(got) != RING_STATUS_DONE || frame_data(got) != {8'd16, 8'(LANES)})
        fail($sformatf("top register 0x00 read %h, expected done with %h", got, {8'd16, 8'(LANES)}));

      note("ring reset: frames in reset are dropped, the first frame after it is served");
      begin
        int dropped_before = frames_dropped;
        int early_id;
        int top_id;
        fork
          ring_reset(RING_RESET_CYCLES);
          send_through_ring_reset(frame(RING_OP_WRITE, 0, 2, 3, 16'hDEAD));
        join
        // The top takes a frame from ring cycle 2, but tile 0 drops that one, and from cycle 3 frames go round
        wait_to_send_in(RING_TOP_FIRST_CYCLE);
        ring_send(frame(RING_OP_READ, 0, 0, 0, 0), early_id);
        ring_send(frame(RING_OP_READ, 0, 1, 4, 0), id);
        ring_send(frame(RING_OP_READ, 0, 0, 0, 0), top_id);
        ring_wait(early_id);
        ring_wait(top_id);
        if (frame_send_cycle[early_id] != ring_rise_cycle + RING_TOP_FIRST_CYCLE
            || frame_send_cycle[id] != ring_rise_cycle + RING_FIRST_CYCLE)
          fail("the bench did not send the frames in ring cycles 2 and 3 after the ring reset");
        if (frame_state[early_id] != FRAME_LOST)
          fail($sformatf("frame sent in ring cycle 2 after the ring reset returned %h; tile 0 must drop it",
                         frame_got[early_id]));
        if (frame_state[id] != FRAME_RETURNED || frame_status(frame_got[id]) == RING_STATUS_ERROR)
          fail("tile 0 read in ring cycle 3 after the ring reset was not served");
        if (frame_state[top_id] != FRAME_RETURNED || frame_status(frame_got[top_id]) != RING_STATUS_DONE)
          fail("top register read in ring cycle 4 after the ring reset was not served");
        note($sformatf("%0d frames sent during the ring reset were dropped", frames_dropped - dropped_before));
        if (frames_dropped == dropped_before)
          fail("no frame was sent during the ring reset");
      end
      read_back('1, 16'h8281, expected, 0, "after ring reset");

      writes_before_ring_reset(4, 16'hFFFC, expected);
      writes_before_ring_reset(3, 16'hFFFE, expected);

      note("table version 1 and quads");
      program_table(1, -1);
      set_ready('1, READY_RANDOM, 70);
      send_quads(0, quad_count);
      wait_quads_sent(20000);
      drain(20000);
    endtask

    // Writes that reach tiles in ring cycle 3 or 4 of a ring reset, before the tiles' ring logic enters reset in
    // cycle 5. Tile 0 cannot be reached then, because the top's node is in reset from cycle 2, nor tile 1 in
    // cycle 4. The frames are dropped further on, but with no quad in the tiles the core side applies each
    // write within its synchronizer's two clk cycles, long before the ring reset reaches the tile, so each
    // write must hold.
    task automatic writes_before_ring_reset(int arrival, logic [15:0] tile_mask, inout int expected [TILE_COUNT][16]);
      int ids [TILE_COUNT];
      longint send_cycle [TILE_COUNT];
      longint first_edge;
      int tiles [$];
      int addresses [$];
      int values [$];
      note($sformatf("writes that reach tiles %h in ring cycle %0d of a ring reset", tile_mask, arrival));
      ring_idle(20);
      first_edge = ring_cycle + 30;
      for (int t = 0; t < TILE_COUNT; t++) begin
        send_cycle[t] = -1;
        if (!tile_mask[t]) continue;
        send_cycle[t] = first_edge + arrival - (t < 8 ? 2 + t : 10 + t) - 1;
        expected[t][(t + arrival) % 16] = 16'(16'hC3A5 ^ (t * 16'h0F1D) ^ (arrival * 16'h1111));
        tiles.push_back(t);
        addresses.push_back((t + arrival) % 16);
      end

      // A frame queued after ring edge c is presented in cycle c + 1, and ring_rst_n set after edge c is first
      // sampled low by the top's synchronizer at edge c + 2
      forever begin
        for (int t = 0; t < TILE_COUNT; t++)
          if (send_cycle[t] == ring_cycle + 1)
            ring_send(frame(RING_OP_WRITE, 0, t + 1, (t + arrival) % 16, expected[t][(t + arrival) % 16]), ids[t]);
        if (ring_cycle == first_edge - 2)
          break;
        ring_step();
      end
      ring_rst_n = 1'b0;
      repeat (RING_RESET_CYCLES) ring_step();
      ring_rst_n = 1'b1;
      wait_ring_out_of_reset();
      wait_ring_first_cycle();
      ring_idle(40);

      foreach (tiles[k]) begin
        int t = tiles[k];
        if (frame_send_cycle[ids[t]] != send_cycle[t])
          fail($sformatf("the bench sent the write for tile %0d in ring cycle %0d, not %0d", t,
                         frame_send_cycle[ids[t]], send_cycle[t]));
        if (frame_state[ids[t]] == FRAME_RETURNED)
          fail($sformatf("write for tile %0d, in the ring when the ring reset began, came back as %h", t,
                         frame_got[ids[t]]));
      end
      read_registers(tiles, addresses, 0, values);
      foreach (tiles[k])
        if (values[k] >= 0 && values[k] != expected[tiles[k]][addresses[k]])
          fail($sformatf("tile %0d register %h read %h, expected %h written in ring cycle %0d of a ring reset",
                         tiles[k], addresses[k], values[k], expected[tiles[k]][addresses[k]], arrival));
    endtask

    // Reset trials shared by the reset runs

    task automatic mid_traffic_core_reset(int first, int count);
      note($sformatf("core reset of %0d cycles in mid-traffic", CORE_RESET_CYCLES));
      send_quads(first, count);
      wait_cycles(150 + $urandom_range(100));
      coef_gap_percent = 0;
      send_primitives(0, 3);
      core_step();
      core_reset(CORE_RESET_CYCLES);
      check_core_first_cycle("core reset in mid-traffic");
      wait_quads_sent(20000);
      wait_primitives_sent(20000);
      drain(20000);
    endtask

    // A record waits on every result port when the core reset starts, so each res_valid must hold until its
    // tile enters reset in cycle 5, and not fall before
    task automatic held_core_reset(inout int next_quad);
      logic [15:0] waiting;
      int guard = 0;
      note("core reset with a record waiting on every result port");
      set_ready('1, READY_LOW, 0);
      send_quads(next_quad, 40);
      next_quad += 40;
      while (res_valid != '1 && guard < 2000) begin
        core_step();
        guard++;
      end
      wait_cycles(20);
      waiting = res_valid;
      core_reset(CORE_RESET_CYCLES);
      if (waiting != '1)
        fail($sformatf("only ports %h held a record when the core reset started", waiting));
      check_core_first_cycle("core reset with every result port held");
      set_ready('1, READY_RANDOM, 60);
      wait_quads_sent(20000);
      drain(20000);
    endtask

    // The core reset at its minimum length, with the ring reset of its minimum length started in the same cycle
    task automatic pulse_resets(bit both);
      if (both) start_ring_reset(RING_RESET_CYCLES);
      core_reset(CORE_RESET_CYCLES);
      while (!ring_rst_n) core_step();
    endtask

    // Core resets at each cycle of a setup transfer and of a quad handshake, then quads of every slot
    task automatic setup_and_quad_reset_trials(bit both, inout int next_quad);
      int initial_primitives = int'(meta[META_INITIAL_PRIMITIVES]);
      string which = "core reset";
      if (both) which = "both resets";
      coef_gap_percent = 0;
      quad_gap_percent = 0;
      note($sformatf("%s in each cycle of a setup transfer", which));
      for (int offset = -3; offset <= 6; offset++) begin
        int primitive_index = (offset + 3) % initial_primitives;
        wait_primitives_sent(2000);
        wait_cycles(4);
        if (offset < 0) begin
          helpers++;
          fork
            begin
              pulse_resets(both);
              helpers--;
            end
          join_none
          wait_cycles(-offset);
          send_primitives(primitive_index, 1);
          wait_helpers();
        end else begin
          send_primitives(primitive_index, 1);
          wait_cycles(offset);
          pulse_resets(both);
        end
        wait_core_out_of_reset();
        wait_primitives_sent(2000);
      end
      note($sformatf("%0d setup writes cut by a reset and sent again", cut_primitives));

      note($sformatf("%s in each cycle of a quad handshake", which));
      for (int offset = -3; offset <= 10; offset++) begin
        wait_quads_sent(2000);
        wait_cycles(4);
        if (offset < 0) begin
          helpers++;
          fork
            begin
              pulse_resets(both);
              helpers--;
            end
          join_none
          wait_cycles(-offset);
          send_quads(next_quad++, 1);
          wait_helpers();
        end else begin
          send_quads(next_quad++, 1);
          wait_cycles(offset);
          pulse_resets(both);
        end
        wait_core_out_of_reset();
      end
      wait_quads_sent(2000);
      drain(4000);

      note("quads of every slot after the reset trials");
      send_quads(next_quad, 64);
      next_quad += 64;
      wait_quads_sent(20000);
      drain(20000);
    endtask

    // Core resets against ring write transfers. Each trial writes the south tiles in consecutive ring cycles,
    // so their transfers start 2 ring cycles apart, and its reset comes one core cycle later than the trial
    // before, so the trials meet the transfers in every core cycle from 6 ring cycles before to 10 after.
    // Every write that returned done must hold.
    task automatic core_reset_write_trials(int trials, inout int values [TILE_COUNT][16]);
      int ids [$];
      int tiles [$];
      int addresses [$];
      note($sformatf("core reset in each core cycle of ring write transfers, %0d trials", trials));
      for (int k = 0; k < trials; k++) begin
        int first = ids.size();
        longint start;
        for (int t = 0; t < 8; t++) begin
          int id;
          ring_send(frame(RING_OP_WRITE, 0, t + 1, k % 4, 16'(k * 16'h0301 + t * 16'h1011 + 16'h55)), id);
          ids.push_back(id);
          tiles.push_back(t);
          addresses.push_back(k % 4);
        end
        while (frame_send_core_cycle[ids[first]] < 0) core_step();
        start = frame_send_core_cycle[ids[first]];
        while (cycle < start + longint'(10.0 * 10.0 / period_ns) + k) core_step();
        core_reset(CORE_RESET_CYCLES);
        wait_core_out_of_reset();
        while (ring_cycle < frame_send_cycle[ids[first]] + 26) ring_step();
      end
      foreach (ids[k]) begin
        ring_wait(ids[k]);
        if (frame_state[ids[k]] != FRAME_RETURNED) continue;
        if (frame_status(frame_got[ids[k]]) == RING_STATUS_DONE)
          values[tiles[k]][addresses[k]] = frame_data(frame_sent[ids[k]]);
        else if (frame_status(frame_got[ids[k]]) != RING_STATUS_BUSY)
          fail($sformatf("write to tile %0d in a reset trial returned status %0d", tiles[k],
                         frame_status(frame_got[ids[k]])));
      end
    endtask

    // Core resets against ring read fetches, timed as the write trials. A read repeated after the reset
    // must be served, and every read that returns done must give the table's value.
    task automatic core_reset_read_trials(int trials, int values [TILE_COUNT][16]);
      int ids [$];
      int tiles [$];
      int addresses [$];
      int values_read [$];
      note($sformatf("core reset in each core cycle of ring read fetches, %0d trials", trials));
      for (int k = 0; k < trials; k++) begin
        int first = ids.size();
        longint start;
        for (int t = 0; t < 8; t++) begin
          int id;
          ring_send(frame(RING_OP_READ, 0, t + 1, 4 + k % 4, 0), id);
          ids.push_back(id);
          tiles.push_back(t);
          addresses.push_back(4 + k % 4);
        end
        while (frame_send_core_cycle[ids[first]] < 0) core_step();
        start = frame_send_core_cycle[ids[first]];
        while (cycle < start + longint'(10.0 * 10.0 / period_ns) + k) core_step();
        core_reset(CORE_RESET_CYCLES);
        wait_core_out_of_reset();
        while (ring_cycle < frame_send_cycle[ids[first]] + 26) ring_step();
      end
      foreach (ids[k]) begin
        ring_wait(ids[k]);
        if (frame_state[ids[k]] != FRAME_RETURNED) continue;
        if (frame_status(frame_got[ids[k]]) == RING_STATUS_DONE
            && frame_data(frame_got[ids[k]]) != values[tiles[k]][addresses[k]])
          fail($sformatf("read of tile %0d register %h in a reset trial gave %h, expected %h", tiles[k],
                         addresses[k], frame_data(frame_got[ids[k]]), values[tiles[k]][addresses[k]]));
        else if (frame_status(frame_got[ids[k]]) == RING_STATUS_ERROR)
          fail($sformatf("read of tile %0d in a reset trial returned error", tiles[k]));
      end
    endtask

    // Reset the ring, or both clock domains, 10 ring cycles after a frame was sent, and wait for the first ring cycle
    task automatic reset_behind_frame(int id, bit both);
      while (frame_send_cycle[id] < 0) ring_step();
      ring_idle(10);
      if (both) start_core_reset(CORE_RESET_CYCLES);
      ring_reset(RING_RESET_CYCLES);
      wait_helpers();
      wait_ring_out_of_reset();
      wait_core_out_of_reset();
      wait_ring_first_cycle();
    endtask

    // Ring resets against ring transfers, one tile a trial. Every frame is sent 10 ring cycles before its reset,
    // so the reset meets the transfer of tile t about 14 - t ring cycles after its frame reached the node.
    task automatic ring_reset_trials(bit both, inout int values [TILE_COUNT][16]);
      int old_values [TILE_COUNT];
      int new_values [TILE_COUNT];
      int tiles [$];
      int addresses [$];
      int read [$];
      string which = "ring";
      if (both) which = "core and ring";
      note($sformatf("%s reset in each ring cycle of a ring write", which));
      for (int t = 0; t < TILE_COUNT; t++) begin
        int id;
        old_values[t] = values[t][t];
        new_values[t] = 16'(t * 16'h1F3 + 16'hA5);
        ring_send(frame(RING_OP_WRITE, 0, t + 1, t, new_values[t]), id);
        reset_behind_frame(id, both);
        tiles.push_back(t);
        addresses.push_back(t);
      end
      read_registers(tiles, addresses, 0, read);
      foreach (tiles[t]) begin
        if (read[t] >= 0 && read[t] != old_values[t] && read[t] != new_values[t])
          fail($sformatf("tile %0d register %h holds %h after a reset in its write, expected %h or %h", t, t,
                         read[t], old_values[t], new_values[t]));
        values[t][t] = read[t];
      end

      note($sformatf("%s reset in each ring cycle of a read fetch", which));
      tiles.delete();
      addresses.delete();
      for (int t = 0; t < TILE_COUNT; t++) begin
        int id;
        ring_send(frame(RING_OP_READ, 0, t + 1, (t + 5) % 16, 0), id);
        reset_behind_frame(id, both);
        tiles.push_back(t);
        addresses.push_back((t + 5) % 16);
      end
      read_registers(tiles, addresses, 0, read);
      foreach (tiles[t])
        if (read[t] >= 0 && read[t] != values[t][(t + 5) % 16])
          fail($sformatf("tile %0d register %h read %h after a reset in its fetch, expected %h", t, (t + 5) % 16,
                         read[t], values[t][(t + 5) % 16]));
    endtask

    task automatic run_reset_core();
      int values [TILE_COUNT][16];
      int next_quad = 0;
      start_run(0);
      table_of(0, values);
      set_ready('1, READY_RANDOM, 60);
      quad_gap_percent = 20;

      ring_background = 1;
      helpers++;
      fork
        begin
          background_reader(0);
          helpers--;
        end
      join_none
      mid_traffic_core_reset(next_quad, 120);
      next_quad += 120;
      ring_background = 0;
      wait_helpers();
      note($sformatf("%0d background reads, %0d done", background_reads, background_done));

      held_core_reset(next_quad);

      note("test_mode: the core reset follows its pin");
      test_mode = 1'b1;
      send_quads(next_quad, 40);
      next_quad += 40;
      wait_cycles(120);
      coef_gap_percent = 0;
      send_primitives(4, 2);
      core_step();
      core_reset(CORE_RESET_CYCLES);
      check_core_first_cycle("core reset in test_mode");
      wait_quads_sent(20000);
      wait_primitives_sent(20000);
      drain(20000);
      test_mode = 1'b0;

      note("long core reset: frames for tile registers are marked busy");
      begin
        int ids [8];
        longint start;
        send_quads(next_quad, 60);
        next_quad += 60;
        wait_cycles(100);
        start_core_reset(600);
        while (!top_in_reset) core_step();
        start = cycle;
        while (cycle < start + 90) core_step();
        for (int k = 0; k < 8; k++) begin
          ring_send(frame(RING_OP_WRITE, 0, k + 1, k, values[k][k]), ids[k]);
          ring_idle(1);
        end
        wait_helpers();
        for (int k = 0; k < 8; k++) begin
          ring_wait(ids[k]);
          if (frame_send_core_cycle[ids[k]] + longint'((12 + k) * 10.0 / period_ns) < start + 600
              && frame_status(frame_got[ids[k]]) != RING_STATUS_BUSY)
            fail($sformatf("write to tile %0d during core reset returned status %0d, expected busy", k,
                           frame_status(frame_got[ids[k]])));
        end
        check_core_first_cycle("long core reset");
        wait_quads_sent(20000);
        drain(20000);
      end

      setup_and_quad_reset_trials(0, next_quad);

      set_ready('1, READY_HIGH, 100);
      core_reset_write_trials(30, values);
      read_back(16'h00FF, 16'h000F, values, 0, "after the write trials");
      core_reset_read_trials(30, values);
      read_back(16'h00FF, 16'h00F0, values, 0, "after the read trials");

      note("table version 0 again and traffic");
      program_table(0, -1);
      set_ready('1, READY_RANDOM, 60);
      send_quads(next_quad, 100);
      next_quad += 100;
      wait_quads_sent(20000);
      drain(20000);
    endtask

    task automatic run_reset_ring();
      int values [TILE_COUNT][16];
      int next_quad = 0;
      start_run(0);
      table_of(0, values);
      set_ready('1, READY_RANDOM, 60);
      quad_gap_percent = 20;

      note("ring reset in mid-traffic; frames in it are dropped and the first one after it is served");
      begin
        int id;
        int dropped_before = frames_dropped;
        send_quads(next_quad, 200);
        next_quad += 200;
        wait_cycles(150);
        fork
          ring_reset(RING_RESET_CYCLES);
          send_through_ring_reset(frame(RING_OP_READ, 0, 3, 4, 0));
        join
        wait_to_send_in(RING_FIRST_CYCLE);
        ring_send(frame(RING_OP_WRITE, 0, 1, 6, values[0][6]), id);
        ring_wait(id);
        if (frame_send_cycle[id] != ring_rise_cycle + RING_FIRST_CYCLE)
          fail("the bench did not send the write in ring cycle 3 after the ring reset");
        // It goes round, but the node may still be busy with its crossing just after its reset
        if (frame_state[id] != FRAME_RETURNED || frame_status(frame_got[id]) == RING_STATUS_ERROR)
          fail("write in ring cycle 3 after the ring reset did not go round the ring");
        if (frames_dropped == dropped_before)
          fail("no frame was sent during the ring reset");
        wait_quads_sent(20000);
        drain(20000);
      end

      ring_reset_trials(0, values);
      read_back('1, '1, values, 0, "after the ring reset trials");

      note("table version 0 again, and a ring reset while quads flow");
      program_table(0, -1);
      send_quads(next_quad, 200);
      next_quad += 200;
      wait_cycles(300);
      ring_reset(RING_RESET_CYCLES);
      wait_quads_sent(20000);
      drain(20000);
    endtask

    task automatic run_reset_both();
      int values [TILE_COUNT][16];
      int next_quad = 0;
      start_run(0);
      table_of(0, values);
      set_ready('1, READY_RANDOM, 60);
      quad_gap_percent = 20;

      note("both resets together in mid-traffic");
      send_quads(next_quad, 150);
      next_quad += 150;
      wait_cycles(200);
      coef_gap_percent = 0;
      send_primitives(0, 6);
      fork
        core_reset(CORE_RESET_CYCLES);
        ring_reset(RING_RESET_CYCLES);
      join
      check_core_first_cycle("both resets");
      wait_quads_sent(20000);
      wait_primitives_sent(20000);
      drain(20000);

      setup_and_quad_reset_trials(1, next_quad);

      ring_reset_trials(1, values);
      read_back('1, '1, values, 0, "after the trials");

      note("table version 0 again and traffic");
      program_table(0, -1);
      send_quads(next_quad, 150);
      next_quad += 150;
      wait_quads_sent(20000);
      drain(20000);
    endtask

    // Each burst is 16 quads of one primitive with 32 points each. By the scheduler rule they go to the 16 tiles,
    // one each, because no tile can return a credit before it has issued 32 points in its two lanes.
    task automatic run_numeric();
      int bursts = quad_count / TILE_COUNT;
      start_run(0);
      set_ready('1, READY_HIGH, 100);
      note($sformatf("%0d bursts of one quad for each tile, every sample at 8 samples per pixel", bursts));
      for (int b = 0; b < bursts; b++) begin
        logic [15:0] ports = '0;
        send_quads(TILE_COUNT * b, TILE_COUNT);
        wait_quads_sent(2000);
        drain(4000);
        for (int q = TILE_COUNT * b; q < TILE_COUNT * (b + 1); q++)
          if (header_port[q] >= 0) ports[header_port[q]] = 1'b1;
        if (ports != '1)
          fail($sformatf("burst %0d of quads %0d to %0d reached only ports %h", b, TILE_COUNT * b,
                         TILE_COUNT * (b + 1) - 1, ports));
        wait_cycles(TILE_COUNT);
      end
    endtask

    // Hold the ports in mask low and send quads until the tiles behind them take no more
    task automatic fill_tiles(logic [15:0] mask, inout int next_quad);
      int previous;
      set_ready(~mask, READY_HIGH, 100);
      set_ready(mask, READY_LOW, 0);
      for (int round = 0; round < 8; round++) begin
        int stable = 0;
        int last;
        previous = outstanding();
        send_quads(next_quad, 40);
        next_quad += 40;
        wait_quads_sent(20000);
        last = outstanding();
        while (stable < 200) begin
          core_step();
          if (outstanding() == last) stable++;
          else begin
            stable = 0;
            last = outstanding();
          end
        end
        if (round > 0 && outstanding() == previous)
          return;
      end
      fail($sformatf("tiles %h kept taking quads while their ports were held", mask));
    endtask

    task automatic lone_quad(int index, int expected_port, inout int next_quad);
      int q = next_quad++;
      int guard = 0;
      send_quads(q, 1);
      wait_quads_sent(2000);
      while (quad_state[q] == QUAD_ACCEPTED && guard < 2000) begin
        core_step();
        guard++;
      end
      latency_port[index] = header_port[q];
      latency_value[index] = int'(header_cycle[q] - accept_cycle[q]);
      note($sformatf("lone quad went to tile %0d; header %0d cycles after acceptance", header_port[q],
                     latency_value[index]));
      if (header_port[q] != expected_port)
        fail($sformatf("lone quad went to tile %0d, the scheduler rule gives tile %0d", header_port[q],
                       expected_port));
    endtask

    task automatic run_latency();
      int next_quad = 0;
      start_run(0);
      set_ready('1, READY_HIGH, 100);

      note("lone quad with every tile free");
      lone_quad(0, 0, next_quad);
      note("tiles 0 to 6 full");
      fill_tiles(16'h007F, next_quad);
      lone_quad(1, 7, next_quad);
      note("tiles 0 to 7 full");
      fill_tiles(16'h00FF, next_quad);
      lone_quad(2, 8, next_quad);
      note("tiles 0 to 14 full");
      fill_tiles(16'h7FFF, next_quad);
      lone_quad(3, 15, next_quad);
      set_ready('1, READY_RANDOM, 80);
      drain(20000);

      $display("FIGURE header_latency_tile0 %0d", latency_value[0]);
      $display("FIGURE header_latency_tile7 %0d", latency_value[1]);
      $display("FIGURE header_latency_tile8 %0d", latency_value[2]);
      $display("FIGURE header_latency_tile15 %0d", latency_value[3]);
      if (latency_value[1] != latency_value[0] + 7)
        fail($sformatf("tile 7 header %0d cycles after acceptance, tile 0 %0d: each hop must be one cycle",
                       latency_value[1], latency_value[0]));
      if (latency_value[3] != latency_value[2] + 7)
        fail($sformatf("tile 15 header %0d cycles after acceptance, tile 8 %0d: each hop must be one cycle",
                       latency_value[3], latency_value[2]));
      for (int k = 1; k < 4; k += 2)
        if (latency_value[k] > LAST_BEAT_CYCLE + TILE_HEADER_DELAY)
          fail($sformatf("tile %0d header %0d cycles after acceptance, more than %0d (beat 3 by cycle %0d, then %0d)",
                         latency_port[k], latency_value[k], LAST_BEAT_CYCLE + TILE_HEADER_DELAY, LAST_BEAT_CYCLE,
                         TILE_HEADER_DELAY));
    endtask

  endclass

  // Main

  task automatic clear_state();
    cycle = 0;
    ring_cycle = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    quad_valid = 1'b0;
    quad_data = '0;
    coef_valid = 1'b0;
    coef_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    res_ready = '0;
    core_pin_before = 1'b0;
    ring_pin_before = 1'b0;
    failures = 0;
    core_edges = 0;
    ring_edges = 0;
    core_checks = 0;
    ring_checks = 0;
    top_sync[0] = 0;
    top_sync[1] = 0;
    distribution = 0;
    tile_sync[0] = 0;
    tile_sync[1] = 0;
    top_in_reset = 1;
    tile_in_reset = 1;
    top_in_reset_before = 1;
    tile_in_reset_before = 1;
    ring_top_sync[0] = 0;
    ring_top_sync[1] = 0;
    ring_distribution = 0;
    ring_tile_sync[0] = 0;
    ring_tile_sync[1] = 0;
    ring_top_in_reset = 1;
    ring_tile_in_reset = 1;
    core_rise_cycle = -1;
    ring_rise_cycle = -1;
    junk_when_idle = 1;
    first_quad_ready_cycle = -1;
    first_coef_ready_cycle = -1;
    for (int q = 0; q < QUAD_MAX; q++) begin
      quad_state[q] = QUAD_IDLE;
      quad_tag[q] = -1;
      accepted_primitive[q] = -1;
      accept_cycle[q] = -1;
      header_cycle[q] = -1;
      header_port[q] = -1;
      quad_table[q] = -1;
    end
    for (int t = 0; t < 65536; t++) tag_quad[t] = -1;
    for (int q = 0; q < quad_count; q++) begin
      quad_tag[q] = int'(quads[q][79:64]);
      if (tag_quad[quad_tag[q]] >= 0) begin
        fail($sformatf("quads %0d and %0d share tag %h", tag_quad[quad_tag[q]], q, quad_tag[q]));
        $finish;
      end
      tag_quad[quad_tag[q]] = q;
    end
    quad_gap_percent = 0;
    quad_presented = -1;
    accepted_quads = 0;
    done_quads = 0;
    lost_quads = 0;
    failed_quads = 0;
    for (int s = 0; s < 256; s++) slot_version[s] = -1;
    coef_primitive = -1;
    coef_beat = 0;
    coef_gap_percent = 0;
    coef_pause_after_beat0 = 0;
    coef_pause = 0;
    for (int p = 0; p < PRIMITIVE_MAX; p++) begin
      beat0_cycle[p] = -1;
      primitive_done_cycle[p] = -1;
    end
    primitives_done = 0;
    cut_primitives = 0;
    for (int p = 0; p < TILE_COUNT; p++) begin
      ready_mode[p] = READY_HIGH;
      ready_percent[p] = 100;
      port_quad[p] = -1;
      port_position[p] = 0;
      port_mask[p] = '0;
      port_table_floor[p] = 0;
      port_valid_since[p] = -1;
      port_stalled[p] = 0;
      port_records[p] = 0;
      port_skipping[p] = 0;
    end
    for (int f = 0; f < RING_FRAME_MAX; f++) begin
      frame_state[f] = FRAME_WAITING;
      frame_maybe_lost[f] = 0;
      frame_send_cycle[f] = -1;
      frame_send_core_cycle[f] = -1;
    end
    frame_next = 0;
    frames_dropped = 0;
    ring_background = 0;
    background_reads = 0;
    background_done = 0;
    helpers = 0;
  endtask

  // Hold the design's assertions off until the first resets have acted
  // From a random start state their invariants need not hold before the first reset edge.
  initial begin : assertion_guard
    $assertoff;
    repeat (8) @(posedge clk);
    repeat (6) @(posedge ring_clk);
    $asserton;
  end

  sequences runner;

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case_dir = $sformatf("tests/cases/%s", test_name);
    if (test_name == "random")
      case_dir = $sformatf("tests/cases/random%0d", seed);
    load_case();
    clear_state();
    $display("[0] %s: %0d quads, %0d primitives, %0d tables from %s", test_name, quad_count, primitive_count,
             table_count, case_dir);

    runner = new;
    case (test_name)
      "workload": runner.run_workload();
      "random": runner.run_random();
      "ordering": runner.run_ordering();
      "noreq": runner.run_noreq();
      "table_traffic": runner.run_table_traffic();
      "ring": runner.run_ring();
      "reset_core": runner.run_reset_core();
      "reset_ring": runner.run_reset_ring();
      "reset_both": runner.run_reset_both();
      "latency": runner.run_latency();
      "numeric": runner.run_numeric();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    runner.wait_cycles(20);
    note($sformatf("%0d quads accepted, %0d checked, %0d lost to resets; %0d ring frames, %0d dropped in reset",
                   accepted_quads, done_quads, lost_quads, frame_next, frames_dropped));
    if (done_quads == 0)
      fail("no quad was checked");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  end

endmodule
