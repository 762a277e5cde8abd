module reduce_row_accumulator (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             ahead_valid,
  input  logic             ahead_last,
  input  logic             group_valid,
  input  logic [63:0]      group_sum,
  input  logic [8:0]       group_row,
  input  logic             group_last,
  output logic             close_valid,
  output logic [8:0]       close_row,
  output logic [2:0][63:0] close_partials,
  output logic             flag_invalid,
  output logic             flag_overflow,
  output logic             busy
);

  localparam logic [63:0] POSITIVE_ZERO = 64'h0000_0000_0000_0000;
  localparam logic [63:0] NEGATIVE_ZERO = 64'h8000_0000_0000_0000;

  logic [1:0]       next_partial;
  logic [1:0]       groups_seen;
  logic             ahead_first;
  logic             issue_clk;
  logic [1:0]       issue_partial;
  logic [1:0]       issue_seen;
  logic [63:0]      held_operand;
  logic             feedback;
  logic [63:0]      running_operand;
  logic [63:0]      accumulator_sum;
  logic             accumulator_invalid;
  logic             accumulator_overflow;
  logic [3:1]       stage_valid;
  logic [3:1][8:0]  stage_row;
  logic [3:1]       stage_last;
  logic [3:1][1:0]  stage_partial;
  logic [3:1][1:0]  stage_seen;
  logic             tag_enable;
  logic             tag_clk;
  logic             emerging_match;
  logic [2:0][63:0] partial;
  logic [2:0]       partial_clk;
  logic             close_enable;
  logic             close_clk;

  // group numbering, one stage ahead of the adder
  assign ahead_first = groups_seen != 2'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_partial <= 2'd0;
      groups_seen <= 2'd0;
    end else if (ahead_valid) begin
      if (ahead_last) begin
        next_partial <= 2'd0;
        groups_seen <= 2'd0;
      end else begin
        next_partial <= (next_partial == 2'd2) ? 2'd0 : next_partial + 2'd1;
        groups_seen <= (groups_seen == 2'd3) ? 2'd3 : groups_seen + 2'd1;
      end
    end
  end

  // running operand
  // when the three issues before a group were back to back, its partial is
  // leaving the adder in the group's own cycle and is fed back from there.
  // otherwise it is in its partial register, or is entering it now.
  assign emerging_match = stage_valid[3] & (stage_partial[3] == next_partial);

  always_ff @(posedge clk) begin
    if (reset) begin
      feedback <= 1'b0;
    end else begin
      feedback <= ahead_valid & !ahead_first & group_valid & stage_valid[1] & stage_valid[2];
    end
  end

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (ahead_valid),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_partial <= next_partial;
    issue_seen <= groups_seen;
    if (ahead_first) begin
      held_operand <= NEGATIVE_ZERO;
    end else if (emerging_match) begin
      held_operand <= accumulator_sum;
    end else if (next_partial == 2'd0) begin
      held_operand <= partial[0];
    end else if (next_partial == 2'd1) begin
      held_operand <= partial[1];
    end else begin
      held_operand <= partial[2];
    end
  end

  assign running_operand = feedback ? accumulator_sum : held_operand;

  // accumulator
  fp64_add u_add_partial (
    .clk          (clk),
    .test_enable  (test_enable),
    .stage_enable ({stage_valid[2], stage_valid[1], group_valid}),
    .operand_a    (group_sum),
    .operand_b    (running_operand),
    .sum          (accumulator_sum),
    .invalid      (accumulator_invalid),
    .overflow     (accumulator_overflow)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], group_valid};
    end
  end

  assign tag_enable = group_valid | stage_valid[1] | stage_valid[2];

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_enable),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    stage_row[1] <= group_row;
    stage_last[1] <= group_last;
    stage_partial[1] <= issue_partial;
    stage_seen[1] <= issue_seen;
    for (int stage = 2; stage <= 3; stage++) begin
      stage_row[stage] <= stage_row[stage - 1];
      stage_last[stage] <= stage_last[stage - 1];
      stage_partial[stage] <= stage_partial[stage - 1];
      stage_seen[stage] <= stage_seen[stage - 1];
    end
  end

  // partial sums
  for (genvar index = 0; index < 3; index++) begin : g_partial
    clock_gate u_partial_gate (
      .clk         (clk),
      .enable      (stage_valid[3] && stage_partial[3] == 2'(index)),
      .test_enable (test_enable),
      .gated_clk   (partial_clk[index])
    );

    logic [63:0] value;

    always_ff @(posedge partial_clk[index]) begin
      value <= accumulator_sum;
    end

    assign partial[index] = value;
  end

  // row close
  // the last group's partial leaves the adder now and the other two wait in
  // their registers. a partial without groups is +0.
  assign close_enable = stage_valid[3] & stage_last[3];

  always_ff @(posedge clk) begin
    if (reset) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= close_enable;
    end
  end

  clock_gate u_close_gate (
    .clk         (clk),
    .enable      (close_enable),
    .test_enable (test_enable),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge close_clk) begin
    close_row <= stage_row[3];
    for (int index = 0; index < 3; index++) begin
      if (stage_partial[3] == 2'(index)) begin
        close_partials[index] <= accumulator_sum;
      end else if (2'(index) <= stage_seen[3]) begin
        close_partials[index] <= partial[index];
      end else begin
        close_partials[index] <= POSITIVE_ZERO;
      end
    end
  end

  // flags
  assign flag_invalid = stage_valid[3] & accumulator_invalid;
  assign flag_overflow = stage_valid[3] & accumulator_overflow;

  assign busy = (|stage_valid) | close_valid;

endmodule
