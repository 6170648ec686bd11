// Beat order at each packet hop

module bary_hop_beat_check (
  input logic clk,
  input logic reset,
  input logic pkt_in_valid,
  input logic pkt_in_sop
);

  logic reset_seen = 1'b0;
  logic beat_before = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    beat_before <= pkt_in_valid;
  end

  // Flag a later beat of a packet that does not follow a beat in the cycle before
  always_ff @(posedge clk) begin
    if (reset_seen && pkt_in_valid && !pkt_in_sop && !beat_before) begin
      $error("hop beat check: %m received a later beat of a packet after a cycle without a beat");
    end
  end

endmodule

bind bary_packet_hop bary_hop_beat_check u_beat_check (
  .clk          (clk),
  .reset        (reset),
  .pkt_in_valid (pkt_in_valid),
  .pkt_in_sop   (pkt_in_sop)
);
