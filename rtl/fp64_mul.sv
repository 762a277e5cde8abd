module fp64_mul (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [4:0]  stage_enable,
  input  logic [63:0] operand_a,
  input  logic [63:0] operand_b,
  output logic [63:0] product,
  output logic        invalid,
  output logic        overflow
);

  // bank clock gates
  logic [4:0] stage_clk;

  for (genvar stage = 0; stage < 5; stage++) begin : g_bank_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[stage])
    );
  end

  localparam logic [63:0] CANONICAL_NAN = 64'h7FF8_0000_0000_0000;

  // operand fields
  logic        sign_a;
  logic        sign_b;
  logic [10:0] exponent_a;
  logic [10:0] exponent_b;
  logic [51:0] fraction_a;
  logic [51:0] fraction_b;

  assign sign_a = operand_a[63];
  assign sign_b = operand_b[63];
  assign exponent_a = operand_a[62:52];
  assign exponent_b = operand_b[62:52];
  assign fraction_a = operand_a[51:0];
  assign fraction_b = operand_b[51:0];

  // classify, subnormals count as zero
  logic zero_a;
  logic zero_b;
  logic special_a;
  logic special_b;
  logic nan_a;
  logic nan_b;
  logic infinite_a;
  logic infinite_b;
  logic signaling_a;
  logic signaling_b;
  logic zero_times_infinity;

  assign zero_a = ~(|exponent_a);
  assign zero_b = ~(|exponent_b);
  assign special_a = &exponent_a;
  assign special_b = &exponent_b;
  assign nan_a = special_a & (|fraction_a);
  assign nan_b = special_b & (|fraction_b);
  assign infinite_a = special_a & ~(|fraction_a);
  assign infinite_b = special_b & ~(|fraction_b);
  assign signaling_a = nan_a & ~fraction_a[51];
  assign signaling_b = nan_b & ~fraction_b[51];
  assign zero_times_infinity = (zero_a & infinite_b) | (infinite_a & zero_b);

  // radix-4 digits of mantissa b
  logic [54:0] multiplier_digits;
  logic [26:0] digit_one;
  logic [26:0] digit_two;
  logic [26:0] digit_negative;

  assign multiplier_digits = {2'b01, fraction_b, 1'b0};

  for (genvar index = 0; index < 27; index++) begin : recode
    fp64_booth_encoder booth_encoder (
      .digit    (multiplier_digits[2*index+2 -: 3]),
      .one      (digit_one[index]),
      .two      (digit_two[index]),
      .negative (digit_negative[index])
    );
  end

  // biased exponent of a product in [1, 2)
  logic [12:0] exponent_sum;

  assign exponent_sum = {2'b00, exponent_a} + {2'b00, exponent_b} - 13'd1023;

  // bank 1
  logic [51:0] fraction_a_1;
  logic [26:0] digit_one_1;
  logic [26:0] digit_two_1;
  logic [25:0] digit_negative_1;
  logic [12:0] exponent_sum_1;
  logic        sign_1;
  logic        result_nan_1;
  logic        result_infinite_1;
  logic        result_zero_1;
  logic        invalid_1;

  always_ff @(posedge stage_clk[0]) begin
    fraction_a_1 <= fraction_a;
    digit_one_1 <= digit_one;
    digit_two_1 <= digit_two;
    digit_negative_1 <= digit_negative[25:0];
    exponent_sum_1 <= exponent_sum;
    sign_1 <= sign_a ^ sign_b;
    result_nan_1 <= nan_a | nan_b | zero_times_infinity;
    result_infinite_1 <= infinite_a | infinite_b;
    result_zero_1 <= zero_a | zero_b;
    invalid_1 <= signaling_a | signaling_b | zero_times_infinity;
  end

  // partial products, one per digit
  // The top digit reads two zero bits above the hidden bit and is never
  // negative, so it has no flop in bank 1.
  logic [52:0]        multiplicand;
  logic [26:0]        row_negative;
  logic [26:0]        previous_negative;
  logic [26:0][105:0] partial;

  assign multiplicand = {1'b1, fraction_a_1};
  assign row_negative = {1'b0, digit_negative_1};
  assign previous_negative = {row_negative[25:0], 1'b0};

  for (genvar index = 0; index < 27; index++) begin : booth
    fp64_booth_row #(
      .INDEX (index)
    ) booth_row (
      .multiplicand      (multiplicand),
      .one               (digit_one_1[index]),
      .two               (digit_two_1[index]),
      .negative          (row_negative[index]),
      .previous_negative (previous_negative[index]),
      .row               (partial[index])
    );
  end

  // carry-save tree, 27 rows to 2 in seven levels
  logic [17:0][105:0] level_1;
  logic [11:0][105:0] level_2;
  logic [7:0][105:0]  level_3;
  logic [5:0][105:0]  level_4;
  logic [3:0][105:0]  level_5;
  logic [2:0][105:0]  level_6;
  logic [1:0][105:0]  level_7;

  for (genvar group = 0; group < 9; group++) begin : reduce_1
    fp64_carry_save_adder #(
      .WIDTH (106)
    ) carry_save_adder (
      .addend_a (partial[3*group]),
      .addend_b (partial[3*group+1]),
      .addend_c (partial[3*group+2]),
      .sum      (level_1[2*group]),
      .carry    (level_1[2*group+1])
    );
  end

  for (genvar group = 0; group < 6; group++) begin : reduce_2
    fp64_carry_save_adder #(
      .WIDTH (106)
    ) carry_save_adder (
      .addend_a (level_1[3*group]),
      .addend_b (level_1[3*group+1]),
      .addend_c (level_1[3*group+2]),
      .sum      (level_2[2*group]),
      .carry    (level_2[2*group+1])
    );
  end

  for (genvar group = 0; group < 4; group++) begin : reduce_3
    fp64_carry_save_adder #(
      .WIDTH (106)
    ) carry_save_adder (
      .addend_a (level_2[3*group]),
      .addend_b (level_2[3*group+1]),
      .addend_c (level_2[3*group+2]),
      .sum      (level_3[2*group]),
      .carry    (level_3[2*group+1])
    );
  end

  for (genvar group = 0; group < 2; group++) begin : reduce_4
    fp64_carry_save_adder #(
      .WIDTH (106)
    ) carry_save_adder (
      .addend_a (level_3[3*group]),
      .addend_b (level_3[3*group+1]),
      .addend_c (level_3[3*group+2]),
      .sum      (level_4[2*group]),
      .carry    (level_4[2*group+1])
    );
  end

  assign level_4[4] = level_3[6];
  assign level_4[5] = level_3[7];

  for (genvar group = 0; group < 2; group++) begin : reduce_5
    fp64_carry_save_adder #(
      .WIDTH (106)
    ) carry_save_adder (
      .addend_a (level_4[3*group]),
      .addend_b (level_4[3*group+1]),
      .addend_c (level_4[3*group+2]),
      .sum      (level_5[2*group]),
      .carry    (level_5[2*group+1])
    );
  end

  fp64_carry_save_adder #(
    .WIDTH (106)
  ) reduce_6 (
    .addend_a (level_5[0]),
    .addend_b (level_5[1]),
    .addend_c (level_5[2]),
    .sum      (level_6[0]),
    .carry    (level_6[1])
  );

  assign level_6[2] = level_5[3];

  fp64_carry_save_adder #(
    .WIDTH (106)
  ) reduce_7 (
    .addend_a (level_6[0]),
    .addend_b (level_6[1]),
    .addend_c (level_6[2]),
    .sum      (level_7[0]),
    .carry    (level_7[1])
  );

  // The carry row is zero below bit 9 but for bit 7, so the low columns are
  // added here to keep constant flops out of bank 2.
  logic [9:0] low_columns;

  assign low_columns = {1'b0, level_7[0][8:0]} + {1'b0, level_7[1][8:0]};

  // bank 2
  logic [105:9] tree_sum_2;
  logic [105:9] tree_carry_2;
  logic [9:0]   low_columns_2;
  logic [12:0]  exponent_sum_2;
  logic         sign_2;
  logic         result_nan_2;
  logic         result_infinite_2;
  logic         result_zero_2;
  logic         invalid_2;

  always_ff @(posedge stage_clk[1]) begin
    tree_sum_2 <= level_7[0][105:9];
    tree_carry_2 <= level_7[1][105:9];
    low_columns_2 <= low_columns;
    exponent_sum_2 <= exponent_sum_1;
    sign_2 <= sign_1;
    result_nan_2 <= result_nan_1;
    result_infinite_2 <= result_infinite_1;
    result_zero_2 <= result_zero_1;
    invalid_2 <= invalid_1;
  end

  // carry-propagate add, the low half only matters as a sticky bit
  logic [105:9] upper_product;

  assign upper_product = tree_sum_2 + tree_carry_2 + 97'(low_columns_2[9]);

  // bank 3
  logic [54:0] product_3;
  logic        low_sticky_3;
  logic [12:0] exponent_sum_3;
  logic        sign_3;
  logic        result_nan_3;
  logic        result_infinite_3;
  logic        result_zero_3;
  logic        invalid_3;

  always_ff @(posedge stage_clk[2]) begin
    product_3 <= upper_product[105:51];
    low_sticky_3 <= (|upper_product[50:9]) | (|low_columns_2[8:0]);
    exponent_sum_3 <= exponent_sum_2;
    sign_3 <= sign_2;
    result_nan_3 <= result_nan_2;
    result_infinite_3 <= result_infinite_2;
    result_zero_3 <= result_zero_2;
    invalid_3 <= invalid_2;
  end

  // normalize by at most one place
  logic        product_high;
  logic [52:0] mantissa;
  logic        guard;
  logic        sticky;

  assign product_high = product_3[54];
  assign mantissa = product_high ? product_3[54:2] : product_3[53:1];
  assign guard = product_high ? product_3[1] : product_3[0];
  assign sticky = low_sticky_3 | (product_high & product_3[0]);

  // round to nearest, ties to even
  logic        round_up;
  logic [53:0] rounded;

  assign round_up = guard & (sticky | mantissa[0]);
  assign rounded = {1'b0, mantissa} + 54'(round_up);

  // result exponent, two's complement so that underflow shows as a sign
  logic [12:0] exponent_normalized;
  logic [12:0] exponent_incremented;
  logic [12:0] result_exponent;

  assign exponent_normalized = exponent_sum_3 + 13'(product_high);
  assign exponent_incremented = exponent_normalized + 13'd1;
  assign result_exponent = rounded[53] ? exponent_incremented : exponent_normalized;

  // bank 4
  logic [51:0] fraction_4;
  logic [12:0] result_exponent_4;
  logic        sign_4;
  logic        result_nan_4;
  logic        result_infinite_4;
  logic        result_zero_4;
  logic        invalid_4;

  always_ff @(posedge stage_clk[3]) begin
    fraction_4 <= rounded[51:0];
    result_exponent_4 <= result_exponent;
    sign_4 <= sign_3;
    result_nan_4 <= result_nan_3;
    result_infinite_4 <= result_infinite_3;
    result_zero_4 <= result_zero_3;
    invalid_4 <= invalid_3;
  end

  // range check
  logic exponent_too_large;
  logic exponent_too_small;

  assign exponent_too_large = ~result_exponent_4[12] & (result_exponent_4[11] | (&result_exponent_4[10:0]));
  assign exponent_too_small = result_exponent_4[12] | ~(|result_exponent_4[11:0]);

  // pack
  logic [63:0] result;
  logic        result_overflow;

  always_comb begin
    result_overflow = 1'b0;
    if (result_nan_4) begin
      result = CANONICAL_NAN;
    end else if (result_infinite_4) begin
      result = {sign_4, 11'h7FF, 52'd0};
    end else if (result_zero_4) begin
      result = {sign_4, 63'd0};
    end else if (exponent_too_large) begin
      result = {sign_4, 11'h7FF, 52'd0};
      result_overflow = 1'b1;
    end else if (exponent_too_small) begin
      result = {sign_4, 63'd0};
    end else begin
      result = {sign_4, result_exponent_4[10:0], fraction_4};
    end
  end

  // bank 5
  always_ff @(posedge stage_clk[4]) begin
    product <= result;
    invalid <= invalid_4;
    overflow <= result_overflow;
  end

endmodule
