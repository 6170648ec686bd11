// Barycentric evaluator tile

module bary_tile
  import bary_pkg::*;
(
  // West
  input  logic                    pkt_in_valid,
  input  logic                    pkt_in_sop,
  input  logic [2:0]              pkt_in_dest,
  input  logic [PACKET_WIDTH-1:0] pkt_in_data,
  output logic [7:0]              credit_out,
  input  logic                    ring_fwd_in_valid,
  input  logic [RING_WIDTH-1:0]   ring_fwd_in_data,
  output logic                    ring_ret_out_valid,
  output logic [RING_WIDTH-1:0]   ring_ret_out_data,
  input  logic [8:0]              scan_in,

  // East
  output logic                    pkt_out_valid,
  output logic                    pkt_out_sop,
  output logic [2:0]              pkt_out_dest,
  output logic [PACKET_WIDTH-1:0] pkt_out_data,
  input  logic [6:0]              credit_in,
  output logic                    ring_fwd_out_valid,
  output logic [RING_WIDTH-1:0]   ring_fwd_out_data,
  input  logic                    ring_ret_in_valid,
  input  logic [RING_WIDTH-1:0]   ring_ret_in_data,
  output logic [8:0]              scan_out,

  // South
  output logic                    res_valid,
  input  logic                    res_ready,
  output logic                    res_last,
  output logic [RECORD_WIDTH-1:0] res_data,

  // North
  input  logic                    clk,
  input  logic                    ring_clk,
  input  logic                    rst_n,
  input  logic                    ring_rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode
);

  logic                          reset;
  logic                          ring_reset;
  logic                          take_valid;
  logic [1:0]                    take_beat;
  logic                          candidate_valid;
  logic                          candidate_entry;
  logic                          candidate_take;
  logic [1:0]                    release_entries;
  logic [1:0]                    issue_release;
  logic [1:0]                    zero_release;
  logic [1:0][31:0]              entry_coverage;
  logic [1:0][4:0]               entry_x;
  logic [1:0][4:0]               entry_y;
  logic [1:0][1:0]               entry_samples;
  logic [1:0][2:0]               entry_request;
  logic [1:0][15:0]              entry_tag;
  logic [1:0][479:0]             entry_coefficients;
  logic                          ring_request;
  logic                          hold_write;
  logic [3:0]                    hold_address;
  logic [15:0]                   hold_data;
  logic                          ack;
  logic [15:0]                   read_data;
  logic                          core_in_reset;
  logic                          table_in_use;
  logic                          write_pending;
  logic [255:0]                  sample_offsets;
  logic [3:0][7:0][7:0]          sample_nearer;
  logic                          prep_busy;
  logic                          prep_ready;
  logic                          prep_entry;
  logic [31:0]                   prep_offsets;
  logic                          walker_busy;
  logic                          header_ready;
  logic                          header_push;
  logic [31:0]                   header_coverage;
  logic [15:0]                   header_tag;
  logic [4:0]                    header_x;
  logic [4:0]                    header_y;
  logic [1:0]                    header_samples;
  logic [2:0]                    header_request;
  logic [31:0]                   header_offsets;
  logic [3:0]                    header_points;
  logic                          slot_valid;
  logic                          slot_entry;
  logic [LANES-1:0]              slot_lane_valid;
  logic [LANES-1:0]              slot_lane_last;
  logic [LANES-1:0][9:0]         slot_x;
  logic [LANES-1:0][9:0]         slot_y;
  logic                          slot_take;
  logic                          slot_room;
  logic [2:0]                    reserve_count;
  logic [LANES-1:0]              issue_valid;
  logic [LANES-1:0][2:0]         issue_index;
  logic [LANES-1:0][31:0]        issue_a;
  logic [LANES-1:0][31:0]        issue_b;
  logic [LANES-1:0][31:0]        issue_c;
  logic [LANES-1:0][9:0]         issue_x;
  logic [LANES-1:0][9:0]         issue_y;
  logic [LANES-1:0]              rec_valid;
  logic [LANES-1:0][127:0]       rec_data;

  // Tie off scan, which is stitched after synthesis
  assign scan_out = 9'd0;

  // Synchronize the resets
  bary_reset_sync u_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n     (rst_n),
    .reset     (reset)
  );

  bary_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .test_mode (test_mode),
    .rst_n     (ring_rst_n),
    .reset     (ring_reset)
  );

  // Pass the packet bus
  bary_packet_hop u_hop (
    .clk           (clk),
    .reset         (reset),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_sop    (pkt_in_sop),
    .pkt_in_dest   (pkt_in_dest),
    .pkt_in_data   (pkt_in_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_sop   (pkt_out_sop),
    .pkt_out_dest  (pkt_out_dest),
    .pkt_out_data  (pkt_out_data),
    .take_valid    (take_valid),
    .take_beat     (take_beat)
  );

  // Buffer packets and return credits
  assign release_entries = issue_release | zero_release;

  bary_packet_buffer u_buffer (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .take_valid         (take_valid),
    .take_beat          (take_beat),
    .take_data          (pkt_out_data),
    .candidate_valid    (candidate_valid),
    .candidate_entry    (candidate_entry),
    .candidate_take     (candidate_take),
    .release_entries    (release_entries),
    .credit_in          (credit_in),
    .credit_out         (credit_out),
    .entry_coverage     (entry_coverage),
    .entry_x            (entry_x),
    .entry_y            (entry_y),
    .entry_samples      (entry_samples),
    .entry_request      (entry_request),
    .entry_tag          (entry_tag),
    .entry_coefficients (entry_coefficients)
  );

  // Serve the ring
  bary_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .ring_fwd_in_valid  (ring_fwd_in_valid),
    .ring_fwd_in_data   (ring_fwd_in_data),
    .ring_fwd_out_valid (ring_fwd_out_valid),
    .ring_fwd_out_data  (ring_fwd_out_data),
    .ring_ret_in_valid  (ring_ret_in_valid),
    .ring_ret_in_data   (ring_ret_in_data),
    .ring_ret_out_valid (ring_ret_out_valid),
    .ring_ret_out_data  (ring_ret_out_data),
    .request            (ring_request),
    .hold_write         (hold_write),
    .hold_address       (hold_address),
    .hold_data          (hold_data),
    .ack                (ack),
    .read_data          (read_data),
    .core_in_reset      (core_in_reset)
  );

  // Keep the sample-position table
  assign table_in_use = prep_busy || walker_busy;

  bary_sample_table u_table (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .ring_request   (ring_request),
    .hold_write     (hold_write),
    .hold_address   (hold_address),
    .hold_data      (hold_data),
    .ack            (ack),
    .read_data      (read_data),
    .core_in_reset  (core_in_reset),
    .table_in_use   (table_in_use),
    .write_pending  (write_pending),
    .sample_offsets (sample_offsets),
    .sample_nearer  (sample_nearer)
  );

  // Select centroids
  bary_centroid u_centroid (
    .clk             (clk),
    .reset           (reset),
    .candidate_valid (candidate_valid),
    .candidate_entry (candidate_entry),
    .entry_coverage  (entry_coverage),
    .entry_samples   (entry_samples),
    .start           (candidate_take),
    .sample_offsets  (sample_offsets),
    .sample_nearer   (sample_nearer),
    .write_pending   (write_pending),
    .busy            (prep_busy),
    .ready           (prep_ready),
    .entry           (prep_entry),
    .offsets         (prep_offsets),
    .take            (header_push)
  );

  // Walk the points
  bary_point_walker u_walker (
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
    .header_push     (header_push),
    .header_coverage (header_coverage),
    .header_tag      (header_tag),
    .header_x        (header_x),
    .header_y        (header_y),
    .header_samples  (header_samples),
    .header_request  (header_request),
    .header_offsets  (header_offsets),
    .header_points   (header_points),
    .zero_release    (zero_release),
    .busy            (walker_busy),
    .slot_valid      (slot_valid),
    .slot_entry      (slot_entry),
    .slot_lane_valid (slot_lane_valid),
    .slot_lane_last  (slot_lane_last),
    .slot_x          (slot_x),
    .slot_y          (slot_y),
    .slot_take       (slot_take)
  );

  // Issue slots to the lanes
  bary_point_issue u_issue (
    .clk                (clk),
    .reset              (reset),
    .slot_valid         (slot_valid),
    .slot_entry         (slot_entry),
    .slot_lane_valid    (slot_lane_valid),
    .slot_lane_last     (slot_lane_last),
    .slot_x             (slot_x),
    .slot_y             (slot_y),
    .slot_take          (slot_take),
    .slot_room          (slot_room),
    .reserve_count      (reserve_count),
    .entry_coefficients (entry_coefficients),
    .release_entries    (issue_release),
    .issue_valid        (issue_valid),
    .issue_index        (issue_index),
    .issue_a            (issue_a),
    .issue_b            (issue_b),
    .issue_c            (issue_c),
    .issue_x            (issue_x),
    .issue_y            (issue_y)
  );

  // Evaluate points
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    bary_point_unit u_point_unit (
      .clk         (clk),
      .reset       (reset),
      .issue_valid (issue_valid[l]),
      .issue_index (issue_index[l]),
      .issue_a     (issue_a[l]),
      .issue_b     (issue_b[l]),
      .issue_c     (issue_c[l]),
      .issue_x     (issue_x[l]),
      .issue_y     (issue_y[l]),
      .rec_valid   (rec_valid[l]),
      .rec_data    (rec_data[l])
    );
  end

  // Queue the results
  bary_result_queue u_result_queue (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .header_push     (header_push),
    .header_coverage (header_coverage),
    .header_tag      (header_tag),
    .header_x        (header_x),
    .header_y        (header_y),
    .header_samples  (header_samples),
    .header_request  (header_request),
    .header_offsets  (header_offsets),
    .header_points   (header_points),
    .header_ready    (header_ready),
    .reserve_count   (reserve_count),
    .slot_room       (slot_room),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_last        (res_last),
    .res_data        (res_data)
  );

endmodule
