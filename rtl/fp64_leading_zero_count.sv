module fp64_leading_zero_count (
  input  logic [63:0] value,
  output logic [5:0]  count,
  output logic        all_zero
);

  logic [6:0][63:0]      valid;
  logic [6:0][63:0][5:0] zeros;

  // binary tree of (valid, count) pairs
  always_comb begin
    valid = '0;
    zeros = '0;
    valid[0] = value;
    for (int level = 1; level <= 6; level++) begin
      for (int group = 0; group < (64 >> level); group++) begin
        valid[level][group] = valid[level-1][2*group+1] | valid[level-1][2*group];
        if (valid[level-1][2*group+1]) begin
          zeros[level][group] = zeros[level-1][2*group+1];
        end else begin
          zeros[level][group] = zeros[level-1][2*group] | 6'(1 << (level - 1));
        end
      end
    end
  end

  assign count = zeros[6][0];
  assign all_zero = ~valid[6][0];

endmodule
