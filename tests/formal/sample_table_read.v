// Ring node and sample table with and without the read register mutant

module sample_table_read (
  input          clk,
  input          ring_clk,
  input          reset,
  input          ring_reset,
  input          scan_en,
  input          table_in_use,
  input          ring_fwd_in_valid,
  input  [31:0]  ring_fwd_in_data,
  input          ring_ret_in_valid,
  input  [31:0]  ring_ret_in_data
);

  wire         original_fwd_out_valid;
  wire [31:0]  original_fwd_out_data;
  wire         original_ret_out_valid;
  wire [31:0]  original_ret_out_data;
  wire         original_request;
  wire         original_hold_write;
  wire [3:0]   original_hold_address;
  wire [15:0]  original_hold_data;
  wire         original_ack;
  wire [15:0]  original_read_data;
  wire         original_core_in_reset;
  wire         original_write_pending;
  wire [255:0] original_offsets;
  wire [255:0] original_nearer;

  wire         mutant_fwd_out_valid;
  wire [31:0]  mutant_fwd_out_data;
  wire         mutant_ret_out_valid;
  wire [31:0]  mutant_ret_out_data;
  wire         mutant_request;
  wire         mutant_hold_write;
  wire [3:0]   mutant_hold_address;
  wire [15:0]  mutant_hold_data;
  wire         mutant_ack;
  wire [15:0]  mutant_read_data;
  wire         mutant_core_in_reset;
  wire         mutant_write_pending;
  wire [255:0] mutant_offsets;
  wire [255:0] mutant_nearer;

  // Original crossing, wired as in the tile
  bary_ring_node u_original_node (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .ring_fwd_in_valid  (ring_fwd_in_valid),
    .ring_fwd_in_data   (ring_fwd_in_data),
    .ring_fwd_out_valid (original_fwd_out_valid),
    .ring_fwd_out_data  (original_fwd_out_data),
    .ring_ret_in_valid  (ring_ret_in_valid),
    .ring_ret_in_data   (ring_ret_in_data),
    .ring_ret_out_valid (original_ret_out_valid),
    .ring_ret_out_data  (original_ret_out_data),
    .request            (original_request),
    .hold_write         (original_hold_write),
    .hold_address       (original_hold_address),
    .hold_data          (original_hold_data),
    .ack                (original_ack),
    .read_data          (original_read_data),
    .core_in_reset      (original_core_in_reset)
  );

  bary_sample_table u_original_table (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .ring_request   (original_request),
    .hold_write     (original_hold_write),
    .hold_address   (original_hold_address),
    .hold_data      (original_hold_data),
    .ack            (original_ack),
    .read_data      (original_read_data),
    .core_in_reset  (original_core_in_reset),
    .table_in_use   (table_in_use),
    .write_pending  (original_write_pending),
    .sample_offsets (original_offsets),
    .sample_nearer  (original_nearer)
  );

  // Mutant crossing
  bary_ring_node u_mutant_node (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .ring_fwd_in_valid  (ring_fwd_in_valid),
    .ring_fwd_in_data   (ring_fwd_in_data),
    .ring_fwd_out_valid (mutant_fwd_out_valid),
    .ring_fwd_out_data  (mutant_fwd_out_data),
    .ring_ret_in_valid  (ring_ret_in_valid),
    .ring_ret_in_data   (ring_ret_in_data),
    .ring_ret_out_valid (mutant_ret_out_valid),
    .ring_ret_out_data  (mutant_ret_out_data),
    .request            (mutant_request),
    .hold_write         (mutant_hold_write),
    .hold_address       (mutant_hold_address),
    .hold_data          (mutant_hold_data),
    .ack                (mutant_ack),
    .read_data          (mutant_read_data),
    .core_in_reset      (mutant_core_in_reset)
  );

  bary_sample_table_mutant u_mutant_table (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .ring_request   (mutant_request),
    .hold_write     (mutant_hold_write),
    .hold_address   (mutant_hold_address),
    .hold_data      (mutant_hold_data),
    .ack            (mutant_ack),
    .read_data      (mutant_read_data),
    .core_in_reset  (mutant_core_in_reset),
    .table_in_use   (table_in_use),
    .write_pending  (mutant_write_pending),
    .sample_offsets (mutant_offsets),
    .sample_nearer  (mutant_nearer)
  );

  // Start with both resets applied
  reg started = 1'b0;
  reg ring_started = 1'b0;
  reg first_step = 1'b1;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(posedge ring_clk) begin
    ring_started <= 1'b1;
  end

  always @($global_clock) begin
    first_step <= 1'b0;
  end

  always @* begin
    if (!started) begin
      assume (reset);
    end
    if (!ring_started) begin
      assume (ring_reset);
    end
  end

  // Keep scan off unless SCAN is set
  parameter SCAN = 0;

  always @* begin
    if (!SCAN) begin
      assume (!scan_en);
    end
  end

  // Change each input only at a rising edge of its own clock, as the flops that drive it in the tile do
  always @($global_clock) begin
    if (!first_step && !$rose(clk)) begin
      assume ($stable(reset));
      assume ($stable(scan_en));
      assume ($stable(table_in_use));
    end
    if (!first_step && !$rose(ring_clk)) begin
      assume ($stable(ring_reset));
      assume ($stable(ring_fwd_in_valid));
      assume ($stable(ring_fwd_in_data));
      assume ($stable(ring_ret_in_valid));
      assume ($stable(ring_ret_in_data));
    end
  end

  // Hold each reset at the tile for the specification's minimum length, less one cycle for the pin's phase
  parameter RESET_CYCLES = 4;
  parameter RING_RESET_CYCLES = 2;
  reg [2:0] reset_cycles = 3'd0;
  reg [2:0] ring_reset_cycles = 3'd0;

  always @(posedge clk) begin
    if (!reset) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_reset) begin
      ring_reset_cycles <= 3'd0;
    end else if (ring_reset_cycles != 3'd7) begin
      ring_reset_cycles <= ring_reset_cycles + 3'd1;
    end
  end

  always @* begin
    if (!reset && reset_cycles != 3'd0) begin
      assume (reset_cycles >= RESET_CYCLES);
    end
    if (!ring_reset && ring_reset_cycles != 3'd0) begin
      assume (ring_reset_cycles >= RING_RESET_CYCLES);
    end
  end

  // Give the core clock at least CORE_EDGES rising edges in each ring clock cycle
  parameter CORE_EDGES = 2;
  reg [2:0] core_edges = CORE_EDGES;

  always @($global_clock) begin
    if ($rose(ring_clk)) begin
      assume (core_edges == CORE_EDGES);
      core_edges <= 3'd0;
    end else if ($rose(clk) && core_edges != CORE_EDGES) begin
      core_edges <= core_edges + 3'd1;
    end
  end

  // Reach a read that this node answers from its fetched data, which the reach task must find
  parameter REACH = 0;
  reg read_request = 1'b0;

  always @(posedge ring_clk) begin
    read_request <= ring_fwd_in_valid && ring_fwd_in_data[31:28] == 4'b0100 && ring_fwd_in_data[27:23] == 5'd0;
  end

  always @* begin
    if (REACH && started) begin
      assert (!(read_request && original_fwd_out_valid && original_fwd_out_data[29:28] == 2'd1));
    end
  end

  // Compare the ring, the table and its order bits
  always @* begin
    if (!REACH && started && ring_started) begin
      assert (original_fwd_out_valid == mutant_fwd_out_valid);
      assert (original_fwd_out_data == mutant_fwd_out_data);
      assert (original_ret_out_valid == mutant_ret_out_valid);
      assert (original_ret_out_data == mutant_ret_out_data);
      assert (original_write_pending == mutant_write_pending);
      assert (original_offsets == mutant_offsets);
      assert (original_nearer == mutant_nearer);
    end
  end

endmodule
