// Sample-position table and core side of the ring crossing

module bary_sample_table (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Ring-domain request and holding registers
  input  logic                 ring_request,
  input  logic                 hold_write,
  input  logic [3:0]           hold_address,
  input  logic [15:0]          hold_data,

  // Core-domain answer
  output logic                 ack,
  output logic [15:0]          read_data,
  output logic                 core_in_reset,

  // Quads that use the table
  input  logic                 table_in_use,
  output logic                 write_pending,

  // Entry (p, s) at byte 8p+s, dx in [3:0] and dy in [7:4]
  output logic [255:0]         sample_offsets,

  // Bit [p][s][t] is set when sample s of pixel p wins against sample t, being nearer the center or as near with s < t
  output logic [3:0][7:0][7:0] sample_nearer
);

  // Number the 28 pairs s < t of a pixel
  function automatic int pair(input int s, input int t);
    return s * (15 - s) / 2 + t - s - 1;
  endfunction

  logic              request_synced;
  logic              serve;
  logic              write;
  logic [15:0][15:0] table_word;
  logic [1:0]        pixel;
  logic [7:0][7:0]   pixel_byte;
  logic [7:0][3:0]   dx_magnitude;
  logic [7:0][3:0]   dy_magnitude;
  logic [7:0][7:0]   distance;
  logic [27:0]       pixel_order;

  bary_sync u_request_sync (
    .clk      (clk),
    .data_in  (ring_request),
    .data_out (request_synced)
  );

  // Serve a new request, a write only between quads
  assign write_pending = request_synced && !ack && hold_write;
  assign serve = request_synced && !ack && !reset && !(hold_write && table_in_use);
  assign write = serve && hold_write;

  // The acknowledge has no reset, so a core reset neither repeats nor drops a served request.
  always_ff @(posedge clk) begin
    ack <= request_synced && (ack || serve);
  end

  always_ff @(posedge clk) begin
    if (serve && !hold_write) begin
      read_data <= table_word[hold_address];
    end
  end

  always_ff @(posedge clk) begin
    core_in_reset <= reset;
  end

  // Store the table words, one clock gate each
  for (genvar a = 0; a < 16; a++) begin : gen_word
    logic        word_clk;
    logic [15:0] word;

    bary_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && (hold_address == 4'(a))),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= hold_data;
    end

    assign table_word[a] = word;
  end

  assign sample_offsets = table_word;

  // Merge the new word into its pixel
  assign pixel = hold_address[3:2];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (s / 2 == int'(hold_address[1:0])) begin
        pixel_byte[s] = hold_data[8 * (s % 2) +: 8];
      end else begin
        pixel_byte[s] = table_word[4 * pixel + s / 2][8 * (s % 2) +: 8];
      end
    end
  end

  // Order the samples of that pixel by dx^2 + dy^2, so that centroid selection only looks up bits
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      dx_magnitude[s] = pixel_byte[s][3] ? -pixel_byte[s][3:0] : pixel_byte[s][3:0];
      dy_magnitude[s] = pixel_byte[s][7] ? -pixel_byte[s][7:4] : pixel_byte[s][7:4];
      distance[s] = 8'(dx_magnitude[s]) * 8'(dx_magnitude[s]) + 8'(dy_magnitude[s]) * 8'(dy_magnitude[s]);
    end
    for (int s = 0; s < 8; s++) begin
      for (int t = s + 1; t < 8; t++) begin
        pixel_order[pair(s, t)] = distance[s] <= distance[t];
      end
    end
  end

  // Store the order bits, one clock gate per pixel
  for (genvar p = 0; p < 4; p++) begin : gen_pixel
    logic        order_clk;
    logic [27:0] order;

    bary_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && (pixel == 2'(p))),
      .scan_en   (scan_en),
      .gated_clk (order_clk)
    );

    always_ff @(posedge order_clk) begin
      order <= pixel_order;
    end

    for (genvar s = 0; s < 8; s++) begin : gen_sample
      for (genvar t = 0; t < 8; t++) begin : gen_other
        if (s < t) begin : gen_below
          assign sample_nearer[p][s][t] = order[pair(s, t)];
        end else if (s > t) begin : gen_above
          assign sample_nearer[p][s][t] = !order[pair(t, s)];
        end else begin : gen_same
          assign sample_nearer[p][s][t] = 1'b1;
        end
      end
    end
  end

endmodule
