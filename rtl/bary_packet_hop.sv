// Packet hop register

module bary_packet_hop
  import bary_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    pkt_in_valid,
  input  logic                    pkt_in_sop,
  input  logic [2:0]              pkt_in_dest,
  input  logic [PACKET_WIDTH-1:0] pkt_in_data,
  output logic                    pkt_out_valid,
  output logic                    pkt_out_sop,
  output logic [2:0]              pkt_out_dest,
  output logic [PACKET_WIDTH-1:0] pkt_out_data,
  output logic                    take_valid,
  output logic [1:0]              take_beat
);

  logic       taking;
  logic [1:0] beat_count;
  logic       take_now;
  logic [1:0] beat_now;

  // Decide on the first beat and keep the decision for the others
  assign take_now = pkt_in_sop ? (pkt_in_dest == 3'd0) : taking;
  assign beat_now = pkt_in_sop ? 2'd0 : beat_count;

  // Track the packet in progress
  always_ff @(posedge clk) begin
    if (reset) begin
      taking <= 1'b0;
    end else if (pkt_in_valid) begin
      taking <= take_now;
    end
  end

  always_ff @(posedge clk) begin
    if (pkt_in_valid) begin
      beat_count <= beat_now + 2'd1;
    end
  end

  // Register every beat
  always_ff @(posedge clk) begin
    if (reset) begin
      pkt_out_valid <= 1'b0;
      take_valid <= 1'b0;
    end else begin
      pkt_out_valid <= pkt_in_valid && !take_now;
      take_valid <= pkt_in_valid && take_now;
    end
  end

  always_ff @(posedge clk) begin
    pkt_out_sop <= pkt_in_sop;
    pkt_out_dest <= pkt_in_dest - 3'd1;
    pkt_out_data <= pkt_in_data;
    take_beat <= beat_now;
  end

endmodule
