// Row launchers

module bary_launcher (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                dispatch,
  input  logic                dispatch_row,
  input  logic [2:0]          dispatch_dest,
  input  logic [70:0]         head_quad,

  output logic [3:0]          read_valid,
  output logic [3:0][7:0]     read_slot,
  input  logic [3:0][127:0]   read_data,

  output logic [1:0]          row_free,

  output logic [1:0]          launch_valid,
  output logic [1:0]          launch_sop,
  output logic [1:0][2:0]     launch_dest,
  output logic [1:0][159:0]   launch_data
);

  // Stage k holds the packet whose beat k-1 leaves the SRAMs in this cycle
  logic [4:1]                 stage_valid;
  logic [4:1]                 stage_row;
  logic [4:1][2:0]            stage_dest;
  logic [70:0]                stage1_quad;
  logic [22:0]                stage2_fields;
  logic [15:0]                stage2_tag;
  logic [7:0]                 stage3_slot;
  logic [15:0]                stage3_tag;
  logic [4:1][31:0]           quad_word;
  logic [1:0][4:1]            select;
  logic [1:0][159:0]          next_data;
  logic [1:0][2:0]            next_dest;
  logic [1:0]                 launch_clk;

  // Advance the read stages
  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[3:1], dispatch};
  end

  always_ff @(posedge clk) begin
    stage_row <= {stage_row[3:1], dispatch_row};
    stage_dest <= {stage_dest[3:1], dispatch_dest};
    stage1_quad <= head_quad;
    stage2_fields <= stage1_quad[54:32];
    stage2_tag <= stage1_quad[70:55];
    stage3_slot <= stage2_fields[7:0];
    stage3_tag <= stage2_tag;
  end

  // Read pair k one cycle before beat k leaves
  assign read_valid = {stage_valid[3:1], dispatch};
  assign read_slot = {stage3_slot, stage2_fields[7:0], stage1_quad[39:32], head_quad[39:32]};

  // Restore the quad words with their reserved bits at 0
  assign quad_word[1] = stage1_quad[31:0];
  assign quad_word[2] = {3'b000, stage2_fields[22:18], 3'b000, stage2_fields[17:13], 3'b000, stage2_fields[12:8], stage2_fields[7:0]};
  assign quad_word[3] = {16'd0, stage3_tag};
  assign quad_word[4] = 32'd0;

  // A row takes a new packet four cycles after the last, so its busy stages are 1 to 3
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int k = 1; k <= 4; k++)
        select[r][k] = stage_valid[k] & (stage_row[k] == 1'(r));
      row_free[r] = ~|select[r][3:1];
    end
  end

  // Put the SRAM output straight into the launch register
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      next_data[r] = '0;
      next_dest[r] = '0;
      for (int k = 1; k <= 4; k++) begin
        if (select[r][k]) begin
          next_data[r] = next_data[r] | {read_data[k-1], quad_word[k]};
          next_dest[r] = next_dest[r] | stage_dest[k];
        end
      end
    end
  end

  for (genvar r = 0; r < 2; r++) begin : gen_row
    logic               beat_sop;
    logic [2:0]         beat_dest;
    logic [159:0]       beat_data;

    // Clock the launch register only for a beat
    bary_clock_gate u_launch_gate (
      .clk       (clk),
      .enable    (|select[r]),
      .scan_en   (scan_en),
      .gated_clk (launch_clk[r])
    );

    always_ff @(posedge launch_clk[r]) begin
      beat_sop <= select[r][1];
      beat_dest <= next_dest[r];
      beat_data <= next_data[r];
    end

    always_ff @(posedge clk) begin
      if (reset)
        launch_valid[r] <= 1'b0;
      else
        launch_valid[r] <= |select[r];
    end

    assign launch_sop[r] = beat_sop;
    assign launch_dest[r] = beat_dest;
    assign launch_data[r] = beat_data;
  end

  // Check the rows
  for (genvar r = 0; r < 2; r++) begin : gen_check
    one_beat: assert property (@(posedge clk) disable iff (reset) $onehot0(select[r]));
  end
  dispatch_free_row: assert property (@(posedge clk) disable iff (reset) dispatch |-> row_free[dispatch_row]);

endmodule
