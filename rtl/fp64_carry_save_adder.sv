module fp64_carry_save_adder #(
  parameter int WIDTH = 106
) (
  input  logic [WIDTH-1:0] addend_a,
  input  logic [WIDTH-1:0] addend_b,
  input  logic [WIDTH-1:0] addend_c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] column_carry;

  for (genvar column = 0; column < WIDTH; column++) begin : counter
    fp64_full_adder full_adder (
      .a         (addend_a[column]),
      .b         (addend_b[column]),
      .carry_in  (addend_c[column]),
      .sum       (sum[column]),
      .carry_out (column_carry[column])
    );
  end

  // the carry out of the top column is dropped, as the tree works modulo 2**WIDTH
  assign carry = {column_carry[WIDTH-2:0], 1'b0};

endmodule
