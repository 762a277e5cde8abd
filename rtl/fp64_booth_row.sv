module fp64_booth_row #(
  parameter int INDEX = 0
) (
  input  logic [52:0]  multiplicand,
  input  logic         one,
  input  logic         two,
  input  logic         negative,
  input  logic         previous_negative,
  output logic [105:0] row
);

  // digit times multiplicand, inverted when negative
  logic [53:0] magnitude;
  logic [53:0] selected;

  assign magnitude = ({54{one}} & {1'b0, multiplicand}) | ({54{two}} & {multiplicand, 1'b0});
  assign selected = magnitude ^ {54{negative}};

  // Sign extension is replaced by constant ones above each row, and the +1 of
  // a negative row is carried in the next row two places below its weight.
  if (INDEX == 0) begin : first
    assign row = 106'({~negative, negative, negative, selected});
  end else if (INDEX < 26) begin : middle
    assign row = (106'({1'b1, ~negative, selected}) << (2 * INDEX)) | (106'(previous_negative) << (2 * INDEX - 2));
  end else begin : last
    assign row = (106'(selected) << (2 * INDEX)) | (106'(previous_negative) << (2 * INDEX - 2));
  end

endmodule
