// Perspective divide

module bary_divide (
  input  logic        clk,
  input  logic        reset,
  input  logic        value_valid,
  input  logic [2:0]  value_index,
  input  logic        value_entry,
  input  logic [31:0] value,
  output logic        result_valid,
  output logic        result_entry,
  output logic [31:0] perspective_i,
  output logic [31:0] perspective_j
);

  // Cycle of each step after the launch; one multiplier serves the five products of a point
  localparam int RECIPROCAL_STEP = 1;
  localparam int ERROR_STEP = 3;
  localparam int CORRECTION_STEP = 5;
  localparam int PRODUCT_I_STEP = 7;
  localparam int PRODUCT_J_STEP = 9;
  localparam int LAST_STEP = PRODUCT_J_STEP + 2;
  localparam int RESULT_STEP = 13;

  // Seed table of the reciprocal: round(2^17 / (257 + 2 index))
  function automatic logic [8:0] seed_of(input int index);
    int divisor;
    divisor = 257 + 2 * index;
    return 9'(((1 << 18) + divisor) / (2 * divisor));
  endfunction

  logic start;

  assign start = value_valid & (value_index == 3'd0);

  // Launch a point at its 1/w value or one cycle later. A point uses the multiplier in odd cycles after its
  // launch, so a launch an even number of cycles up to 8 after the last one would collide with it.
  logic [3:0] since_launch;
  logic       delay;
  logic       delayed_start;
  logic       launch;

  assign delay = ~since_launch[0] & (since_launch <= 4'd8);
  assign launch = (start & ~delay) | delayed_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      since_launch <= 4'hF;
      delayed_start <= 1'b0;
    end else begin
      since_launch <= launch ? 4'd1 : since_launch + {3'd0, since_launch != 4'hF};
      delayed_start <= start & delay;
    end
  end

  // Step valid bits and entries, counted from the launch
  logic [LAST_STEP:1] step_valid;
  logic [LAST_STEP:1] step_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= '0;
    end else begin
      step_valid <= {step_valid[LAST_STEP-1:1], launch};
    end
  end

  always_ff @(posedge clk) begin
    step_entry <= {step_entry[LAST_STEP-1:1], value_entry};
  end

  // The result leaves a fixed number of cycles after the 1/w value, whether or not the launch was delayed
  logic [RESULT_STEP:1] result_chain;
  logic [RESULT_STEP:1] result_entry_chain;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_chain <= '0;
    end else begin
      result_chain <= {result_chain[RESULT_STEP-1:1], start};
    end
  end

  always_ff @(posedge clk) begin
    result_entry_chain <= {result_entry_chain[RESULT_STEP-1:1], value_entry};
  end

  // Hold i/w and j/w for their products, two entries since the next point arrives first
  logic [31:0] i_over_w [2];
  logic [31:0] j_over_w [2];

  always_ff @(posedge clk) begin
    if (value_valid & (value_index == 3'd1)) begin
      i_over_w[value_entry] <= value;
    end
    if (value_valid & (value_index == 3'd2)) begin
      j_over_w[value_entry] <= value;
    end
  end

  // Look up the seed and classify 1/w

  logic [7:0]  value_exponent;
  logic [22:0] value_fraction;
  logic [6:0]  seed_index;
  logic [8:0]  seed;
  logic [17:0] seed_square;

  assign value_exponent = value[30:23];
  assign value_fraction = value[22:0];
  assign seed_index = value_fraction[22:16];

  always_comb begin
    seed = 9'd0;
    seed_square = 18'd0;
    for (int index = 0; index < 128; index++) begin
      if (seed_index == 7'(index)) begin
        seed = seed_of(index);
        seed_square = 18'(seed_of(index) * seed_of(index));
      end
    end
  end

  // Reciprocal exponent: 253 - E with a fraction, 254 - E for a power of two
  logic [8:0] reciprocal_exponent;

  assign reciprocal_exponent = (value_fraction == 23'd0) ? 9'd254 - {1'b0, value_exponent} : 9'd253 - {1'b0, value_exponent};

  logic [8:0]  seed_q;
  logic [17:0] seed_square_q;
  logic [23:0] mantissa_q;
  logic        reciprocal_sign_q;
  logic [8:0]  reciprocal_exponent_q;
  logic        power_of_two_q;
  logic        reciprocal_nan_q;
  logic        reciprocal_infinity_q;
  logic        reciprocal_zero_q;

  always_ff @(posedge clk) begin
    if (start) begin
      seed_q <= seed;
      seed_square_q <= seed_square;
      mantissa_q <= {1'b1, value_fraction};
      reciprocal_sign_q <= value[31];
      reciprocal_exponent_q <= reciprocal_exponent;
      power_of_two_q <= value_fraction == 23'd0;
      reciprocal_nan_q <= (&value_exponent) & (|value_fraction);
      reciprocal_infinity_q <= value_exponent == 8'd0;
      reciprocal_zero_q <= ((&value_exponent) & ~(|value_fraction)) | reciprocal_exponent[8] | (reciprocal_exponent == 9'd0);
    end
  end

  // Multiplier operands, loaded in the cycle before each product. A point loads them in even cycles after its
  // launch and multiplies in odd cycles, so no two points meet in these registers.
  logic [25:0] y1_q;
  logic        error_zero_q;
  logic [23:0] reciprocal_q;
  logic [57:0] product;

  logic [17:0] first_square;
  logic [23:0] first_mantissa;
  logic [23:0] reciprocal;
  logic [25:0] factor_i;
  logic [25:0] factor_j;
  logic [25:0] multiplicand;
  logic [24:0] multiplier;

  assign first_square = delayed_start ? seed_square_q : seed_square;
  assign first_mantissa = delayed_start ? mantissa_q : {1'b1, value_fraction};
  assign reciprocal = power_of_two_y ? 24'h80_0000 : product[55:32];
  assign factor_i = {3'd1, i_over_w[step_entry[PRODUCT_I_STEP - 1]][22:0]};
  assign factor_j = {3'd1, j_over_w[step_entry[PRODUCT_J_STEP - 1]][22:0]};

  // Y1 = (Y0 * 2^25 - Y0^2 * M1) >> 7 with M1 = M[23:8] + 1 and -M1 = ~M[23:8]
  // D2 = (2^49 - P2) >> 19 is ~P2[35:19] plus one when P2[18:0] is zero; bit 16 of D2 is always zero
  assign multiplicand = ({26{launch}} & {8'd0, first_square})
                      | ({26{step_valid[ERROR_STEP - 1]}} & product[32:7])
                      | ({26{step_valid[CORRECTION_STEP - 1]}} & y1_q)
                      | ({26{step_valid[PRODUCT_I_STEP - 1]}} & factor_i)
                      | ({26{step_valid[PRODUCT_J_STEP - 1]}} & factor_j);
  assign multiplier = ({25{launch}} & {{9{1'b1}}, ~first_mantissa[23:8]})
                    | ({25{step_valid[ERROR_STEP - 1]}} & {1'b0, mantissa_q})
                    | ({25{step_valid[CORRECTION_STEP - 1]}} & {9'd0, ~product[34:19]})
                    | ({25{step_valid[PRODUCT_I_STEP - 1]}} & {1'b0, reciprocal})
                    | ({25{step_valid[PRODUCT_J_STEP - 1]}} & {1'b0, reciprocal_q});

  logic [25:0] multiplicand_q;
  logic [24:0] multiplier_q;

  always_ff @(posedge clk) begin
    multiplicand_q <= multiplicand;
    multiplier_q <= multiplier;
  end

  // Multiplier, first stage: an unsigned 13-bit low part and a signed 12-bit high part
  logic        [38:0] partial_low;
  logic signed [37:0] partial_high;

  assign partial_low = multiplicand_q * multiplier_q[12:0];
  assign partial_high = $signed({12'd0, multiplicand_q}) * $signed({{26{multiplier_q[24]}}, multiplier_q[24:13]});

  logic [38:0] partial_low_q;
  logic [37:0] partial_high_q;

  always_ff @(posedge clk) begin
    partial_low_q <= partial_low;
    partial_high_q <= partial_high;
  end

  // Select the step's addend a cycle ahead, beside the first stage
  // Y2 = Y1 * 16 + (Y1 * D2 >> 26) and R = (Y2 + 32) >> 6 fold into (Y1 * D2 + (Y1 + 2) * 2^30) >> 32
  logic [57:0] addend;
  logic [57:0] addend_q;

  assign addend = ({58{step_valid[RECIPROCAL_STEP]}} & {24'd0, seed_q, 25'd0})
                | ({58{step_valid[CORRECTION_STEP]}} & {1'b0, 27'(y1_q) + 27'd2, 4'd0, error_zero_q ? y1_q : 26'd0});

  always_ff @(posedge clk) begin
    addend_q <= addend;
  end

  // Multiplier, second stage: add the partial products and the addend
  assign product = {19'd0, partial_low_q} + {{7{partial_high_q[37]}}, partial_high_q, 13'd0} + addend_q;

  logic [47:0] final_product_q;
  logic [8:0]  reciprocal_exponent_r;
  logic        reciprocal_sign_r;
  logic        reciprocal_nan_r;
  logic        reciprocal_infinity_r;
  logic        reciprocal_zero_r;

  // Keep the reciprocal's class with Y1, since the next 1/w overwrites the lookup registers first
  logic [8:0]  reciprocal_exponent_y;
  logic        reciprocal_sign_y;
  logic        power_of_two_y;
  logic        reciprocal_nan_y;
  logic        reciprocal_infinity_y;
  logic        reciprocal_zero_y;

  always_ff @(posedge clk) begin
    if (step_valid[RECIPROCAL_STEP + 1]) begin
      y1_q <= product[32:7];
      reciprocal_exponent_y <= reciprocal_exponent_q;
      reciprocal_sign_y <= reciprocal_sign_q;
      power_of_two_y <= power_of_two_q;
      reciprocal_nan_y <= reciprocal_nan_q;
      reciprocal_infinity_y <= reciprocal_infinity_q;
      reciprocal_zero_y <= reciprocal_zero_q;
    end

    if (step_valid[ERROR_STEP + 1]) begin
      error_zero_q <= ~(|product[18:0]);
    end

    if (step_valid[CORRECTION_STEP + 1]) begin
      reciprocal_q <= reciprocal;
      reciprocal_exponent_r <= reciprocal_exponent_y;
      reciprocal_sign_r <= reciprocal_sign_y;
      reciprocal_nan_r <= reciprocal_nan_y;
      reciprocal_infinity_r <= reciprocal_infinity_y;
      reciprocal_zero_r <= reciprocal_zero_y;
    end

    final_product_q <= product[47:0];
  end

  // Round the product to nearest even

  logic        round_i;
  logic [31:0] factor;
  logic        factor_nan;
  logic        factor_infinity;
  logic        factor_zero;
  logic        product_sign;
  logic        high;
  logic [23:0] significand;
  logic        round_bit;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  biased;
  logic [31:0] rounded_result;

  assign round_i = step_valid[PRODUCT_I_STEP + 2];
  assign factor = round_i ? i_over_w[step_entry[PRODUCT_I_STEP + 2]] : j_over_w[step_entry[PRODUCT_J_STEP + 2]];
  assign factor_nan = (&factor[30:23]) & (|factor[22:0]);
  assign factor_infinity = (&factor[30:23]) & ~(|factor[22:0]);
  assign factor_zero = factor[30:23] == 8'd0;
  assign product_sign = factor[31] ^ reciprocal_sign_r;

  assign high = final_product_q[47];
  assign significand = high ? final_product_q[47:24] : final_product_q[46:23];
  assign round_bit = high ? final_product_q[23] : final_product_q[22];
  assign sticky = high ? |final_product_q[22:0] : |final_product_q[21:0];
  assign round_up = round_bit & (sticky | significand[0]);
  assign rounded = {1'b0, significand} + 25'(round_up);
  assign biased = {2'd0, factor[30:23]} + {1'b0, reciprocal_exponent_r} - 10'd127 + 10'(high) + 10'(rounded[24]);

  always_comb begin
    if (factor_nan | reciprocal_nan_r | (factor_infinity & reciprocal_zero_r) | (factor_zero & reciprocal_infinity_r)) begin
      rounded_result = 32'h7FC0_0000;
    end else if (factor_infinity | reciprocal_infinity_r) begin
      rounded_result = {product_sign, 8'hFF, 23'd0};
    end else if (factor_zero | reciprocal_zero_r | biased[9] | (biased == 10'd0)) begin
      rounded_result = {product_sign, 31'd0};
    end else if (biased > 10'd254) begin
      rounded_result = {product_sign, 8'hFF, 23'd0};
    end else begin
      rounded_result = {product_sign, biased[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (round_i) begin
      perspective_i <= rounded_result;
    end
    if (step_valid[PRODUCT_J_STEP + 2]) begin
      perspective_j <= rounded_result;
    end
  end

  assign result_valid = result_chain[RESULT_STEP];
  assign result_entry = result_entry_chain[RESULT_STEP];

endmodule
