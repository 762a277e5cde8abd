module spmv_reduce (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         prod_in_valid,
  input  logic [255:0] prod_in_data,
  input  logic [7:0]   prod_in_flags,
  input  logic         prod_in_flush,
  input  logic [8:0]   prod_in_row,
  input  logic         prod_in_last,
  input  logic [31:0]  flush_base,
  input  logic [8:0]   flush_count,
  input  logic [3:0]   flush_errors,
  output logic         drain_done,
  output logic [255:0] m_res_tdata,
  output logic         m_res_tvalid,
  input  logic         m_res_tready,
  output logic         m_res_tlast
);

  logic             reset_n_q;
  logic             reset;
  logic             input_valid;
  logic             input_flush;
  logic             input_clk;
  logic [255:0]     input_data;
  logic [7:0]       input_flags;
  logic [8:0]       input_row;
  logic             input_last;
  logic             flush_clk;
  logic [31:0]      status_base;
  logic [8:0]       status_count;
  logic [3:0]       status_errors;
  logic             ahead_valid;
  logic             ahead_last;
  logic             group_valid;
  logic [63:0]      group_sum;
  logic [8:0]       group_row;
  logic             group_last;
  logic             tree_invalid;
  logic             tree_overflow;
  logic             tree_busy;
  logic             close_valid;
  logic [8:0]       close_row;
  logic [2:0][63:0] close_partials;
  logic             accumulator_invalid;
  logic             accumulator_overflow;
  logic             accumulator_busy;
  logic             merge_read_valid;
  logic [8:0]       merge_read_row;
  logic             compare_valid;
  logic [8:0]       compare_row;
  logic             select_valid;
  logic             sum_valid;
  logic [8:0]       sum_row;
  logic [63:0]      row_sum;
  logic             merge_invalid;
  logic             merge_overflow;
  logic             merge_busy;
  logic [255:0]     read_data;
  logic [3:0]       read_written;
  logic             read_collision;
  logic [3:0]       write_enable;
  logic [6:0]       write_address;
  logic [63:0]      write_data;
  logic             update_invalid;
  logic             update_overflow;
  logic             update_busy;
  logic             busy;
  logic             sticky_invalid;
  logic             sticky_overflow;
  logic             product_invalid;
  logic             product_overflow;
  logic             room;
  logic             request;
  logic             drain_read_valid;
  logic [6:0]       drain_read_address;
  logic             beat_valid;
  logic             beat_last;
  logic [255:0]     beat_data;
  logic             clear;

  // reset register
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = !reset_n_q;

  // tied low until the scan chains are stitched after placement
  assign scan_out = '0;

  // input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_flush <= 1'b0;
    end else begin
      input_valid <= prod_in_valid;
      input_flush <= prod_in_flush;
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (prod_in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= prod_in_data;
    input_flags <= prod_in_flags;
    input_row <= prod_in_row;
    input_last <= prod_in_last;
  end

  clock_gate u_flush_gate (
    .clk         (clk),
    .enable      (prod_in_flush),
    .test_enable (scan_en),
    .gated_clk   (flush_clk)
  );

  always_ff @(posedge flush_clk) begin
    status_base <= flush_base;
    status_count <= flush_count;
    status_errors <= flush_errors;
  end

  // group sums
  reduce_adder_tree u_adder_tree (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .product_valid (input_valid),
    .product_data  (input_data),
    .product_row   (input_row),
    .product_last  (input_last),
    .ahead_valid   (ahead_valid),
    .ahead_last    (ahead_last),
    .group_valid   (group_valid),
    .group_sum     (group_sum),
    .group_row     (group_row),
    .group_last    (group_last),
    .flag_invalid  (tree_invalid),
    .flag_overflow (tree_overflow),
    .busy          (tree_busy)
  );

  // partial sums
  reduce_row_accumulator u_row_accumulator (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (scan_en),
    .ahead_valid    (ahead_valid),
    .ahead_last     (ahead_last),
    .group_valid    (group_valid),
    .group_sum      (group_sum),
    .group_row      (group_row),
    .group_last     (group_last),
    .close_valid    (close_valid),
    .close_row      (close_row),
    .close_partials (close_partials),
    .flag_invalid   (accumulator_invalid),
    .flag_overflow  (accumulator_overflow),
    .busy           (accumulator_busy)
  );

  // row sums
  reduce_row_merge u_row_merge (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (scan_en),
    .close_valid    (close_valid),
    .close_row      (close_row),
    .close_partials (close_partials),
    .read_valid     (merge_read_valid),
    .read_row       (merge_read_row),
    .compare_valid  (compare_valid),
    .compare_row    (compare_row),
    .select_valid   (select_valid),
    .sum_valid      (sum_valid),
    .sum_row        (sum_row),
    .row_sum        (row_sum),
    .flag_invalid   (merge_invalid),
    .flag_overflow  (merge_overflow),
    .busy           (merge_busy)
  );

  // result block
  result_update u_result_update (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset          (reset),
    .test_enable    (scan_en),
    .compare_valid  (compare_valid),
    .compare_row    (compare_row),
    .select_valid   (select_valid),
    .sum_valid      (sum_valid),
    .sum_row        (sum_row),
    .row_sum        (row_sum),
    .read_data      (read_data),
    .read_written   (read_written),
    .read_collision (read_collision),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .flag_invalid   (update_invalid),
    .flag_overflow  (update_overflow),
    .busy           (update_busy)
  );

  result_block u_result_block (
    .clk                (clk),
    .rst_n              (rst_n),
    .reset              (reset),
    .test_enable        (scan_en),
    .update_read_valid  (merge_read_valid),
    .update_read_row    (merge_read_row),
    .drain_read_valid   (drain_read_valid),
    .drain_read_address (drain_read_address),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .clear              (clear),
    .read_data          (read_data),
    .read_written       (read_written),
    .read_collision     (read_collision)
  );

  // status flags
  assign product_invalid = input_valid & (input_flags[0] | input_flags[2] | input_flags[4] | input_flags[6]);
  assign product_overflow = input_valid & (input_flags[1] | input_flags[3] | input_flags[5] | input_flags[7]);

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      sticky_invalid <= 1'b0;
      sticky_overflow <= 1'b0;
    end else begin
      sticky_invalid <= sticky_invalid | product_invalid | tree_invalid | accumulator_invalid | merge_invalid | update_invalid;
      sticky_overflow <= sticky_overflow | product_overflow | tree_overflow | accumulator_overflow | merge_overflow | update_overflow;
    end
  end

  // drain
  assign busy = input_valid | tree_busy | accumulator_busy | merge_busy | update_busy;

  reduce_drain u_drain (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset           (reset),
    .group_valid     (input_valid),
    .flush           (input_flush),
    .busy            (busy),
    .status_base     (status_base),
    .status_count    (status_count),
    .status_errors   (status_errors),
    .sticky_invalid  (sticky_invalid),
    .sticky_overflow (sticky_overflow),
    .room            (room),
    .drain_done      (drain_done),
    .read_data       (read_data),
    .read_written    (read_written),
    .request         (request),
    .read_valid      (drain_read_valid),
    .read_address    (drain_read_address),
    .beat_valid      (beat_valid),
    .beat_last       (beat_last),
    .beat_data       (beat_data),
    .clear           (clear)
  );

  reduce_output_buffer u_output_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset        (reset),
    .test_enable  (scan_en),
    .request      (request),
    .beat_valid   (beat_valid),
    .beat_last    (beat_last),
    .beat_data    (beat_data),
    .room         (room),
    .m_res_tdata  (m_res_tdata),
    .m_res_tvalid (m_res_tvalid),
    .m_res_tready (m_res_tready),
    .m_res_tlast  (m_res_tlast),
    .drain_done   (drain_done)
  );

  // the checks start after the first reset, because the power-up state is
  // random and the reset reaches a partition only some edges after rst_n
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  group_apart_from_flush: assert property (@(posedge clk) disable iff (reset !== 1'b0 || rst_n !== 1'b1 || !checks_armed) !(input_valid && input_flush));

endmodule
