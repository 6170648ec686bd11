// Tile enable restore after a scan test

`timescale 1ns/1ps

module scan_restore_tb;

  // Clock periods and counts of the restore sequence
  localparam realtime CORE_PERIOD = 0.694ns;
  localparam realtime RING_PERIOD = 10ns;
  localparam realtime RESET_LOW = 30ns;
  localparam int READ_CYCLE = 8;
  localparam int RING_LATENCY = 35;
  localparam int RELOAD_EDGE = 4;
  localparam int LOAD_EDGE_FIRST = 3;
  localparam int LOAD_EDGE_LAST = 4;
  localparam int CORE_CLEARED_CYCLE = 3;

  // Bench limits
  localparam int HOLD_RING_CYCLES = 20;
  localparam int TRIES = 8;
  localparam realtime EDGE_CLEARANCE = 0.02ns;
  localparam realtime CLOCK_START = 0.694ns;
  localparam realtime FREE_RUN_MAX = 40ns;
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
    .test_mode      (1'b0),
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
    .res_ready      (16'hFFFF),
    .res_last       (res_last),
    .res_data       (res_data)
  );

  // The two copies of the register
  wire [15:0] ring_copy = dut.u_ring.tile_enable;
  wire [15:0] core_copy = dut.u_tile_enable.tile_enable;

  // Run settings
  int seed = 1;
  string sequence_name = "restore";
  bit documented;
  realtime core_phase;
  realtime ring_phase;
  realtime reset_fall;
  logic [15:0] mask;
  int failures;

  // Edge counts: ring edge 1 is the first after the pins rise, core edge 1 the first that samples rst_n low
  bit released;
  bit fallen;
  longint ring_edge;
  longint core_edge;
  event ring_tick;

  // Frame in flight
  bit waiting;
  bit answered;
  longint sent_cycle;
  logic [31:0] answer;

  // Core copy load watch: old value until the load, then new, loaded at clk edge 3 or 4 after a ring edge
  bit load_watch;
  bit load_seen;
  bit load_reported;
  logic [15:0] load_old;
  logic [15:0] load_new;
  longint load_ring_edge;
  int edges_after_reference;
  int load_edge;
  string load_name;

  // Ring copy expectation, from ring cycle 1
  logic [15:0] ring_expect;
  longint ring_expect_change;
  logic [15:0] ring_expect_after;

  // Hold window after a done read
  bit holding;
  bit hold_reported;
  logic [15:0] hold_value;

  // Results
  longint first_done_cycle;
  int first_load_edge;
  int write_load_edge;

  // Reporting

  function automatic void fail(string kind, string message);
    failures++;
    if (failures <= FAILURE_LINES)
      $display("FAIL %s seed %0d: %s (ring cycle %0d, %0t)", kind, seed, message, ring_edge, $realtime);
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
    for (int k = 0; k < 4; k++) begin
      real core_offset = (result - core_phase) / CORE_PERIOD;
      real ring_offset = (result - ring_phase) / RING_PERIOD;
      real core_gap = (core_offset - $floor(core_offset)) * CORE_PERIOD;
      real ring_gap = (ring_offset - $floor(ring_offset)) * RING_PERIOD;
      if (core_gap < EDGE_CLEARANCE || CORE_PERIOD - core_gap < EDGE_CLEARANCE
          || ring_gap < EDGE_CLEARANCE || RING_PERIOD - ring_gap < EDGE_CLEARANCE)
        result += 2 * EDGE_CLEARANCE;
    end
    return result;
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

  // Ring side: the frame of the cycle that ends, then the edge count

  always @(posedge ring_clk) begin
    if (ring_edge > 0 && ring_out_valid) begin
      if (waiting && ring_edge == sent_cycle + RING_LATENCY) begin
        answer = ring_out_data;
        answered = 1'b1;
      end else if (documented) begin
        fail("ring", $sformatf("frame %h on ring_out in ring cycle %0d, where none was due", ring_out_data,
                               ring_edge));
      end
    end
    if (ring_edge > 0 || released)
      ring_edge++;
    if (load_watch && ring_edge == load_ring_edge)
      edges_after_reference = 0;
    -> ring_tick;
  end

  always @(negedge ring_clk) begin
    if (documented && ring_edge > 0) begin
      logic [15:0] expected;
      expected = ring_edge >= ring_expect_change ? ring_expect_after : ring_expect;
      if (ring_copy !== expected)
        fail("count", $sformatf("ring copy %h in ring cycle %0d, expected %h", ring_copy, ring_edge, expected));
    end
    if (holding)
      check_hold("ring");
  end

  // Core side: edge counts, the load watch and the hold window

  always @(posedge clk) begin
    if (fallen)
      core_edge++;
    if (load_watch && edges_after_reference >= 0)
      edges_after_reference++;
  end

  always @(negedge clk) begin
    if (load_watch)
      watch_load();
    if (holding)
      check_hold("core");
  end

  function automatic void watch_load();
    if (load_seen) begin
      if (core_copy !== load_new && !load_reported) begin
        fail("count", $sformatf("%s: core copy %h after it had loaded %h", load_name, core_copy, load_new));
        load_reported = 1'b1;
      end
    end else if (core_copy === load_new) begin
      load_seen = 1'b1;
      load_edge = edges_after_reference;
      if (load_edge < LOAD_EDGE_FIRST || load_edge > LOAD_EDGE_LAST) begin
        fail("count", $sformatf("%s: core copy loaded %h at clk edge %0d after ring edge %0d, expected %0d or %0d",
                                load_name, load_new, load_edge, load_ring_edge, LOAD_EDGE_FIRST, LOAD_EDGE_LAST));
        load_reported = 1'b1;
      end
    end else if (core_copy !== load_old && !load_reported) begin
      fail("count", $sformatf("%s: core copy %h before the load, expected %h", load_name, core_copy, load_old));
      load_reported = 1'b1;
    end else if (edges_after_reference > LOAD_EDGE_LAST && !load_reported) begin
      fail("count", $sformatf("%s: core copy still %h at clk edge %0d after ring edge %0d", load_name, core_copy,
                              edges_after_reference, load_ring_edge));
      load_reported = 1'b1;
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

  function automatic void start_load_watch(string name, logic [15:0] old_value, logic [15:0] new_value,
                                           longint reference_edge);
    load_name = name;
    load_old = old_value;
    load_new = new_value;
    load_ring_edge = reference_edge;
    load_seen = 1'b0;
    load_reported = 1'b0;
    load_edge = -1;
    edges_after_reference = ring_edge >= reference_edge ? 0 : -1;
    load_watch = 1'b1;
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
    longint write_cycle;
    int tries;
    int core_offset;
    int ring_offset;

    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sequence=%s", sequence_name));
    void'($urandom(seed));
    if (sequence_name != "restore" && sequence_name != "core_reset_only") begin
      $error("BENCH FAIL seed %0d: unknown sequence %s", seed, sequence_name);
      $finish;
    end
    documented = sequence_name == "restore";
    // Both periods are even in ps, so an odd difference of phases keeps every clk edge off every ring_clk edge
    core_offset = $urandom_range(693);
    ring_offset = $urandom_range(9999);
    if ((ring_offset - core_offset) % 2 == 0)
      ring_offset++;
    core_phase = CLOCK_START + core_offset * 1ps;
    ring_phase = CLOCK_START + ring_offset * 1ps;
    // Odd seeds pull the resets low before the first clock edge, so that they act on the start state itself, and
    // even seeds after the block has run from it for up to 40 ns
    if (seed % 2 == 1)
      reset_fall = clear_of_edges(CLOCK_START * $urandom_range(1, 90) / 100.0);
    else
      reset_fall = clear_of_edges(CLOCK_START + $urandom_range(int'(FREE_RUN_MAX / 1ps)) * 1ps);
    mask = 16'($urandom_range(16'hFFFE));
    first_done_cycle = -1;
    first_load_edge = -1;
    write_load_edge = -1;
    ring_expect = ALL_TILES;
    ring_expect_after = ALL_TILES;
    ring_expect_change = 64'h7FFF_FFFF_FFFF_FFFF;
    note($sformatf("sequence %s, clk edges from %0t, ring_clk edges from %0t, resets at %0t, mask %h",
                   sequence_name, core_phase, ring_phase, reset_fall, mask));

    // Start from the state that the pattern left, with scan_en and test_mode low
    // The design's assertions stay off until the resets have acted, because the start state need not meet them.
    $assertoff;
    run_clocks();
    #1ps;
    note($sformatf("start state: ring copy %h, core copy %h", ring_copy, core_copy));

    // Pull the resets low together and release them together
    #(reset_fall - $realtime);
    rst_n = 1'b0;
    if (documented)
      ring_rst_n = 1'b0;
    fallen = 1'b1;
    note(documented ? "rst_n and ring_rst_n low" : "rst_n low, ring_rst_n stays high");
    wait (core_edge == CORE_CLEARED_CYCLE);
    @(negedge clk);
    if (documented)
      start_load_watch("reload after the resets", 16'h0000, ALL_TILES, RELOAD_EDGE);
    #(reset_fall + RESET_LOW - $realtime);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    note("resets released");
    wait_ring_cycle(2);
    $asserton;

    // Read 0x01 from ring cycle 8 until done
    wait_ring_cycle(READ_CYCLE);
    access(enable_frame(OP_READ, 16'h0000), "read of 0x01", response, done_cycle, tries);
    if (done_cycle < 0)
      return;
    first_done_cycle = done_cycle;
    first_load_edge = load_edge;
    if (documented && (tries != 1 || done_cycle != READ_CYCLE + RING_LATENCY))
      fail("count", $sformatf("first read of 0x01 returned done in ring cycle %0d after %0d tries, expected %0d",
                              done_cycle, tries, READ_CYCLE + RING_LATENCY));
    check_done_read(response[15:0], ALL_TILES, "restore");

    // Write another mask and read it back
    @(ring_tick);
    write_cycle = ring_edge;
    if (documented) begin
      ring_expect_after = mask;
      ring_expect_change = write_cycle + 2;
      start_load_watch($sformatf("write of %h", mask), ALL_TILES, mask, write_cycle + 2);
    end
    access(enable_frame(OP_WRITE, mask), $sformatf("write of %h", mask), response, done_cycle, tries);
    if (done_cycle < 0)
      return;
    if (documented && tries != 1)
      fail("count", $sformatf("write of %h busy after a done read", mask));
    @(ring_tick);
    access(enable_frame(OP_READ, 16'h0000), "read-back of 0x01", response, done_cycle, tries);
    if (done_cycle < 0)
      return;
    write_load_edge = load_edge;
    if (documented && tries != 1)
      fail("count", "read-back of 0x01 busy after a done write");
    check_done_read(response[15:0], mask, "read-back");
  endtask

  task automatic finish_run();
    if (documented)
      $display("SCAN RESTORE seed %0d sequence %s: first done in ring cycle %0d, reload at clk edge %0d after ring edge %0d, mask %h at clk edge %0d, %0d failures",
               seed, sequence_name, first_done_cycle, first_load_edge, RELOAD_EDGE, mask, write_load_edge, failures);
    else
      $display("SCAN RESTORE seed %0d sequence %s: first done in ring cycle %0d, mask %h, %0d failures", seed,
               sequence_name, first_done_cycle, mask, failures);
    if (failures == 0)
      $display("BENCH PASS seed %0d", seed);
    else
      $error("BENCH FAIL seed %0d: %0d failures", seed, failures);
    $finish;
  endtask

  initial begin : watchdog
    #(20us);
    $error("BENCH FAIL seed %0d: watchdog expired in ring cycle %0d", seed, ring_edge);
    $finish;
  end

endmodule
