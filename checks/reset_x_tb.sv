// Control outputs after reset from an unknown start

`timescale 1ns/1ps

module reset_x_tb;

  // Minimum reset lengths of the specification, and the checked span after them
  localparam int CORE_RESET_CYCLES = 5;
  localparam int RING_RESET_CYCLES = 3;
  localparam int SETTLE_CYCLES = 5;
  localparam int CHECKED_RING_CYCLES = 64;

  logic                clk = 1'b0;
  logic                ring_clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                ring_rst_n = 1'b0;
  logic [95:0]         quad_data = '0;
  logic [127:0]        coef_data = '0;
  logic [31:0]         ring_in_data = '0;
  logic [17:0]         scan_out;
  logic                quad_ready;
  logic                coef_ready;
  logic                ring_out_valid;
  logic [31:0]         ring_out_data;
  logic [15:0]         res_valid;
  logic [15:0]         res_last;
  logic [2047:0]       res_data;

  always #0.347 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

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
    .quad_data      (quad_data),
    .coef_valid     (1'b0),
    .coef_ready     (coef_ready),
    .coef_data      (coef_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .res_valid      (res_valid),
    .res_ready      ('1),
    .res_last       (res_last),
    .res_data       (res_data)
  );

  int unsigned unknown = 0;
  int unsigned samples = 0;
  string first_unknown = "";
  bit checking = 1'b0;
  realtime last_unknown = -1;
  string last_unknown_names = "";

  // Count one output that is not 0 or 1
  task automatic sample(string name, logic [15:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        if (unknown == 0)
          first_unknown = $sformatf("%s[%0d] = %b at %0t ps", name, bit_index, value[bit_index], $realtime);
        unknown++;
      end
    end
  endtask

  // Sample in the middle of every core cycle
  always @(negedge clk) begin
    if ($isunknown({quad_ready, coef_ready, ring_out_valid, res_valid, res_last})) begin
      last_unknown = $realtime;
      last_unknown_names = {$isunknown(quad_ready) ? " quad_ready" : "", $isunknown(coef_ready) ? " coef_ready" : "",
                            $isunknown(ring_out_valid) ? " ring_out_valid" : "", $isunknown(res_valid) ? " res_valid" : "",
                            $isunknown(res_last) ? " res_last" : ""};
    end
    if (checking) begin
      sample("quad_ready", 16'(quad_ready), 1);
      sample("coef_ready", 16'(coef_ready), 1);
      sample("ring_out_valid", 16'(ring_out_valid), 1);
      sample("res_valid", res_valid, 16);
      sample("res_last", res_last, 16);
      samples++;
    end
  end

  initial begin
    $display("reset_x: both resets low from time 0, every register unknown");

    // Release the core reset after its minimum length
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
    $display("reset_x: rst_n released after %0d clk cycles at %0t ps", CORE_RESET_CYCLES, $realtime);

    // Release the ring reset after its minimum length
    wait (ring_clk === 1'b0);
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #0.1 ring_rst_n = 1'b1;
    $display("reset_x: ring_rst_n released after %0d ring_clk cycles at %0t ps", RING_RESET_CYCLES, $realtime);

    // Check once the later reset has passed the top's synchronizer, the distribution register and the tile's
    repeat (SETTLE_CYCLES) @(posedge ring_clk);
    checking = 1'b1;
    $display("reset_x: checking quad_ready, coef_ready, ring_out_valid, res_valid and res_last from %0t ps", $realtime);
    repeat (CHECKED_RING_CYCLES) @(posedge ring_clk);
    checking = 1'b0;
    if (last_unknown >= 0)
      $display("reset_x: last unknown at %0t ps:%s", last_unknown, last_unknown_names);

    if (samples == 0 || unknown != 0) begin
      $display("FAIL reset-bary_top: %0d unknown output bits in %0d cycles, first %s", unknown, samples,
               first_unknown);
      $fatal(1);
    end
    $display("PASS reset-bary_top: 35 control output bits known in all %0d core cycles after both resets", samples);
    $finish;
  end

endmodule
