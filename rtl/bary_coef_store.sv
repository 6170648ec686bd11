// Coefficient store

module bary_coef_store (
  input  logic                clk,

  input  logic [3:0]          read_valid,
  input  logic [3:0][7:0]     read_slot,
  output logic [3:0][127:0]   read_data,

  input  logic                write_valid,
  input  logic [1:0]          write_beat,
  input  logic [7:0]          write_slot,
  input  logic [127:0]        write_data,
  output logic                write_done
);

  logic [3:0]                 write_pair;

  // Give each pair to its read before a setup write
  always_comb begin
    for (int k = 0; k < 4; k++)
      write_pair[k] = write_valid & (write_beat == 2'(k)) & ~read_valid[k];
  end

  assign write_done = |write_pair;

  // SRAM 2k holds bits [63:0] of beat k and SRAM 2k+1 bits [127:64]
  for (genvar s = 0; s < 8; s++) begin : gen_sram
    localparam int PAIR = s / 2;
    localparam int HALF = s % 2;

    bary_sram u_sram (
      .clk     (clk),
      .ce_in   (read_valid[PAIR] | write_pair[PAIR]),
      .we_in   (write_pair[PAIR]),
      .addr_in (read_valid[PAIR] ? read_slot[PAIR] : write_slot),
      .wd_in   (write_data[64*HALF +: 64]),
      .rd_out  (read_data[PAIR][64*HALF +: 64])
    );
  end

  // Check the pairs
  for (genvar k = 0; k < 4; k++) begin : gen_check
    read_or_write: assert property (@(posedge clk) read_valid[k] |-> !write_pair[k]);
  end

endmodule
