// Hop fed with two destinations on beats that do not start a packet

module packet_hop_dest (
  input          clk,
  input          reset,
  input          pkt_in_valid,
  input          pkt_in_sop,
  input  [2:0]   pkt_in_dest,
  input  [2:0]   other_dest,
  input  [159:0] pkt_in_data
);

  wire         first_out_valid;
  wire         first_out_sop;
  wire [2:0]   first_out_dest;
  wire [159:0] first_out_data;
  wire         first_take_valid;
  wire [1:0]   first_take_beat;

  wire         second_out_valid;
  wire         second_out_sop;
  wire [2:0]   second_out_dest;
  wire [159:0] second_out_data;
  wire         second_take_valid;
  wire [1:0]   second_take_beat;

  // One hop sees the destination, the other any value on later beats
  bary_packet_hop u_first (
    .clk           (clk),
    .reset         (reset),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_sop    (pkt_in_sop),
    .pkt_in_dest   (pkt_in_dest),
    .pkt_in_data   (pkt_in_data),
    .pkt_out_valid (first_out_valid),
    .pkt_out_sop   (first_out_sop),
    .pkt_out_dest  (first_out_dest),
    .pkt_out_data  (first_out_data),
    .take_valid    (first_take_valid),
    .take_beat     (first_take_beat)
  );

  bary_packet_hop u_second (
    .clk           (clk),
    .reset         (reset),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_sop    (pkt_in_sop),
    .pkt_in_dest   (pkt_in_sop ? pkt_in_dest : other_dest),
    .pkt_in_data   (pkt_in_data),
    .pkt_out_valid (second_out_valid),
    .pkt_out_sop   (second_out_sop),
    .pkt_out_dest  (second_out_dest),
    .pkt_out_data  (second_out_data),
    .take_valid    (second_take_valid),
    .take_beat     (second_take_beat)
  );

  // Start in reset
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (reset);
    end
  end

  // Reach the last beat of a taken packet, which the reach task must find
  parameter REACH = 0;

  always @* begin
    if (REACH && started) begin
      assert (!(first_take_valid && first_take_beat == 2'd3));
    end
  end

  // Compare the beats taken and passed, and the destination of every first beat
  always @* begin
    if (!REACH && started) begin
      assert (first_take_valid == second_take_valid);
      assert (first_take_beat == second_take_beat);
      assert (first_out_valid == second_out_valid);
      assert (first_out_sop == second_out_sop);
      assert (first_out_data == second_out_data);
      if (first_out_sop) begin
        assert (first_out_dest == second_out_dest);
      end
    end
  end

endmodule
