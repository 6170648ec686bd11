// Centroid selection

module bary_centroid (
  input  logic                 clk,
  input  logic                 reset,

  // Oldest waiting packet
  input  logic                 candidate_valid,
  input  logic                 candidate_entry,
  input  logic [1:0][31:0]     entry_coverage,
  input  logic [1:0][1:0]      entry_samples,
  output logic                 start,

  // Table
  input  logic [255:0]         sample_offsets,
  input  logic [3:0][7:0][7:0] sample_nearer,
  input  logic                 write_pending,

  // Quad handed to the point walker
  output logic                 busy,
  output logic                 ready,
  output logic                 entry,
  output logic [31:0]          offsets,
  input  logic                 take
);

  logic [7:0]      sample_mask;
  logic [31:0]     masked_coverage;
  logic [3:0]      pixel_center;
  logic [31:0]     coverage;
  logic [3:0]      center_only;
  logic [3:0][7:0] nearest;
  logic [31:0]     selected;

  // Hold the next quad back while a table write is pending
  assign start = candidate_valid && (!busy || take) && !write_pending;

  // Mask samples beyond the sample count
  always_comb begin
    case (entry_samples[candidate_entry])
      2'd0: sample_mask = 8'h01;
      2'd1: sample_mask = 8'h03;
      2'd2: sample_mask = 8'h0F;
      default: sample_mask = 8'hFF;
    endcase
    for (int p = 0; p < 4; p++) begin
      masked_coverage[8 * p +: 8] = entry_coverage[candidate_entry][8 * p +: 8] & sample_mask;
      pixel_center[p] = (masked_coverage[8 * p +: 8] == sample_mask) || (masked_coverage[8 * p +: 8] == 8'h00);
    end
  end

  // Track the quad in the stage
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      ready <= 1'b0;
    end else begin
      busy <= start || (busy && !take);
      ready <= busy && !take;
    end
  end

  // Register the coverage
  always_ff @(posedge clk) begin
    if (start) begin
      entry <= candidate_entry;
      coverage <= masked_coverage;
      center_only <= pixel_center;
    end
  end

  // Select the nearest covered sample of each pixel
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      selected[8 * p +: 8] = 8'h00;
      for (int s = 0; s < 8; s++) begin
        nearest[p][s] = coverage[8 * p + s];
        for (int t = 0; t < 8; t++) begin
          nearest[p][s] = nearest[p][s] && (!coverage[8 * p + t] || sample_nearer[p][s][t]);
        end
        if (nearest[p][s] && !center_only[p]) begin
          selected[8 * p +: 8] = selected[8 * p +: 8] | sample_offsets[8 * (8 * p + s) +: 8];
        end
      end
    end
  end

  // Register the offsets one cycle after the coverage
  always_ff @(posedge clk) begin
    offsets <= selected;
  end

endmodule
