// Row launchers with and without the destination mutant

module launcher_dest (
  input          clk,
  input          reset,
  input          scan_en,
  input          dispatch,
  input          dispatch_row,
  input  [2:0]   dispatch_dest,
  input  [70:0]  head_quad,
  input  [511:0] read_data
);

  wire [3:0]   original_read_valid;
  wire [31:0]  original_read_slot;
  wire [1:0]   original_row_free;
  wire [1:0]   original_launch_valid;
  wire [1:0]   original_launch_sop;
  wire [5:0]   original_launch_dest;
  wire [319:0] original_launch_data;

  wire [3:0]   mutant_read_valid;
  wire [31:0]  mutant_read_slot;
  wire [1:0]   mutant_row_free;
  wire [1:0]   mutant_launch_valid;
  wire [1:0]   mutant_launch_sop;
  wire [5:0]   mutant_launch_dest;
  wire [319:0] mutant_launch_data;

  bary_launcher u_original (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .dispatch      (dispatch),
    .dispatch_row  (dispatch_row),
    .dispatch_dest (dispatch_dest),
    .head_quad     (head_quad),
    .read_valid    (original_read_valid),
    .read_slot     (original_read_slot),
    .read_data     (read_data),
    .row_free      (original_row_free),
    .launch_valid  (original_launch_valid),
    .launch_sop    (original_launch_sop),
    .launch_dest   (original_launch_dest),
    .launch_data   (original_launch_data)
  );

  bary_launcher_mutant u_mutant (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .dispatch      (dispatch),
    .dispatch_row  (dispatch_row),
    .dispatch_dest (dispatch_dest),
    .head_quad     (head_quad),
    .read_valid    (mutant_read_valid),
    .read_slot     (mutant_read_slot),
    .read_data     (read_data),
    .row_free      (mutant_row_free),
    .launch_valid  (mutant_launch_valid),
    .launch_sop    (mutant_launch_sop),
    .launch_dest   (mutant_launch_dest),
    .launch_data   (mutant_launch_data)
  );

  // Start in reset
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  // Start in reset, and dispatch only to a free row as the scheduler does
  always @* begin
    if (!started) begin
      assume (reset);
    end
    if (dispatch) begin
      assume (original_row_free[dispatch_row]);
    end
  end

  // Reach a later beat on the south row, which the reach task must find
  parameter REACH = 0;

  always @* begin
    if (REACH && started) begin
      assert (!(original_launch_valid[0] && !original_launch_sop[0]));
    end
  end

  // Compare every output, and the south row's destination on first beats
  always @* begin
    if (!REACH && started) begin
      assert (original_read_valid == mutant_read_valid);
      assert (original_read_slot == mutant_read_slot);
      assert (original_row_free == mutant_row_free);
      assert (original_launch_valid == mutant_launch_valid);
      assert (original_launch_sop == mutant_launch_sop);
      assert (original_launch_data == mutant_launch_data);
      assert (original_launch_dest[5:3] == mutant_launch_dest[5:3]);
      if (original_launch_sop[0]) begin
        assert (original_launch_dest[2:0] == mutant_launch_dest[2:0]);
      end
    end
  end

endmodule
