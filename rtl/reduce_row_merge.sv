module reduce_row_merge (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             close_valid,
  input  logic [8:0]       close_row,
  input  logic [2:0][63:0] close_partials,
  output logic             read_valid,
  output logic [8:0]       read_row,
  output logic             compare_valid,
  output logic [8:0]       compare_row,
  output logic             select_valid,
  output logic             sum_valid,
  output logic [8:0]       sum_row,
  output logic [63:0]      row_sum,
  output logic             flag_invalid,
  output logic             flag_overflow,
  output logic             busy
);

  logic [6:1]       stage_valid;
  logic [6:1][8:0]  stage_row;
  logic             tag_enable;
  logic             tag_clk;
  logic [63:0]      pair_sum;
  logic             pair_invalid;
  logic             pair_overflow;
  logic             row_invalid;
  logic             row_overflow;
  logic [3:0][63:0] third;
  logic [3:1]       third_enable;
  logic [3:1]       third_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], close_valid};
    end
  end

  // row tags
  assign tag_enable = close_valid | (|stage_valid[5:1]);

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_enable),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    stage_row[1] <= close_row;
    for (int stage = 2; stage <= 6; stage++) begin
      stage_row[stage] <= stage_row[stage - 1];
    end
  end

  // q0 + q1
  fp64_add u_add_pair (
    .clk          (clk),
    .test_enable  (test_enable),
    .stage_enable ({stage_valid[2], stage_valid[1], close_valid}),
    .operand_a    (close_partials[0]),
    .operand_b    (close_partials[1]),
    .sum          (pair_sum),
    .invalid      (pair_invalid),
    .overflow     (pair_overflow)
  );

  // q2 waits for the pair sum
  assign third[0] = close_partials[2];
  assign third_enable = {stage_valid[2:1], close_valid};

  for (genvar stage = 1; stage <= 3; stage++) begin : g_third
    clock_gate u_third_gate (
      .clk         (clk),
      .enable      (third_enable[stage]),
      .test_enable (test_enable),
      .gated_clk   (third_clk[stage])
    );

    logic [63:0] value;

    always_ff @(posedge third_clk[stage]) begin
      value <= third[stage - 1];
    end

    assign third[stage] = value;
  end

  // (q0 + q1) + q2
  fp64_add u_add_row (
    .clk          (clk),
    .test_enable  (test_enable),
    .stage_enable ({stage_valid[5], stage_valid[4], stage_valid[3]}),
    .operand_a    (pair_sum),
    .operand_b    (third[3]),
    .sum          (row_sum),
    .invalid      (row_invalid),
    .overflow     (row_overflow)
  );

  // lookahead for the result update
  assign read_valid = stage_valid[3];
  assign read_row = stage_row[3];
  assign compare_valid = stage_valid[4];
  assign compare_row = stage_row[4];
  assign select_valid = stage_valid[5];
  assign sum_valid = stage_valid[6];
  assign sum_row = stage_row[6];

  // flags
  assign flag_invalid = (stage_valid[3] & pair_invalid) | (stage_valid[6] & row_invalid);
  assign flag_overflow = (stage_valid[3] & pair_overflow) | (stage_valid[6] & row_overflow);

  assign busy = |stage_valid;

endmodule
