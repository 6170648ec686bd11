// Point unit

module bary_point_unit
  import bary_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         issue_valid,
  input  logic [2:0]   issue_index,
  input  logic [31:0]  issue_a,
  input  logic [31:0]  issue_b,
  input  logic [31:0]  issue_c,
  input  logic [9:0]   issue_x,
  input  logic [9:0]   issue_y,
  output logic         rec_valid,
  output logic [127:0] rec_data
);

  // Evaluate one plane a cycle; the issue ports come straight from registers in the tile
  logic [31:0] plane;

  bary_plane_eval u_plane_eval (
    .clk    (clk),
    .a      (issue_a),
    .b      (issue_b),
    .c      (issue_c),
    .x      (issue_x),
    .y      (issue_y),
    .result (plane)
  );

  // Follow each evaluation to the evaluator's output
  logic [PLANE_LATENCY-1:0] stage_valid;
  logic [2:0]               stage_index [PLANE_LATENCY];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[PLANE_LATENCY-2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_index[0] <= issue_index;
    for (int k = 1; k < PLANE_LATENCY; k++) begin
      stage_index[k] <= stage_index[k - 1];
    end
  end

  logic       plane_valid;
  logic [2:0] plane_index;

  assign plane_valid = stage_valid[PLANE_LATENCY-1];
  assign plane_index = stage_index[PLANE_LATENCY-1];

  // Alternate between two entries from point to point
  logic entry;
  logic point_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry <= 1'b0;
    end else if (plane_valid & (plane_index == 3'd0)) begin
      entry <= ~entry;
    end
  end

  assign point_entry = (plane_valid & (plane_index == 3'd0)) ? ~entry : entry;

  // Divide 1/w into i/w and j/w
  logic        divide_valid;
  logic        divide_entry;
  logic [31:0] perspective_i;
  logic [31:0] perspective_j;

  bary_divide u_divide (
    .clk           (clk),
    .reset         (reset),
    .value_valid   (plane_valid),
    .value_index   (plane_index),
    .value_entry   (point_entry),
    .value         (plane),
    .result_valid  (divide_valid),
    .result_entry  (divide_entry),
    .perspective_i (perspective_i),
    .perspective_j (perspective_j)
  );

  // Hold the linear planes until the divide finishes, two entries since the next point arrives first
  logic [31:0] linear_i [2];
  logic [31:0] linear_j [2];

  always_ff @(posedge clk) begin
    if (plane_valid & (plane_index == 3'd3)) begin
      linear_i[point_entry] <= plane;
    end
    if (plane_valid & (plane_index == 3'd4)) begin
      linear_j[point_entry] <= plane;
    end
  end

  assign rec_valid = divide_valid;
  assign rec_data = {linear_j[divide_entry], linear_i[divide_entry], perspective_j, perspective_i};

endmodule
