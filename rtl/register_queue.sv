module register_queue #(
  parameter int WIDTH        = 32,
  parameter int ADDRESS_BITS = 2
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             not_full,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             not_empty
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [ADDRESS_BITS-1:0] write_pointer;
  logic [ADDRESS_BITS-1:0] read_pointer;
  logic [ADDRESS_BITS:0]   count;
  logic [ADDRESS_BITS:0]   count_next;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      not_full      <= 1'b1;
      not_empty     <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count     <= count_next;
      not_full  <= count_next != (ADDRESS_BITS + 1)'(DEPTH);
      not_empty <= count_next != '0;
    end
  end

  // entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == ADDRESS_BITS'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign entries[index] = entry;
  end

  assign head = entries[read_pointer];

endmodule
