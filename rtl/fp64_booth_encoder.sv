module fp64_booth_encoder (
  input  logic [2:0] digit,
  output logic       one,
  output logic       two,
  output logic       negative
);

  assign one = digit[1] ^ digit[0];
  assign two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
  assign negative = digit[2] & ~(digit[1] & digit[0]);

endmodule
