// Behavioural 256x64 SRAM

module fakeram_256x64 (
  output logic [63:0]         rd_out,
  input  logic [7:0]          addr_in,
  input  logic                we_in,
  input  logic [63:0]         wd_in,
  input  logic                clk,
  input  logic                ce_in
);

  logic [63:0] memory [256];

  // Write the word, or read it for the next cycle
  // The output holds its value in every cycle without a read, writes included.
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    else if (ce_in)
      rd_out <= memory[addr_in];
  end

endmodule
