module reduce_adder_tree (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         product_valid,
  input  logic [255:0] product_data,
  input  logic [8:0]   product_row,
  input  logic         product_last,
  output logic         ahead_valid,
  output logic         ahead_last,
  output logic         group_valid,
  output logic [63:0]  group_sum,
  output logic [8:0]   group_row,
  output logic         group_last,
  output logic         flag_invalid,
  output logic         flag_overflow,
  output logic         busy
);

  logic [6:1]      stage_valid;
  logic [6:1][8:0] stage_row;
  logic [6:1]      stage_last;
  logic            tag_enable;
  logic            tag_clk;
  logic [63:0]     low_sum;
  logic            low_invalid;
  logic            low_overflow;
  logic [63:0]     high_sum;
  logic            high_invalid;
  logic            high_overflow;
  logic            group_invalid;
  logic            group_overflow;

  // stage valids
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], product_valid};
    end
  end

  // row tags
  assign tag_enable = product_valid | (|stage_valid[5:1]);

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_enable),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    stage_row[1] <= product_row;
    stage_last[1] <= product_last;
    for (int stage = 2; stage <= 6; stage++) begin
      stage_row[stage] <= stage_row[stage - 1];
      stage_last[stage] <= stage_last[stage - 1];
    end
  end

  // first level
  fp64_add u_add_low (
    .clk          (clk),
    .test_enable  (test_enable),
    .stage_enable ({stage_valid[2], stage_valid[1], product_valid}),
    .operand_a    (product_data[63:0]),
    .operand_b    (product_data[127:64]),
    .sum          (low_sum),
    .invalid      (low_invalid),
    .overflow     (low_overflow)
  );

  fp64_add u_add_high (
    .clk          (clk),
    .test_enable  (test_enable),
    .stage_enable ({stage_valid[2], stage_valid[1], product_valid}),
    .operand_a    (product_data[191:128]),
    .operand_b    (product_data[255:192]),
    .sum          (high_sum),
    .invalid      (high_invalid),
    .overflow     (high_overflow)
  );

  // second level
  fp64_add u_add_group (
    .clk          (clk),
    .test_enable  (test_enable),
    .stage_enable ({stage_valid[5], stage_valid[4], stage_valid[3]}),
    .operand_a    (low_sum),
    .operand_b    (high_sum),
    .sum          (group_sum),
    .invalid      (group_invalid),
    .overflow     (group_overflow)
  );

  assign ahead_valid = stage_valid[5];
  assign ahead_last = stage_last[5];
  assign group_valid = stage_valid[6];
  assign group_row = stage_row[6];
  assign group_last = stage_last[6];

  // flags
  assign flag_invalid = (stage_valid[3] & (low_invalid | high_invalid)) | (stage_valid[6] & group_invalid);
  assign flag_overflow = (stage_valid[3] & (low_overflow | high_overflow)) | (stage_valid[6] & group_overflow);

  assign busy = |stage_valid;

endmodule
