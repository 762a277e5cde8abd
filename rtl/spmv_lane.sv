module spmv_lane #(
  parameter int ELEMENT_FIFO_DEPTH = spmv_pkg::ELEMENT_FIFO_DEPTH
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [1:0]                          scan_in,
  output logic [1:0]                          scan_out,
  input  logic [1:0]                          lane_id,

  input  logic                                cmd_in_push,
  input  logic [64*spmv_pkg::LANES-1:0]       cmd_in_data,
  input  logic                                cmd_in_read,
  input  logic                                cmd_in_write,
  input  logic                                cmd_in_flush,
  input  logic [spmv_pkg::COLUMN_BITS-1:0]    cmd_in_column,
  input  logic                                cmd_in_slice,
  input  logic [spmv_pkg::LANES-1:0]          cmd_in_mask,
  input  logic [spmv_pkg::ROW_BITS-1:0]       cmd_in_row,
  input  logic                                cmd_in_last,

  output logic                                cmd_out_push,
  output logic [64*spmv_pkg::LANES-1:0]       cmd_out_data,
  output logic                                cmd_out_read,
  output logic                                cmd_out_write,
  output logic                                cmd_out_flush,
  output logic [spmv_pkg::COLUMN_BITS-1:0]    cmd_out_column,
  output logic                                cmd_out_slice,
  output logic [spmv_pkg::LANES-1:0]          cmd_out_mask,
  output logic [spmv_pkg::ROW_BITS-1:0]       cmd_out_row,
  output logic                                cmd_out_last,

  input  logic                                prod_in_valid,
  input  logic [63:0]                         prod_in_data,
  input  logic [1:0]                          prod_in_flags,

  output logic                                prod_fwd_valid,
  output logic [63:0]                         prod_fwd_data,
  output logic [1:0]                          prod_fwd_flags,

  output logic                                prod_out_valid,
  output logic [63:0]                         prod_out_data,
  output logic [1:0]                          prod_out_flags,
  output logic                                prod_out_flush,
  output logic [spmv_pkg::ROW_BITS-1:0]       prod_out_row,
  output logic                                prod_out_last
);

  localparam int COLUMN_BITS = spmv_pkg::COLUMN_BITS;
  localparam int ROW_BITS = spmv_pkg::ROW_BITS;

  // stage k holds what entered on cmd_in k cycles before
  localparam int PRODUCT_STAGE = 10;

  logic reset;
  logic [1:0] lane_number;
  logic slot_clk;
  logic data_clk;
  logic [63:0] lane_element;
  logic [COLUMN_BITS-1:0] lane_column;
  logic [1:0] lane_bank;
  logic [7:0] ram_address;
  logic read_active;
  logic [3:0] bank_read;
  logic [63:0] bank_data [4];
  logic [63:0] head_element;
  logic [PRODUCT_STAGE:2] read_pipe;
  logic [PRODUCT_STAGE:2] flush_pipe;
  logic [PRODUCT_STAGE-1:2] active_pipe;
  logic [PRODUCT_STAGE-1:1] stage_read;
  logic [PRODUCT_STAGE:2] stage_clk;
  logic [ROW_BITS-1:0] row_pipe [PRODUCT_STAGE:1];
  logic last_pipe [PRODUCT_STAGE:1];
  logic [63:0] element_stage2;
  logic [63:0] element_stage3;
  logic [1:0] bank_stage2;
  logic [1:0] bank_stage3;
  logic [63:0] operand_a;
  logic [63:0] operand_b;
  logic [63:0] product;
  logic invalid;
  logic overflow;
  logic forward_clk;

  // tied low until the scan chains are stitched after placement
  assign scan_out = '0;

  // reset and lane number
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    lane_number <= lane_id;
  end

  // input register, also the copy for the next lane
  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_out_push <= 1'b0;
      cmd_out_read <= 1'b0;
      cmd_out_write <= 1'b0;
      cmd_out_flush <= 1'b0;
    end else begin
      cmd_out_push <= cmd_in_push;
      cmd_out_read <= cmd_in_read;
      cmd_out_write <= cmd_in_write;
      cmd_out_flush <= cmd_in_flush;
    end
  end

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (cmd_in_read | cmd_in_write),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    cmd_out_column <= cmd_in_column;
    cmd_out_slice <= cmd_in_slice;
    cmd_out_mask <= cmd_in_mask;
    cmd_out_row <= cmd_in_row;
    cmd_out_last <= cmd_in_last;
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (cmd_in_push | cmd_in_write),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    cmd_out_data <= cmd_in_data;
  end

  // element fifo
  assign lane_element = cmd_out_data[64*lane_number +: 64];

  lane_element_fifo #(
    .DEPTH (ELEMENT_FIFO_DEPTH)
  ) u_element_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (cmd_out_push),
    .push_data (lane_element),
    .pop       (cmd_out_read),
    .pop_data  (head_element)
  );

  // vector banks
  assign lane_column = cmd_out_column + COLUMN_BITS'(lane_number);
  assign lane_bank = lane_column[1:0];
  assign read_active = cmd_out_read && cmd_out_mask[lane_number];
  assign ram_address = cmd_out_write ? {cmd_out_slice, cmd_out_column[8:2]} : {cmd_out_slice, lane_column[8:2]};

  for (genvar k = 0; k < 4; k++) begin : g_bank_read
    assign bank_read[k] = read_active && lane_bank == 2'(k);
  end

  vector_ram u_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset      (reset),
    .scan_en    (scan_en),
    .read       (bank_read[0]),
    .write      (cmd_out_write),
    .address    (ram_address),
    .write_data (cmd_out_data[63:0]),
    .read_data  (bank_data[0])
  );

  vector_ram u_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset      (reset),
    .scan_en    (scan_en),
    .read       (bank_read[1]),
    .write      (cmd_out_write),
    .address    (ram_address),
    .write_data (cmd_out_data[127:64]),
    .read_data  (bank_data[1])
  );

  vector_ram u_bank2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset      (reset),
    .scan_en    (scan_en),
    .read       (bank_read[2]),
    .write      (cmd_out_write),
    .address    (ram_address),
    .write_data (cmd_out_data[191:128]),
    .read_data  (bank_data[2])
  );

  vector_ram u_bank3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset      (reset),
    .scan_en    (scan_en),
    .read       (bank_read[3]),
    .write      (cmd_out_write),
    .address    (ram_address),
    .write_data (cmd_out_data[255:192]),
    .read_data  (bank_data[3])
  );

  // slot valids
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pipe <= '0;
      flush_pipe <= '0;
      active_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[PRODUCT_STAGE-1:2], cmd_out_read};
      flush_pipe <= {flush_pipe[PRODUCT_STAGE-1:2], cmd_out_flush};
      active_pipe <= {active_pipe[PRODUCT_STAGE-2:2], read_active};
    end
  end

  // row tags, every stage gated by the read slot it holds
  assign stage_read = {read_pipe[PRODUCT_STAGE-1:2], cmd_out_read};
  assign row_pipe[1] = cmd_out_row;
  assign last_pipe[1] = cmd_out_last;

  for (genvar k = 2; k <= PRODUCT_STAGE; k++) begin : g_stage
    logic [ROW_BITS-1:0] row;
    logic last;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_read[k-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );

    always_ff @(posedge stage_clk[k]) begin
      row <= row_pipe[k-1];
      last <= last_pipe[k-1];
    end

    assign row_pipe[k] = row;
    assign last_pipe[k] = last;
  end

  // element and bank, in step with the vector read
  always_ff @(posedge stage_clk[2]) begin
    element_stage2 <= head_element;
    bank_stage2 <= lane_bank;
  end

  always_ff @(posedge stage_clk[3]) begin
    element_stage3 <= element_stage2;
    bank_stage3 <= bank_stage2;
  end

  // bank select
  always_ff @(posedge stage_clk[4]) begin
    operand_a <= element_stage3;
    operand_b <= bank_data[bank_stage3];
  end

  // multiplier, banks enabled by the active lane's valids
  fp64_mul u_multiplier (
    .clk          (clk),
    .test_enable  (scan_en),
    .stage_enable (active_pipe[8:4]),
    .operand_a    (operand_a),
    .operand_b    (operand_b),
    .product      (product),
    .invalid      (invalid),
    .overflow     (overflow)
  );

  // product register
  always_ff @(posedge stage_clk[PRODUCT_STAGE]) begin
    if (active_pipe[PRODUCT_STAGE-1]) begin
      prod_out_data <= product;
      prod_out_flags <= {overflow, invalid};
    end else begin
      prod_out_data <= '0;
      prod_out_flags <= '0;
    end
  end

  assign prod_out_valid = read_pipe[PRODUCT_STAGE];
  assign prod_out_flush = flush_pipe[PRODUCT_STAGE];
  assign prod_out_row = row_pipe[PRODUCT_STAGE];
  assign prod_out_last = last_pipe[PRODUCT_STAGE];

  // upstream product
  always_ff @(posedge clk) begin
    if (reset) begin
      prod_fwd_valid <= 1'b0;
    end else begin
      prod_fwd_valid <= prod_in_valid;
    end
  end

  clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (prod_in_valid),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    prod_fwd_data <= prod_in_data;
    prod_fwd_flags <= prod_in_flags;
  end

  // the checks start after the first reset, because the power-up state is
  // random and the reset reaches a partition only some edges after rst_n
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  // slot rules of the command bus
  one_slot: assert property (@(posedge clk) disable iff (reset !== 1'b0 || rst_n !== 1'b1 || !checks_armed) !(cmd_out_read && cmd_out_write) && !(cmd_out_flush && (cmd_out_read || cmd_out_write)));
  push_apart_from_write: assert property (@(posedge clk) disable iff (reset !== 1'b0 || rst_n !== 1'b1 || !checks_armed) !(cmd_out_push && cmd_out_write));

endmodule
