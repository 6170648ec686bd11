// Barycentric evaluator package

package bary_pkg;

  // Sizing
  localparam int LANES = 2;
  localparam int TILES = 16;
  localparam int TILES_PER_ROW = 8;

  // Quad fields on quad_data
  localparam int QUAD_WIDTH = 96;
  localparam int QUAD_COVERAGE_LSB = 0;
  localparam int QUAD_SLOT_LSB = 32;
  localparam int QUAD_X_LSB = 40;
  localparam int QUAD_Y_LSB = 48;
  localparam int QUAD_SAMPLES_LSB = 56;
  localparam int QUAD_CENTER_BIT = 58;
  localparam int QUAD_CENTROID_BIT = 59;
  localparam int QUAD_ALL_SAMPLES_BIT = 60;
  localparam int QUAD_TAG_LSB = 64;

  // Setup beats and packets
  localparam int COEF_WIDTH = 128;
  localparam int PACKET_WIDTH = 160;
  localparam int PACKET_BEATS = 4;

  // Result records
  localparam int RECORD_WIDTH = 128;
  localparam int HEADER_COVERAGE_LSB = 0;
  localparam int HEADER_TAG_LSB = 32;
  localparam int HEADER_X_LSB = 48;
  localparam int HEADER_Y_LSB = 56;
  localparam int HEADER_SAMPLES_LSB = 64;
  localparam int HEADER_REQUEST_LSB = 66;
  localparam int HEADER_OFFSETS_LSB = 96;

  // Ring frames
  localparam int RING_WIDTH = 32;
  localparam int RING_DATA_LSB = 0;
  localparam int RING_ADDRESS_LSB = 16;
  localparam int RING_COUNT_LSB = 23;
  localparam int RING_STATUS_LSB = 28;
  localparam int RING_OP_LSB = 30;
  localparam int RING_COUNT_ALL = 31;

  localparam logic [1:0] RING_STATUS_REQUEST = 2'd0;
  localparam logic [1:0] RING_STATUS_DONE = 2'd1;
  localparam logic [1:0] RING_STATUS_BUSY = 2'd2;
  localparam logic [1:0] RING_STATUS_ERROR = 2'd3;
  localparam logic [1:0] RING_OP_WRITE = 2'd0;
  localparam logic [1:0] RING_OP_READ = 2'd1;

  // Plane order within a point
  localparam int PLANES = 5;
  localparam int PLANE_I_OVER_W = 0;
  localparam int PLANE_J_OVER_W = 1;
  localparam int PLANE_ONE_OVER_W = 2;
  localparam int PLANE_LINEAR_I = 3;
  localparam int PLANE_LINEAR_J = 4;

  // Point unit latencies in cycles: issue to plane value, 1/w value to record, issue_index 4 to rec_valid
  localparam int PLANE_LATENCY = 6;
  localparam int DIVIDE_LATENCY = 13;
  localparam int POINT_LATENCY = PLANE_LATENCY + DIVIDE_LATENCY - 4;

endpackage
