// Setup beat queue

module bary_setup_queue #(
  parameter int DEPTH = 3
) (
  input  logic                clk,
  input  logic                reset,

  input  logic                coef_valid,
  output logic                coef_ready,
  input  logic [127:0]        coef_data,

  input  logic                write_done,

  output logic                head_valid,
  output logic [1:0]          head_beat,
  output logic [127:0]        head_data,

  output logic [1:0]          pending_valid,
  output logic [1:0][7:0]     pending_slot,
  output logic                pending_retire,
  output logic [1:0]          pending_mark
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic                           ready_reg;
  logic                           accept;
  logic [1:0]                     accept_beat;
  logic                           in_valid;
  logic [1:0]                     in_beat;
  logic [127:0]                   in_data;
  logic [DEPTH-1:0]               write_pointer;
  logic [DEPTH-1:0]               read_pointer;
  logic [DEPTH-1:0]               entry_valid;
  logic [DEPTH-1:0][127:0]        entry_data;
  logic [DEPTH-1:0]               next_valid;
  logic [COUNT_WIDTH-1:0]         next_count;
  logic                           pending_add;
  logic [1:0]                     retired_valid;
  logic [1:0][7:0]                retired_slot;

  // Handshake
  // The registered flag cannot foresee the first cycle of a reset, so the synchronized reset masks it.
  assign coef_ready = ready_reg & ~reset;
  assign accept = coef_valid & coef_ready;

  // Count the accepted beats
  always_ff @(posedge clk) begin
    if (reset)
      accept_beat <= 2'd0;
    else if (accept)
      accept_beat <= accept_beat + 2'd1;
  end

  // Load the input register
  always_ff @(posedge clk) begin
    if (reset)
      in_valid <= 1'b0;
    else
      in_valid <= accept;
  end

  always_ff @(posedge clk) begin
    in_beat <= accept_beat;
    in_data <= coef_data;
  end

  // Keep the entries in a circular buffer
  assign next_valid = (entry_valid & ~(write_done ? read_pointer : '0)) | (in_valid ? write_pointer : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
    end else begin
      entry_valid <= next_valid;
      if (in_valid)
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      if (write_done)
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (in_valid && write_pointer[i])
        entry_data[i] <= in_data;
    end
  end

  // Select the head
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer[i])
        head_data = head_data | entry_data[i];
    end
  end

  assign head_valid = |entry_valid;

  // Count the written beats
  // Beats leave in the order in which they came, so this count is the beat number of the head.
  always_ff @(posedge clk) begin
    if (reset)
      head_beat <= 2'd0;
    else if (write_done)
      head_beat <= head_beat + 2'd1;
  end

  // Retire the oldest write after its beat 3
  assign pending_retire = write_done & (head_beat == 2'd3);

  always_comb begin
    if (pending_retire) begin
      retired_valid = {1'b0, pending_valid[1]};
      retired_slot = {pending_slot[1], pending_slot[1]};
    end else begin
      retired_valid = pending_valid;
      retired_slot = pending_slot;
    end
  end

  // Add a write when its beat 0 sits in the input register
  assign pending_add = in_valid & (in_beat == 2'd0);

  always_comb begin
    pending_mark = 2'b00;
    if (pending_add && retired_valid[0])
      pending_mark = 2'b10;
    else if (pending_add)
      pending_mark = 2'b01;
  end

  always_ff @(posedge clk) begin
    if (reset)
      pending_valid <= 2'b00;
    else
      pending_valid <= retired_valid | pending_mark;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (pending_mark[j])
        pending_slot[j] <= in_data[7:0];
      else
        pending_slot[j] <= retired_slot[j];
    end
  end

  // Keep room for the beat in the input register and the one that may be accepted now
  always_comb begin
    next_count = '0;
    for (int i = 0; i < DEPTH; i++)
      next_count = next_count + COUNT_WIDTH'(next_valid[i]);
  end

  always_ff @(posedge clk) begin
    if (reset)
      ready_reg <= 1'b1;
    else if (accept)
      ready_reg <= (next_count <= COUNT_WIDTH'(DEPTH - 2));
    else
      ready_reg <= (next_count <= COUNT_WIDTH'(DEPTH - 1));
  end

  // Check the queue
  // At most DEPTH beats are held, and a third pending write would need six, so two entries are enough.
  queue_room: assert property (@(posedge clk) disable iff (reset) in_valid |-> (entry_valid & write_pointer) == '0);
  two_writes_pending: assert property (@(posedge clk) disable iff (reset) pending_add |-> !retired_valid[1]);
  write_from_head: assert property (@(posedge clk) disable iff (reset) write_done |-> head_valid && pending_valid[0]);

endmodule
