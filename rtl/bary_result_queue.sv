// Result queue

module bary_result_queue
  import bary_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // Headers from the point walker
  input  logic                    header_push,
  input  logic [31:0]             header_coverage,
  input  logic [15:0]             header_tag,
  input  logic [4:0]              header_x,
  input  logic [4:0]              header_y,
  input  logic [1:0]              header_samples,
  input  logic [2:0]              header_request,
  input  logic [31:0]             header_offsets,
  input  logic [3:0]              header_points,
  output logic                    header_ready,

  // Records reserved by the issue stage
  input  logic [2:0]              reserve_count,
  output logic                    slot_room,

  // Records from the lanes
  input  logic [LANES-1:0]        rec_valid,
  input  logic [LANES-1:0][127:0] rec_data,

  // Result port
  output logic                    res_valid,
  input  logic                    res_ready,
  output logic                    res_last,
  output logic [127:0]            res_data
);

  // An entry is reserved from the start of a slot until its record leaves for the output register, which takes
  // POINT_LATENCY + 6 + l cycles on lane l. The depth holds the slots of that span, one slot more and one header:
  // the least at which a result port held ready never stops the issue stage.
  function automatic int result_depth();
    int depth;
    depth = LANES + 1;
    for (int l = 0; l < LANES; l++) begin
      depth = depth + (POINT_LATENCY + 6 + l) / 5;
    end
    return depth;
  endfunction

  localparam int DEPTH = result_depth();
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int HEADER_WIDTH = 32 + 16 + 5 + 5 + 2 + 3 + 32 + 4;

  logic [1:0][HEADER_WIDTH-1:0] header_entry;
  logic                         header_write_pointer;
  logic                         header_read_pointer;
  logic [1:0]                   header_count;
  logic [HEADER_WIDTH-1:0]      head;
  logic [127:0]                 header_record;
  logic [3:0]                   head_points;
  logic                         header_write;
  logic [5:0]                   remaining;
  logic [5:0]                   next_remaining;
  logic [1:0]                   next_header_count;
  logic                         record_arrival;
  logic [127:0]                 record_data;
  logic                         queue_write;
  logic [127:0]                 write_data;
  logic                         write_last;
  logic [DEPTH-1:0][128:0]      queue_entry;
  logic [128:0]                 head_entry;
  logic [POINTER_WIDTH-1:0]     write_pointer;
  logic [POINTER_WIDTH-1:0]     read_pointer;
  logic [COUNT_WIDTH-1:0]       stored;
  logic [COUNT_WIDTH-1:0]       reserved;
  logic [COUNT_WIDTH-1:0]       next_reserved;
  logic [COUNT_WIDTH-1:0]       reserved_added;
  logic [COUNT_WIDTH-1:0]       stored_written;
  logic [COUNT_WIDTH-1:0]       next_stored;
  logic                         empty;
  logic                         load;
  logic                         output_clk;
  logic                         output_valid;

  // Store headers, one clock gate each
  for (genvar h = 0; h < 2; h++) begin : gen_header
    logic                    header_clk;
    logic [HEADER_WIDTH-1:0] fields;

    bary_clock_gate u_gate (
      .clk       (clk),
      .enable    (header_push && (header_write_pointer == 1'(h))),
      .scan_en   (scan_en),
      .gated_clk (header_clk)
    );

    always_ff @(posedge header_clk) begin
      fields <= {header_points, header_offsets, header_request, header_samples, header_y, header_x, header_tag, header_coverage};
    end

    assign header_entry[h] = fields;
  end

  // Build the record of the oldest header
  assign head = header_entry[header_read_pointer];
  assign head_points = head[HEADER_WIDTH-1 -: 4];

  always_comb begin
    header_record = 128'd0;
    header_record[HEADER_COVERAGE_LSB +: 32] = head[31:0];
    header_record[HEADER_TAG_LSB +: 16] = head[47:32];
    header_record[HEADER_X_LSB +: 5] = head[52:48];
    header_record[HEADER_Y_LSB +: 5] = head[57:53];
    header_record[HEADER_SAMPLES_LSB +: 2] = head[59:58];
    header_record[HEADER_REQUEST_LSB +: 3] = head[62:60];
    header_record[HEADER_OFFSETS_LSB +: 32] = head[94:63];
  end

  // Write a header once every record of the quad before it is in. The decision is registered
  // because it selects the write data of every entry.
  assign next_header_count = header_count + {1'b0, header_push} - {1'b0, header_write};

  always_comb begin
    if (header_write) begin
      next_remaining = {head_points, 2'b00};
    end else if (record_arrival) begin
      next_remaining = remaining - 6'd1;
    end else begin
      next_remaining = remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      header_write_pointer <= 1'b0;
      header_read_pointer <= 1'b0;
      header_count <= 2'd0;
      remaining <= 6'd0;
      header_write <= 1'b0;
    end else begin
      if (header_push) begin
        header_write_pointer <= !header_write_pointer;
      end
      if (header_write) begin
        header_read_pointer <= !header_read_pointer;
      end
      header_count <= next_header_count;
      remaining <= next_remaining;
      header_write <= (next_remaining == 6'd0) && (next_header_count != 2'd0);
    end
  end

  // Merge the lanes, whose records arrive one at a time
  always_comb begin
    record_arrival = 1'b0;
    record_data = 128'd0;
    for (int l = 0; l < LANES; l++) begin
      record_arrival = record_arrival || rec_valid[l];
      record_data = record_data | (rec_data[l] & {128{rec_valid[l]}});
    end
  end

  // Select the write data
  assign queue_write = header_write || record_arrival;
  assign write_data = header_write ? header_record : record_data;
  assign write_last = header_write ? (head_points == 4'd0) : (remaining == 6'd1);

  // Store entries, one clock gate each
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic         entry_clk;
    logic [128:0] contents;

    bary_clock_gate u_gate (
      .clk       (clk),
      .enable    (queue_write && (write_pointer == POINTER_WIDTH'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      contents <= {write_last, write_data};
    end

    assign queue_entry[e] = contents;
  end

  // Count entries, with the late port ready only choosing between sums
  assign load = (!output_valid || res_ready) && !empty;
  assign stored_written = stored + COUNT_WIDTH'(queue_write);
  assign reserved_added = reserved + COUNT_WIDTH'(header_push) + COUNT_WIDTH'(reserve_count);
  assign next_reserved = load ? reserved_added - 1'b1 : reserved_added;
  assign next_stored = load ? stored_written - 1'b1 : stored_written;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      reserved <= '0;
      empty <= 1'b1;
    end else begin
      if (queue_write) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (load) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= next_stored;
      reserved <= next_reserved;
      empty <= load ? (stored_written == COUNT_WIDTH'(1)) : (stored_written == '0);
    end
  end

  // Report room for a header and a full slot, or for a full slot
  assign header_ready = (header_count != 2'd2) && (reserved <= COUNT_WIDTH'(DEPTH - LANES - 1));
  assign slot_room = reserved <= COUNT_WIDTH'(DEPTH - LANES);

  // Gate the output register
  bary_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // Read the oldest entry
  always_comb begin
    head_entry = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_pointer == POINTER_WIDTH'(e)) begin
        head_entry = queue_entry[e];
      end
    end
  end

  always_ff @(posedge output_clk) begin
    {res_last, res_data} <= head_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
    end else if (load) begin
      output_valid <= 1'b1;
    end else if (res_ready) begin
      output_valid <= 1'b0;
    end
  end

  // Hold valid low in every cycle of reset
  assign res_valid = output_valid && !reset;

  // Issue only with room, so no record finds the queue full, and records never meet a header. The checks wait
  // for reset to be seen low, because the state before the first reset is unknown.
  assert property (@(posedge clk) disable iff (reset !== 1'b0) next_reserved <= COUNT_WIDTH'(DEPTH));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0(rec_valid));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) record_arrival |-> remaining != 6'd0);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) header_write == ((remaining == 6'd0) && (header_count != 2'd0)));

endmodule
