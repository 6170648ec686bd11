// Packet buffer and credit return

module bary_packet_buffer
  import bary_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // Beats taken by the hop register
  input  logic                    take_valid,
  input  logic [1:0]              take_beat,
  input  logic [PACKET_WIDTH-1:0] take_data,

  // Oldest packet not yet in centroid selection
  output logic                    candidate_valid,
  output logic                    candidate_entry,
  input  logic                    candidate_take,

  // Entries whose quads are done with them
  input  logic [1:0]              release_entries,

  // Credits
  input  logic [6:0]              credit_in,
  output logic [7:0]              credit_out,

  // Entry contents
  output logic [1:0][31:0]        entry_coverage,
  output logic [1:0][4:0]         entry_x,
  output logic [1:0][4:0]         entry_y,
  output logic [1:0][1:0]         entry_samples,
  output logic [1:0][2:0]         entry_request,
  output logic [1:0][15:0]        entry_tag,
  output logic [1:0][479:0]       entry_coefficients
);

  logic [1:0]      occupied;
  logic [1:0]      full;
  logic [1:0]      taken;
  logic            newest_entry;
  logic            free_entry;
  logic            write_entry;
  logic [1:0][3:0] write_group;
  logic [1:0]      waiting;
  logic [1:0]      credits_owed;
  logic            own_credit;
  logic [1:0]      release_count;

  // Pick the entry for each beat
  assign free_entry = occupied[0];
  assign write_entry = (take_beat == 2'd0) ? free_entry : newest_entry;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < 4; k++) begin
        write_group[e][k] = take_valid && (take_beat == 2'(k)) && (write_entry == 1'(e));
      end
    end
  end

  // Track entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= 2'b00;
      full <= 2'b00;
      taken <= 2'b00;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (release_entries[e]) begin
          occupied[e] <= 1'b0;
          full[e] <= 1'b0;
          taken[e] <= 1'b0;
        end else begin
          if (write_group[e][0]) begin
            occupied[e] <= 1'b1;
          end
          if (write_group[e][3]) begin
            full[e] <= 1'b1;
          end
          if (candidate_take && (candidate_entry == 1'(e))) begin
            taken[e] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_valid && (take_beat == 2'd0)) begin
      newest_entry <= free_entry;
    end
  end

  // Offer the older of two waiting packets first
  assign waiting = full & ~taken;
  assign candidate_valid = |waiting;
  assign candidate_entry = (&waiting) ? !newest_entry : waiting[1];

  // Store the beats, one clock gate each
  for (genvar e = 0; e < 2; e++) begin : gen_entry
    logic [3:0]   beat_clk;
    logic [31:0]  coverage;
    logic [4:0]   quad_x;
    logic [4:0]   quad_y;
    logic [1:0]   samples;
    logic [2:0]   request;
    logic [15:0]  tag;
    logic [95:0]  coefficients_beat0;
    logic [127:0] coefficients_beat1;
    logic [127:0] coefficients_beat2;
    logic [127:0] coefficients_beat3;

    for (genvar k = 0; k < 4; k++) begin : gen_gate
      bary_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_group[e][k]),
        .scan_en   (scan_en),
        .gated_clk (beat_clk[k])
      );
    end

    always_ff @(posedge beat_clk[0]) begin
      coverage <= take_data[QUAD_COVERAGE_LSB +: 32];
      coefficients_beat0 <= take_data[159:64];
    end

    always_ff @(posedge beat_clk[1]) begin
      quad_x <= take_data[QUAD_X_LSB - 32 +: 5];
      quad_y <= take_data[QUAD_Y_LSB - 32 +: 5];
      samples <= take_data[QUAD_SAMPLES_LSB - 32 +: 2];
      request <= take_data[QUAD_CENTER_BIT - 32 +: 3];
      coefficients_beat1 <= take_data[159:32];
    end

    always_ff @(posedge beat_clk[2]) begin
      tag <= take_data[QUAD_TAG_LSB - 64 +: 16];
      coefficients_beat2 <= take_data[159:32];
    end

    always_ff @(posedge beat_clk[3]) begin
      coefficients_beat3 <= take_data[159:32];
    end

    assign entry_coverage[e] = coverage;
    assign entry_x[e] = quad_x;
    assign entry_y[e] = quad_y;
    assign entry_samples[e] = samples;
    assign entry_request[e] = request;
    assign entry_tag[e] = tag;
    assign entry_coefficients[e] = {coefficients_beat3, coefficients_beat2, coefficients_beat1, coefficients_beat0};
  end

  // Send a credit in the cycle that frees its entry, or later when two meet, and two after reset
  assign release_count = {1'b0, release_entries[0]} + {1'b0, release_entries[1]};
  assign own_credit = (credits_owed != 2'd0) || (release_count != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_owed <= 2'd2;
    end else begin
      credits_owed <= credits_owed + release_count - {1'b0, own_credit};
    end
  end

  // Register the credit vector
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_out <= 8'd0;
    end else begin
      credit_out <= {credit_in, own_credit};
    end
  end

  // Accept a packet only against a credit
  assert property (@(posedge clk) disable iff (reset !== 1'b0) take_valid && (take_beat == 2'd0) |-> !(&occupied));

endmodule
