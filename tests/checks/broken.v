module top (clk, d, q);
  input clk;
  input d;
  output q;

  DFFHQNx1_ASAP7_75t_R flop (.CLK(clk), .D(d), .QN(q)
  INVx1_ASAP7_75t_R invert (.A(q), .Y());
endmodule
