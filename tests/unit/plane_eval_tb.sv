// Plane evaluator testbench

`timescale 1ns / 1ps

module plane_eval_tb;

  import bary_pkg::*;

  localparam int MAX_VECTORS = 1 << 19;
  localparam int REPORT_EVERY = 50000;
  localparam int SHOW_FAILURES = 10;

  logic        clk = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] c = '0;
  logic [9:0]  x = '0;
  logic [9:0]  y = '0;
  logic [31:0] result;

  bary_plane_eval dut (
    .clk(clk),
    .a(a),
    .b(b),
    .c(c),
    .x(x),
    .y(y),
    .result(result)
  );

  always #1 clk = ~clk;

  logic [151:0] vectors [MAX_VECTORS];
  string        path;
  int           count;
  int           passed;
  int           failed;

  // Check the vector driven PLANE_LATENCY cycles ago, then drive the next one
  task automatic check(input int index);
    logic [151:0] vector;
    logic [31:0]  expected;
    vector = vectors[index + 1];
    expected = vector[31:0];
    if (result === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= SHOW_FAILURES) begin
        $display("FAIL vector %0d: a %08x b %08x c %08x x %0d y %0d: expected %08x, got %08x", index,
                 vector[151:120], vector[119:88], vector[87:56], vector[55:44], vector[43:32], expected, result);
      end
    end
    if ((passed + failed) % REPORT_EVERY == 0) begin
      $display("plane_eval: checked %0d of %0d vectors", passed + failed, count);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/unit/plane_random.hex";
    end
    $readmemh(path, vectors);
    count = int'(vectors[0][31:0]);
    if (count <= 0 || count >= MAX_VECTORS) begin
      $fatal(1, "plane_eval: no vectors in %s", path);
    end
    $display("plane_eval: %0d vectors from %s, latency %0d", count, path, PLANE_LATENCY);
    passed = 0;
    failed = 0;
    for (int cycle = 0; cycle < count + PLANE_LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= PLANE_LATENCY) begin
        check(cycle - PLANE_LATENCY);
      end
      if (cycle < count) begin
        {a, b, c} = vectors[cycle + 1][151:56];
        x = vectors[cycle + 1][53:44];
        y = vectors[cycle + 1][41:32];
      end
    end
    $display("plane_eval: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "plane_eval: %0d vectors failed", failed);
    end
    $finish;
  end

endmodule
