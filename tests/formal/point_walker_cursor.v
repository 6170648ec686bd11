// Point walker with and without the cursor mutant

module point_walker_cursor (
  input          clk,
  input          reset,
  input          prep_ready,
  input          prep_entry,
  input  [31:0]  prep_offsets,
  input  [63:0]  entry_coverage,
  input  [9:0]   entry_x,
  input  [9:0]   entry_y,
  input  [3:0]   entry_samples,
  input  [5:0]   entry_request,
  input  [31:0]  entry_tag,
  input  [255:0] sample_offsets,
  input          header_ready,
  input          slot_take
);

  wire [125:0] original_header;
  wire [1:0]   original_zero_release;
  wire         original_busy;
  wire [45:0]  original_slot;

  wire [125:0] mutant_header;
  wire [1:0]   mutant_zero_release;
  wire         mutant_busy;
  wire [45:0]  mutant_slot;

  // Original walker
  bary_point_walker u_original (
    .clk             (clk),
    .reset           (reset),
    .prep_ready      (prep_ready),
    .prep_entry      (prep_entry),
    .prep_offsets    (prep_offsets),
    .entry_coverage  (entry_coverage),
    .entry_x         (entry_x),
    .entry_y         (entry_y),
    .entry_samples   (entry_samples),
    .entry_request   (entry_request),
    .entry_tag       (entry_tag),
    .sample_offsets  (sample_offsets),
    .header_ready    (header_ready),
    .header_push     (original_header[0]),
    .header_coverage (original_header[32:1]),
    .header_tag      (original_header[48:33]),
    .header_x        (original_header[53:49]),
    .header_y        (original_header[58:54]),
    .header_samples  (original_header[60:59]),
    .header_request  (original_header[63:61]),
    .header_offsets  (original_header[95:64]),
    .header_points   (original_header[99:96]),
    .zero_release    (original_zero_release),
    .busy            (original_busy),
    .slot_valid      (original_slot[0]),
    .slot_entry      (original_slot[1]),
    .slot_lane_valid (original_slot[3:2]),
    .slot_lane_last  (original_slot[5:4]),
    .slot_x          (original_slot[25:6]),
    .slot_y          (original_slot[45:26]),
    .slot_take       (slot_take)
  );

  // Mutant walker
  bary_point_walker_mutant u_mutant (
    .clk             (clk),
    .reset           (reset),
    .prep_ready      (prep_ready),
    .prep_entry      (prep_entry),
    .prep_offsets    (prep_offsets),
    .entry_coverage  (entry_coverage),
    .entry_x         (entry_x),
    .entry_y         (entry_y),
    .entry_samples   (entry_samples),
    .entry_request   (entry_request),
    .entry_tag       (entry_tag),
    .sample_offsets  (sample_offsets),
    .header_ready    (header_ready),
    .header_push     (mutant_header[0]),
    .header_coverage (mutant_header[32:1]),
    .header_tag      (mutant_header[48:33]),
    .header_x        (mutant_header[53:49]),
    .header_y        (mutant_header[58:54]),
    .header_samples  (mutant_header[60:59]),
    .header_request  (mutant_header[63:61]),
    .header_offsets  (mutant_header[95:64]),
    .header_points   (mutant_header[99:96]),
    .zero_release    (mutant_zero_release),
    .busy            (mutant_busy),
    .slot_valid      (mutant_slot[0]),
    .slot_entry      (mutant_slot[1]),
    .slot_lane_valid (mutant_slot[3:2]),
    .slot_lane_last  (mutant_slot[5:4]),
    .slot_x          (mutant_slot[25:6]),
    .slot_y          (mutant_slot[45:26]),
    .slot_take       (slot_take)
  );

  assign original_header[125:100] = 26'd0;
  assign mutant_header[125:100] = 26'd0;

  // Start in reset
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (reset);
    end
  end

  // Reach the last slot of a quad with both lanes valid, which the reach task must find
  parameter REACH = 0;

  always @* begin
    if (REACH && started) begin
      assert (!(original_slot[0] && original_slot[3:2] == 2'b11 && original_slot[5]));
    end
  end

  // Compare every output after the first edge
  always @* begin
    if (!REACH && started) begin
      assert (original_header == mutant_header);
      assert (original_zero_release == mutant_zero_release);
      assert (original_busy == mutant_busy);
      assert (original_slot == mutant_slot);
    end
  end

endmodule
