module lane_element_fifo #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        pop,
  output logic [63:0] pop_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);

  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [COUNT_BITS-1:0] count;
  logic [63:0] entry_data [DEPTH];

  // entries
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;
    logic [63:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && tail == INDEX_BITS'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry_data[k] = data;
  end

  // the head is read before the edge that pops it, so a push into the entry
  // being popped is safe when the FIFO is full. the read compares the head with
  // each entry, because an indexed read could pass the last entry when the
  // depth is not a power of two
  always_comb begin
    pop_data = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (head == INDEX_BITS'(k)) begin
        pop_data = entry_data[k];
      end
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
    end else if (pop) begin
      head <= (head == LAST_INDEX) ? '0 : head + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= '0;
    end else if (push) begin
      tail <= (tail == LAST_INDEX) ? '0 : tail + 1'b1;
    end
  end

  // occupancy, read only by the checks below
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // the checks start after the first reset, because the power-up state is
  // random and the reset reaches a partition only some edges after rst_n
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || rst_n !== 1'b1 || !checks_armed) !(push && !pop && count == COUNT_BITS'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || rst_n !== 1'b1 || !checks_armed) !(pop && count == '0));

endmodule
