module result_update (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         compare_valid,
  input  logic [8:0]   compare_row,
  input  logic         select_valid,
  input  logic         sum_valid,
  input  logic [8:0]   sum_row,
  input  logic [63:0]  row_sum,
  input  logic [255:0] read_data,
  input  logic [3:0]   read_written,
  input  logic         read_collision,
  output logic [3:0]   write_enable,
  output logic [6:0]   write_address,
  output logic [63:0]  write_data,
  output logic         flag_invalid,
  output logic         flag_overflow,
  output logic         busy
);

  logic [3:1]      stage_valid;
  logic [3:1][8:0] stage_row;
  logic            tag_enable;
  logic            tag_clk;
  logic            match_pipeline;
  logic            match_adder;
  logic            match_output;
  logic            match_write;
  logic            select_feedback;
  logic            select_sum;
  logic            select_write;
  logic            select_prior;
  logic [1:0]      select_bank;
  logic [63:0]     bank_data;
  logic [63:0]     stored_next;
  logic            stored_clk;
  logic [63:0]     stored_operand;
  logic            feedback;
  logic [63:0]     result_operand;
  logic [63:0]     update_sum;
  logic            update_invalid;
  logic            update_overflow;
  logic            write_valid;
  logic [8:0]      write_row;
  logic            write_clk;
  logic [63:0]     prior_data;
  logic            prior_clk;

  // forwarding
  // an update of the same row three to six cycles earlier is still in the
  // adder or the write registers, or is written at the edge that samples
  // this read, so its sum is taken from there. from seven cycles on the
  // memory returns it. the latest match already holds the earlier ones.
  assign match_pipeline = stage_valid[1] & (stage_row[1] == compare_row);
  assign match_adder = stage_valid[2] & (stage_row[2] == compare_row);
  assign match_output = stage_valid[3] & (stage_row[3] == compare_row);
  assign match_write = write_valid & (write_row == compare_row);

  always_ff @(posedge clk) begin
    if (reset) begin
      select_feedback <= 1'b0;
      select_sum <= 1'b0;
      select_write <= 1'b0;
      select_prior <= 1'b0;
      feedback <= 1'b0;
    end else begin
      select_feedback <= compare_valid & match_pipeline;
      select_sum <= compare_valid & !match_pipeline & match_adder;
      select_write <= compare_valid & !match_pipeline & !match_adder & match_output;
      select_prior <= compare_valid & !match_pipeline & !match_adder & !match_output & match_write;
      feedback <= select_feedback;
    end
  end

  always_ff @(posedge clk) begin
    select_bank <= compare_row[1:0];
  end

  // stored value
  assign bank_data = read_written[select_bank] ? read_data[{select_bank, 6'd0} +: 64] : 64'd0;

  always_comb begin
    if (select_sum) begin
      stored_next = update_sum;
    end else if (select_write) begin
      stored_next = write_data;
    end else if (select_prior) begin
      stored_next = prior_data;
    end else begin
      stored_next = bank_data;
    end
  end

  clock_gate u_stored_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (test_enable),
    .gated_clk   (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    stored_operand <= stored_next;
  end

  // update
  assign result_operand = feedback ? update_sum : stored_operand;

  fp64_add u_add_result (
    .clk          (clk),
    .test_enable  (test_enable),
    .stage_enable ({stage_valid[2], stage_valid[1], sum_valid}),
    .operand_a    (row_sum),
    .operand_b    (result_operand),
    .sum          (update_sum),
    .invalid      (update_invalid),
    .overflow     (update_overflow)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], sum_valid};
    end
  end

  assign tag_enable = sum_valid | stage_valid[1] | stage_valid[2];

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_enable),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    stage_row[1] <= sum_row;
    stage_row[2] <= stage_row[1];
    stage_row[3] <= stage_row[2];
  end

  // write registers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_enable <= 4'd0;
    end else begin
      write_valid <= stage_valid[3];
      write_enable <= {4{stage_valid[3]}} & (4'd1 << stage_row[3][1:0]);
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row <= stage_row[3];
    write_data <= update_sum;
  end

  assign write_address = write_row[8:2];

  // last write, for the read that samples at its edge
  clock_gate u_prior_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (test_enable),
    .gated_clk   (prior_clk)
  );

  always_ff @(posedge prior_clk) begin
    prior_data <= write_data;
  end

  // flags
  assign flag_invalid = stage_valid[3] & update_invalid;
  assign flag_overflow = stage_valid[3] & update_overflow;

  assign busy = (|stage_valid) | write_valid;

  // the checks start after the first reset, because the power-up state is
  // random and the reset reaches a partition only some edges after rst_n
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  // closes of one row at least three cycles apart
  close_spacing: assert property (@(posedge clk) disable iff (reset !== 1'b0 || rst_n !== 1'b1 || !checks_armed) !(sum_valid && ((stage_valid[1] && stage_row[1] == sum_row) || (stage_valid[2] && stage_row[2] == sum_row))));

  // a word read at the edge of its own write is never used
  collision_forwarded: assert property (@(posedge clk) disable iff (reset !== 1'b0 || rst_n !== 1'b1 || !checks_armed) !(compare_valid && read_collision && !(match_pipeline || match_adder || match_output || match_write)));

endmodule
