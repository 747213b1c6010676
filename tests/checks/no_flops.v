module top (a, y);
  input a;
  output y;

  INVx1_ASAP7_75t_R invert (.A(a), .Y(y));
endmodule
