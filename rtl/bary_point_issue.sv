// Point issue stage

module bary_point_issue
  import bary_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // Slot from the point walker
  input  logic                   slot_valid,
  input  logic                   slot_entry,
  input  logic [LANES-1:0]       slot_lane_valid,
  input  logic [LANES-1:0]       slot_lane_last,
  input  logic [LANES-1:0][9:0]  slot_x,
  input  logic [LANES-1:0][9:0]  slot_y,
  output logic                   slot_take,

  // Result queue room, and the records reserved in it
  input  logic                   slot_room,
  output logic [2:0]             reserve_count,

  // Coefficients w0 to w14 of both entries
  input  logic [1:0][479:0]      entry_coefficients,

  // Entries whose last evaluation issues
  output logic [1:0]             release_entries,

  // Lanes
  output logic [LANES-1:0]       issue_valid,
  output logic [LANES-1:0][2:0]  issue_index,
  output logic [LANES-1:0][31:0] issue_a,
  output logic [LANES-1:0][31:0] issue_b,
  output logic [LANES-1:0][31:0] issue_c,
  output logic [LANES-1:0][9:0]  issue_x,
  output logic [LANES-1:0][9:0]  issue_y
);

  localparam int BUNDLE = 3 + 96 + 1 + 1 + 10 + 10;

  logic [LANES-1:0]      active;
  logic [2:0]            index;
  logic [95:0]           coefficients;
  logic                  entry;
  logic [LANES-1:0]      lane_last;
  logic [LANES-1:0][9:0] lane_x;
  logic [LANES-1:0][9:0] lane_y;
  logic                  boundary;
  logic [2:0]            next_index;
  logic [479:0]          source;
  logic [95:0]           next_coefficients;
  logic [LANES-1:0]      lane_release;
  logic [LANES-1:0]      lane_last_issue;
  logic [LANES-1:0]      lane_entry;

  // Start a slot after index 4 of the last one, or when idle. Lane 0 has a point in every slot.
  assign boundary = !active[0] || (index == 3'd4);
  assign slot_take = boundary && slot_valid && slot_room;

  always_comb begin
    reserve_count = 3'd0;
    for (int l = 0; l < LANES; l++) begin
      reserve_count = reserve_count + {2'd0, slot_take && slot_lane_valid[l]};
    end
  end

  // Read the planes in the order 1/w, i/w, j/w, linear i, linear j
  assign next_index = boundary ? 3'd0 : index + 3'd1;
  assign source = entry_coefficients[boundary ? slot_entry : entry];

  always_comb begin
    case (next_index)
      3'd0: next_coefficients = source[96 * PLANE_ONE_OVER_W +: 96];
      3'd1: next_coefficients = source[96 * PLANE_I_OVER_W +: 96];
      3'd2: next_coefficients = source[96 * PLANE_J_OVER_W +: 96];
      3'd3: next_coefficients = source[96 * PLANE_LINEAR_I +: 96];
      default: next_coefficients = source[96 * PLANE_LINEAR_J +: 96];
    endcase
  end

  // Register the issue of lane 0
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= '0;
    end else if (boundary) begin
      active <= slot_take ? slot_lane_valid : '0;
    end
  end

  always_ff @(posedge clk) begin
    index <= next_index;
    coefficients <= next_coefficients;
  end

  always_ff @(posedge clk) begin
    if (slot_take) begin
      entry <= slot_entry;
      lane_last <= slot_lane_last;
      lane_x <= slot_x;
      lane_y <= slot_y;
    end
  end

  // Delay lane l by l cycles, so that its records never meet another lane's
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic              stage_valid [l + 1];
    logic [BUNDLE-1:0] stage_bundle [l + 1];

    assign stage_valid[0] = active[l];
    assign stage_bundle[0] = {index, coefficients, entry, lane_last[l], lane_x[l], lane_y[l]};

    for (genvar k = 1; k <= l; k++) begin : gen_delay
      always_ff @(posedge clk) begin
        if (reset) begin
          stage_valid[k] <= 1'b0;
        end else begin
          stage_valid[k] <= stage_valid[k - 1];
        end
      end

      always_ff @(posedge clk) begin
        stage_bundle[k] <= stage_bundle[k - 1];
      end
    end

    assign issue_valid[l] = stage_valid[l];
    assign {issue_index[l], issue_c[l], issue_b[l], issue_a[l], lane_entry[l], lane_last_issue[l], issue_x[l], issue_y[l]} = stage_bundle[l];
    assign lane_release[l] = stage_valid[l] && (issue_index[l] == 3'd4) && lane_last_issue[l];
  end

  // Free the entry when the last evaluation of its quad issues
  always_comb begin
    release_entries = 2'b00;
    for (int l = 0; l < LANES; l++) begin
      if (lane_release[l]) begin
        release_entries[lane_entry[l]] = 1'b1;
      end
    end
  end

endmodule
