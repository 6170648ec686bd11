// Ring node and ring side of the table crossing

module bary_ring_node
  import bary_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset,

  // Ring
  input  logic        ring_fwd_in_valid,
  input  logic [31:0] ring_fwd_in_data,
  output logic        ring_fwd_out_valid,
  output logic [31:0] ring_fwd_out_data,
  input  logic        ring_ret_in_valid,
  input  logic [31:0] ring_ret_in_data,
  output logic        ring_ret_out_valid,
  output logic [31:0] ring_ret_out_data,

  // Request and holding registers towards the core domain
  output logic        request,
  output logic        hold_write,
  output logic [3:0]  hold_address,
  output logic [15:0] hold_data,

  // Core-domain answer
  input  logic        ack,
  input  logic [15:0] read_data,
  input  logic        core_in_reset
);

  logic        ack_synced;
  logic        core_reset_synced;
  logic        awake;
  logic        free;
  logic        fetched_valid;
  logic [3:0]  fetched_address;
  logic [15:0] fetched_data;
  logic [1:0]  status;
  logic [1:0]  operation;
  logic [4:0]  count;
  logic [6:0]  address;
  logic [15:0] data;
  logic        address_valid;
  logic        unicast;
  logic        broadcast_write;
  logic        other_broadcast;
  logic        start_write;
  logic        start_read;
  logic        consume;
  logic        complete;
  logic [1:0]  next_status;
  logic [4:0]  next_count;
  logic [15:0] next_data;

  bary_sync u_ack_sync (
    .clk      (ring_clk),
    .data_in  (ack),
    .data_out (ack_synced)
  );

  bary_sync u_core_reset_sync (
    .clk      (ring_clk),
    .data_in  (core_in_reset),
    .data_out (core_reset_synced)
  );

  // Split the frame
  assign status = ring_fwd_in_data[RING_STATUS_LSB +: 2];
  assign operation = ring_fwd_in_data[RING_OP_LSB +: 2];
  assign count = ring_fwd_in_data[RING_COUNT_LSB +: 5];
  assign address = ring_fwd_in_data[RING_ADDRESS_LSB +: 7];
  assign data = ring_fwd_in_data[RING_DATA_LSB +: 16];
  assign address_valid = address[6:4] == 3'd0;

  // Start transfers only on a free crossing with the core side out of reset
  assign free = awake && !request && !ack_synced && !core_reset_synced;

  // Pick the frames this node answers
  assign unicast = ring_fwd_in_valid && (status == RING_STATUS_REQUEST) && (count == 5'd0);
  assign broadcast_write = ring_fwd_in_valid && (count == 5'(RING_COUNT_ALL)) && (status != RING_STATUS_ERROR) && (operation == RING_OP_WRITE) && address_valid;
  assign other_broadcast = ring_fwd_in_valid && (count == 5'(RING_COUNT_ALL)) && (status == RING_STATUS_REQUEST) && !broadcast_write;

  // Start, answer and complete accesses
  assign start_write = free && (broadcast_write || (unicast && (operation == RING_OP_WRITE) && address_valid));
  assign consume = unicast && (operation == RING_OP_READ) && address_valid && fetched_valid && (fetched_address == address[3:0]);
  assign start_read = free && unicast && (operation == RING_OP_READ) && address_valid && !consume;
  assign complete = request && ack_synced;

  // Mark the passing frame
  always_comb begin
    next_status = status;
    next_count = count;
    next_data = data;
    if (broadcast_write) begin
      if (!free) begin
        next_status = RING_STATUS_BUSY;
      end else if (status == RING_STATUS_REQUEST) begin
        next_status = RING_STATUS_DONE;
      end
    end else if (other_broadcast) begin
      next_status = RING_STATUS_ERROR;
    end else if (unicast) begin
      if (operation[1] || !address_valid) begin
        next_status = RING_STATUS_ERROR;
      end else if (operation == RING_OP_WRITE) begin
        next_status = free ? RING_STATUS_DONE : RING_STATUS_BUSY;
      end else if (consume) begin
        next_status = RING_STATUS_DONE;
        next_data = fetched_data;
      end else begin
        next_status = RING_STATUS_BUSY;
      end
    end else if ((status == RING_STATUS_REQUEST) && (count != 5'(RING_COUNT_ALL))) begin
      next_count = count - 5'd1;
    end
  end

  // Register the frame
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_fwd_out_valid <= 1'b0;
    end else begin
      ring_fwd_out_valid <= ring_fwd_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_fwd_out_data <= {operation, next_status, next_count, address, next_data};
  end

  // Register the return path
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_ret_out_valid <= 1'b0;
    end else begin
      ring_ret_out_valid <= ring_ret_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_ret_out_data <= ring_ret_in_data;
  end

  // The acknowledge synchronizer can still hold a level sampled in reset, so the crossing stays busy for the
  // first cycle after a ring reset.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      awake <= 1'b0;
    end else begin
      awake <= 1'b1;
    end
  end

  // Raise and drop the request
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request <= 1'b0;
    end else if (start_write || start_read) begin
      request <= 1'b1;
    end else if (complete) begin
      request <= 1'b0;
    end
  end

  // Hold address and data while the request is up
  always_ff @(posedge ring_clk) begin
    if (start_write || start_read) begin
      hold_write <= start_write;
      hold_address <= address[3:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start_write) begin
      hold_data <= data;
    end
  end

  // Keep fetched read data
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      fetched_valid <= 1'b0;
    end else if (complete && !hold_write) begin
      fetched_valid <= 1'b1;
    end else if (start_write || consume) begin
      fetched_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (complete && !hold_write) begin
      fetched_address <= hold_address;
      fetched_data <= read_data;
    end
  end

endmodule
