module tiny (clk, d, q);
  input clk, d;
  output q;
  wire a, b;
  DFFHQNx1_ASAP7_75t_L first (.CLK(clk), .D(d), .QN(a));
  BUFx2_ASAP7_75t_L middle (.A(a), .Y(b));
  DFFHQNx1_ASAP7_75t_L last (.CLK(clk), .D(b), .QN(q));
endmodule
