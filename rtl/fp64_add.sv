module fp64_add (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [2:0]  stage_enable,
  input  logic [63:0] operand_a,
  input  logic [63:0] operand_b,
  output logic [63:0] sum,
  output logic        invalid,
  output logic        overflow
);

  // bank clock gates
  logic [2:0] stage_clk;

  for (genvar stage = 0; stage < 3; stage++) begin : g_bank_gate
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

  // classify
  logic normal_a;
  logic normal_b;
  logic special_a;
  logic special_b;
  logic nan_a;
  logic nan_b;
  logic infinite_a;
  logic infinite_b;
  logic signaling_a;
  logic signaling_b;

  assign normal_a = |exponent_a;
  assign normal_b = |exponent_b;
  assign special_a = &exponent_a;
  assign special_b = &exponent_b;
  assign nan_a = special_a & (|fraction_a);
  assign nan_b = special_b & (|fraction_b);
  assign infinite_a = special_a & ~(|fraction_a);
  assign infinite_b = special_b & ~(|fraction_b);
  assign signaling_a = nan_a & ~fraction_a[51];
  assign signaling_b = nan_b & ~fraction_b[51];

  // flush subnormals, keep the hidden bit in front
  logic [63:0] magnitude_a;
  logic [63:0] magnitude_b;

  assign magnitude_a = {normal_a, exponent_a, normal_a ? fraction_a : 52'd0};
  assign magnitude_b = {normal_b, exponent_b, normal_b ? fraction_b : 52'd0};

  // Order by the raw fields, so that the flush stays off this path. Two
  // operands that both flush to zero may come out in either order.
  logic        a_larger;
  logic [63:0] larger;
  logic [63:0] smaller;
  logic [10:0] difference_ab;
  logic [10:0] difference_ba;
  logic [10:0] exponent_difference;
  logic [5:0]  alignment_shift;

  assign a_larger = operand_a[62:0] >= operand_b[62:0];
  assign larger = a_larger ? magnitude_a : magnitude_b;
  assign smaller = a_larger ? magnitude_b : magnitude_a;
  assign difference_ab = exponent_a - exponent_b;
  assign difference_ba = exponent_b - exponent_a;
  assign exponent_difference = a_larger ? difference_ab : difference_ba;
  assign alignment_shift = (|exponent_difference[10:6]) ? 6'd63 : exponent_difference[5:0];

  // special operands
  logic opposite_infinities;

  assign opposite_infinities = infinite_a & infinite_b & (sign_a ^ sign_b);

  // bank 1
  logic [52:0] larger_mantissa_1;
  logic [52:0] smaller_mantissa_1;
  logic [10:0] larger_exponent_1;
  logic [5:0]  alignment_shift_1;
  logic        larger_sign_1;
  logic        subtract_1;
  logic        zero_sign_1;
  logic        result_nan_1;
  logic        result_infinite_1;
  logic        infinity_sign_1;
  logic        invalid_1;

  always_ff @(posedge stage_clk[0]) begin
    larger_mantissa_1 <= {larger[63], larger[51:0]};
    smaller_mantissa_1 <= {smaller[63], smaller[51:0]};
    larger_exponent_1 <= larger[62:52];
    alignment_shift_1 <= alignment_shift;
    larger_sign_1 <= a_larger ? sign_a : sign_b;
    subtract_1 <= sign_a ^ sign_b;
    zero_sign_1 <= sign_a & sign_b;
    result_nan_1 <= nan_a | nan_b | opposite_infinities;
    result_infinite_1 <= infinite_a | infinite_b;
    infinity_sign_1 <= infinite_a ? sign_a : sign_b;
    invalid_1 <= signaling_a | signaling_b | opposite_infinities;
  end

  // align the smaller operand, keeping shifted-out bits as a sticky bit
  logic [54:0] aligned;
  logic        aligned_sticky;

  always_comb begin
    aligned = {smaller_mantissa_1, 2'b00};
    aligned_sticky = 1'b0;
    for (int level = 0; level < 6; level++) begin
      if (alignment_shift_1[level]) begin
        aligned_sticky = aligned_sticky | (|(aligned & ((55'd1 << (1 << level)) - 55'd1)));
        aligned = aligned >> (1 << level);
      end
    end
  end

  // add or subtract, the larger operand first so the result is never negative
  logic [56:0] addend_large;
  logic [56:0] addend_small;
  logic [56:0] raw_sum;

  assign addend_large = {1'b0, larger_mantissa_1, 3'b000};
  assign addend_small = {1'b0, aligned, aligned_sticky} ^ {57{subtract_1}};
  assign raw_sum = addend_large + addend_small + 57'(subtract_1);

  // normalization distance
  logic [5:0] leading_zeros;
  logic       sum_zero;

  fp64_leading_zero_count leading_zero_count (
    .value    ({raw_sum, 7'd0}),
    .count    (leading_zeros),
    .all_zero (sum_zero)
  );

  // bank 2
  logic [56:0] raw_sum_2;
  logic [5:0]  leading_zeros_2;
  logic        sum_zero_2;
  logic [10:0] larger_exponent_2;
  logic        larger_sign_2;
  logic        zero_sign_2;
  logic        result_nan_2;
  logic        result_infinite_2;
  logic        infinity_sign_2;
  logic        invalid_2;

  always_ff @(posedge stage_clk[1]) begin
    raw_sum_2 <= raw_sum;
    leading_zeros_2 <= leading_zeros;
    sum_zero_2 <= sum_zero;
    larger_exponent_2 <= larger_exponent_1;
    larger_sign_2 <= larger_sign_1;
    zero_sign_2 <= zero_sign_1;
    result_nan_2 <= result_nan_1;
    result_infinite_2 <= result_infinite_1;
    infinity_sign_2 <= infinity_sign_1;
    invalid_2 <= invalid_1;
  end

  // normalize
  logic [56:0] normalized;
  logic [52:0] mantissa;
  logic        guard;
  logic        sticky;

  assign normalized = raw_sum_2 << leading_zeros_2;
  assign mantissa = normalized[56:4];
  assign guard = normalized[3];
  assign sticky = |normalized[2:0];

  // round to nearest, ties to even
  logic        round_up;
  logic [53:0] rounded;

  assign round_up = guard & (sticky | mantissa[0]);
  assign rounded = {1'b0, mantissa} + 54'(round_up);

  // result exponent, two's complement so that underflow shows as a sign
  logic [12:0] exponent_unrounded;
  logic [12:0] exponent_incremented;
  logic [12:0] result_exponent;
  logic        exponent_too_large;
  logic        exponent_too_small;

  assign exponent_unrounded = {2'b00, larger_exponent_2} + 13'd1 - {7'd0, leading_zeros_2};
  assign exponent_incremented = exponent_unrounded + 13'd1;
  assign result_exponent = rounded[53] ? exponent_incremented : exponent_unrounded;
  assign exponent_too_large = ~result_exponent[12] & (result_exponent[11] | (&result_exponent[10:0]));
  assign exponent_too_small = result_exponent[12] | ~(|result_exponent[11:0]);

  // pack
  logic [63:0] result;
  logic        result_overflow;

  always_comb begin
    result_overflow = 1'b0;
    if (result_nan_2) begin
      result = CANONICAL_NAN;
    end else if (result_infinite_2) begin
      result = {infinity_sign_2, 11'h7FF, 52'd0};
    end else if (sum_zero_2) begin
      result = {zero_sign_2, 63'd0};
    end else if (exponent_too_large) begin
      result = {larger_sign_2, 11'h7FF, 52'd0};
      result_overflow = 1'b1;
    end else if (exponent_too_small) begin
      result = {larger_sign_2, 63'd0};
    end else begin
      result = {larger_sign_2, result_exponent[10:0], rounded[51:0]};
    end
  end

  // bank 3
  always_ff @(posedge stage_clk[2]) begin
    sum <= result;
    invalid <= invalid_2;
    overflow <= result_overflow;
  end

endmodule
