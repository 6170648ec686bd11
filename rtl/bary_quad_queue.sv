// Quad input queue

module bary_quad_queue
  import bary_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                clk,
  input  logic                reset,

  input  logic                quad_valid,
  output logic                quad_ready,
  input  logic [95:0]         quad_data,

  input  logic                dispatch,
  input  logic [1:0]          pending_valid,
  input  logic [1:0][7:0]     pending_slot,
  input  logic                pending_retire,
  input  logic [1:0]          pending_mark,

  output logic                head_valid,
  output logic [70:0]         head_quad,
  output logic                head_waits,
  output logic                write_waits
);

  // Stored quad: coverage [31:0], slot [39:32], x [44:40], y [49:45], samples and requests [54:50], tag [70:55]
  localparam int STORED_WIDTH = 71;
  localparam int STORED_SLOT_LSB = 32;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic                                  ready_reg;
  logic                                  accept;
  logic                                  in_valid;
  logic [STORED_WIDTH-1:0]               in_quad;
  logic [DEPTH-1:0]                      write_pointer;
  logic [DEPTH-1:0]                      read_pointer;
  logic [DEPTH-1:0]                      entry_valid;
  logic [DEPTH-1:0][STORED_WIDTH-1:0]    entry_quad;
  logic [DEPTH-1:0][1:0]                 entry_older;
  logic [DEPTH-1:0]                      next_valid;
  logic [DEPTH-1:0]                      entry_waits;
  logic [DEPTH-1:0]                      older_match;
  logic [COUNT_WIDTH-1:0]                next_count;

  // Handshake
  // The registered flag cannot foresee the first cycle of a reset, so the synchronized reset masks it.
  assign quad_ready = ready_reg & ~reset;
  assign accept = quad_valid & quad_ready;

  // Load the input register
  always_ff @(posedge clk) begin
    if (reset)
      in_valid <= 1'b0;
    else
      in_valid <= accept;
  end

  // The data side loads in every cycle, so the port reaches the register through no enable logic.
  always_ff @(posedge clk) begin
    in_quad <= {quad_data[QUAD_TAG_LSB +: 16],
                quad_data[QUAD_CENTER_BIT +: 3],
                quad_data[QUAD_SAMPLES_LSB +: 2],
                quad_data[QUAD_Y_LSB +: 5],
                quad_data[QUAD_X_LSB +: 5],
                quad_data[QUAD_SLOT_LSB +: 8],
                quad_data[QUAD_COVERAGE_LSB +: 32]};
  end

  // Keep the entries in a circular buffer
  // The head moves by its pointer alone, so a dispatch reaches only a few flops.
  assign next_valid = (entry_valid & ~(dispatch ? read_pointer : '0)) | (in_valid ? write_pointer : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
    end else begin
      entry_valid <= next_valid;
      if (in_valid)
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      if (dispatch)
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (in_valid && write_pointer[i])
        entry_quad[i] <= in_quad;
    end
  end

  // Track order against the pending setup writes
  // Bit j is set on every quad that was accepted no later than beat 0 of pending write j. The mark is made in the
  // cycle after that beat 0 was accepted, when exactly those quads sit in the input register or the queue.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (in_valid && write_pointer[i])
        entry_older[i] <= pending_mark;
      else if (pending_retire)
        entry_older[i] <= {1'b0, entry_older[i][1]} | pending_mark;
      else
        entry_older[i] <= entry_older[i] | pending_mark;
    end
  end

  // Hold a quad for a newer setup write to its slot
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_waits[i] = 1'b0;
      for (int j = 0; j < 2; j++) begin
        if (pending_valid[j] && !entry_older[i][j] && entry_quad[i][STORED_SLOT_LSB +: 8] == pending_slot[j])
          entry_waits[i] = 1'b1;
      end
    end
  end

  // Select the head
  always_comb begin
    head_quad = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer[i])
        head_quad = head_quad | entry_quad[i];
    end
  end

  assign head_valid = |entry_valid;
  assign head_waits = |(entry_waits & read_pointer);

  // Hold beat 0 of the oldest write for older quads of its slot
  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      older_match[i] = entry_valid[i] & entry_older[i][0] & (entry_quad[i][STORED_SLOT_LSB +: 8] == pending_slot[0]);
  end

  assign write_waits = |older_match;

  // Keep room for the quad in the input register and the one that may be accepted now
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
  queue_room: assert property (@(posedge clk) disable iff (reset) in_valid |-> (entry_valid & write_pointer) == '0);
  dispatch_in_order: assert property (@(posedge clk) disable iff (reset) dispatch |-> head_valid && !head_waits);

endmodule
