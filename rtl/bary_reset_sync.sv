// Reset synchronizer

module bary_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n,
  output logic reset
);

  logic synced_rst_n;

  bary_sync u_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (synced_rst_n)
  );

  // Follow the pin in test mode
  assign reset = test_mode ? !rst_n : !synced_rst_n;

endmodule
