// Barycentric evaluator top

module bary_top
  import bary_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [17:0]         scan_in,
  output logic [17:0]         scan_out,

  input  logic                quad_valid,
  output logic                quad_ready,
  input  logic [95:0]         quad_data,

  input  logic                coef_valid,
  output logic                coef_ready,
  input  logic [127:0]        coef_data,

  input  logic                ring_in_valid,
  input  logic [31:0]         ring_in_data,
  output logic                ring_out_valid,
  output logic [31:0]         ring_out_data,

  output logic [15:0]         res_valid,
  input  logic [15:0]         res_ready,
  output logic [15:0]         res_last,
  output logic [2047:0]       res_data
);

  logic                       reset;
  logic                       ring_reset;
  logic                       tile_rst_n;
  logic                       tile_ring_rst_n;

  logic                       dispatch;
  logic                       dispatch_row;
  logic [2:0]                 dispatch_dest;
  logic                       head_valid;
  logic [70:0]                head_quad;
  logic                       head_waits;
  logic                       write_waits;

  logic                       setup_valid;
  logic [1:0]                 setup_beat;
  logic [127:0]               setup_data;
  logic                       write_valid;
  logic                       write_done;
  logic [1:0]                 pending_valid;
  logic [1:0][7:0]            pending_slot;
  logic                       pending_retire;
  logic [1:0]                 pending_mark;

  logic [3:0]                 read_valid;
  logic [3:0][7:0]            read_slot;
  logic [3:0][127:0]          read_data;
  logic [1:0]                 row_free;
  logic [1:0]                 launch_valid;
  logic [1:0]                 launch_sop;
  logic [1:0][2:0]            launch_dest;
  logic [1:0][159:0]          launch_data;

  logic                       node_valid;
  logic [31:0]                node_data;

  logic [15:0]                pkt_in_valid;
  logic [15:0]                pkt_in_sop;
  logic [15:0][2:0]           pkt_in_dest;
  logic [15:0][159:0]         pkt_in_data;
  logic [15:0]                pkt_out_valid;
  logic [15:0]                pkt_out_sop;
  logic [15:0][2:0]           pkt_out_dest;
  logic [15:0][159:0]         pkt_out_data;
  logic [15:0][7:0]           credit_out;
  logic [15:0][6:0]           credit_in;
  logic [15:0]                fwd_in_valid;
  logic [15:0][31:0]          fwd_in_data;
  logic [15:0]                fwd_out_valid;
  logic [15:0][31:0]          fwd_out_data;
  logic [15:0]                ret_in_valid;
  logic [15:0][31:0]          ret_in_data;
  logic [15:0]                ret_out_valid;
  logic [15:0][31:0]          ret_out_data;
  logic [15:0][8:0]           tile_scan_in;
  logic [15:0][8:0]           tile_scan_out;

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

  // Register the resets for the tiles
  always_ff @(posedge clk) begin
    tile_rst_n <= ~reset;
  end

  always_ff @(posedge ring_clk) begin
    tile_ring_rst_n <= ~ring_reset;
  end

  // Quads
  bary_quad_queue u_quad_queue (
    .clk            (clk),
    .reset          (reset),
    .quad_valid     (quad_valid),
    .quad_ready     (quad_ready),
    .quad_data      (quad_data),
    .dispatch       (dispatch),
    .pending_valid  (pending_valid),
    .pending_slot   (pending_slot),
    .pending_retire (pending_retire),
    .pending_mark   (pending_mark),
    .head_valid     (head_valid),
    .head_quad      (head_quad),
    .head_waits     (head_waits),
    .write_waits    (write_waits)
  );

  // Setup beats
  bary_setup_queue u_setup_queue (
    .clk            (clk),
    .reset          (reset),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .coef_data      (coef_data),
    .write_done     (write_done),
    .head_valid     (setup_valid),
    .head_beat      (setup_beat),
    .head_data      (setup_data),
    .pending_valid  (pending_valid),
    .pending_slot   (pending_slot),
    .pending_retire (pending_retire),
    .pending_mark   (pending_mark)
  );

  // Coefficient SRAMs
  // Beat 0 of a write waits while an older quad of its slot is queued. Later beats follow it pair by pair, one
  // cycle or more behind, so they never overtake the reads of such a quad.
  assign write_valid = setup_valid & (setup_beat != 2'd0 || !write_waits);

  bary_coef_store u_coef_store (
    .clk         (clk),
    .read_valid  (read_valid),
    .read_slot   (read_slot),
    .read_data   (read_data),
    .write_valid (write_valid),
    .write_beat  (setup_beat),
    .write_slot  (pending_slot[0]),
    .write_data  (setup_data),
    .write_done  (write_done)
  );

  // Credits and tile choice
  bary_scheduler u_scheduler (
    .clk           (clk),
    .reset         (reset),
    .south_credit  (credit_out[0]),
    .north_credit  (credit_out[8]),
    .row_free      (row_free),
    .head_valid    (head_valid),
    .head_waits    (head_waits),
    .dispatch      (dispatch),
    .dispatch_row  (dispatch_row),
    .dispatch_dest (dispatch_dest)
  );

  // Row launchers
  bary_launcher u_launcher (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .dispatch      (dispatch),
    .dispatch_row  (dispatch_row),
    .dispatch_dest (dispatch_dest),
    .head_quad     (head_quad),
    .read_valid    (read_valid),
    .read_slot     (read_slot),
    .read_data     (read_data),
    .row_free      (row_free),
    .launch_valid  (launch_valid),
    .launch_sop    (launch_sop),
    .launch_dest   (launch_dest),
    .launch_data   (launch_data)
  );

  // Ring node
  bary_top_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .node_valid     (node_valid),
    .node_data      (node_data),
    .return_valid   (ret_out_valid[8]),
    .return_data    (ret_out_data[8]),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Tile array
  // Tiles 0 to 7 form the south row and 8 to 15 the north row, each from west to east.
  for (genvar t = 0; t < 16; t++) begin : gen_tile
    localparam int ROW = t / 8;
    localparam int COLUMN = t % 8;

    // Feed the west end of the row
    if (COLUMN == 0) begin : gen_west
      assign pkt_in_valid[t] = launch_valid[ROW];
      assign pkt_in_sop[t] = launch_sop[ROW];
      assign pkt_in_dest[t] = launch_dest[ROW];
      assign pkt_in_data[t] = launch_data[ROW];
      assign tile_scan_in[t] = scan_in[9*ROW +: 9];
    end else begin : gen_chain
      assign pkt_in_valid[t] = pkt_out_valid[t-1];
      assign pkt_in_sop[t] = pkt_out_sop[t-1];
      assign pkt_in_dest[t] = pkt_out_dest[t-1];
      assign pkt_in_data[t] = pkt_out_data[t-1];
      assign tile_scan_in[t] = tile_scan_out[t-1];
    end

    // Enter the ring from the top node, or from the south row's return for the north row
    if (t == 0) begin : gen_ring_south
      assign fwd_in_valid[t] = node_valid;
      assign fwd_in_data[t] = node_data;
    end else if (t == 8) begin : gen_ring_north
      assign fwd_in_valid[t] = ret_out_valid[0];
      assign fwd_in_data[t] = ret_out_data[0];
    end else begin : gen_ring_chain
      assign fwd_in_valid[t] = fwd_out_valid[t-1];
      assign fwd_in_data[t] = fwd_out_data[t-1];
    end

    // Close the row at its east end
    if (COLUMN == 7) begin : gen_east
      assign credit_in[t] = '0;
      assign ret_in_valid[t] = fwd_out_valid[t];
      assign ret_in_data[t] = fwd_out_data[t];
      assign scan_out[9*ROW +: 9] = tile_scan_out[t];
    end else begin : gen_link
      assign credit_in[t] = credit_out[t+1][6:0];
      assign ret_in_valid[t] = ret_out_valid[t+1];
      assign ret_in_data[t] = ret_out_data[t+1];
    end

    bary_tile u_tile (
      .clk                (clk),
      .ring_clk           (ring_clk),
      .rst_n              (tile_rst_n),
      .ring_rst_n         (tile_ring_rst_n),
      .scan_en            (scan_en),
      .test_mode          (test_mode),
      .pkt_in_valid       (pkt_in_valid[t]),
      .pkt_in_sop         (pkt_in_sop[t]),
      .pkt_in_dest        (pkt_in_dest[t]),
      .pkt_in_data        (pkt_in_data[t]),
      .credit_out         (credit_out[t]),
      .ring_fwd_in_valid  (fwd_in_valid[t]),
      .ring_fwd_in_data   (fwd_in_data[t]),
      .ring_ret_out_valid (ret_out_valid[t]),
      .ring_ret_out_data  (ret_out_data[t]),
      .scan_in            (tile_scan_in[t]),
      .pkt_out_valid      (pkt_out_valid[t]),
      .pkt_out_sop        (pkt_out_sop[t]),
      .pkt_out_dest       (pkt_out_dest[t]),
      .pkt_out_data       (pkt_out_data[t]),
      .credit_in          (credit_in[t]),
      .ring_fwd_out_valid (fwd_out_valid[t]),
      .ring_fwd_out_data  (fwd_out_data[t]),
      .ring_ret_in_valid  (ret_in_valid[t]),
      .ring_ret_in_data   (ret_in_data[t]),
      .scan_out           (tile_scan_out[t]),
      .res_valid          (res_valid[t]),
      .res_ready          (res_ready[t]),
      .res_last           (res_last[t]),
      .res_data           (res_data[128*t +: 128])
    );
  end

  // Check the ports
  quad_not_in_reset: assert property (@(posedge clk) reset |-> !quad_ready);
  coef_not_in_reset: assert property (@(posedge clk) reset |-> !coef_ready);

endmodule
