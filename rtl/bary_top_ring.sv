// Top ring node

module bary_top_ring
  import bary_pkg::*;
(
  input  logic                ring_clk,
  input  logic                ring_reset,

  input  logic                ring_in_valid,
  input  logic [31:0]         ring_in_data,

  output logic                node_valid,
  output logic [31:0]         node_data,

  input  logic                return_valid,
  input  logic [31:0]         return_data,

  output logic                ring_out_valid,
  output logic [31:0]         ring_out_data
);

  logic                       input_reset;
  logic                       in_valid;
  logic [31:0]                in_data;
  logic [1:0]                 status;
  logic [1:0]                 operation;
  logic [4:0]                 count;
  logic [6:0]                 address;
  logic [31:0]                answer;

  // Hold the input in reset one cycle longer
  // The tiles leave ring reset three ring cycles after this node, and a frame
  // taken in the first cycle would reach tile 0 while it is still in reset.
  always_ff @(posedge ring_clk) begin
    input_reset <= ring_reset;
  end

  // Register the ring input
  always_ff @(posedge ring_clk) begin
    if (ring_reset || input_reset)
      in_valid <= 1'b0;
    else
      in_valid <= ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // Decode the frame
  assign status = in_data[RING_STATUS_LSB +: 2];
  assign operation = in_data[RING_OP_LSB +: 2];
  assign count = in_data[RING_COUNT_LSB +: 5];
  assign address = in_data[RING_ADDRESS_LSB +: 7];

  // Take requests for count 0, count down the others and pass broadcasts
  always_comb begin
    answer = in_data;
    if (status == RING_STATUS_REQUEST && count == 5'd0) begin
      if (operation == RING_OP_READ && address == 7'd0) begin
        answer[RING_DATA_LSB +: 16] = {8'd16, 8'(LANES)};
        answer[RING_STATUS_LSB +: 2] = RING_STATUS_DONE;
      end else begin
        answer[RING_STATUS_LSB +: 2] = RING_STATUS_ERROR;
      end
    end else if (status == RING_STATUS_REQUEST && count != 5'(RING_COUNT_ALL)) begin
      answer[RING_COUNT_LSB +: 5] = count - 5'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      node_valid <= 1'b0;
    else
      node_valid <= in_valid;
  end

  always_ff @(posedge ring_clk) begin
    node_data <= answer;
  end

  // Register the ring output
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= return_valid;
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= return_data;
  end

endmodule
