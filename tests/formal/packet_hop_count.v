// Hop and packet buffer with and without the beat count mutant

module packet_hop_count (
  input          clk,
  input          reset,
  input          scan_en,
  input          pkt_in_valid,
  input          pkt_in_sop,
  input  [2:0]   pkt_in_dest,
  input  [159:0] pkt_in_data,
  input          candidate_take,
  input  [1:0]   release_entries,
  input  [6:0]   credit_in
);

  wire         original_out_valid;
  wire         original_out_sop;
  wire [2:0]   original_out_dest;
  wire [159:0] original_out_data;
  wire         original_take_valid;
  wire [1:0]   original_take_beat;
  wire         original_candidate_valid;
  wire         original_candidate_entry;
  wire [7:0]   original_credit_out;
  wire [63:0]  original_coverage;
  wire [9:0]   original_x;
  wire [9:0]   original_y;
  wire [3:0]   original_samples;
  wire [5:0]   original_request;
  wire [31:0]  original_tag;
  wire [959:0] original_coefficients;

  wire         mutant_out_valid;
  wire         mutant_out_sop;
  wire [2:0]   mutant_out_dest;
  wire [159:0] mutant_out_data;
  wire         mutant_take_valid;
  wire [1:0]   mutant_take_beat;
  wire         mutant_candidate_valid;
  wire         mutant_candidate_entry;
  wire [7:0]   mutant_credit_out;
  wire [63:0]  mutant_coverage;
  wire [9:0]   mutant_x;
  wire [9:0]   mutant_y;
  wire [3:0]   mutant_samples;
  wire [5:0]   mutant_request;
  wire [31:0]  mutant_tag;
  wire [959:0] mutant_coefficients;

  // Original hop and buffer
  bary_packet_hop u_original_hop (
    .clk           (clk),
    .reset         (reset),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_sop    (pkt_in_sop),
    .pkt_in_dest   (pkt_in_dest),
    .pkt_in_data   (pkt_in_data),
    .pkt_out_valid (original_out_valid),
    .pkt_out_sop   (original_out_sop),
    .pkt_out_dest  (original_out_dest),
    .pkt_out_data  (original_out_data),
    .take_valid    (original_take_valid),
    .take_beat     (original_take_beat)
  );

  bary_packet_buffer u_original_buffer (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .take_valid         (original_take_valid),
    .take_beat          (original_take_beat),
    .take_data          (original_out_data),
    .candidate_valid    (original_candidate_valid),
    .candidate_entry    (original_candidate_entry),
    .candidate_take     (candidate_take),
    .release_entries    (release_entries),
    .credit_in          (credit_in),
    .credit_out         (original_credit_out),
    .entry_coverage     (original_coverage),
    .entry_x            (original_x),
    .entry_y            (original_y),
    .entry_samples      (original_samples),
    .entry_request      (original_request),
    .entry_tag          (original_tag),
    .entry_coefficients (original_coefficients)
  );

  // Mutant hop and the same buffer
  bary_packet_hop_mutant u_mutant_hop (
    .clk           (clk),
    .reset         (reset),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_sop    (pkt_in_sop),
    .pkt_in_dest   (pkt_in_dest),
    .pkt_in_data   (pkt_in_data),
    .pkt_out_valid (mutant_out_valid),
    .pkt_out_sop   (mutant_out_sop),
    .pkt_out_dest  (mutant_out_dest),
    .pkt_out_data  (mutant_out_data),
    .take_valid    (mutant_take_valid),
    .take_beat     (mutant_take_beat)
  );

  bary_packet_buffer u_mutant_buffer (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .take_valid         (mutant_take_valid),
    .take_beat          (mutant_take_beat),
    .take_data          (mutant_out_data),
    .candidate_valid    (mutant_candidate_valid),
    .candidate_entry    (mutant_candidate_entry),
    .candidate_take     (candidate_take),
    .release_entries    (release_entries),
    .credit_in          (credit_in),
    .credit_out         (mutant_credit_out),
    .entry_coverage     (mutant_coverage),
    .entry_x            (mutant_x),
    .entry_y            (mutant_y),
    .entry_samples      (mutant_samples),
    .entry_request      (mutant_request),
    .entry_tag          (mutant_tag),
    .entry_coefficients (mutant_coefficients)
  );

  // Note the first clock edge and the beat before
  reg started = 1'b0;
  reg beat_before = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    beat_before <= pkt_in_valid;
  end

  // Start in reset, and send the beats of a packet on consecutive cycles
  always @* begin
    if (!started) begin
      assume (reset);
    end
    if (pkt_in_valid && !pkt_in_sop) begin
      assume (beat_before);
    end
  end

  // Reach a whole packet in the buffer, which the reach task must find
  parameter REACH = 0;

  always @* begin
    if (REACH && started) begin
      assert (!(original_candidate_valid));
    end
  end

  // Compare every output after the first edge
  always @* begin
    if (!REACH && started) begin
      assert (original_out_valid == mutant_out_valid);
      assert (original_out_sop == mutant_out_sop);
      assert (original_out_dest == mutant_out_dest);
      assert (original_out_data == mutant_out_data);
      assert (original_candidate_valid == mutant_candidate_valid);
      assert (original_candidate_entry == mutant_candidate_entry);
      assert (original_credit_out == mutant_credit_out);
      assert (original_coverage == mutant_coverage);
      assert (original_x == mutant_x);
      assert (original_y == mutant_y);
      assert (original_samples == mutant_samples);
      assert (original_request == mutant_request);
      assert (original_tag == mutant_tag);
      assert (original_coefficients == mutant_coefficients);
    end
  end

endmodule
