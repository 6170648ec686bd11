// Plane evaluator

module bary_plane_eval (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic [9:0]  x,
  input  logic [9:0]  y,
  output logic [31:0] result
);

  // Terms a*x, b*y and c as 34-bit fields with the leading one at bit 32 or 33
  localparam int TERMS = 3;
  localparam int FIELD = 34;

  // Sum window: T1 field at bits 70:37, sign at bit 73, sticky at bit 0
  localparam int WINDOW = 74;
  localparam int FIELD_LSB = 37;
  localparam int GAP = 36;
  localparam int KEPT = 25;

  // Exponent offsets of the field LSB in units of the biased exponent
  localparam logic [8:0] PRODUCT_OFFSET = 9'd9;
  localparam logic [8:0] CONSTANT_OFFSET = 9'd3;

  // The inputs come straight from the issue registers of the tile
  logic [31:0] coefficient [TERMS];
  logic [9:0]  position [2];

  assign coefficient[0] = a;
  assign coefficient[1] = b;
  assign coefficient[2] = c;
  assign position[0] = x;
  assign position[1] = y;

  // Stage 1: classify, normalize the positions and order the terms

  logic [7:0]  exponent [TERMS];
  logic [22:0] fraction [TERMS];
  logic [TERMS-1:0] sign;
  logic [TERMS-1:0] is_nan;
  logic [TERMS-1:0] is_infinity;
  logic [TERMS-1:0] is_zero;
  logic [TERMS-1:0] position_zero;
  logic [TERMS-1:0] term_zero;
  logic [TERMS-1:0] present;
  logic [TERMS-1:0] infinite_term;
  logic [3:0]  position_shift [2];
  logic [9:0]  normalized_position [2];
  logic [8:0]  field_exponent [TERMS];

  always_comb begin
    for (int k = 0; k < TERMS; k++) begin
      exponent[k] = coefficient[k][30:23];
      fraction[k] = coefficient[k][22:0];
      sign[k] = coefficient[k][31];
      is_nan[k] = (&exponent[k]) & (|fraction[k]);
      is_infinity[k] = (&exponent[k]) & ~(|fraction[k]);
      is_zero[k] = ~(|exponent[k]);
    end

    // Count the leading zeros of each position
    for (int k = 0; k < 2; k++) begin
      position_zero[k] = ~(|position[k]);
      position_shift[k] = 4'd0;
      for (int i = 0; i < 10; i++) begin
        if (position[k][i]) begin
          position_shift[k] = 4'(9 - i);
        end
      end
      normalized_position[k] = position[k] << position_shift[k];
    end
    position_zero[2] = 1'b0;

    // Find the terms that enter the sum
    for (int k = 0; k < TERMS; k++) begin
      term_zero[k] = is_zero[k] | position_zero[k];
      present[k] = ~term_zero[k] & ~(&exponent[k]);
      infinite_term[k] = is_infinity[k] & ~position_zero[k];
    end

    // Place each field; an absent term gets 0, below every present one
    for (int k = 0; k < 2; k++) begin
      field_exponent[k] = present[k] ? {1'b0, exponent[k]} + PRODUCT_OFFSET - {5'd0, position_shift[k]} : 9'd0;
    end
    field_exponent[2] = present[2] ? {1'b0, exponent[2]} + CONSTANT_OFFSET : 9'd0;
  end

  // Compare the fields without waiting for them: a before b when E(a) - shift(a) >= E(b) - shift(b), and an
  // absent term comes last
  logic a_before_b;
  logic a_before_c;
  logic b_before_c;

  assign a_before_b = ~present[1] | (present[0] & ({1'b0, exponent[0]} + {5'd0, position_shift[1]} >= {1'b0, exponent[1]} + {5'd0, position_shift[0]}));
  assign a_before_c = ~present[2] | (present[0] & ({1'b0, exponent[0]} + 9'd6 >= {1'b0, exponent[2]} + {5'd0, position_shift[0]}));
  assign b_before_c = ~present[2] | (present[1] & ({1'b0, exponent[1]} + 9'd6 >= {1'b0, exponent[2]} + {5'd0, position_shift[1]}));

  // Classify the special results
  logic result_nan;
  logic positive_infinity;
  logic negative_infinity;
  logic all_negative_zero;

  assign positive_infinity = |(infinite_term & ~sign);
  assign negative_infinity = |(infinite_term & sign);
  assign result_nan = (|is_nan) | (|(is_infinity & position_zero)) | (positive_infinity & negative_infinity);
  assign all_negative_zero = &(term_zero & sign);

  logic [23:0] mantissa_s1 [TERMS];
  logic [9:0]  position_s1 [2];
  logic [TERMS-1:0] sign_s1;
  logic [8:0]  field_exponent_s1 [TERMS];
  logic        a_before_b_s1;
  logic        a_before_c_s1;
  logic        b_before_c_s1;
  logic        result_nan_s1;
  logic        result_infinity_s1;
  logic        infinity_sign_s1;
  logic        all_negative_zero_s1;

  always_ff @(posedge clk) begin
    for (int k = 0; k < TERMS; k++) begin
      mantissa_s1[k] <= present[k] ? {1'b1, fraction[k]} : 24'd0;
      field_exponent_s1[k] <= field_exponent[k];
    end
    position_s1[0] <= normalized_position[0];
    position_s1[1] <= normalized_position[1];
    sign_s1 <= sign;
    a_before_b_s1 <= a_before_b;
    a_before_c_s1 <= a_before_c;
    b_before_c_s1 <= b_before_c;
    result_nan_s1 <= result_nan;
    result_infinity_s1 <= positive_infinity | negative_infinity;
    infinity_sign_s1 <= negative_infinity;
    all_negative_zero_s1 <= all_negative_zero;
  end

  // Stage 2: multiply and derive the alignment shifts

  logic [FIELD-1:0] product [2];

  assign product[0] = mantissa_s1[0] * position_s1[0];
  assign product[1] = mantissa_s1[1] * position_s1[1];

  // Rank the terms, ties to the lower index
  logic [TERMS-1:0] first;
  logic [TERMS-1:0] second;
  logic [TERMS-1:0] third;

  assign first[0] = a_before_b_s1 & a_before_c_s1;
  assign first[1] = ~a_before_b_s1 & b_before_c_s1;
  assign first[2] = ~a_before_c_s1 & ~b_before_c_s1;
  assign third[0] = ~a_before_b_s1 & ~a_before_c_s1;
  assign third[1] = a_before_b_s1 & ~b_before_c_s1;
  assign third[2] = a_before_c_s1 & b_before_c_s1;
  assign second = ~first & ~third;

  logic [8:0] exponent1;
  logic [8:0] exponent2;
  logic [8:0] exponent3;
  logic       sign1;
  logic       sign2;
  logic       sign3;

  always_comb begin
    exponent1 = 9'd0;
    exponent2 = 9'd0;
    exponent3 = 9'd0;
    sign1 = 1'b0;
    sign2 = 1'b0;
    sign3 = 1'b0;
    for (int k = 0; k < TERMS; k++) begin
      exponent1 = exponent1 | (first[k] ? field_exponent_s1[k] : 9'd0);
      exponent2 = exponent2 | (second[k] ? field_exponent_s1[k] : 9'd0);
      exponent3 = exponent3 | (third[k] ? field_exponent_s1[k] : 9'd0);
      sign1 = sign1 | (first[k] & sign_s1[k]);
      sign2 = sign2 | (second[k] & sign_s1[k]);
      sign3 = sign3 | (third[k] & sign_s1[k]);
    end
  end

  // Clamp T2 at GAP below T1 and move T3 with it, since a far T2 and T3 only decide the sticky sign
  logic [8:0] distance2;
  logic [8:0] distance3;
  logic [9:0] clamped_distance3;
  logic       far2;
  logic [5:0] shift2;
  logic [6:0] shift3;

  assign distance2 = exponent1 - exponent2;
  assign distance3 = exponent1 - exponent3;
  assign far2 = distance2 > 9'(GAP);
  assign shift2 = far2 ? 6'(GAP) : distance2[5:0];
  assign clamped_distance3 = far2 ? {1'b0, exponent2 - exponent3} + 10'(GAP) : {1'b0, distance3};
  assign shift3 = (clamped_distance3 > 10'd127) ? 7'd127 : clamped_distance3[6:0];

  logic [FIELD-1:0] product_s2 [2];
  logic [23:0]      constant_mantissa_s2;
  logic [TERMS-1:0] first_s2;
  logic [TERMS-1:0] second_s2;
  logic [TERMS-1:0] third_s2;
  logic [5:0]       shift2_s2;
  logic [6:0]       shift3_s2;
  logic             distance_zero_s2;
  logic             distance_one_s2;
  logic             sign1_s2;
  logic             negate2_s2;
  logic             negate3_s2;
  logic [8:0]       exponent1_s2;
  logic [8:0]       exponent3_s2;
  logic             result_nan_s2;
  logic             result_infinity_s2;
  logic             infinity_sign_s2;
  logic             all_negative_zero_s2;

  always_ff @(posedge clk) begin
    product_s2[0] <= product[0];
    product_s2[1] <= product[1];
    constant_mantissa_s2 <= mantissa_s1[2];
    first_s2 <= first;
    second_s2 <= second;
    third_s2 <= third;
    shift2_s2 <= shift2;
    shift3_s2 <= shift3;
    distance_zero_s2 <= distance2 == 9'd0;
    distance_one_s2 <= distance2 == 9'd1;
    sign1_s2 <= sign1;
    negate2_s2 <= sign2 ^ sign1;
    negate3_s2 <= sign3 ^ sign1;
    exponent1_s2 <= exponent1;
    exponent3_s2 <= exponent3;
    result_nan_s2 <= result_nan_s1;
    result_infinity_s2 <= result_infinity_s1;
    infinity_sign_s2 <= infinity_sign_s1;
    all_negative_zero_s2 <= all_negative_zero_s1;
  end

  // Stage 3: sort the terms and align T2 and T3 below T1

  logic [FIELD-1:0] term [TERMS];
  logic [FIELD-1:0] term1;
  logic [FIELD-1:0] term2;
  logic [FIELD-1:0] term3;

  assign term[0] = product_s2[0];
  assign term[1] = product_s2[1];
  assign term[2] = {constant_mantissa_s2, 10'd0};

  always_comb begin
    term1 = '0;
    term2 = '0;
    term3 = '0;
    for (int k = 0; k < TERMS; k++) begin
      term1 = term1 | (first_s2[k] ? term[k] : '0);
      term2 = term2 | (second_s2[k] ? term[k] : '0);
      term3 = term3 | (third_s2[k] ? term[k] : '0);
    end
  end

  // Detect T1 + T2 = 0, after which the sum is T3 alone
  logic cancel12;

  assign cancel12 = negate2_s2 & ((distance_zero_s2 & (term1 == term2)) | (distance_one_s2 & ~term1[FIELD-1] & (term2 == {term1[FIELD-2:0], 1'b0})));

  // Count the trailing zeros of T3 for its sticky bit
  logic [5:0] trailing3;

  always_comb begin
    trailing3 = 6'(FIELD);
    for (int i = FIELD - 1; i >= 0; i--) begin
      if (term3[i]) begin
        trailing3 = 6'(i);
      end
    end
  end

  logic [FIELD_LSB+FIELD-1:0] aligned2;
  logic [FIELD_LSB+FIELD-1:0] shifted3;
  logic                       sticky3;
  logic [FIELD_LSB+FIELD-1:0] aligned3;

  assign aligned2 = {term2, {FIELD_LSB{1'b0}}} >> shift2_s2;
  assign shifted3 = {term3, {FIELD_LSB{1'b0}}} >> shift3_s2;
  assign sticky3 = (|term3) & (({1'b0, trailing3} + 7'(FIELD_LSB)) < shift3_s2);

  // Place T3 at the top when T1 and T2 cancel, and count the result from T3's own exponent
  assign aligned3 = cancel12 ? {term3, {FIELD_LSB{1'b0}}} : {shifted3[FIELD_LSB+FIELD-1:1], shifted3[0] | sticky3};

  // Reduce the three terms to two in two's complement, with the first of the two carries into the free LSB
  logic [WINDOW-1:0] addend1;
  logic [WINDOW-1:0] addend2;
  logic [WINDOW-1:0] addend3;
  logic [WINDOW-1:0] sum_vector;
  logic [WINDOW-1:0] carry_vector;

  assign addend1 = {3'd0, term1, {FIELD_LSB{1'b0}}};
  assign addend2 = {3'd0, aligned2[FIELD_LSB+FIELD-1:1], 1'b0} ^ {WINDOW{negate2_s2}};
  assign addend3 = {3'd0, aligned3} ^ {WINDOW{negate3_s2}};
  assign sum_vector = addend1 ^ addend2 ^ addend3;
  assign carry_vector = {(addend1[WINDOW-2:0] & addend2[WINDOW-2:0]) | (addend1[WINDOW-2:0] & addend3[WINDOW-2:0]) | (addend2[WINDOW-2:0] & addend3[WINDOW-2:0]), negate2_s2};

  logic [WINDOW-1:0] sum_vector_s3;
  logic [WINDOW-1:0] carry_vector_s3;
  logic              sign1_s3;
  logic              negate3_s3;
  logic [8:0]        base_exponent_s3;
  logic              result_nan_s3;
  logic              result_infinity_s3;
  logic              infinity_sign_s3;
  logic              all_negative_zero_s3;

  always_ff @(posedge clk) begin
    sum_vector_s3 <= sum_vector;
    carry_vector_s3 <= carry_vector;
    sign1_s3 <= sign1_s2;
    negate3_s3 <= negate3_s2;
    base_exponent_s3 <= cancel12 ? exponent3_s2 : exponent1_s2;
    result_nan_s3 <= result_nan_s2;
    result_infinity_s3 <= result_infinity_s2;
    infinity_sign_s3 <= infinity_sign_s2;
    all_negative_zero_s3 <= all_negative_zero_s2;
  end

  // Stage 4: add, with the second carry in

  logic [WINDOW-1:0] total;

  assign total = sum_vector_s3 + carry_vector_s3 + WINDOW'(negate3_s3);

  logic [WINDOW-1:0] total_s4;
  logic              sign1_s4;
  logic [8:0]        base_exponent_s4;
  logic              result_nan_s4;
  logic              result_infinity_s4;
  logic              infinity_sign_s4;
  logic              all_negative_zero_s4;

  always_ff @(posedge clk) begin
    total_s4 <= total;
    sign1_s4 <= sign1_s3;
    base_exponent_s4 <= base_exponent_s3;
    result_nan_s4 <= result_nan_s3;
    result_infinity_s4 <= result_infinity_s3;
    infinity_sign_s4 <= infinity_sign_s3;
    all_negative_zero_s4 <= all_negative_zero_s3;
  end

  // Stage 5: normalize

  // Normalize the one's complement of a negative sum; the missing one is added in the rounding step. Bit i of
  // differ marks bit i of the sum differing from bit i + 1, so its leading one is that of the magnitude.
  logic              negative;
  logic [WINDOW-2:0] differ;
  logic [6:0]        leading;
  logic [6:0]        trailing;
  logic [WINDOW-1:0] shifted;
  logic              low_clear;

  assign negative = total_s4[WINDOW-1];
  assign differ = total_s4[WINDOW-2:0] ^ total_s4[WINDOW-1:1];

  always_comb begin
    leading = 7'(WINDOW);
    for (int i = 0; i < WINDOW - 1; i++) begin
      if (differ[i]) begin
        leading = 7'(WINDOW - 1 - i);
      end
    end
    trailing = 7'(WINDOW);
    for (int i = WINDOW - 1; i >= 0; i--) begin
      if (total_s4[i]) begin
        trailing = 7'(i);
      end
    end
  end

  // Shift the sum itself; inverting a negative one afterwards also fills the vacated bits with ones
  assign shifted = total_s4 << leading;

  // Check that every bit of the sum below the kept bits is zero
  assign low_clear = ({1'b0, trailing} + {1'b0, leading}) >= 8'(WINDOW - KEPT);

  logic [KEPT-1:0] kept_s5;
  logic            low_clear_s5;
  logic            negative_s5;
  logic            zero_s5;
  logic            sign_s5;
  logic [9:0]      exponent_s5;
  logic            result_nan_s5;
  logic            result_infinity_s5;
  logic            infinity_sign_s5;
  logic            all_negative_zero_s5;

  always_ff @(posedge clk) begin
    kept_s5 <= shifted[WINDOW-1:WINDOW-KEPT];
    low_clear_s5 <= low_clear;
    negative_s5 <= negative;
    zero_s5 <= ~(|total_s4);
    sign_s5 <= sign1_s4 ^ negative;
    exponent_s5 <= {1'b0, base_exponent_s4} - {3'd0, leading};
    result_nan_s5 <= result_nan_s4;
    result_infinity_s5 <= result_infinity_s4;
    infinity_sign_s5 <= infinity_sign_s4;
    all_negative_zero_s5 <= all_negative_zero_s4;
  end

  // Stage 6: round to nearest even and pack

  // A negative sum with clear low bits takes its missing one here, which can itself decide the rounding
  logic [KEPT-1:0] kept;
  logic            round_up;
  logic [24:0]     rounded;
  logic [9:0]      biased;

  assign kept = kept_s5 ^ {KEPT{negative_s5}};
  assign round_up = (negative_s5 & low_clear_s5) ? (kept[0] | kept[1]) : (kept[0] & (~low_clear_s5 | kept[1]));
  assign rounded = {1'b0, kept[KEPT-1:1]} + 25'(round_up);
  assign biased = exponent_s5 + 10'(rounded[24]);

  logic underflow;
  logic overflow;

  assign underflow = biased[9] | (biased == 10'd0);
  assign overflow = ~biased[9] & (biased > 10'd254);

  always_ff @(posedge clk) begin
    if (result_nan_s5) begin
      result <= 32'h7FC0_0000;
    end else if (result_infinity_s5) begin
      result <= {infinity_sign_s5, 8'hFF, 23'd0};
    end else if (zero_s5) begin
      result <= {all_negative_zero_s5, 31'd0};
    end else if (underflow) begin
      result <= {sign_s5, 31'd0};
    end else if (overflow) begin
      result <= {sign_s5, 8'hFF, 23'd0};
    end else begin
      result <= {sign_s5, biased[7:0], rounded[22:0]};
    end
  end

endmodule
