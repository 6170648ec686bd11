// Tile credits and scheduler

module bary_scheduler (
  input  logic                clk,
  input  logic                reset,

  input  logic [7:0]          south_credit,
  input  logic [7:0]          north_credit,
  input  logic [1:0]          row_free,

  input  logic                head_valid,
  input  logic                head_waits,

  output logic                dispatch,
  output logic                dispatch_row,
  output logic [2:0]          dispatch_dest
);

  logic [15:0][1:0]           credit_count;
  logic [15:0]                credit_return;
  logic [15:0]                has_two;
  logic [15:0]                has_one;
  logic [15:0]                candidate;
  logic [3:0]                 choice;

  assign credit_return = {north_credit, south_credit};

  // Find the tiles with credit in free rows
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      has_two[t] = credit_count[t][1] & row_free[t / 8];
      has_one[t] = (credit_count[t] != 2'd0) & row_free[t / 8];
    end
  end

  // Prefer the most credits, then the lowest index
  assign candidate = (has_two != '0) ? has_two : has_one;

  always_comb begin
    choice = 4'd0;
    for (int t = 15; t >= 0; t--) begin
      if (candidate[t])
        choice = 4'(t);
    end
  end

  // Dispatch the oldest quad
  assign dispatch = head_valid & ~head_waits & (has_one != '0);
  assign dispatch_row = choice[3];
  assign dispatch_dest = choice[2:0];

  // Count the credits of every tile
  always_ff @(posedge clk) begin
    for (int t = 0; t < 16; t++) begin
      if (reset)
        credit_count[t] <= 2'd0;
      else
        credit_count[t] <= credit_count[t] + 2'(credit_return[t]) - 2'(dispatch && choice == 4'(t));
    end
  end

  // Check the counters
  // A tile holds two packet entries, so a third credit means that a tile and the top disagree.
  for (genvar t = 0; t < 16; t++) begin : gen_check
    credit_limit: assert property (@(posedge clk) disable iff (reset)
                                   credit_return[t] |-> credit_count[t] != 2'd2 || (dispatch && choice == 4'(t)));
  end

endmodule
