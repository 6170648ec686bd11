// Hop beat check on a packet with a gap

module hop_beat_check_tb;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         pkt_in_valid = 1'b0;
  logic         pkt_in_sop = 1'b0;
  logic [2:0]   pkt_in_dest = 3'd0;
  logic [159:0] pkt_in_data = '0;
  logic         pkt_out_valid;
  logic         pkt_out_sop;
  logic [2:0]   pkt_out_dest;
  logic [159:0] pkt_out_data;
  logic         take_valid;
  logic [1:0]   take_beat;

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

  always #1 clk = !clk;

  // Send one beat in the next cycle
  task automatic beat(input logic valid, input logic sop);
    @(posedge clk);
    pkt_in_valid <= valid;
    pkt_in_sop <= sop;
  endtask

  // Send beats 0 and 1 of a packet, a cycle without a beat, then beats 2 and 3
  initial begin
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    $display("gap case: sending a packet with a gap after beat 1");
    beat(1'b1, 1'b1);
    beat(1'b1, 1'b0);
    beat(1'b0, 1'b0);
    beat(1'b1, 1'b0);
    beat(1'b1, 1'b0);
    beat(1'b0, 1'b0);
    repeat (3) @(posedge clk);
    $display("gap case: packet sent");
    $finish;
  end

endmodule
