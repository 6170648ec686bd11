// Point unit testbench

`timescale 1ns / 1ps

module point_unit_tb;

  import bary_pkg::*;

  localparam int MAX_POINTS = 1 << 18;
  localparam int REPORT_EVERY = 25000;
  localparam int SHOW_FAILURES = 10;
  localparam int SWEEP_FRACTIONS = 1 << 23;

  logic         clk = 1'b0;
  logic         reset;
  logic         issue_valid;
  logic [2:0]   issue_index;
  logic [31:0]  issue_a;
  logic [31:0]  issue_b;
  logic [31:0]  issue_c;
  logic [9:0]   issue_x;
  logic [9:0]   issue_y;
  logic         rec_valid;
  logic [127:0] rec_data;

  bary_point_unit dut (
    .clk         (clk),
    .reset       (reset),
    .issue_valid (issue_valid),
    .issue_index (issue_index),
    .issue_a     (issue_a),
    .issue_b     (issue_b),
    .issue_c     (issue_c),
    .issue_x     (issue_x),
    .issue_y     (issue_y),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data)
  );

  initial begin
    forever #1 clk = ~clk;
  end

  // Cycle count; cycle n lies between rising edges n and n + 1
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Records still to come, with the cycle in which each is due
  logic [127:0] expected_queue [$];
  longint       due_queue [$];
  int           passed = 0;
  int           failed = 0;
  int           dropped = 0;

  task automatic fail(input string message);
    failed++;
    if (failed <= SHOW_FAILURES) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Check every cycle that a record comes exactly when one is due
  always @(negedge clk) begin
    if (!reset && $isunknown(rec_valid)) begin
      fail("rec_valid is unknown");
    end else if (!reset) begin
      if (rec_valid) begin
        if (expected_queue.size() == 0) begin
          fail($sformatf("record %032x with none due", rec_data));
        end else begin
          if (due_queue[0] != cycle) begin
            fail($sformatf("record due in cycle %0d came in cycle %0d", due_queue[0], cycle));
          end else if (rec_data !== expected_queue[0]) begin
            fail($sformatf("expected %032x, got %032x", expected_queue[0], rec_data));
          end else begin
            passed++;
            if (passed % REPORT_EVERY == 0) begin
              $display("point_unit: checked %0d records", passed);
            end
          end
          void'(expected_queue.pop_front());
          void'(due_queue.pop_front());
        end
      end else if (due_queue.size() != 0 && due_queue[0] <= cycle) begin
        fail($sformatf("record due in cycle %0d did not come", due_queue[0]));
        void'(expected_queue.pop_front());
        void'(due_queue.pop_front());
      end
    end
  end

  // Issue one point: five planes on consecutive cycles after a gap
  task automatic issue_point(input int gap, input logic [9:0] x, input logic [9:0] y, input logic [479:0] planes,
                             input logic [127:0] expected);
    for (int k = 0; k < gap; k++) begin
      @(negedge clk);
      issue_valid = 1'b0;
      issue_index = 3'(k);
    end
    for (int index = 0; index < 5; index++) begin
      @(negedge clk);
      issue_valid = 1'b1;
      issue_index = 3'(index);
      {issue_a, issue_b, issue_c} = planes[480 - 96 * index - 1 -: 96];
      issue_x = x;
      issue_y = y;
    end
    expected_queue.push_back(expected);
    due_queue.push_back(cycle + longint'(POINT_LATENCY));
  endtask

  task automatic idle(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      issue_valid = 1'b0;
    end
  endtask

  // Reset in mid-traffic: records of points in flight are lost, and none may appear
  task automatic reset_now(input int cycles);
    @(negedge clk);
    reset = 1'b1;
    issue_valid = 1'b0;
    dropped += expected_queue.size();
    expected_queue.delete();
    due_queue.delete();
    for (int k = 1; k < cycles; k++) begin
      @(negedge clk);
    end
    @(negedge clk);
    reset = 1'b0;
  endtask

  // Reciprocal by the reference model's steps, for the sweep
  function automatic logic [23:0] reference_mantissa(input logic [23:0] mantissa);
    longint divisor;
    longint seed;
    longint m1;
    longint b1;
    longint y1;
    longint e2;
    longint d2;
    longint y2;
    divisor = 257 + 2 * longint'(mantissa[22:16]);
    seed = ((longint'(1) << 18) + divisor) / (2 * divisor);
    m1 = longint'(mantissa[23:8]) + 1;
    b1 = (longint'(1) << 25) - m1 * seed;
    y1 = (seed * b1) >>> 7;
    e2 = (longint'(1) << 49) - longint'(mantissa) * y1;
    d2 = e2 >>> 19;
    y2 = (y1 << 4) + ((y1 * d2) >>> 26);
    return 24'((y2 + 32) >>> 6);
  endfunction

  logic [639:0] vectors [MAX_POINTS];
  string        path;
  int           count;
  logic [31:0]  reciprocal;

  initial begin
    reset = 1'b1;
    issue_valid = 1'b0;
    issue_index = 3'd0;
    issue_a = '0;
    issue_b = '0;
    issue_c = '0;
    issue_x = '0;
    issue_y = '0;
    repeat (4) @(negedge clk);
    reset = 1'b0;

    if ($test$plusargs("sweep")) begin
      // Every fraction of 1/w in one binade: i/w = 1 gives the reciprocal itself, j/w = -1 its negative
      $display("point_unit: sweep of %0d reciprocal fractions, latency %0d", SWEEP_FRACTIONS, POINT_LATENCY);
      for (int fraction = 0; fraction < SWEEP_FRACTIONS; fraction++) begin
        if (fraction == 0) begin
          reciprocal = 32'h3F80_0000;
        end else begin
          reciprocal = {1'b0, 8'd126, 23'(reference_mantissa({1'b1, 23'(fraction)}))};
        end
        issue_point(0, 10'd0, 10'd0, {64'd0, 1'b0, 8'd127, 23'(fraction), 64'd0, 32'h3F80_0000, 64'd0, 32'hBF80_0000,
                                      64'd0, 32'h4000_0000, 64'd0, 32'hC000_0000},
                    {32'hC000_0000, 32'h4000_0000, reciprocal ^ 32'h8000_0000, reciprocal});
      end
    end else begin
      if (!$value$plusargs("vectors=%s", path)) begin
        path = "tests/cases/unit/point_random.hex";
      end
      $readmemh(path, vectors);
      count = int'(vectors[0][31:0]);
      if (count <= 0 || count >= MAX_POINTS) begin
        $fatal(1, "point_unit: no points in %s", path);
      end
      $display("point_unit: %0d points from %s, latency %0d", count, path, POINT_LATENCY);
      for (int p = 0; p < count; p++) begin
        if (p == count / 3) begin
          idle(3);
          reset_now(2);
        end
        issue_point(int'(vectors[p + 1][639:632]), vectors[p + 1][629:620], vectors[p + 1][617:608],
                    vectors[p + 1][607:128], vectors[p + 1][127:0]);
      end
    end
    idle(POINT_LATENCY + 2);
    if (due_queue.size() != 0) begin
      fail($sformatf("%0d records never came", due_queue.size()));
    end
    $display("point_unit: %0d records of points in flight at the reset were dropped", dropped);
    $display("point_unit: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "point_unit: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
