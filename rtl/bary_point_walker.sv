// Point walker

module bary_point_walker
  import bary_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // Quad from centroid selection
  input  logic                  prep_ready,
  input  logic                  prep_entry,
  input  logic [31:0]           prep_offsets,

  // Entry contents
  input  logic [1:0][31:0]      entry_coverage,
  input  logic [1:0][4:0]       entry_x,
  input  logic [1:0][4:0]       entry_y,
  input  logic [1:0][1:0]       entry_samples,
  input  logic [1:0][2:0]       entry_request,
  input  logic [1:0][15:0]      entry_tag,

  // Table
  input  logic [255:0]          sample_offsets,

  // Header for the result queue
  input  logic                  header_ready,
  output logic                  header_push,
  output logic [31:0]           header_coverage,
  output logic [15:0]           header_tag,
  output logic [4:0]            header_x,
  output logic [4:0]            header_y,
  output logic [1:0]            header_samples,
  output logic [2:0]            header_request,
  output logic [31:0]           header_offsets,
  output logic [3:0]            header_points,

  // Entry of a quad without points
  output logic [1:0]            zero_release,

  // Walking a quad, so the table is in use
  output logic                  busy,

  // Slot of LANES points for the issue stage
  output logic                  slot_valid,
  output logic                  slot_entry,
  output logic [LANES-1:0]      slot_lane_valid,
  output logic [LANES-1:0]      slot_lane_last,
  output logic [LANES-1:0][9:0] slot_x,
  output logic [LANES-1:0][9:0] slot_y,
  input  logic                  slot_take
);

  // Move a cursor {pixel[2:0], step[3:0]} on by count points. It crosses more than one pixel when a pixel
  // has fewer points than count, and pixel 4 means that the quad is done.
  function automatic logic [6:0] advance(input logic [6:0] cursor, input logic [3:0] points, input int count);
    logic [5:0] sum;
    logic [6:0] next;
    sum = {2'd0, cursor[3:0]} + 6'(count);
    next = {cursor[6:4], sum[3:0]};
    for (int k = 1; k <= count; k++) begin
      if (sum >= 6'(k) * {2'd0, points}) begin
        next = {cursor[6:4] + 3'(k), 4'(sum - 6'(k) * {2'd0, points})};
      end
    end
    return next;
  endfunction

  logic                  walk_entry;
  logic [4:0]            walk_x;
  logic [4:0]            walk_y;
  logic [1:0]            walk_request;
  logic [3:0]            walk_points;
  logic [31:0]           walk_offsets;
  logic [LANES-1:0][6:0] cursor;
  logic [3:0]            new_points;
  logic [LANES-1:0][6:0] first_cursor;
  logic [LANES-1:0][6:0] next_cursor;
  logic                  produce;
  logic [LANES-1:0][1:0] lane_pixel;
  logic [LANES-1:0][3:0] lane_step;
  logic [LANES-1:0]      lane_center;
  logic [LANES-1:0]      lane_centroid;
  logic [LANES-1:0][2:0] lane_sample;
  logic [LANES-1:0]      lane_valid;
  logic [LANES-1:0]      lane_last;
  logic [LANES-1:0][7:0] lane_offset;
  logic [LANES-1:0][9:0] lane_x;
  logic [LANES-1:0][9:0] lane_y;

  // Count the points per pixel of the offered quad
  always_comb begin
    new_points = {3'd0, entry_request[prep_entry][0]} + {3'd0, entry_request[prep_entry][1]};
    if (entry_request[prep_entry][2]) begin
      new_points = new_points + (4'd1 << entry_samples[prep_entry]);
    end
  end

  // Take a quad when its header has a place
  assign header_push = prep_ready && !busy && header_ready;
  assign header_coverage = entry_coverage[prep_entry];
  assign header_tag = entry_tag[prep_entry];
  assign header_x = entry_x[prep_entry];
  assign header_y = entry_y[prep_entry];
  assign header_samples = entry_samples[prep_entry];
  assign header_request = entry_request[prep_entry];
  assign header_offsets = prep_offsets;
  assign header_points = new_points;

  // Free the entry of a quad without points at once
  assign zero_release[0] = header_push && (new_points == 4'd0) && !prep_entry;
  assign zero_release[1] = header_push && (new_points == 4'd0) && prep_entry;

  // Step lane l over points l, l + LANES and so on
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      first_cursor[l] = advance(7'd0, new_points, l);
      next_cursor[l] = advance(cursor[l], walk_points, LANES);
    end
  end

  // Place each lane's point
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_pixel[l] = cursor[l][5:4];
      lane_step[l] = cursor[l][3:0];
      lane_center[l] = walk_request[0] && (lane_step[l] == 4'd0);
      lane_centroid[l] = walk_request[1] && (lane_step[l] == {3'd0, walk_request[0]});
      lane_sample[l] = 3'(lane_step[l] - {3'd0, walk_request[0]} - {3'd0, walk_request[1]});
      lane_valid[l] = !cursor[l][6];
      lane_last[l] = (lane_pixel[l] == 2'd3) && (lane_step[l] + 4'd1 == walk_points);
      if (lane_center[l]) begin
        lane_offset[l] = 8'h00;
      end else if (lane_centroid[l]) begin
        lane_offset[l] = walk_offsets[8 * lane_pixel[l] +: 8];
      end else begin
        lane_offset[l] = sample_offsets[8 * {lane_pixel[l], lane_sample[l]} +: 8];
      end
      lane_x[l] = {walk_x, lane_pixel[l][0], !lane_offset[l][3], lane_offset[l][2:0]};
      lane_y[l] = {walk_y, lane_pixel[l][1], !lane_offset[l][7], lane_offset[l][6:4]};
    end
  end

  // Track the quad being walked
  assign produce = busy && !slot_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (header_push) begin
      busy <= new_points != 4'd0;
    end else if (produce && (|(lane_valid & lane_last))) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_push) begin
      walk_entry <= prep_entry;
      walk_x <= entry_x[prep_entry];
      walk_y <= entry_y[prep_entry];
      walk_request <= entry_request[prep_entry][1:0];
      walk_points <= new_points;
      walk_offsets <= prep_offsets;
      cursor <= first_cursor;
    end else if (produce) begin
      cursor <= next_cursor;
    end
  end

  // Register the slot
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
    end else if (produce) begin
      slot_valid <= 1'b1;
    end else if (slot_take) begin
      slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (produce) begin
      slot_entry <= walk_entry;
      slot_lane_valid <= lane_valid;
      slot_lane_last <= lane_last;
      slot_x <= lane_x;
      slot_y <= lane_y;
    end
  end

endmodule
