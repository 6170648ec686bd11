// Tile enable restore of release 1.3

`timescale 1ns/1ps

module restore_13_tb;

  // Periods: functional, and shift on both clocks
  localparam realtime FUNC_CORE_PERIOD = 0.694ns;
  localparam realtime FUNC_RING_PERIOD = 10ns;
  localparam realtime SHIFT_PERIOD = 5ns;

  // Counts of the sequence (section Tile enable register, After a scan test)
  localparam int STEP1_PULSES = 3;
  localparam realtime RESET_LOW = 30ns;
  localparam int READ_CYCLE = 8;
  localparam int RING_LATENCY = 35;
  localparam int RING_QUIET_CYCLE = 3;

  // Bench limits
  localparam int HOLD_RING_CYCLES = 20;
  localparam int TRIES = 12;
  localparam realtime EDGE_CLEARANCE = 0.02ns;
  localparam realtime GAP_MAX = 60ns;
  localparam int FAILURE_LINES = 12;

  // Ring frame fields
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] STATUS_REQUEST = 2'd0;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;
  localparam logic [6:0] ENABLE_ADDRESS = 7'h01;
  localparam logic [15:0] ALL_TILES = 16'hFFFF;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic quad_ready;
  logic coef_ready;
  logic [17:0] scan_out;
  logic [15:0] res_valid;
  logic [15:0] res_last;
  logic [2047:0] res_data;

  bary_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (18'd0),
    .scan_out       (scan_out),
    .quad_valid     (1'b0),
    .quad_ready     (quad_ready),
    .quad_data      (96'd0),
    .coef_valid     (1'b0),
    .coef_ready     (coef_ready),
    .coef_data      (128'd0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .res_valid      (res_valid),
    .res_ready      (16'h0000),
    .res_last       (res_last),
    .res_data       (res_data)
  );

  // The two copies of the register, and the logic in reset behind the ports
  wire [15:0] ring_copy = dut.u_ring.tile_enable;
  wire [15:0] core_copy = dut.u_tile_enable.tile_enable;
  wire top_reset = dut.reset;
  wire top_ring_reset = dut.ring_reset;
  wire [15:0] tile_reset;

  for (genvar t = 0; t < 16; t++) begin : gen_tile_reset
    assign tile_reset[t] = dut.gen_tile[t].u_tile.reset;
  end

  // Run settings
  int seed = 1;
  string sequence_name = "together";
  string periods = "shift";
  bit open_request;
  realtime core_period;
  realtime ring_period;
  realtime core_phase;
  realtime ring_phase;
  realtime clocks_start;
  realtime reset_low;
  realtime offset;
  bit core_in_step1;
  bit ring_in_step1;
  bit core_late;
  bit ring_late;
  logic [15:0] start_ring_copy;
  logic [15:0] final_value;
  logic [15:0] mask;
  int failures;
  int fail_count [string];

  // Edge counts after the later pin rises, and the ring check window
  bit released;
  longint ring_edge;
  longint core_edge;
  bit clocks_running;
  bit ring_watch;
  event ring_tick;

  // Frame in flight
  bit waiting;
  bit answered;
  longint sent_cycle;
  logic [31:0] answer;

  // Copy watch: values that each copy may take, in order
  bit core_watch;
  bit core_loaded;
  logic [15:0] core_old;
  logic [15:0] core_expect;
  bit interim_allowed;
  bit interim_seen;
  logic [15:0] core_interim;
  bit ring_watch_copy;
  logic [15:0] ring_expect;
  bit copy_reported;
  longint core_load_edge;
  longint mask_load_edge;

  // Hold window after a done read
  bit holding;
  bit hold_reported;
  logic [15:0] hold_value;

  // Figures
  longint first_done_cycle;
  int first_tries;

  // Reporting

  function automatic void fail(string check, string message);
    failures++;
    if (!fail_count.exists(check))
      fail_count[check] = 0;
    fail_count[check]++;
    if (failures <= FAILURE_LINES)
      $display("FAIL %s seed %0d: %s (ring cycle %0d, %0t)", check, seed, message, ring_edge, $realtime);
  endfunction

  function automatic void note(string message);
    $display("[%0t] seed %0d: %s", $realtime, seed, message);
  endfunction

  function automatic logic [31:0] enable_frame(logic [1:0] operation, logic [15:0] data);
    return {operation, STATUS_REQUEST, 5'd0, ENABLE_ADDRESS, data};
  endfunction

  // Keep a pin edge away from every clock edge, so that the bench counts edges as the flops sample
  function automatic realtime clear_of_edges(realtime t);
    realtime result = t;
    for (int k = 0; k < 8; k++) begin
      real core_offset = (result - core_phase) / (core_period / 2);
      real ring_offset = (result - ring_phase) / (ring_period / 2);
      real core_gap = (core_offset - $floor(core_offset)) * core_period / 2;
      real ring_gap = (ring_offset - $floor(ring_offset)) * ring_period / 2;
      if (core_gap < EDGE_CLEARANCE || core_period / 2 - core_gap < EDGE_CLEARANCE
          || ring_gap < EDGE_CLEARANCE || ring_period / 2 - ring_gap < EDGE_CLEARANCE)
        result += 2 * EDGE_CLEARANCE;
    end
    return result;
  endfunction

  // Step 1: pulses of one clock at a time at the shift period, with the other clock low

  task automatic pulse(ref logic clock, input int count);
    repeat (count) begin
      clock = 1'b1;
      #(SHIFT_PERIOD / 2);
      clock = 1'b0;
      #(SHIFT_PERIOD / 2);
    end
    #(SHIFT_PERIOD);
  endtask

  // Step 2: both clocks free running from the seed's phases

  task automatic run_clocks();
    clocks_running = 1'b1;
    fork
      begin
        #(core_phase - $realtime);
        forever begin
          clk = 1'b1;
          #(core_period / 2);
          clk = 1'b0;
          #(core_period / 2);
        end
      end
      begin
        #(ring_phase - $realtime);
        forever begin
          ring_clk = 1'b1;
          #(ring_period / 2);
          ring_clk = 1'b0;
          #(ring_period / 2);
        end
      end
    join_none
  endtask

  // Ring side: the frame of the cycle that ends, the ports behind a ring reset, then the edge count

  always @(posedge ring_clk) begin
    if (ring_watch && ring_out_valid) begin
      if (waiting && ring_edge == sent_cycle + RING_LATENCY) begin
        answer = ring_out_data;
        answered = 1'b1;
      end else begin
        fail("ring", $sformatf("frame %h on ring_out in ring cycle %0d, where none was due", ring_out_data,
                               ring_edge));
      end
    end else if (waiting && ring_edge == sent_cycle + RING_LATENCY && ring_out_valid) begin
      answer = ring_out_data;
      answered = 1'b1;
    end
    // A ring reset at this edge sets the ring copy to all tiles
    if (top_ring_reset === 1'b1 && ring_watch_copy)
      ring_expect = ALL_TILES;
    if (released)
      ring_edge++;
    -> ring_tick;
  end

  always @(negedge ring_clk) begin
    if (ring_watch_copy && !copy_reported && ring_copy !== ring_expect) begin
      fail("transient", $sformatf("ring copy %h, expected %h", ring_copy, ring_expect));
      copy_reported = 1'b1;
    end
    if (holding)
      check_hold("ring");
  end

  // Core side: the ports behind a core reset, the copy watch and the hold window

  always @(posedge clk) begin
    if (top_reset === 1'b1 && (quad_ready !== 1'b0 || coef_ready !== 1'b0))
      fail("ports", $sformatf("quad_ready %b, coef_ready %b while the top's core logic is in reset", quad_ready,
                              coef_ready));
    for (int t = 0; t < 16; t++)
      if (tile_reset[t] === 1'b1 && res_valid[t] !== 1'b0)
        fail("ports", $sformatf("res_valid of tile %0d high while it is in reset", t));
    // A core reset at this edge clears the core copy
    if (top_reset === 1'b1) begin
      core_watch = 1'b1;
      core_loaded = 1'b0;
      core_old = 16'h0000;
      interim_seen = 1'b0;
    end
    if (released)
      core_edge++;
  end

  always @(negedge clk) begin
    if (core_watch)
      watch_core();
    if (holding)
      check_hold("core");
  end

  // The core copy is 0 from the core reset, or the old value before a write, until it loads its value, and then
  // keeps it. When the core reset ends before the ring reset begins, a reload sent before the ring reset can bring
  // the ring copy as the start state left it in between, and may cross after the ring reset has set the ring copy.
  function automatic void watch_core();
    if (copy_reported)
      return;
    if (core_loaded) begin
      if (core_copy !== core_expect) begin
        fail("transient", $sformatf("core copy %h after it had loaded %h", core_copy, core_expect));
        copy_reported = 1'b1;
      end
    end else if (core_copy === core_expect && core_expect !== core_old && top_reset !== 1'b1) begin
      core_loaded = 1'b1;
      if (core_old == 16'h0000)
        core_load_edge = core_edge;
      else
        mask_load_edge = core_edge;
    end else if (interim_allowed && core_copy === core_interim && top_reset !== 1'b1) begin
      if (!interim_seen)
        note($sformatf("core copy took the ring copy %h as a reload before the ring reset", core_interim));
      interim_seen = 1'b1;
    end else if (core_copy !== core_old || interim_seen) begin
      fail("transient", $sformatf("core copy %h before it loaded %h, expected %h until then", core_copy, core_expect,
                                  interim_seen ? core_interim : core_old));
      copy_reported = 1'b1;
    end
  endfunction

  // Report the first miss of a hold window only
  function automatic void check_hold(string side);
    if (hold_reported)
      return;
    if (core_copy !== ring_copy) begin
      fail("copies", $sformatf("core copy %h and ring copy %h differ after a done read of %h (%s edge)", core_copy,
                               ring_copy, hold_value, side));
      hold_reported = 1'b1;
    end else if (core_copy !== hold_value) begin
      fail("value", $sformatf("both copies %h after a done read of %h (%s edge)", core_copy, hold_value, side));
      hold_reported = 1'b1;
    end
  endfunction

  // Ring transactions

  task automatic wait_ring_cycle(longint cycle);
    while (ring_edge < cycle) @(ring_tick);
  endtask

  // Send a frame in the current ring cycle and wait for it on ring_out
  task automatic transact(logic [31:0] request, output logic [31:0] response, output bit returned);
    waiting = 1'b1;
    answered = 1'b0;
    sent_cycle = ring_edge;
    ring_in_valid <= 1'b1;
    ring_in_data <= request;
    @(ring_tick);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    wait_ring_cycle(sent_cycle + RING_LATENCY + 1);
    waiting = 1'b0;
    returned = answered;
    response = answer;
  endtask

  // Repeat an access while it returns busy, and give the ring cycle in which it returned done
  task automatic access(logic [31:0] request, string what, output logic [31:0] response, output longint done_cycle,
                        output int tries);
    bit returned;
    done_cycle = -1;
    for (tries = 1; tries <= TRIES; tries++) begin
      transact(request, response, returned);
      if (!returned) begin
        fail("ring", $sformatf("%s sent in ring cycle %0d did not leave ring_out in cycle %0d", what, sent_cycle,
                               sent_cycle + RING_LATENCY));
        return;
      end
      if (response[29:28] == STATUS_DONE) begin
        done_cycle = sent_cycle + RING_LATENCY;
        note($sformatf("%s sent in ring cycle %0d returned done with %h in cycle %0d", what, sent_cycle,
                       response[15:0], done_cycle));
        return;
      end
      if (response[29:28] != STATUS_BUSY) begin
        fail("ring", $sformatf("%s returned status %0d", what, response[29:28]));
        return;
      end
      note($sformatf("%s sent in ring cycle %0d returned busy", what, sent_cycle));
      @(ring_tick);
    end
    fail("ring", $sformatf("%s stayed busy for %0d tries", what, TRIES));
  endtask

  // Check both copies when a read returns done, then over the hold window
  task automatic check_done_read(logic [15:0] value, logic [15:0] expected, string what);
    if (core_copy !== ring_copy)
      fail("copies", $sformatf("%s: core copy %h and ring copy %h differ when the read returned done with %h", what,
                               core_copy, ring_copy, value));
    if (value !== expected || ring_copy !== expected || core_copy !== expected)
      fail("value", $sformatf("%s: read %h, ring copy %h, core copy %h, expected %h", what, value, ring_copy,
                              core_copy, expected));
    hold_value = value;
    hold_reported = 1'b0;
    holding = 1'b1;
    wait_ring_cycle(ring_edge + HOLD_RING_CYCLES);
    holding = 1'b0;
    note($sformatf("%s: copies checked for %0d ring cycles after the done read", what, HOLD_RING_CYCLES));
  endtask

  // Sequence

  initial begin
    run_sequence();
    finish_run();
  end

  task automatic run_sequence();
    logic [31:0] response;
    longint done_cycle;
    int tries;
    int core_offset;
    int ring_offset;
    int first_pulses;
    realtime rise_first;
    realtime rise_second;
    realtime late_fall;

    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sequence=%s", sequence_name));
    void'($value$plusargs("periods=%s", periods));
    open_request = $test$plusargs("open_request");
    void'($urandom(seed));
    if (periods == "shift") begin
      core_period = SHIFT_PERIOD;
      ring_period = SHIFT_PERIOD;
    end else if (periods == "func") begin
      core_period = FUNC_CORE_PERIOD;
      ring_period = FUNC_RING_PERIOD;
    end else begin
      $error("BENCH FAIL seed %0d: unknown periods %s", seed, periods);
      $finish;
    end
    core_in_step1 = sequence_name != "ring_then_core";
    ring_in_step1 = sequence_name != "core_then_ring" && sequence_name != "core_only";
    core_late = sequence_name == "ring_then_core";
    ring_late = sequence_name == "core_then_ring";
    if (!(sequence_name inside {"together", "core_first", "ring_first", "core_then_ring", "ring_then_core",
                                "core_only"})) begin
      $error("BENCH FAIL seed %0d: unknown sequence %s", seed, sequence_name);
      $finish;
    end

    // Draw the clock phases, the reset length, the offsets of the pins and the mask from the seed
    // Both periods are even in ps, so an odd difference of phases keeps every clk edge off every ring_clk edge
    core_offset = $urandom_range(int'(core_period / 1ps) - 1);
    ring_offset = $urandom_range(int'(ring_period / 1ps) - 1);
    if ((ring_offset - core_offset) % 2 == 0)
      ring_offset++;
    reset_low = seed % 4 == 0 ? RESET_LOW + int'($urandom_range(30000)) * 1ps : RESET_LOW;
    offset = 1ns + int'($urandom_range(int'(GAP_MAX / 1ps))) * 1ps;
    first_pulses = $urandom_range(1);
    mask = 16'($urandom_range(16'hFFFE));
    first_done_cycle = -1;
    first_tries = 0;
    core_load_edge = -1;
    mask_load_edge = -1;

    // Start from the state that the pattern left, with both clocks low and test_mode high
    // The design's assertions stay off until the resets have acted, because the start state need not meet them.
    $assertoff;
    #1ns;

    // Leave the tile enable crossing with a request open and a holding value unlike the ring copy, the case of
    // design review finding D6, whatever the seed drew
    if (open_request) begin
      dut.u_ring.enable_request = 1'b1;
      dut.u_ring.enable_hold = ~ring_copy;
      dut.u_ring.u_enable_ack_sync.first_stage = 1'b0;
      dut.u_ring.u_enable_ack_sync.data_out = 1'b0;
      dut.u_tile_enable.ack = 1'b0;
      #1ps;
    end
    start_ring_copy = ring_copy;
    final_value = sequence_name == "core_only" ? start_ring_copy : ALL_TILES;
    core_expect = final_value;
    core_interim = start_ring_copy;
    interim_allowed = ring_late;
    ring_expect = start_ring_copy;
    ring_watch_copy = 1'b1;
    note($sformatf("sequence %s at the %s periods%s, resets low for %0t, offset %0t, mask %h", sequence_name,
                   periods, open_request ? " with a request left open" : "", reset_low, offset, mask));
    note($sformatf("start state: ring copy %h, core copy %h, holding %h, request %b, acknowledge %b", ring_copy,
                   core_copy, dut.u_ring.enable_hold, dut.u_ring.enable_request, dut.u_tile_enable.ack));

    // Step 1: test_mode high, the step's pins low, and pulses of each clock in turn
    rst_n = !core_in_step1;
    ring_rst_n = !ring_in_step1;
    #(SHIFT_PERIOD);
    if (first_pulses == 0) begin
      pulse(clk, STEP1_PULSES);
      pulse(ring_clk, STEP1_PULSES);
    end else begin
      pulse(ring_clk, STEP1_PULSES);
      pulse(clk, STEP1_PULSES);
    end
    if (ring_in_step1)
      ring_watch = 1'b1;
    note("step 1 pulses given");

    // Step 2: test_mode low, the clocks at the run's periods, and the pins released in the sequence's order
    test_mode = 1'b0;
    #(SHIFT_PERIOD);
    clocks_start = $realtime;
    core_phase = clocks_start + core_offset * 1ps;
    ring_phase = clocks_start + ring_offset * 1ps;
    run_clocks();
    rise_first = clear_of_edges(clocks_start + reset_low);
    case (sequence_name)
      "together", "core_only": begin
        #(rise_first - $realtime);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
      "core_first", "ring_first": begin
        rise_second = clear_of_edges(rise_first + offset);
        #(rise_first - $realtime);
        if (sequence_name == "core_first") rst_n = 1'b1; else ring_rst_n = 1'b1;
        #(rise_second - $realtime);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
      default: begin
        late_fall = clear_of_edges(rise_first + offset);
        #(rise_first - $realtime);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        note(core_late ? "ring_rst_n high, rst_n follows" : "rst_n high, ring_rst_n follows");
        #(late_fall - $realtime);
        if (core_late) rst_n = 1'b0; else ring_rst_n = 1'b0;
        // Check ring_out from ring cycle 3 of the ring reset, sampled at edge 4
        if (ring_late)
          fork
            begin
              repeat (RING_QUIET_CYCLE) @(posedge ring_clk);
              #1ps;
              ring_watch = 1'b1;
            end
          join_none
        rise_second = clear_of_edges(late_fall + reset_low);
        #(rise_second - $realtime);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
    endcase
    released = 1'b1;
    note("resets released");
    wait_ring_cycle(2);
    $asserton;

    // Step 3: read 0x01 from ring cycle 8 until done
    wait_ring_cycle(READ_CYCLE);
    access(enable_frame(OP_READ, 16'h0000), "read of 0x01", response, done_cycle, tries);
    if (done_cycle < 0)
      return;
    first_done_cycle = done_cycle;
    first_tries = tries;
    check_done_read(response[15:0], final_value, "restore");

    // Write another mask and read it back; the ring copy is left unwatched until the write has returned
    @(ring_tick);
    copy_reported = 1'b0;
    core_old = final_value;
    core_expect = mask;
    core_loaded = 1'b0;
    interim_allowed = 1'b0;
    interim_seen = 1'b0;
    core_watch = 1'b1;
    ring_watch_copy = 1'b0;
    access(enable_frame(OP_WRITE, mask), $sformatf("write of %h", mask), response, done_cycle, tries);
    if (done_cycle < 0)
      return;
    ring_expect = mask;
    ring_watch_copy = 1'b1;
    @(ring_tick);
    access(enable_frame(OP_READ, 16'h0000), "read-back of 0x01", response, done_cycle, tries);
    if (done_cycle < 0)
      return;
    check_done_read(response[15:0], mask, "read-back");
  endtask

  task automatic finish_run();
    $display("RESTORE seed %0d sequence %s periods %s: first done in ring cycle %0d after %0d tries, core copy loaded at clk edge %0d and the mask at clk edge %0d, %0d failures",
             seed, sequence_name, periods, first_done_cycle, first_tries, core_load_edge, mask_load_edge, failures);
    foreach (fail_count[check])
      $display("FAILED CHECK %s seed %0d: %0d", check, seed, fail_count[check]);
    if (failures == 0)
      $display("BENCH PASS seed %0d", seed);
    else
      $error("BENCH FAIL seed %0d: %0d failures", seed, failures);
    $finish;
  endtask

  initial begin : watchdog
    #(40us);
    fail("bench", $sformatf("watchdog expired in ring cycle %0d", ring_edge));
    finish_run();
  end

endmodule
