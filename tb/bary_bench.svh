// Testbench common part

  // Vector file limits (tests/gen_cases.py)
  localparam int QUAD_MAX = 2048;
  localparam int PRIMITIVE_MAX = 512;
  localparam int TABLE_MAX = 32;
  localparam int CANDIDATE_MAX = 8192;
  localparam int RECORD_MAX = 65536;

  // Meta words
  localparam int META_QUADS = 0;
  localparam int META_PRIMITIVES = 1;
  localparam int META_TABLES = 2;
  localparam int META_INITIAL_PRIMITIVES = 3;
  localparam int META_RECORDS = 4;
  localparam int META_PHASE = 8;

  // Reset lengths of the specification
  localparam int CORE_RESET_CYCLES = 5;
  localparam int RING_RESET_CYCLES = 3;

  // Cycles from beat 3 at an idle tile's input to its header, which the tile bench measures and the top bench relies on
  localparam int TILE_HEADER_DELAY = 7;

  // Quad states
  localparam int QUAD_IDLE = 0;
  localparam int QUAD_QUEUED = 1;
  localparam int QUAD_ACCEPTED = 2;
  localparam int QUAD_DONE = 3;
  localparam int QUAD_LOST = 4;

  // Ready modes of a result port
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  // Vectors
  logic [95:0] quads [QUAD_MAX];
  logic [31:0] quad_candidates [QUAD_MAX];
  logic [63:0] candidates [CANDIDATE_MAX];
  logic [127:0] records [RECORD_MAX];
  logic [127:0] setup [4 * PRIMITIVE_MAX];
  logic [15:0] tables [16 * TABLE_MAX];
  logic [31:0] meta [64];

  string test_name;
  string case_dir;
  int seed;
  int quad_count;
  int primitive_count;
  int table_count;
  real period_ns;
  realtime clk_half;

  // Run state
  longint cycle;
  longint ring_cycle;
  int failures;
  int helpers;

  // Reporting

  function automatic void fail(string message);
    failures++;
    if (failures <= 8)
      $display("BENCH FAIL %s: cycle %0d (ring cycle %0d): %s", test_name, cycle, ring_cycle, message);
    if (failures == 8) begin
      $display("BENCH FAIL %s: stopping after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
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

  // Candidate fields

  function automatic int candidate_first(int q);
    return int'(quad_candidates[q][31:8]);
  endfunction

  function automatic int candidate_count(int q);
    return int'(quad_candidates[q][7:0]);
  endfunction

  function automatic int candidate_primitive(int c);
    return int'(candidates[c][63:48]);
  endfunction

  function automatic int candidate_table(int c);
    return int'(candidates[c][47:40]);
  endfunction

  function automatic int candidate_length(int c);
    return int'(candidates[c][39:32]);
  endfunction

  function automatic int candidate_offset(int c);
    return int'(candidates[c][31:0]);
  endfunction

  function automatic int table_register(int version, int address);
    return int'(tables[16 * version + address]);
  endfunction

  // Vectors of one case

  task automatic load_case();
    $readmemh({case_dir, "/meta.hex"}, meta);
    quad_count = int'(meta[META_QUADS]);
    primitive_count = int'(meta[META_PRIMITIVES]);
    table_count = int'(meta[META_TABLES]);
    if (quad_count == 0 || quad_count > QUAD_MAX || primitive_count > PRIMITIVE_MAX || table_count > TABLE_MAX
        || meta[META_RECORDS] > RECORD_MAX) begin
      fail($sformatf("vectors in %s are missing or too large", case_dir));
      $finish;
    end
    $readmemh({case_dir, "/quads.hex"}, quads, 0, quad_count - 1);
    $readmemh({case_dir, "/quad_candidates.hex"}, quad_candidates, 0, quad_count - 1);
    $readmemh({case_dir, "/records.hex"}, records, 0, int'(meta[META_RECORDS]) - 1);
    $readmemh({case_dir, "/setup.hex"}, setup, 0, 4 * primitive_count - 1);
    $readmemh({case_dir, "/tables.hex"}, tables, 0, 16 * table_count - 1);
    $readmemh({case_dir, "/candidates.hex"}, candidates, 0,
              candidate_first(quad_count - 1) + candidate_count(quad_count - 1) - 1);
  endtask

  initial begin : watchdog
    #(1ms);
    $display("BENCH FAIL %s: watchdog expired at cycle %0d", test_name, cycle);
    $finish;
  end

  // Steps of the test sequences
  // A class keeps each task one function in the simulator, where module tasks are copied into every caller.
  class bench_steps;

    // Test code runs after the clock process of each edge, so what it queues is driven from the next cycle
    task automatic core_step();
      @(core_tick);
    endtask

    task automatic ring_step();
      @(ring_tick);
    endtask

    task automatic wait_cycles(int cycles);
      repeat (cycles) core_step();
    endtask

    task automatic ring_idle(int cycles);
      repeat (cycles) ring_step();
    endtask

    // Forked helpers count themselves, so the caller can wait for them
    task automatic wait_helpers();
      while (helpers > 0) core_step();
    endtask

    // Pulse a reset pin low for a number of cycles of its own clock
    task automatic core_reset(int cycles);
      core_step();
      rst_n = 1'b0;
      repeat (cycles) core_step();
      rst_n = 1'b1;
    endtask

    task automatic ring_reset(int cycles);
      ring_step();
      ring_rst_n = 1'b0;
      repeat (cycles) ring_step();
      ring_rst_n = 1'b1;
    endtask

    // Start a reset pulse as a helper and return at once
    task automatic start_core_reset(int cycles);
      helpers++;
      fork
        begin
          core_reset(cycles);
          helpers--;
        end
      join_none
    endtask

    task automatic start_ring_reset(int cycles);
      helpers++;
      fork
        begin
          ring_reset(cycles);
          helpers--;
        end
      join_none
    endtask

  endclass
