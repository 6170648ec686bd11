// Top-level reset tests

`timescale 1ns/1ps

module reset_tb;
  import bary_pkg::LANES;

  // Clock periods
  localparam realtime CORE_PERIOD = 0.694ns;
  localparam realtime RING_PERIOD = 10ns;
  localparam realtime CLOCK_START = 1ns;
  localparam realtime EDGE_CLEARANCE = 0.02ns;

  // Reset lengths: the minimums of the plan and the long core reset of release 1.1's run
  localparam int CORE_RESET_MIN = 5;
  localparam int RING_RESET_MIN = 3;
  localparam int CORE_RESET_LONG = 600;

  // Counts of the interface, in cycles after edge 1 of the pin's new level
  localparam int TOP_RESET_CYCLE = 2;
  localparam int TILE_RESET_CYCLE = 5;
  localparam int CREDIT_FIRST_CYCLE = 6;
  localparam int FIRST_TRANSFER_EDGE = 3;
  localparam int RING_LATENCY = 35;
  localparam int RING_TAKEN_CYCLE = 3;
  localparam int RING_OUT_LOW_CYCLE = 3;
  localparam int REFRESH_RING_EDGE = 4;
  localparam int LOAD_EDGE_LAST = 4;
  localparam int ENABLE_FREE_ENTRY = 8;
  localparam int RELOAD_SEEN_RING_CYCLES = 3;
  localparam int ENABLE_FREE_AFTER_CORE = 6;
  localparam int DISPATCH_AFTER_LOAD = 2;

  // Bench limits
  localparam int TILE_COUNT = 16;
  localparam int DISPATCH_LAG_CYCLES = 8;
  localparam int WRITE_SETTLE_CYCLES = 60;
  localparam int FAILURE_LINES = 10;
  localparam int ACCESS_TRIES = 8;
  localparam int DRAIN_CYCLES = 20000;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // Ring frame fields
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int STATUS_REQUEST = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_BUSY = 2;
  localparam int STATUS_ERROR = 3;
  localparam int BROADCAST = 31;
  localparam logic [15:0] ALL_TILES = 16'hFFFF;
  localparam logic [15:0] TOP_INFO = 16'h1000 | 16'(LANES);

  // Frame kinds
  localparam int KIND_TRACER = 1;
  localparam int KIND_PASS = 2;
  localparam int KIND_TOP_INFO = 3;
  localparam int KIND_ENABLE_READ = 4;
  localparam int KIND_ENABLE_WRITE = 5;
  localparam int KIND_TOP_ERROR = 6;
  localparam int KIND_TILE_READ = 7;
  localparam int KIND_TILE_WRITE = 8;
  localparam int KIND_TILE_ERROR = 9;
  localparam int KIND_BROADCAST_READ = 10;

  // Frame outcomes
  localparam int FRAME_PENDING = 0;
  localparam int FRAME_RETURNED = 1;
  localparam int FRAME_DROPPED = 2;

  // Quad states
  localparam int QUAD_ACCEPTED = 1;
  localparam int QUAD_LAUNCHED = 2;
  localparam int QUAD_DONE = 3;
  localparam int QUAD_LOST = 4;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic quad_valid = 1'b0;
  logic [95:0] quad_data = '0;
  logic quad_ready;
  logic coef_valid = 1'b0;
  logic [127:0] coef_data = '0;
  logic coef_ready;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic [15:0] res_valid;
  logic [15:0] res_ready = 16'hFFFF;
  logic [15:0] res_last;
  logic [2047:0] res_data;
  logic [17:0] scan_out;

  bary_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (18'd0),
    .scan_out       (scan_out),
    .quad_valid     (quad_valid),
    .quad_ready     (quad_ready),
    .quad_data      (quad_data),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .coef_data      (coef_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_last       (res_last),
    .res_data       (res_data)
  );

  // Synchronized resets, the two copies of the tile enable register, the node's request and the packets at each
  // row's first tile
  wire top_reset = dut.reset;
  wire top_ring_reset = dut.ring_reset;
  wire [15:0] ring_copy = dut.u_ring.tile_enable;
  wire [15:0] core_copy = dut.u_tile_enable.tile_enable;
  wire node_request = dut.u_ring.enable_request;
  wire [15:0] tile_reset;
  wire [15:0] tile_ring_reset;
  wire [15:0] tile_credit;
  wire [7:0] row_credit [2];
  wire row_valid [2];
  wire row_sop [2];
  wire [2:0] row_dest [2];
  wire [159:0] row_data [2];

  for (genvar t = 0; t < TILE_COUNT; t++) begin : gen_probe
    assign tile_reset[t] = dut.gen_tile[t].u_tile.reset;
    assign tile_ring_reset[t] = dut.gen_tile[t].u_tile.ring_reset;
    assign tile_credit[t] = dut.gen_tile[t].u_tile.credit_out[0];
  end

  for (genvar r = 0; r < 2; r++) begin : gen_row
    assign row_credit[r] = dut.gen_tile[8 * r].u_tile.credit_out;
    assign row_valid[r] = dut.gen_tile[8 * r].u_tile.pkt_in_valid;
    assign row_sop[r] = dut.gen_tile[8 * r].u_tile.pkt_in_sop;
    assign row_dest[r] = dut.gen_tile[8 * r].u_tile.pkt_in_dest;
    assign row_data[r] = dut.gen_tile[8 * r].u_tile.pkt_in_data;
  end

  // Run settings
  string case_name = "core_mid";
  int seed = 1;
  realtime core_phase;
  realtime ring_phase;
  int failures;
  int kind_failures [string];

  // Edge counts: edge E ends cycle E - 1, and the values sampled at edge E belong to that cycle
  longint core_edge;
  longint ring_edge;
  event core_tick;
  event ring_tick;

  // Reset episodes, by the edge that first samples the pin low (fall) and high (rise)
  typedef struct {
    longint fall;
    longint rise;
    int length;
    string label;
  } episode_t;
  episode_t core_episodes [$];
  episode_t ring_episodes [$];
  bit core_pin_before = 1'b1;
  bit ring_pin_before = 1'b1;

  // Checking windows
  bit power_up_watch;
  bit power_up_cleared;
  bit power_up_ring_reached;
  bit power_up_reload_open;
  bit power_up_reload_sent;
  bit power_up_between;
  logic [15:0] power_up_ring_sampled;
  logic [15:0] power_up_reload_value;
  logic [15:0] open_hold;
  bit from_start;
  bit core_checks;
  bit core_clean;
  longint ring_clean_from = NEVER;
  bit copies_clean;

  // Traffic settings
  int quad_percent;
  int heavy_percent = 20;
  int coef_percent;
  int ready_percent = 100;
  int ring_mode;
  bit quads_on;
  bit coef_on;
  logic [15:0] ready_hold = 16'h0000;

  // Quads
  logic [95:0] quad_of [65536];
  int quad_state [65536];
  int quad_epoch [65536];
  int core_epoch;
  int next_tag;
  int presented_tag = -1;
  int accept_queue [$];
  int tile_fifo [TILE_COUNT][$];
  int lost_quads;
  int done_quads;
  int accepted_quads;
  int launched_quads;

  // Launch monitor
  int row_beat [2];
  int row_tag [2];
  int row_tile [2];

  // Record parsers
  int port_tag [TILE_COUNT];
  int port_remaining [TILE_COUNT];
  logic [127:0] port_held_data [TILE_COUNT];
  bit port_held [TILE_COUNT];
  bit port_held_at_reset [TILE_COUNT];
  logic [127:0] port_data_at_reset [TILE_COUNT];

  // Credit model: credits counted by the top and decisions taken, three cycles behind the sampled cycle
  int credit_count [TILE_COUNT];
  logic [15:0] credit_history [8];
  bit reset_history [8];

  // Setup
  int coef_beat;
  logic [127:0] primitive_beats [4];
  int primitives_sent;

  // Ring frames by the cycle in which they enter ring_in
  logic [31:0] sent_frame [longint];
  int sent_kind [longint];
  int frame_outcome [longint];
  logic [31:0] frame_result [longint];
  logic [31:0] plan_frame [longint];
  int plan_kind [longint];
  int frames_checked;
  int frames_dropped;

  // Register copies by ring cycle, and changes in time
  logic [15:0] ring_copy_at [longint];
  logic [15:0] core_copy_at [longint];
  bit top_core_reset_at [longint];
  bit top_ring_reset_at [longint];
  realtime ring_change_time [$];
  logic [15:0] ring_change_value [$];
  logic [15:0] ring_copy_before;
  logic [15:0] core_copy_before;
  logic [15:0] last_written_mask;

  // Table model: one address per tile carries the background traffic
  int table_address [TILE_COUNT];
  bit table_known [TILE_COUNT][16];
  logic [15:0] table_allowed [TILE_COUNT][16][$];
  logic [15:0] table_before [TILE_COUNT][16][$];
  longint table_write_node [TILE_COUNT][16];

  // Per-cycle history
  logic [15:0] credit_reset_before;
  logic [15:0] tile_reset_before;
  bit core_reset_in_ring_cycle;
  longint core_load_ring_edge;
  int launch_history [8];
  bit top_reset_seen;
  bit core_quad_offered;
  int core_head_slot;

  // Counts of the current core episode, in cycles after its edges
  int core_count_top_in;
  int core_count_top_out;
  int core_count_tile_in;
  int core_count_tile_out;
  int core_count_quad_ready;
  int core_count_coef_ready;
  int core_count_accept_edge;
  int core_count_credit [TILE_COUNT];
  int core_count_credit_second [TILE_COUNT];
  int core_count_sop;
  int core_count_record;
  int core_count_record_port;
  int core_count_load;
  longint core_load_cycle;
  longint core_first_sop_cycle;
  longint core_enter_ring_cycle;
  longint core_leave_ring_cycle;
  bit core_seen_zero;
  longint core_probe_first_busy;
  longint core_probe_last_busy;
  longint core_probe_first;

  // Counts of the current ring episode
  int ring_count_top_in;
  int ring_count_top_out;
  int ring_count_tile_in;
  int ring_count_tile_out;
  int ring_count_last_before;
  int ring_count_first_after;
  int ring_count_refresh_edge;
  int ring_count_free_entry;
  int ring_count_busy_last;
  bit refresh_watch;
  realtime refresh_reference;
  int refresh_edges;

  // Reporting

  function automatic void fail(string kind, string message);
    failures++;
    if (kind_failures.exists(kind))
      kind_failures[kind]++;
    else
      kind_failures[kind] = 1;
    if (kind_failures[kind] <= FAILURE_LINES)
      $display("FAIL %s case %s seed %0d: %s (clk edge %0d, ring edge %0d, %0t)", kind, case_name, seed, message,
               core_edge, ring_edge, $realtime);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s seed %0d: %s", $realtime, case_name, seed, message);
  endfunction

  function automatic void count_line(string episode, string name, int value, string interface_value);
    $display("COUNT %s seed %0d %s: %s %0d (interface: %s)", case_name, seed, episode, name, value, interface_value);
  endfunction

  function automatic void count_check(string episode, string name, int value, int expected);
    count_line(episode, name, value, $sformatf("%0d", expected));
    if (value != expected)
      fail("count", $sformatf("%s: %s is %0d, the interface gives %0d", episode, name, value, expected));
  endfunction

  // Frames

  function automatic logic [31:0] make_frame(int operation, int status, int count, int address, int data);
    return {operation[1:0], status[1:0], count[4:0], address[6:0], data[15:0]};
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

  // Tile t's node takes a frame that entered in cycle s in cycle s + node_offset(t)
  function automatic int node_offset(int t);
    return t < 8 ? 2 + t : 10 + t;
  endfunction

  function automatic int frame_tile(logic [31:0] f);
    return frame_count(f) - 1;
  endfunction

  // Clock edges

  function automatic realtime core_edge_time(longint k);
    return core_phase + (k - 1) * CORE_PERIOD;
  endfunction

  function automatic realtime ring_edge_time(longint k);
    return ring_phase + (k - 1) * RING_PERIOD;
  endfunction

  function automatic bit clear_of(realtime t);
    real core_offset = (t - core_phase) / CORE_PERIOD;
    real ring_offset = (t - ring_phase) / RING_PERIOD;
    real core_gap = (core_offset - $floor(core_offset)) * CORE_PERIOD;
    real ring_gap = (ring_offset - $floor(ring_offset)) * RING_PERIOD;
    return core_gap >= EDGE_CLEARANCE && CORE_PERIOD - core_gap >= EDGE_CLEARANCE
           && ring_gap >= EDGE_CLEARANCE && RING_PERIOD - ring_gap >= EDGE_CLEARANCE;
  endfunction

  // Move a pin edge, and the edge that ends its pulse, away from every clock edge
  function automatic realtime clear_time(realtime t, realtime length);
    realtime result = t;
    for (int k = 0; k < 40 && !(clear_of(result) && clear_of(result + length)); k++)
      result += 2 * EDGE_CLEARANCE;
    return result;
  endfunction

  // Quads and setup beats

  function automatic logic [95:0] make_quad(int tag);
    logic [95:0] q;
    q = {$urandom, $urandom, $urandom};
    q[79:64] = 16'(tag);
    q[39:32] = 8'($urandom_range(99) < 90 ? $urandom_range(127) : $urandom_range(128, 255));
    if ($urandom_range(99) < heavy_percent) begin
      q[57:56] = 2'($urandom_range(1, 2));
      q[60:58] = 3'b111;
    end else begin
      q[57:56] = 2'($urandom_range(0, 1));
      q[60] = 1'b0;
    end
    return q;
  endfunction

  function automatic int quad_points(logic [95:0] q);
    return 4 * (int'(q[58]) + int'(q[59]) + int'(q[60]) * (1 << q[57:56]));
  endfunction

  function automatic void new_primitive();
    for (int k = 0; k < 4; k++)
      primitive_beats[k] = {$urandom, $urandom, $urandom, $urandom};
    primitive_beats[0][7:0] = 8'($urandom_range(128, 255));
    primitives_sent++;
  endfunction

  // Clocks from the seed's phases

  task automatic run_clocks();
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
  endtask

  // Core clock: check the cycle that ends, then drive the next one

  always @(posedge clk) begin
    core_edge++;
    core_episode_edges();
    if (core_checks)
      check_core_ports();
    watch_launches();
    watch_records();
    update_credits();
    watch_top_reset();
    measure_core_counts();
    watch_core_copy();
    drive_core();
    -> core_tick;
  end

  always @(negedge clk) begin
    if (refresh_watch)
      watch_refresh();
  end

  task automatic core_episode_edges();
    if (!rst_n && core_pin_before) begin
      episode_t e;
      e.fall = core_edge;
      e.rise = NEVER;
      e.length = 0;
      e.label = $sformatf("core reset %0d", core_episodes.size() + 1);
      core_episodes.push_back(e);
      start_core_counts();
    end
    if (rst_n && !core_pin_before && core_episodes.size() > 0) begin
      core_episodes[$].rise = core_edge;
      core_episodes[$].length = int'(core_edge - core_episodes[$].fall);
    end
    if (core_episodes.size() > 0 && core_edge - core_episodes[0].fall >= TOP_RESET_CYCLE)
      core_checks = 1'b1;
    if (core_checks && top_reset)
      top_reset_seen = 1'b1;
    core_pin_before = rst_n;
  endtask

  // Ports behind a core reset
  task automatic check_core_ports();
    if (top_reset && quad_ready)
      fail("ready", "quad_ready is high while the top's core logic is in reset");
    if (top_reset && coef_ready)
      fail("ready", "coef_ready is high while the top's core logic is in reset");
    for (int t = 0; t < TILE_COUNT; t++) begin
      if (tile_reset[t] && res_valid[t])
        fail("ready", $sformatf("tile %0d raises res_valid while its core logic is in reset", t));
      if (tile_credit[t] && credit_reset_before[t])
        fail("ready", $sformatf("tile %0d raises a credit raised while its core logic was in reset", t));
    end
    credit_reset_before = tile_reset;
  endtask

  // Packets at each row's first tile: beat 0 is decided two cycles earlier, in acceptance order
  task automatic watch_launches();
    longint c;
    c = core_edge - 1;
    launch_history[c % 8] = -1;
    for (int r = 0; r < 2; r++) begin
      if (!core_clean) begin
        row_beat[r] = 0;
        continue;
      end
      if (row_valid[r] && row_sop[r]) begin
        int tile;
        tile = 8 * r + int'(row_dest[r]);
        row_beat[r] = 0;
        // The launch register is cleared in reset, so beat 0 never follows a cycle of the top in reset
        if (reset_history[(c - 1) % 8]) begin
          fail("credit", $sformatf("row %0d: beat 0 to tile %0d leaves the top after a cycle in reset", r, tile));
          continue;
        end
        if (accept_queue.size() == 0) begin
          fail("record", $sformatf("row %0d launches a packet to tile %0d with no quad waiting", r, tile));
          continue;
        end
        row_tag[r] = accept_queue.pop_front();
        row_tile[r] = tile;
        row_beat[r] = 1;
        quad_state[row_tag[r]] = QUAD_LAUNCHED;
        tile_fifo[tile].push_back(row_tag[r]);
        launched_quads++;
        launch_history[c % 8] = tile;
        check_dispatch(tile, row_tag[r]);
        check_beat(r, 0);
        if (core_first_sop_cycle < 0 && core_episodes.size() > 0 && core_episodes[$].rise != NEVER) begin
          core_first_sop_cycle = c;
          core_count_sop = int'(core_edge - core_episodes[$].rise);
        end
      end else if (row_beat[r] > 0 && row_beat[r] < 4) begin
        if (!row_valid[r]) begin
          if (!top_reset_seen_recently())
            fail("record", $sformatf("row %0d: beat %0d of tag %0d missing", r, row_beat[r], row_tag[r]));
          row_beat[r] = 0;
        end else begin
          check_beat(r, row_beat[r]);
          row_beat[r]++;
        end
      end else begin
        row_beat[r] = 0;
      end
    end
  endtask

  function automatic bit top_reset_seen_recently();
    return top_reset || reset_history[(core_edge - 2) % 8] || reset_history[(core_edge - 3) % 8];
  endfunction

  function automatic void check_beat(int r, int k);
    logic [95:0] q;
    logic [31:0] expected;
    q = quad_of[row_tag[r]];
    case (k)
      0: expected = q[31:0];
      1: expected = {3'b000, q[60:56], 3'b000, q[52:48], 3'b000, q[44:40], q[39:32]};
      2: expected = {16'h0000, q[79:64]};
      default: expected = '0;
    endcase
    if (row_data[r][31:0] !== expected || row_dest[r] !== 3'(row_tile[r] % 8) || (k > 0 && row_sop[r]))
      fail("record", $sformatf("row %0d beat %0d of tag %0d: data %h dest %0d, expected %h dest %0d", r, k,
                               row_tag[r], row_data[r][31:0], row_dest[r], expected, row_tile[r] % 8));
  endfunction

  // Quads go only to tiles that the ring copy enables, allowing the old value while a new one crosses
  function automatic void check_dispatch(int tile, int tag);
    logic [15:0] allowed;
    realtime from;
    from = $realtime - DISPATCH_LAG_CYCLES * CORE_PERIOD;
    allowed = ring_copy;
    for (int k = ring_change_time.size() - 1; k > 0; k--) begin
      if (ring_change_time[k] <= from)
        break;
      allowed |= ring_change_value[k - 1];
    end
    if (!allowed[tile])
      fail("dispatch", $sformatf("quad tag %0d launched to tile %0d, which the ring copy %h disables", tag, tile,
                                 ring_copy));
  endfunction

  // Result records: header, then the quad's points, on the port of the tile it was launched to
  task automatic watch_records();
    for (int t = 0; t < TILE_COUNT; t++) begin
      logic [127:0] data;
      bit last;
      data = res_data[128 * t +: 128];
      last = res_last[t];
      if (core_clean && port_held[t] && !tile_reset[t] && (!res_valid[t] || data !== port_held_data[t]))
        fail("record", $sformatf("tile %0d drops or changes a record that waits for res_ready", t));
      port_held[t] = res_valid[t] && !res_ready[t];
      port_held_data[t] = data;
      if (!core_clean || !res_valid[t] || !res_ready[t])
        continue;
      if (core_count_record < 0 && core_episodes.size() > 0 && core_episodes[$].rise != NEVER) begin
        core_count_record = int'(core_edge - core_episodes[$].rise);
        core_count_record_port = t;
      end
      if (port_held_at_reset[t] && data === port_data_at_reset[t]) begin
        fail("stale_record", $sformatf("tile %0d returns the record %h that waited on its port when it entered reset",
                                       t, data));
        port_held_at_reset[t] = 1'b0;
        continue;
      end
      port_held_at_reset[t] = 1'b0;
      if (port_remaining[t] > 0) begin
        port_remaining[t]--;
        if (last !== (port_remaining[t] == 0))
          fail("record", $sformatf("tile %0d: res_last %0d on a point record of tag %0d with %0d to go", t, last,
                                   port_tag[t], port_remaining[t]));
        if (port_remaining[t] == 0)
          finish_quad(t);
      end else begin
        int tag;
        tag = int'(data[47:32]);
        if (tile_fifo[t].size() == 0 || tile_fifo[t][0] != tag) begin
          if (tag < next_tag && quad_epoch[tag] < core_epoch)
            fail("stale_record", $sformatf("tile %0d returns a header of tag %0d, a quad accepted before the last core reset (%s)",
                                           t, tag, quad_state[tag] == QUAD_LOST ? "lost in it" : "returned before it"));
          else
            fail("record", $sformatf("tile %0d returns a header of tag %0d, expected tag %0d", t, tag,
                                     tile_fifo[t].size() > 0 ? tile_fifo[t][0] : -1));
          continue;
        end
        check_header(t, data, quad_of[tag]);
        port_tag[t] = tag;
        port_remaining[t] = quad_points(quad_of[tag]);
        if (last !== (port_remaining[t] == 0))
          fail("record", $sformatf("tile %0d: res_last %0d on the header of tag %0d", t, last, tag));
        if (port_remaining[t] == 0)
          finish_quad(t);
      end
    end
  endtask

  function automatic void check_header(int t, logic [127:0] data, logic [95:0] q);
    logic [95:0] expected;
    expected = '0;
    expected[31:0] = q[31:0];
    expected[47:32] = q[79:64];
    expected[52:48] = q[44:40];
    expected[60:56] = q[52:48];
    expected[68:64] = q[60:56];
    if (data[95:0] !== expected)
      fail("record", $sformatf("tile %0d: header %h, expected %h", t, data[95:0], expected));
  endfunction

  function automatic void finish_quad(int t);
    void'(tile_fifo[t].pop_front());
    quad_state[port_tag[t]] = QUAD_DONE;
    done_quads++;
  endfunction

  // Credits counted by the top against its decisions, three cycles behind the sampled cycle, so that beat 0 of
  // every decision up to then has reached the row's first tile
  task automatic update_credits();
    longint c;
    int k;
    int decision;
    c = core_edge - 1;
    credit_history[c % 8] = {row_credit[1], row_credit[0]};
    reset_history[c % 8] = top_reset;
    if (!core_clean || c < 3)
      return;
    k = (c - 3) % 8;
    decision = launch_history[(c - 1) % 8];
    if (reset_history[k]) begin
      if (decision >= 0)
        fail("credit", $sformatf("packet to tile %0d decided while the top's core logic was in reset", decision));
      foreach (credit_count[t]) credit_count[t] = 0;
      return;
    end
    if (decision >= 0) begin
      if (credit_count[decision] < 1)
        fail("credit", $sformatf("packet launched to tile %0d, for which the top holds no credit", decision));
      credit_count[decision]--;
    end
    for (int t = 0; t < TILE_COUNT; t++) begin
      if (credit_history[k][t]) begin
        credit_count[t]++;
        if (credit_count[t] > 2)
          fail("credit", $sformatf("the top counts %0d credits for tile %0d", credit_count[t], t));
      end
    end
  endtask

  // Quads accepted before a core reset and not launched are lost, and so is every quad in a tile when it enters
  // reset
  task automatic watch_top_reset();
    if (!core_clean)
      return;
    if (top_reset && !reset_history[(core_edge - 2) % 8]) begin
      foreach (accept_queue[k]) begin
        quad_state[accept_queue[k]] = QUAD_LOST;
        lost_quads++;
      end
      accept_queue.delete();
    end
  endtask

  task automatic tile_enters_reset(int t);
    if (t == 0)
      core_epoch++;
    for (int k = 0; k < tile_fifo[t].size(); k++) begin
      quad_state[tile_fifo[t][k]] = QUAD_LOST;
      lost_quads++;
    end
    tile_fifo[t].delete();
    port_remaining[t] = 0;
    port_held_at_reset[t] = port_held[t];
    port_data_at_reset[t] = port_held_data[t];
    port_held[t] = 1'b0;
  endtask

  // Counts after a core reset

  // The tiles' reset of a start state can show in cycles 2 to 4, before the pin's reset reaches them
  function automatic int first_counted(int cycle);
    return from_start ? cycle : TOP_RESET_CYCLE;
  endfunction

  function automatic void start_core_counts();
    core_count_top_in = -1;
    core_count_top_out = -1;
    core_count_tile_in = -1;
    core_count_tile_out = -1;
    core_count_quad_ready = -1;
    core_count_coef_ready = -1;
    core_count_accept_edge = -1;
    foreach (core_count_credit[t]) begin
      core_count_credit[t] = -1;
      core_count_credit_second[t] = -1;
    end
    core_count_sop = -1;
    core_count_record = -1;
    core_count_record_port = -1;
    core_count_load = -999;
    core_load_cycle = -1;
    core_first_sop_cycle = -1;
    core_enter_ring_cycle = -1;
    core_leave_ring_cycle = -1;
    core_seen_zero = 1'b0;
    core_probe_first_busy = -1;
    core_probe_last_busy = -1;
    core_probe_first = -1;
  endfunction

  task automatic measure_core_counts();
    bit clean_before;
    longint fall;
    longint rise;
    int n;
    // A start state can hold the tiles in reset before the pin's reset reaches them, so the first reset counts by
    // level
    clean_before = core_clean;
    for (int t = 0; t < TILE_COUNT; t++) begin
      if (core_checks && tile_reset[t] === 1'b1 && (tile_reset_before[t] !== 1'b1 || !clean_before)) begin
        core_clean = 1'b1;
        tile_enters_reset(t);
      end
    end
    if (core_clean && tile_reset !== '0 && tile_reset !== '1)
      fail("count", $sformatf("tiles in core reset differ: %b", tile_reset));
    tile_reset_before = tile_reset;
    if (core_episodes.size() == 0)
      return;
    fall = core_episodes[$].fall;
    rise = core_episodes[$].rise;
    if (top_reset && core_count_top_in < 0 && core_edge - fall >= TOP_RESET_CYCLE) begin
      core_count_top_in = int'(core_edge - fall);
      core_enter_ring_cycle = ring_edge;
      core_quad_offered = quad_valid;
    end
    if (tile_reset[0] && core_count_tile_in < 0 && core_edge - fall >= first_counted(TILE_RESET_CYCLE))
      core_count_tile_in = int'(core_edge - fall);
    if (rise == NEVER || core_edge <= rise)
      return;
    n = int'(core_edge - rise);
    if (!top_reset && core_count_top_out < 0 && core_count_top_in >= 0) begin
      core_count_top_out = n;
      core_leave_ring_cycle = ring_edge;
    end
    if (!tile_reset[0] && core_count_tile_out < 0 && core_count_tile_in >= 0)
      core_count_tile_out = n;
    if (quad_ready && core_count_quad_ready < 0)
      core_count_quad_ready = n;
    if (coef_ready && core_count_coef_ready < 0)
      core_count_coef_ready = n;
    if (quad_valid && quad_ready && core_count_accept_edge < 0)
      core_count_accept_edge = n + 1;
    for (int t = 0; t < TILE_COUNT; t++) begin
      if (row_credit[t / 8][t % 8]) begin
        if (core_count_credit[t] < 0)
          core_count_credit[t] = n;
        else if (core_count_credit_second[t] < 0)
          core_count_credit_second[t] = n;
      end
    end
  endtask

  // Core copy: cleared only in reset, and otherwise loaded only with a value that the ring copy holds or has just
  // held
  task automatic watch_core_copy();
    logic [15:0] value;
    value = core_copy;
    if (core_clean && reset_history[(core_edge - 2) % 8] && value !== 16'h0000)
      fail("copies", $sformatf("core copy %h in the second cycle of a core reset, expected 0", value));
    if (power_up_watch && core_checks && core_edge - core_episodes[0].fall > TOP_RESET_CYCLE
        && reset_history[(core_edge - 2) % 8])
      power_up_cleared = 1'b1;
    if (power_up_watch && power_up_cleared && value !== core_copy_before)
      check_power_up_copy(value);
    if (power_up_watch && power_up_cleared && power_up_ring_reached && value === ALL_TILES)
      power_up_watch = 1'b0;
    if (copies_clean && value !== core_copy_before) begin
      if (value == 16'h0000) begin
        if (!top_reset && !reset_history[(core_edge - 2) % 8] && !ring_value_recent(16'h0000))
          fail("copies", "core copy cleared outside a core reset");
      end else if (!ring_value_recent(value)) begin
        fail("copies", $sformatf("core copy loads %h, which the ring copy (%h) has not held", value, ring_copy));
      end
    end
    if (core_episodes.size() > 0) begin
      if (value == 16'h0000 && top_reset)
        core_seen_zero = 1'b1;
      if (core_seen_zero && value != 16'h0000 && core_load_cycle < 0 && core_episodes[$].rise != NEVER) begin
        core_load_cycle = core_edge - 1;
        core_load_ring_edge = ring_edge;
        core_count_load = int'(core_edge - core_episodes[$].rise);
        core_head_slot = accept_queue.size() > 0 ? int'(quad_of[accept_queue[0]][39:32]) : -1;
      end
    end
    core_copy_before = value;
  endtask

  // Both resets at power-up: the core copy is 0 until 0xFFFF crosses after the ring reset has reached the top's
  // node, and in between can hold only the ring copy that the last reload sent before then carried. The watch
  // ends once the core copy holds 0xFFFF after the ring reset, because a reload of 0xFFFF can arrive before it.
  function automatic void check_power_up_copy(logic [15:0] value);
    note($sformatf("core copy %h, ring copy %h", value, ring_copy));
    if (value === ALL_TILES && power_up_ring_reached)
      return;
    if (value === 16'h0000) begin
      if (power_up_between)
        fail("transient", "core copy returns to 0 at power-up after it took the reload");
    end else if (!power_up_reload_sent) begin
      fail("transient", $sformatf("core copy takes %h at power-up with no reload sent before the ring reset", value));
    end else if (value !== power_up_reload_value) begin
      fail("transient", $sformatf("core copy takes %h at power-up, but the ring copy was %h when the reload was sent",
                                  value, power_up_reload_value));
    end else begin
      power_up_between = 1'b1;
    end
  endfunction

  // Reloads at power-up that the core copy can take in between: the core logic had left reset and the ring reset
  // had not yet reached the top's node when the request rose. The ring copy and resets are sampled before the edge.
  task automatic watch_power_up_ring();
    power_up_ring_sampled = ring_copy;
    power_up_reload_open = top_reset_seen && top_reset === 1'b0 && !power_up_ring_reached;
    if (ring_episodes.size() > 0 && top_ring_reset === 1'b1)
      power_up_ring_reached = 1'b1;
  endtask

  always @(posedge node_request) begin
    if (power_up_watch && power_up_reload_open) begin
      power_up_reload_sent = 1'b1;
      power_up_reload_value = power_up_ring_sampled;
      note($sformatf("node sends %h across before the ring reset reaches it", power_up_ring_sampled));
    end
  end

  function automatic bit ring_value_recent(logic [15:0] value);
    realtime from;
    from = $realtime - 2 * RING_PERIOD;
    if (ring_copy === value)
      return 1'b1;
    for (int k = ring_change_time.size() - 1; k > 0; k--) begin
      if (ring_change_time[k] <= from)
        break;
      if (ring_change_value[k - 1] === value)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(ring_copy) begin
    ring_change_time.push_back($realtime);
    ring_change_value.push_back(ring_copy);
    if (ring_change_time.size() > 64) begin
      void'(ring_change_time.pop_front());
      void'(ring_change_value.pop_front());
    end
  end

  // Refresh after a ring reset: clk edges after the ring edge that raises the request until the core copy holds
  // 0xFFFF
  task automatic watch_refresh();
    if ($realtime < refresh_reference)
      return;
    if (core_copy === ALL_TILES) begin
      ring_count_refresh_edge = refresh_edges;
      refresh_watch = 1'b0;
    end else if (refresh_edges > 40) begin
      ring_count_refresh_edge = refresh_edges;
      refresh_watch = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    if (refresh_watch && $realtime > refresh_reference)
      refresh_edges++;
  end

  // Core drivers

  task automatic drive_core();
    bit accepted;
    bit beat_taken;
    accepted = quad_valid && quad_ready;
    beat_taken = coef_valid && coef_ready;

    // quads
    if (accepted) begin
      accept_queue.push_back(presented_tag);
      quad_state[presented_tag] = QUAD_ACCEPTED;
      quad_epoch[presented_tag] = core_epoch;
      accepted_quads++;
      presented_tag = -1;
    end
    if (presented_tag < 0 && quads_on && top_reset_seen && next_tag < 65536
        && (top_reset || $urandom_range(99) < quad_percent)) begin
      presented_tag = next_tag;
      quad_of[next_tag] = make_quad(next_tag);
      next_tag++;
    end
    quad_valid <= presented_tag >= 0;
    if (presented_tag >= 0)
      quad_data <= quad_of[presented_tag];

    // setup beats restart at beat 0 in a core reset
    if (beat_taken) begin
      coef_beat = (coef_beat + 1) % 4;
      if (coef_beat == 0)
        new_primitive();
    end
    if (top_reset && coef_beat != 0) begin
      coef_beat = 0;
      new_primitive();
    end
    // a primitive under way is finished after setup traffic stops, so that no quad waits on its slot
    if ((coef_on || coef_beat != 0) && top_reset_seen
        && (coef_valid && !beat_taken || top_reset || $urandom_range(99) < coef_percent)) begin
      coef_valid <= 1'b1;
      coef_data <= primitive_beats[coef_beat];
    end else begin
      coef_valid <= 1'b0;
    end

    // result ports
    for (int t = 0; t < TILE_COUNT; t++)
      res_ready[t] <= !ready_hold[t] && $urandom_range(99) < ready_percent;
  endtask

  // Ring clock: check the frame that leaves, then drive the next one

  always @(posedge ring_clk) begin
    ring_edge++;
    ring_episode_edges();
    if (power_up_watch)
      watch_power_up_ring();
    record_copies();
    measure_ring_counts();
    check_exit();
    drive_ring();
    -> ring_tick;
  end

  task automatic ring_episode_edges();
    if (!ring_rst_n && ring_pin_before) begin
      episode_t e;
      e.fall = ring_edge;
      e.rise = NEVER;
      e.length = 0;
      e.label = $sformatf("ring reset %0d", ring_episodes.size() + 1);
      ring_episodes.push_back(e);
      start_ring_counts();
      if (ring_edge + 2 < ring_clean_from)
        ring_clean_from = ring_edge + 2;
      table_ring_reset(ring_edge);
    end
    if (ring_rst_n && !ring_pin_before && ring_episodes.size() > 0) begin
      ring_episodes[$].rise = ring_edge;
      ring_episodes[$].length = int'(ring_edge - ring_episodes[$].fall);
    end
    ring_pin_before = ring_rst_n;
  endtask

  // Both copies by ring cycle, and each change of the ring copy against a write or a ring reset
  task automatic record_copies();
    longint c;
    c = ring_edge - 1;
    ring_copy_at[c] = ring_copy;
    core_copy_at[c] = core_copy;
    top_ring_reset_at[c] = top_ring_reset;
    top_core_reset_at[c] = top_reset || core_reset_in_ring_cycle;
    core_reset_in_ring_cycle = top_reset;
    if (c >= ring_clean_from) begin
      if (top_ring_reset_at.exists(c - 1) && top_ring_reset_at[c - 1] && ring_copy !== ALL_TILES)
        fail("copies", $sformatf("ring copy %h in the second cycle of a ring reset, expected ffff", ring_copy));
      if (ring_copy !== ring_copy_before) begin
        bit by_reset;
        bit by_write;
        by_reset = ring_copy === ALL_TILES && top_ring_reset_at.exists(c - 1) && top_ring_reset_at[c - 1];
        by_write = sent_kind.exists(c - 2) && sent_kind[c - 2] == KIND_ENABLE_WRITE
                   && sent_frame[c - 2][15:0] === ring_copy && !entered_in_reset(c - 2);
        if (!by_reset && !by_write && sent_kind.exists(c - 2) && sent_kind[c - 2] == KIND_ENABLE_WRITE
            && sent_frame[c - 2][15:0] === ring_copy)
          fail("ring_in", $sformatf("write of %h to 0x01 that entered ring_in in ring cycle %0d, while ring_in was in reset, takes effect",
                                    ring_copy, c - 2));
        else if (!by_reset && !by_write)
          fail("copies", $sformatf("ring copy changes from %h to %h with no write of 0x01 or ring reset",
                                   ring_copy_before, ring_copy));
      end
    end
    ring_copy_before = ring_copy;
  endtask

  always @(posedge clk) begin
    if (top_reset)
      core_reset_in_ring_cycle = 1'b1;
  end

  // Counts after a ring reset

  function automatic void start_ring_counts();
    ring_count_top_in = -1;
    ring_count_top_out = -1;
    ring_count_tile_in = -1;
    ring_count_tile_out = -1;
    ring_count_last_before = -999;
    ring_count_first_after = -1;
    ring_count_refresh_edge = -1;
    ring_count_free_entry = -1;
    ring_count_busy_last = -1;
  endfunction

  task automatic measure_ring_counts();
    longint fall;
    longint rise;
    int n;
    if (ring_episodes.size() == 0)
      return;
    if (tile_ring_reset !== '0 && tile_ring_reset !== '1 && ring_edge > ring_episodes[0].fall + 8)
      fail("count", $sformatf("tiles in ring reset differ: %b", tile_ring_reset));
    fall = ring_episodes[$].fall;
    rise = ring_episodes[$].rise;
    if (ring_out_valid && ring_count_top_in < 0)
      ring_count_last_before = int'(ring_edge - fall);
    // A reset that a start state leaves in the synchronizers shows before cycle 2, and is not counted
    if (top_ring_reset && ring_count_top_in < 0 && ring_edge - fall >= TOP_RESET_CYCLE)
      ring_count_top_in = int'(ring_edge - fall);
    if (tile_ring_reset[0] && ring_count_tile_in < 0 && ring_edge - fall >= first_counted(TILE_RESET_CYCLE))
      ring_count_tile_in = int'(ring_edge - fall);
    if (rise == NEVER || ring_edge <= rise)
      return;
    n = int'(ring_edge - rise);
    if (!top_ring_reset && ring_count_top_out < 0 && ring_count_top_in >= 0)
      ring_count_top_out = n;
    if (!tile_ring_reset[0] && ring_count_tile_out < 0 && ring_count_tile_in >= 0)
      ring_count_tile_out = n;
    if (ring_out_valid && ring_count_first_after < 0)
      ring_count_first_after = n;
    if (n + 1 == REFRESH_RING_EDGE && core_copy !== ALL_TILES && !top_reset) begin
      refresh_reference = $realtime;
      refresh_edges = 0;
      refresh_watch = 1'b1;
    end
  endtask

  // A frame that enters from ring cycle 2 of a ring reset to cycle 2 after it finds ring_in in reset
  function automatic bit entered_in_reset(longint s);
    foreach (ring_episodes[k])
      if (s >= ring_episodes[k].fall + TOP_RESET_CYCLE - 1 && s <= ring_episodes[k].rise + RING_TAKEN_CYCLE - 2)
        return 1'b1;
    return 1'b0;
  endfunction

  // A frame that entered in cycle s is dropped by a ring reset when it would leave in or after cycle 3 of the
  // reset and entered before cycle 3 after it
  function automatic int dropping_episode(longint s);
    foreach (ring_episodes[k])
      if (s + RING_LATENCY >= ring_episodes[k].fall + RING_OUT_LOW_CYCLE - 1
          && s <= ring_episodes[k].rise + RING_TAKEN_CYCLE - 2)
        return k;
    return -1;
  endfunction

  task automatic check_exit();
    longint c;
    longint s;
    bit sent;
    int episode;
    c = ring_edge - 1;
    s = c - RING_LATENCY;
    sent = sent_frame.exists(s);
    episode = sent ? dropping_episode(s) : -1;
    if (c < ring_clean_from)
      return;
    if (sent && episode >= 0) begin
      if (frame_outcome[s] == FRAME_PENDING) begin
        frame_outcome[s] = FRAME_DROPPED;
        frames_dropped++;
        if (sent_kind[s] == KIND_TILE_WRITE)
          table_dropped_write(sent_frame[s]);
      end
      if (ring_out_valid) begin
        if (s >= ring_episodes[episode].fall)
          fail("ring_in", $sformatf("frame %h that entered ring_in in ring cycle %0d, in %s, leaves ring_out in cycle %0d",
                                    ring_out_data, s, ring_episodes[episode].label, c));
        else
          fail("stale_frame", $sformatf("frame %h that entered ring_in in ring cycle %0d, before %s (edge 1 = ring edge %0d, pins rose at edge %0d), leaves ring_out in cycle %0d, ring cycle %0d after the pins rose",
                                        ring_out_data, s, ring_episodes[episode].label, ring_episodes[episode].fall,
                                        ring_episodes[episode].rise, c, c - ring_episodes[episode].rise + 1));
      end
      return;
    end
    if (!sent) begin
      if (ring_out_valid) begin
        int recent;
        recent = -1;
        foreach (ring_episodes[k])
          if (c >= ring_episodes[k].fall && c <= ring_episodes[k].fall + 2 * RING_LATENCY + ring_episodes[k].length)
            recent = k;
        if (recent >= 0)
          fail("stale_frame", $sformatf("frame %h leaves ring_out in ring cycle %0d after %s began (edge 1 = ring edge %0d), and no frame entered 35 cycles before",
                                        ring_out_data, c, ring_episodes[recent].label, ring_episodes[recent].fall));
        else
          fail("ring", $sformatf("frame %h leaves ring_out in ring cycle %0d, and no frame entered 35 cycles before",
                                 ring_out_data, c));
      end
      return;
    end
    frame_outcome[s] = FRAME_RETURNED;
    frame_result[s] = ring_out_data;
    if (!ring_out_valid) begin
      fail("ring", $sformatf("frame %h that entered in ring cycle %0d does not leave in cycle %0d", sent_frame[s], s,
                             c));
      frame_outcome[s] = FRAME_DROPPED;
      return;
    end
    frames_checked++;
    check_frame(s, sent_frame[s], ring_out_data, sent_kind[s]);
  endtask

  // Each kind of frame against the rules of section Ring frames and the status table
  task automatic check_frame(longint s, logic [31:0] sent, logic [31:0] got, int kind);
    logic [31:0] expected;
    int status;
    longint n;
    status = frame_status(got);
    expected = sent;
    case (kind)
      KIND_TRACER: expected[27:23] = sent[27:23] - 5'd17;
      KIND_PASS: ;
      KIND_BROADCAST_READ: expected[29:28] = 2'(STATUS_ERROR);
      KIND_TOP_INFO: begin
        expected[29:28] = 2'(STATUS_DONE);
        expected[15:0] = TOP_INFO;
      end
      KIND_TOP_ERROR: expected[29:28] = 2'(STATUS_ERROR);
      KIND_TILE_ERROR: begin
        expected[29:28] = 2'(STATUS_ERROR);
        expected[27:23] = '0;
      end
      KIND_ENABLE_READ, KIND_ENABLE_WRITE: begin
        n = s + 1;
        if (status == STATUS_DONE || status == STATUS_BUSY)
          expected[29:28] = 2'(status);
        if (kind == KIND_ENABLE_READ && status == STATUS_DONE)
          expected[15:0] = ring_copy_at.exists(n) ? ring_copy_at[n] : 16'hxxxx;
      end
      KIND_TILE_READ, KIND_TILE_WRITE: begin
        expected[27:23] = '0;
        if (status == STATUS_DONE || status == STATUS_BUSY)
          expected[29:28] = 2'(status);
        if (kind == KIND_TILE_READ && status == STATUS_DONE)
          expected[15:0] = got[15:0];
      end
      default: ;
    endcase
    if (got !== expected) begin
      fail("ring", $sformatf("frame %h that entered in ring cycle %0d leaves as %h, expected %h", sent, s, got,
                             expected));
      return;
    end
    if (kind == KIND_ENABLE_READ && status == STATUS_DONE)
      check_done_enable_read(s, got[15:0]);
    if (kind == KIND_ENABLE_WRITE)
      check_enable_write(s, sent[15:0], status);
    if (kind == KIND_TILE_WRITE && status == STATUS_DONE)
      table_done_write(s, sent);
    if (kind == KIND_TILE_READ && status == STATUS_DONE)
      table_done_read(s, sent, got[15:0]);
    if (kind == KIND_ENABLE_READ)
      probe_result(s, status);
  endtask

  // A done read of 0x01: the core copy held the value when the node answered, unless the node had not yet seen a
  // core reset that had begun
  function automatic void check_done_enable_read(longint s, logic [15:0] value);
    longint n;
    bit core_reset_near;
    n = s + 1;
    if (!copies_clean || !core_copy_at.exists(n))
      return;
    core_reset_near = 1'b0;
    for (longint k = n - RELOAD_SEEN_RING_CYCLES - 1; k <= n; k++)
      if (top_core_reset_at.exists(k) && top_core_reset_at[k])
        core_reset_near = 1'b1;
    if (!core_reset_near && core_copy_at[n] !== value)
      fail("copies", $sformatf("read of 0x01 that entered in ring cycle %0d returns %h done, while the core copy holds %h",
                               s, value, core_copy_at[n]));
  endfunction

  function automatic void check_enable_write(longint s, logic [15:0] data, int status);
    longint n;
    n = s + 1;
    if (!ring_copy_at.exists(n + 1) || !ring_copy_at.exists(n))
      return;
    if (status == STATUS_DONE && ring_copy_at[n + 1] !== data)
      fail("copies", $sformatf("write of %h to 0x01 returns done, but the ring copy holds %h after it", data,
                               ring_copy_at[n + 1]));
    if (status != STATUS_DONE && ring_copy_at[n + 1] === data && ring_copy_at[n] !== data)
      fail("copies", $sformatf("write of %h to 0x01 returns busy, but the ring copy takes it", data));
    if (status == STATUS_DONE)
      last_written_mask = data;
  endfunction

  // Table model: a done write sets the entry, and a ring reset leaves a recent write's entry at its old or new value

  function automatic void table_done_write(longint s, logic [31:0] f);
    int t;
    int a;
    longint n;
    bit uncertain;
    t = frame_tile(f);
    a = frame_address(f);
    n = s + node_offset(t);
    uncertain = 1'b0;
    foreach (ring_episodes[k])
      if (ring_episodes[k].fall >= n - 1)
        uncertain = 1'b1;
    if (uncertain) begin
      table_allowed[t][a].push_back(f[15:0]);
    end else begin
      table_before[t][a] = table_allowed[t][a];
      table_allowed[t][a].delete();
      table_allowed[t][a].push_back(f[15:0]);
      if (!table_known[t][a])
        table_before[t][a].delete();
      table_known[t][a] = 1'b1;
    end
    table_write_node[t][a] = n;
  endfunction

  function automatic void table_done_read(longint s, logic [31:0] f, logic [15:0] value);
    int t;
    int a;
    bit found;
    t = frame_tile(f);
    a = frame_address(f);
    if (table_known[t][a]) begin
      found = 1'b0;
      for (int j = 0; j < table_allowed[t][a].size(); j++)
        if (table_allowed[t][a][j] === value)
          found = 1'b1;
      if (!found)
        fail("table", $sformatf("read of tile %0d register %h that entered in ring cycle %0d returns %h done, expected one of %p",
                                t, a, s, value, table_allowed[t][a]));
    end
    table_allowed[t][a].delete();
    table_allowed[t][a].push_back(value);
    table_known[t][a] = 1'b1;
    table_before[t][a].delete();
    table_write_node[t][a] = -NEVER;
  endfunction

  function automatic void table_dropped_write(logic [31:0] f);
    int t;
    int a;
    t = frame_tile(f);
    a = frame_address(f);
    table_allowed[t][a].push_back(f[15:0]);
  endfunction

  function automatic void table_ring_reset(longint fall);
    for (int t = 0; t < TILE_COUNT; t++)
      for (int a = 0; a < 16; a++)
        if (table_write_node[t][a] >= fall - WRITE_SETTLE_CYCLES)
          for (int j = 0; j < table_before[t][a].size(); j++)
            table_allowed[t][a].push_back(table_before[t][a][j]);
  endfunction

  // Probe reads of 0x01 after a reset

  int probe_kind;
  longint probe_reference;
  longint probe_from;
  longint probe_to;

  function automatic void probe_result(longint s, int status);
    if (s < probe_from || s > probe_to)
      return;
    if (probe_kind == 1) begin
      if (status == STATUS_DONE && ring_count_free_entry < 0)
        ring_count_free_entry = int'(s - probe_reference + 1);
      if (status == STATUS_BUSY)
        ring_count_busy_last = int'(s - probe_reference + 1);
    end else if (probe_kind == 2) begin
      // A read that the node answers before it sees the reset is done, so the count starts after the last busy one
      if (status == STATUS_BUSY) begin
        if (core_probe_first_busy < 0)
          core_probe_first_busy = s;
        core_probe_last_busy = s;
        core_probe_first = -1;
      end
      if (status == STATUS_DONE && core_probe_first < 0 && core_probe_last_busy >= 0)
        core_probe_first = s;
    end
  endfunction

  // Ring driver

  task automatic drive_ring();
    longint c;
    logic [31:0] f;
    int kind;
    c = ring_edge;
    kind = 0;
    if (plan_frame.exists(c)) begin
      f = plan_frame[c];
      kind = plan_kind[c];
      plan_frame.delete(c);
      plan_kind.delete(c);
    end else if (ring_mode != 0) begin
      background_frame(f, kind);
    end
    if (kind != 0) begin
      sent_frame[c] = f;
      sent_kind[c] = kind;
      frame_outcome[c] = FRAME_PENDING;
      ring_in_valid <= 1'b1;
      ring_in_data <= f;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= $urandom;
    end
  endtask

  // Mode 1: tracers alone. Mode 2: every kind of frame but writes of 0x01.
  task automatic background_frame(output logic [31:0] f, output int kind);
    int pick;
    int t;
    pick = $urandom_range(99);
    t = $urandom_range(TILE_COUNT - 1);
    kind = 0;
    f = '0;
    if (ring_mode == 1)
      pick = pick < 85 ? 0 : 99;
    if (pick < 35) begin
      f = make_frame($urandom_range(3), STATUS_REQUEST, $urandom_range(17, 30), $urandom_range(127), $urandom);
      kind = KIND_TRACER;
    end else if (pick < 43) begin
      f = make_frame($urandom_range(3), $urandom_range(1, 3), $urandom_range(30), $urandom_range(127), $urandom);
      kind = KIND_PASS;
    end else if (pick < 47) begin
      f = make_frame(OP_READ, STATUS_REQUEST, 0, 0, $urandom);
      kind = KIND_TOP_INFO;
    end else if (pick < 56) begin
      f = make_frame(OP_READ, STATUS_REQUEST, 0, 1, $urandom);
      kind = KIND_ENABLE_READ;
    end else if (pick < 74) begin
      f = make_frame(OP_READ, STATUS_REQUEST, t + 1, table_address[t], $urandom);
      kind = KIND_TILE_READ;
    end else if (pick < 81) begin
      f = make_frame(OP_WRITE, STATUS_REQUEST, t + 1, table_address[t], $urandom);
      kind = KIND_TILE_WRITE;
    end else if (pick < 85) begin
      if ($urandom_range(1))
        f = make_frame($urandom_range(1), STATUS_REQUEST, t + 1, $urandom_range(16, 127), $urandom);
      else
        f = make_frame($urandom_range(2, 3), STATUS_REQUEST, t + 1, $urandom_range(15), $urandom);
      kind = KIND_TILE_ERROR;
    end else if (pick < 88) begin
      f = make_frame($urandom_range(1), STATUS_REQUEST, 0, $urandom_range(2, 127), $urandom);
      kind = KIND_TOP_ERROR;
    end else if (pick < 90) begin
      f = make_frame(OP_READ, STATUS_REQUEST, BROADCAST, $urandom_range(15), $urandom);
      kind = KIND_BROADCAST_READ;
    end
  endtask

  // Program helpers

  function automatic string outcome_name(longint s);
    if (frame_outcome[s] == FRAME_DROPPED)
      return "dropped";
    return frame_status(frame_result[s]) == STATUS_DONE ? "done" : "busy";
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(core_tick);
  endtask

  task automatic wait_ring_cycle(longint cycle);
    while (ring_edge < cycle) @(ring_tick);
  endtask

  task automatic wait_ring(int cycles);
    wait_ring_cycle(ring_edge + cycles);
  endtask

  // Send a frame in ring cycle s, which must not have begun yet
  task automatic plan(longint s, logic [31:0] f, int kind);
    plan_frame[s] = f;
    plan_kind[s] = kind;
  endtask

  // Send a frame in the first free ring cycle and return when its exit has been checked
  task automatic transact(logic [31:0] f, int kind, output logic [31:0] got, output int outcome, output longint s);
    s = ring_edge + 1;
    while (plan_frame.exists(s)) s++;
    plan(s, f, kind);
    wait_ring_cycle(s + RING_LATENCY + 2);
    outcome = frame_outcome.exists(s) ? frame_outcome[s] : FRAME_PENDING;
    got = frame_outcome.exists(s) && outcome == FRAME_RETURNED ? frame_result[s] : '0;
  endtask

  // Read 0x01 until done and check both copies against the expected value
  task automatic settle_enable(logic [15:0] expected, bit check_value, string what, output logic [15:0] value);
    logic [31:0] got;
    int outcome;
    longint s;
    value = 'x;
    for (int k = 0; k < ACCESS_TRIES; k++) begin
      transact(make_frame(OP_READ, STATUS_REQUEST, 0, 1, 0), KIND_ENABLE_READ, got, outcome, s);
      if (outcome == FRAME_RETURNED && frame_status(got) == STATUS_DONE) begin
        value = got[15:0];
        note($sformatf("%s: read of 0x01 returns %h done (entered in ring cycle %0d), core copy %h", what, value, s,
                       core_copy));
        if (check_value && value !== expected)
          fail("copies", $sformatf("%s: read of 0x01 returns %h, expected %h", what, value, expected));
        if (core_copy !== ring_copy)
          fail("copies", $sformatf("%s: core copy %h and ring copy %h differ after a done read", what, core_copy,
                                   ring_copy));
        return;
      end
    end
    fail("copies", $sformatf("%s: read of 0x01 not done after %0d tries", what, ACCESS_TRIES));
  endtask

  // Write 0x01 until done
  task automatic write_enable(logic [15:0] mask, string what);
    logic [31:0] got;
    int outcome;
    longint s;
    for (int k = 0; k < ACCESS_TRIES; k++) begin
      transact(make_frame(OP_WRITE, STATUS_REQUEST, 0, 1, mask), KIND_ENABLE_WRITE, got, outcome, s);
      if (outcome == FRAME_RETURNED && frame_status(got) == STATUS_DONE) begin
        note($sformatf("%s: write of %h to 0x01 done", what, mask));
        return;
      end
    end
    fail("copies", $sformatf("%s: write of %h to 0x01 not done after %0d tries", what, mask, ACCESS_TRIES));
  endtask

  function automatic logic [15:0] random_mask();
    logic [15:0] m;
    do
      m = 16'($urandom) & 16'($urandom | $urandom);
    while ($countones(m) < 3 || m == ALL_TILES);
    return m;
  endfunction

  // Send probe reads of 0x01 in ring cycles from to to
  task automatic plan_probes(longint from, longint to, int kind, longint reference);
    probe_kind = kind;
    probe_from = from;
    probe_to = to;
    probe_reference = reference;
    for (longint s = from; s <= to; s++)
      plan(s, make_frame(OP_READ, STATUS_REQUEST, 0, 1, 16'(s)), KIND_ENABLE_READ);
  endtask

  // Pin pulses

  // A pulse that begins before the clock's first edge ends half a period after its edge number cycles, so that
  // exactly that many edges sample it low
  task automatic core_pulse(realtime at, int cycles);
    realtime start;
    realtime length;
    length = cycles * CORE_PERIOD;
    if (at < core_phase)
      length = clear_time(core_edge_time(cycles) + CORE_PERIOD / 2, 0) - at;
    start = clear_time(at, length);
    if (start > $realtime)
      #(start - $realtime);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic ring_pulse(realtime at, int cycles);
    realtime start;
    realtime length;
    length = cycles * RING_PERIOD;
    if (at < ring_phase)
      length = clear_time(ring_edge_time(cycles) + RING_PERIOD / 2, 0) - at;
    start = clear_time(at, length);
    if (start > $realtime)
      #(start - $realtime);
    ring_rst_n = 1'b0;
    #(length);
    ring_rst_n = 1'b1;
  endtask

  // A time inside ring cycle k, at a fraction of it
  function automatic realtime in_ring_cycle(longint k, real fraction);
    return ring_edge_time(k) + fraction * RING_PERIOD;
  endfunction

  function automatic realtime in_core_cycle(longint k, real fraction);
    return core_edge_time(k) + fraction * CORE_PERIOD;
  endfunction

  // Report the counts of the last core reset
  task automatic report_core_counts(string what, bit minimum);
    string episode;
    episode = $sformatf("%s (%s, %0d clk cycles)", core_episodes[$].label, what, core_episodes[$].length);
    // From a random start state the synchronizers can already hold a reset, so only the counts after it apply
    if (from_start) begin
      count_line(episode, "top core logic in reset from clk cycle", core_count_top_in, "2, not from a start state");
      count_line(episode, "tiles' core logic in reset from clk cycle", core_count_tile_in, "5, not from a start state");
    end else begin
      count_check(episode, "top core logic in reset from clk cycle", core_count_top_in, TOP_RESET_CYCLE);
      count_check(episode, "tiles' core logic in reset from clk cycle", core_count_tile_in, TILE_RESET_CYCLE);
    end
    count_check(episode, "top core logic out of reset in clk cycle", core_count_top_out, TOP_RESET_CYCLE);
    count_check(episode, "tiles' core logic out of reset in clk cycle", core_count_tile_out, TILE_RESET_CYCLE);
    count_check(episode, "quad_ready high in clk cycle", core_count_quad_ready, TOP_RESET_CYCLE);
    count_check(episode, "coef_ready high in clk cycle", core_count_coef_ready, TOP_RESET_CYCLE);
    if (core_quad_offered)
      count_check(episode, "first quad accepted at clk edge", core_count_accept_edge, FIRST_TRANSFER_EDGE);
    for (int j = 0; j < 8; j++) begin
      count_check(episode, $sformatf("credits of row tile %0d seen at the top in clk cycle", j),
                  core_count_credit[j], CREDIT_FIRST_CYCLE + j);
      count_check(episode, $sformatf("credits of row tile %0d seen at the top in clk cycle", 8 + j),
                  core_count_credit[8 + j], CREDIT_FIRST_CYCLE + j);
      count_check(episode, $sformatf("second credit of row tile %0d in clk cycle", j), core_count_credit_second[j],
                  CREDIT_FIRST_CYCLE + j + 1);
    end
    count_line(episode, "core copy loads the reload in clk cycle", core_count_load, "not given");
    if (core_count_load != -999)
      count_line(episode, "core copy loads the reload in ring cycle",
                 int'(core_load_ring_cycle() - core_leave_ring_cycle + 1), "about 6 after a long reset");
    count_line(episode, "first packet launched (beat 0 at the row's first tile) in clk cycle", core_count_sop,
               minimum ? "not given for a short reset" : "not given");
    if (core_first_sop_cycle >= 0) begin
      count_line(episode, "first quad dispatched in clk cycle after the reset ends",
                 int'(core_first_sop_cycle - 2 - core_episodes[$].rise + 1), "about 6 ring cycles after a long reset");
      count_line(episode, "first quad dispatched in clk cycle after the reset begins",
                 int'(core_first_sop_cycle - 2 - core_episodes[$].fall + 1),
                 minimum ? "about 48 (33 ns) after a short reset" : "-");
    end
    count_line(episode, "first record on a result port in clk cycle", core_count_record,
               minimum ? "not given for a short reset" : "19, at tile 8, in release 1.1 after 600 cycles");
    count_line(episode, "first record on the port of tile", core_count_record_port, "-");
    // A quad that names a slot under a setup write waits for it, and no quad goes before the tiles' credits have
    // arrived, so the count holds for the other slots and a load after the credits
    if (core_load_cycle >= 0 && core_first_sop_cycle >= 0 && core_head_slot >= 0 && core_head_slot < 128
        && core_count_load > CREDIT_FIRST_CYCLE + 8)
      count_check(episode, "first packet's beat 0 at the row's first tile, clk cycles after the core copy loads",
                  int'(core_first_sop_cycle - core_load_cycle), DISPATCH_AFTER_LOAD);
    if (core_probe_first_busy >= 0)
      count_line(episode, "first read of 0x01 busy: node's ring cycle after the top's core logic enters reset",
                 int'(core_probe_first_busy + 1 - core_enter_ring_cycle), "within 3");
    // The reload that the core copy loads rose at most one ring cycle before the load, since the load comes at the
    // third or fourth clk edge after its request
    if (core_probe_first >= 0) begin
      longint later;
      later = core_leave_ring_cycle;
      if (core_load_cycle >= 0 && core_load_ring_cycle() - 1 > later)
        later = core_load_ring_cycle() - 1;
      count_line(episode, "reads of 0x01 done again: node's ring cycle after the top's core logic leaves reset",
                 int'(core_probe_first + 1 - core_leave_ring_cycle), "within 6 after the reload's request");
      if (core_load_cycle >= 0)
        count_line(episode, "reads of 0x01 done again: node's ring cycle after the core copy loads the reload",
                   int'(core_probe_first + 1 - core_load_ring_cycle()), "within 7");
      if (core_probe_first + 1 > later + ENABLE_FREE_AFTER_CORE)
        fail("count", $sformatf("%s: reads of 0x01 busy until ring cycle %0d, more than %0d cycles after ring cycle %0d",
                                episode, core_probe_first + 1, ENABLE_FREE_AFTER_CORE, later));
    end else if (core_probe_first_busy < 0 && probe_kind == 2) begin
      fail("count", $sformatf("%s: no read of 0x01 busy after the core reset", episode));
    end else if (core_probe_last_busy >= 0) begin
      fail("count", $sformatf("%s: reads of 0x01 still busy at the last probe (ring cycle %0d)", episode,
                              core_probe_last_busy));
    end
  endtask

  function automatic longint core_load_ring_cycle();
    return core_load_ring_edge;
  endfunction


  // Report the counts of the last ring reset
  task automatic report_ring_counts(string what, bit probes);
    string episode;
    episode = $sformatf("%s (%s, %0d ring cycles)", ring_episodes[$].label, what, ring_episodes[$].length);
    if (from_start) begin
      count_line(episode, "top ring logic in reset from ring cycle", ring_count_top_in, "2, not from a start state");
      count_line(episode, "tiles' ring logic in reset from ring cycle", ring_count_tile_in,
                 "5, not from a start state");
    end else begin
      count_check(episode, "top ring logic in reset from ring cycle", ring_count_top_in, TOP_RESET_CYCLE);
      count_check(episode, "tiles' ring logic in reset from ring cycle", ring_count_tile_in, TILE_RESET_CYCLE);
    end
    count_check(episode, "top ring logic out of reset in ring cycle", ring_count_top_out, TOP_RESET_CYCLE);
    count_check(episode, "tiles' ring logic out of reset in ring cycle", ring_count_tile_out, TILE_RESET_CYCLE);
    if (ring_count_last_before != -999)
      count_line(episode, "last ring_out_valid before the reset in ring cycle", ring_count_last_before, "before 3");
    if (ring_count_last_before >= RING_OUT_LOW_CYCLE)
      fail("count", $sformatf("%s: ring_out_valid high in ring cycle %0d of the reset", episode,
                              ring_count_last_before));
    if (probes)
      count_check(episode, "first ring_out_valid after the reset in ring cycle", ring_count_first_after,
                  RING_TAKEN_CYCLE + RING_LATENCY);
    else
      count_line(episode, "first ring_out_valid after the reset in ring cycle", ring_count_first_after,
                 "38 at the earliest");
    if (ring_count_first_after >= 0 && ring_count_first_after < RING_TAKEN_CYCLE + RING_LATENCY)
      fail("count", $sformatf("%s: ring_out_valid high in ring cycle %0d after the reset", episode,
                              ring_count_first_after));
    if (ring_count_refresh_edge >= 0) begin
      count_line(episode, "core copy 0xFFFF from clk edge after ring edge 4", ring_count_refresh_edge,
                 "4 at the latest");
      if (ring_count_refresh_edge > LOAD_EDGE_LAST)
        fail("count", $sformatf("%s: core copy 0xFFFF only from clk edge %0d after ring edge 4", episode,
                                ring_count_refresh_edge));
    end
    if (probes) begin
      count_check(episode, "first read of 0x01 done entered ring_in in ring cycle", ring_count_free_entry,
                  ENABLE_FREE_ENTRY);
      count_check(episode, "last read of 0x01 busy entered ring_in in ring cycle", ring_count_busy_last,
                  ENABLE_FREE_ENTRY - 1);
    end
  endtask

  // Programs

  // Both resets at their minimum from the start state, with every input low
  task automatic power_up();
    fork
      core_pulse(0.2ns, CORE_RESET_MIN);
      ring_pulse(0.2ns, RING_RESET_MIN);
    join
    wait_ring(5);
    copies_clean = 1'b1;
    $asserton;
    wait_ring(ENABLE_FREE_ENTRY);
    begin
      logic [15:0] value;
      settle_enable(ALL_TILES, 1'b1, "power-up", value);
    end
  endtask

  task automatic start_traffic(int quads, int coefs, int ring);
    quad_percent = quads;
    coef_percent = coefs;
    ring_mode = ring;
    quads_on = quads > 0;
    coef_on = coefs > 0;
  endtask

  // Hold a few result ports not ready, so that records wait on them into the reset
  task automatic hold_some_ports();
    ready_hold = 16'($urandom) & 16'($urandom);
  endtask

  // Drain: every quad accepted since the last core reset returns its records
  task automatic drain();
    int waited;
    quads_on = 1'b0;
    coef_on = 1'b0;
    ready_hold = '0;
    ready_percent = 100;
    if (core_copy == 16'h0000 || ring_copy == 16'h0000)
      write_enable(random_mask(), "drain");
    waited = 0;
    while ((presented_tag >= 0 || accept_queue.size() > 0 || fifo_total() > 0) && waited < DRAIN_CYCLES) begin
      wait_core(100);
      waited += 100;
    end
    if (presented_tag >= 0 || accept_queue.size() > 0 || fifo_total() > 0)
      fail("record", $sformatf("%0d quads waiting and %0d in tiles after %0d cycles of drain", accept_queue.size(),
                               fifo_total(), DRAIN_CYCLES));
    note($sformatf("drained: %0d quads accepted, %0d launched, %0d returned, %0d lost in resets", accepted_quads,
                   launched_quads, done_quads, lost_quads));
  endtask

  function automatic int fifo_total();
    int total;
    total = 0;
    foreach (tile_fifo[t]) total += tile_fifo[t].size();
    return total;
  endfunction

  // Write every background table register once, so that later reads have a value to check
  task automatic init_tables();
    for (int t = 0; t < TILE_COUNT; t++)
      plan(ring_edge + 2 + t, make_frame(OP_WRITE, STATUS_REQUEST, t + 1, table_address[t], $urandom),
           KIND_TILE_WRITE);
    wait_ring(TILE_COUNT + RING_LATENCY + 4);
  endtask

  // Core reset at a random time in the next ring cycle, with reads of 0x01 in every ring cycle around it
  task automatic core_reset_now(int cycles, string what);
    realtime at;
    longint base;
    base = ring_edge + 1;
    at = in_ring_cycle(base, 0.1 + 0.8 * $urandom_range(1000) / 1000.0);
    hold_some_ports();
    plan_probes(base, base + 14 + (cycles > 100 ? 45 : 0), 2, base);
    core_pulse(at, cycles);
    wait_core(TILE_RESET_CYCLE + 4);
    ready_hold = '0;
    note($sformatf("%s: rst_n low for %0d clk cycles", what, cycles));
    wait_ring(RING_LATENCY + 20);
    report_core_counts(what, cycles == CORE_RESET_MIN);
  endtask

  // Called as the ring reset pin rises: writes of 0x01 in ring cycles 1 and 2 after it, which ring_in must drop
  // without effect, and reads of 0x01 from cycle 3 on, which measure when the register is no longer busy
  task automatic plan_after_ring_reset();
    longint rise;
    rise = ring_edge + 1;
    plan(rise, make_frame(OP_WRITE, STATUS_REQUEST, 0, 1, 16'h00A1), KIND_ENABLE_WRITE);
    plan(rise + 1, make_frame(OP_WRITE, STATUS_REQUEST, 0, 1, 16'h00A2), KIND_ENABLE_WRITE);
    plan_probes(rise + RING_TAKEN_CYCLE - 1, rise + 11, 1, rise);
  endtask

  // Ring reset at a random time in the next ring cycle
  task automatic ring_reset_now(int cycles, string what);
    realtime at;
    at = in_ring_cycle(ring_edge + 1, 0.2 + 0.6 * $urandom_range(1000) / 1000.0);
    ring_pulse(at, cycles);
    plan_after_ring_reset();
    note($sformatf("%s: ring_rst_n low for %0d ring cycles", what, cycles));
    wait_ring(RING_LATENCY + 16);
    report_ring_counts(what, 1'b1);
  endtask

  // Core reset alone in mid-traffic: three at the minimum, one long
  task automatic run_core_mid();
    logic [15:0] value;
    power_up();
    init_tables();
    write_enable(random_mask(), "before traffic");
    start_traffic(70, 50, 2);
    for (int k = 0; k < 4; k++) begin
      wait_core($urandom_range(200, 500));
      core_reset_now(k == 3 ? CORE_RESET_LONG : CORE_RESET_MIN, k == 3 ? "long, mid-traffic" : "minimum, mid-traffic");
      settle_enable(last_written_mask, 1'b1, "after the core reset", value);
    end
    wait_core(300);
    drain();
  endtask

  // Ring reset alone in mid-traffic, with a mask written before each so that the refresh changes the core copy
  task automatic run_ring_mid();
    logic [15:0] value;
    power_up();
    init_tables();
    start_traffic(70, 50, 2);
    for (int k = 0; k < 4; k++) begin
      write_enable(random_mask(), "before the ring reset");
      wait_ring($urandom_range(3, 20));
      ring_reset_now(k == 3 ? 8 : RING_RESET_MIN, k == 3 ? "8 cycles, mid-traffic" : "minimum, mid-traffic");
      settle_enable(ALL_TILES, 1'b1, "after the ring reset", value);
    end
    wait_core(300);
    drain();
  endtask

  // Both resets, in each order, overlapping or not, each at its minimum
  task automatic both_resets(int order, string what);
    realtime at;
    realtime core_at;
    realtime ring_at;
    at = in_ring_cycle(ring_edge + 1, 0.2 + 0.5 * $urandom_range(1000) / 1000.0);
    hold_some_ports();
    case (order)
      0: begin core_at = at; ring_at = at; end
      1: begin core_at = at; ring_at = at + 2 * CORE_PERIOD; end
      2: begin ring_at = at; core_at = at + 15ns; end
      3: begin core_at = at; ring_at = at + $urandom_range(5, 60) * 1ns; end
      4: begin ring_at = at; core_at = at + 30ns + $urandom_range(1, 60) * 1ns; end
      default: begin ring_at = at; core_at = at + 30ns - 2 * CORE_PERIOD; end
    endcase
    fork
      begin
        core_pulse(core_at, CORE_RESET_MIN);
        wait_core(TILE_RESET_CYCLE + 4);
        ready_hold = '0;
      end
      ring_pulse(ring_at, RING_RESET_MIN);
    join
    note($sformatf("%s: both resets at their minimum, rst_n from %0t, ring_rst_n from %0t", what, core_at, ring_at));
    wait_ring(RING_LATENCY + 16);
    report_ring_counts(what, 1'b0);
    report_core_counts(what, 1'b1);
  endtask

  string order_name [6] = '{"together", "core first, ring within it", "ring first, core within it",
                            "core, then ring after it", "ring, then core after it", "core ends after ring"};

  task automatic run_both_mid();
    logic [15:0] value;
    power_up();
    init_tables();
    start_traffic(70, 50, 2);
    for (int order = 0; order < 6; order++) begin
      write_enable(random_mask(), "before the resets");
      wait_core($urandom_range(100, 400));
      both_resets(order, order_name[order]);
      settle_enable(ALL_TILES, 1'b1, "after both resets", value);
    end
    wait_core(300);
    drain();
  endtask

  // Random start states: the reset under test acts on the state that the simulator drew
  task automatic run_start(string which);
    logic [15:0] value;
    int order;
    from_start = 1'b1;
    note($sformatf("start state: ring copy %h, core copy %h", ring_copy, core_copy));
    if (which == "start_core") begin
      ring_clean_from = RING_LATENCY + 1;
      start_traffic(60, 40, 0);
      core_pulse(0.2ns, CORE_RESET_MIN);
      copies_clean = 1'b1;
      wait_core(12);
      $asserton;
      wait_ring(RING_LATENCY + 4);
      report_core_counts("from a random start state", 1'b1);
      ring_mode = 2;
      settle_enable(16'h0000, 1'b0, "after a core reset alone", value);
      write_enable(random_mask(), "after the done read");
      wait_core(600);
      drain();
    end else if (which == "start_ring") begin
      ring_pulse(0.2ns, RING_RESET_MIN);
      plan_after_ring_reset();
      ring_mode = 1;
      wait_ring(3);
      copies_clean = 1'b1;
      wait_ring(RING_LATENCY + 12);
      report_ring_counts("from a random start state", 1'b1);
      settle_enable(ALL_TILES, 1'b1, "after a ring reset alone", value);
      wait_ring(20);
    end else begin
      realtime core_at;
      realtime ring_at;
      order = (seed - 1) % 6;
      core_at = 0.2ns;
      ring_at = 0.2ns;
      case (order)
        1: ring_at = 0.2ns + 2 * CORE_PERIOD;
        2: core_at = 15ns;
        3: ring_at = 40ns;
        4: core_at = 45ns;
        5: core_at = 28ns;
        default: ;
      endcase
      start_traffic(60, 40, 0);
      // Watch the core copy from the core reset until it takes 0xFFFF
      power_up_watch = 1'b1;
      fork
        core_pulse(core_at, CORE_RESET_MIN);
        ring_pulse(ring_at, RING_RESET_MIN);
      join
      note($sformatf("both resets from a random start state, %s", order_name[order]));
      wait_ring(2);
      copies_clean = 1'b1;
      $asserton;
      init_tables();
      ring_mode = 2;
      settle_enable(ALL_TILES, 1'b1, "after both resets", value);
      report_ring_counts(order_name[order], 1'b0);
      report_core_counts(order_name[order], 1'b1);
      write_enable(random_mask(), "after the done read");
      wait_core(600);
      drain();
    end
  endtask

  // Core reset alone over an open transfer of the tile enable register whose holding register disagrees with the
  // ring copy, as a scan pattern or power-up can leave it. The transfer is opened while the core logic is in
  // reset, so its request is already high when the core logic leaves reset.
  task automatic run_open_core();
    logic [15:0] value;
    logic [15:0] mask;
    power_up();
    init_tables();
    mask = random_mask();
    write_enable(mask, "before traffic");
    settle_enable(mask, 1'b1, "before traffic", value);
    start_traffic(60, 40, 2);
    for (int k = 0; k < 3; k++) begin
      wait_core($urandom_range(200, 400));
      fork
        core_pulse(in_ring_cycle(ring_edge + 1, 0.2 + 0.6 * $urandom_range(1000) / 1000.0),
                   k == 2 ? CORE_RESET_LONG : CORE_RESET_MIN);
        begin
          wait (top_reset === 1'b1);
          @(negedge clk);
          force dut.u_ring.enable_request = 1'b1;
          open_hold = ~mask;
          force dut.u_ring.enable_hold = open_hold;
          #0.01ns;
          release dut.u_ring.enable_request;
          release dut.u_ring.enable_hold;
          note($sformatf("open transfer of %h left in the crossing, ring copy %h", ~mask, ring_copy));
        end
      join
      wait_ring(RING_LATENCY + 20);
      report_core_counts(k == 2 ? "long, over an open transfer" : "minimum, over an open transfer", k != 2);
      settle_enable(mask, 1'b1, "after a core reset alone over an open transfer", value);
    end
    drain();
  endtask

  // Reset in each ring cycle of the handshake of a write of 0x01
  task automatic run_enable_sweep(string which);
    logic [15:0] previous;
    logic [15:0] mask;
    logic [15:0] value;
    logic [15:0] expected;
    logic [31:0] got;
    int outcome;
    longint s;
    int phases;
    power_up();
    start_traffic(40, 20, 0);
    heavy_percent = 10;
    phases = which == "enable_core" ? 3 : 1;
    write_enable(random_mask(), "first mask");
    settle_enable(last_written_mask, 1'b1, "first mask", previous);
    for (int offset = -2; offset <= 8; offset++) begin
      for (int phase = 0; phase < phases; phase++) begin
        real fraction;
        fraction = phases == 1 ? 0.3 + 0.4 * $urandom_range(1000) / 1000.0 : 0.15 + 0.35 * phase;
        do mask = random_mask(); while (mask == previous);
        s = ring_edge + 2;
        plan(s, make_frame(OP_WRITE, STATUS_REQUEST, 0, 1, mask), KIND_ENABLE_WRITE);
        // the node answers in cycle s + 1, so reset edge 1 falls in ring cycle s + 1 + offset
        fork
          if (which != "enable_ring")
            core_pulse(in_ring_cycle(s + offset, fraction), CORE_RESET_MIN);
          if (which != "enable_core")
            ring_pulse(in_ring_cycle(s + offset, fraction), RING_RESET_MIN);
        join
        wait_ring_cycle(s + RING_LATENCY + 2);
        got = frame_outcome[s] == FRAME_RETURNED ? frame_result[s] : '0;
        if (which == "enable_core")
          expected = frame_outcome[s] == FRAME_RETURNED && frame_status(got) == STATUS_DONE ? mask : previous;
        else
          expected = ALL_TILES;
        note($sformatf("write of %h in ring cycle %0d, reset at offset %0d: write %s", mask, s, offset,
                       outcome_name(s)));
        settle_enable(expected, 1'b1, $sformatf("offset %0d phase %0d", offset, phase), value);
        previous = value;
        if (which == "enable_core")
          report_core_counts($sformatf("write of 0x01, offset %0d", offset), 1'b1);
        if (previous == ALL_TILES) begin
          write_enable(random_mask(), "next mask");
          settle_enable(last_written_mask, 1'b1, "next mask", previous);
        end
      end
    end
    drain();
  endtask

  // Reset in each ring cycle of a table write at one tile and a table read at another, both reaching their nodes in
  // the same ring cycle
  task automatic run_table_sweep(string which);
    int writer;
    int reader;
    int write_address;
    int read_address;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] read_value;
    logic [31:0] got;
    longint s_write;
    longint s_read;
    longint node;
    power_up();
    start_traffic(40, 20, 0);
    heavy_percent = 30;
    writer = 5;
    reader = 13;
    write_address = $urandom_range(15);
    read_address = $urandom_range(15);
    table_address[writer] = write_address;
    table_address[reader] = read_address;
    old_value = 16'($urandom);
    read_value = 16'($urandom);
    table_write_read(writer, write_address, old_value, read_value, reader, read_address, read_value);
    for (int offset = -2; offset <= 13; offset++) begin
      logic [15:0] write_got;
      logic [15:0] fetched;
      bit write_done;
      bit write_dropped;
      new_value = 16'($urandom);
      s_read = ring_edge + 2;
      s_write = s_read + node_offset(reader) - node_offset(writer);
      node = s_read + node_offset(reader);
      plan(s_read, make_frame(OP_READ, STATUS_REQUEST, reader + 1, read_address, 0), KIND_TILE_READ);
      plan(s_write, make_frame(OP_WRITE, STATUS_REQUEST, writer + 1, write_address, new_value), KIND_TILE_WRITE);
      fork
        if (which != "table_ring")
          core_pulse(in_ring_cycle(node + offset - 1, 0.2 + 0.6 * $urandom_range(1000) / 1000.0), CORE_RESET_MIN);
        if (which != "table_core")
          ring_pulse(in_ring_cycle(node + offset - 1, 0.2 + 0.6 * $urandom_range(1000) / 1000.0), RING_RESET_MIN);
      join
      wait_ring_cycle(s_write + RING_LATENCY + 2);
      write_dropped = frame_outcome[s_write] == FRAME_DROPPED;
      write_done = !write_dropped && frame_status(frame_result[s_write]) == STATUS_DONE;
      note($sformatf("offset %0d: table write of %h at tile %0d %s, read at tile %0d %s", offset, new_value, writer,
                     outcome_name(s_write), reader, outcome_name(s_read)));
      read_until_done(writer, write_address, $sformatf("offset %0d, tile %0d", offset, writer), write_got);
      read_until_done(reader, read_address, $sformatf("offset %0d, tile %0d", offset, reader), fetched);
      note($sformatf("offset %0d: tile %0d register %h reads %h (old %h, new %h), tile %0d register %h reads %h",
                     offset, writer, write_address, write_got, old_value, new_value, reader, read_address, fetched));
      if (fetched !== read_value)
        fail("table", $sformatf("offset %0d: tile %0d register %h reads %h, expected %h", offset, reader,
                                read_address, fetched, read_value));
      if (write_got !== new_value && write_got !== old_value)
        fail("table", $sformatf("offset %0d: tile %0d register %h reads %h, neither the old %h nor the new %h",
                                offset, writer, write_address, write_got, old_value, new_value));
      if (write_done && which == "table_core" && write_got !== new_value)
        fail("table", $sformatf("offset %0d: write of %h done at tile %0d before a core reset alone, but the register reads %h",
                                offset, new_value, writer, write_got));
      if (!write_done && !write_dropped && write_got !== old_value)
        fail("table", $sformatf("offset %0d: write of %h busy at tile %0d, but the register reads it", offset,
                                new_value, writer));
      old_value = write_got;
    end
    drain();
  endtask

  // Write a register, read it back, and read another register
  task automatic table_write_read(int t, int a, logic [15:0] value, logic [15:0] other_value, int u, int b,
                                  logic [15:0] expected);
    logic [15:0] got;
    logic [31:0] frame_got;
    int outcome;
    longint s;
    for (int k = 0; k < ACCESS_TRIES; k++) begin
      transact(make_frame(OP_WRITE, STATUS_REQUEST, t + 1, a, value), KIND_TILE_WRITE, frame_got, outcome, s);
      if (outcome == FRAME_RETURNED && frame_status(frame_got) == STATUS_DONE)
        break;
    end
    for (int k = 0; k < ACCESS_TRIES; k++) begin
      transact(make_frame(OP_WRITE, STATUS_REQUEST, u + 1, b, other_value), KIND_TILE_WRITE, frame_got, outcome, s);
      if (outcome == FRAME_RETURNED && frame_status(frame_got) == STATUS_DONE)
        break;
    end
    read_until_done(t, a, "first write", got);
    if (got !== value)
      fail("table", $sformatf("tile %0d register %h reads %h after a done write of %h", t, a, got, value));
    read_until_done(u, b, "first write", got);
    if (got !== expected)
      fail("table", $sformatf("tile %0d register %h reads %h after a done write of %h", u, b, got, expected));
  endtask

  // The next access works: a read is done within a few tries
  task automatic read_until_done(int t, int a, string what, output logic [15:0] value);
    logic [31:0] got;
    int outcome;
    longint s;
    value = 'x;
    for (int k = 0; k < ACCESS_TRIES; k++) begin
      transact(make_frame(OP_READ, STATUS_REQUEST, t + 1, a, 0), KIND_TILE_READ, got, outcome, s);
      if (outcome == FRAME_RETURNED && frame_status(got) == STATUS_DONE) begin
        value = got[15:0];
        if (k > 2)
          fail("table", $sformatf("%s: read of tile %0d register %h done only at try %0d", what, t, a, k + 1));
        return;
      end
    end
    fail("table", $sformatf("%s: read of tile %0d register %h not done after %0d tries", what, t, a, ACCESS_TRIES));
  endtask

  // Reset in each ring cycle of a frame's path past the last tile: tile 8's return stage and the top's output
  // register
  task automatic run_exit_sweep(string which);
    longint s;
    longint fall;
    logic [15:0] value;
    power_up();
    if (which == "exit_core")
      start_traffic(50, 20, 0);
    for (int offset = -12; offset <= 1; offset++) begin
      s = ring_edge + 2;
      plan(s, make_frame(OP_WRITE, STATUS_REQUEST, 25, 16'h40 + offset + 12, 16'hE000 + 16'(offset + 12)),
           KIND_TRACER);
      // edge 1 of the reset is ring edge s + 35 + offset, and the frame leaves ring_out in cycle s + 35
      fall = s + RING_LATENCY + offset;
      fork
        if (which != "exit_ring")
          core_pulse(in_ring_cycle(fall - 1, 0.2 + 0.6 * $urandom_range(1000) / 1000.0), CORE_RESET_MIN);
        if (which != "exit_core")
          ring_pulse(in_ring_cycle(fall - 1, 0.2 + 0.6 * $urandom_range(1000) / 1000.0), RING_RESET_MIN);
      join
      if (which != "exit_core") begin
        plan(ring_edge + 1, make_frame(OP_READ, STATUS_REQUEST, 20, 7, 16'hB001), KIND_TRACER);
        plan(ring_edge + 2, make_frame(OP_READ, STATUS_REQUEST, 20, 7, 16'hB002), KIND_TRACER);
        plan(ring_edge + 3, make_frame(OP_READ, STATUS_REQUEST, 20, 7, 16'hB003), KIND_TRACER);
      end
      wait_ring_cycle(s + RING_LATENCY + 2);
      note($sformatf("tracer of ring cycle %0d, reset edge 1 at ring edge %0d: %s", s, fall,
                     frame_outcome[s] == FRAME_DROPPED ? "dropped" : "returned"));
      if (which == "exit_core" && frame_outcome[s] != FRAME_RETURNED)
        fail("ring", $sformatf("tracer of ring cycle %0d lost in a core reset alone", s));
      wait_ring(RING_LATENCY + 4);
      if (which != "exit_core")
        report_ring_counts($sformatf("frame path, offset %0d", offset), 1'b0);
    end
    settle_enable(ALL_TILES, 1'b1, "end of the sweep", value);
    if (which == "exit_core")
      drain();
  endtask

  // Run

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_name));
    void'($urandom(seed));
    begin
      int core_offset;
      int ring_offset;
      // Both periods are even in ps, so an odd difference of phases keeps every clk edge off every ring_clk edge
      core_offset = $urandom_range(693);
      ring_offset = $urandom_range(9999);
      if ((ring_offset - core_offset) % 2 == 0)
        ring_offset++;
      core_phase = CLOCK_START + core_offset * 1ps;
      ring_phase = CLOCK_START + ring_offset * 1ps;
    end
    for (int t = 0; t < TILE_COUNT; t++) begin
      table_address[t] = $urandom_range(15);
      for (int a = 0; a < 16; a++)
        table_write_node[t][a] = -NEVER;
    end
    foreach (launch_history[k]) launch_history[k] = -1;
    new_primitive();
    start_core_counts();
    start_ring_counts();
    note($sformatf("clk edges from %0t, ring_clk edges from %0t", core_phase, ring_phase));
    // The design's assertions stay off until the resets have acted, because the start state need not meet them
    $assertoff;
    run_clocks();
    #1ps;
    ring_change_time.push_back($realtime);
    ring_change_value.push_back(ring_copy);
    case (case_name)
      "core_mid": run_core_mid();
      "ring_mid": run_ring_mid();
      "both_mid": run_both_mid();
      "start_core", "start_ring", "start_both": run_start(case_name);
      "open_core": run_open_core();
      "enable_core", "enable_ring", "enable_both": run_enable_sweep(case_name);
      "table_core", "table_ring", "table_both": run_table_sweep(case_name);
      "exit_ring", "exit_both", "exit_core": run_exit_sweep(case_name);
      default: begin
        $error("BENCH FAIL case %s seed %0d: unknown case", case_name, seed);
        $finish;
      end
    endcase
    finish_run();
  end

  task automatic finish_run();
    string kinds;
    // A check that never armed fails
    if (accepted_quads > 0 && (!core_clean || launched_quads == 0))
      fail("bench", $sformatf("%0d quads accepted, but the launch and record checks never armed", accepted_quads));
    if (frames_checked == 0)
      fail("bench", "no frame was checked on ring_out");
    kinds = "";
    foreach (kind_failures[k]) kinds = {kinds, $sformatf(" %s:%0d", k, kind_failures[k])};
    $display("RESET TEST case %s seed %0d: %0d frames checked, %0d dropped, %0d quads accepted, %0d returned, %0d lost in resets, %0d failures%s",
             case_name, seed, frames_checked, frames_dropped, accepted_quads, done_quads, lost_quads, failures, kinds);
    if (failures == 0)
      $display("BENCH PASS case %s seed %0d", case_name, seed);
    else
      $error("BENCH FAIL case %s seed %0d: %0d failures", case_name, seed, failures);
    $finish;
  endtask

  initial begin : watchdog
    #(400us);
    $error("BENCH FAIL case %s seed %0d: watchdog expired in ring cycle %0d", case_name, seed, ring_edge);
    $finish;
  end

endmodule
