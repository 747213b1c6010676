module stage (clk, enable, test, d, q);
  input clk;
  input enable;
  input test;
  input [1:0] d;
  output [1:0] q;
  wire gated;
  wire buffered;
  wire [1:0] qn;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(test), .GCLK(gated));
  BUFx2_ASAP7_75t_R tree (.A(gated), .Y(buffered));
  DFFHQNx1_ASAP7_75t_R bit0 (.CLK(buffered), .D(d[0]), .QN(qn[0]));
  SDFHx1_ASAP7_75t_SL bit1 (.CLK(buffered), .D(d[1]), .SE(test), .SI(qn[0]), .QN(qn[1]));
  INVx1_ASAP7_75t_R out0 (.A(qn[0]), .Y(q[0]));
  INVx1_ASAP7_75t_L out1 (.A(qn[1]), .Y(q[1]));
endmodule

module top (clk, enable, test, d, q);
  input clk;
  input [1:0] enable;
  input test;
  input [3:0] d;
  output [3:0] q;
  wire clock_inverted;
  wire clock_restored;
  wire tied_low;
  wire held_open;

  INVx2_ASAP7_75t_R invert (.A(clk), .Y(clock_inverted));
  INVx2_ASAP7_75t_R restore (.A(clock_inverted), .Y(clock_restored));
  TIELOx1_ASAP7_75t_R tie (.L(tied_low));
  INVx1_ASAP7_75t_R open (.A(tied_low), .Y(held_open));
  stage low (.clk(clock_restored), .enable(held_open), .test(test), .d(d[1:0]), .q(q[1:0]));
  stage high (clk, 1'b1, test, d[3:2], q[3:2]);
  fakeram_256x128 memory (.clk(clk), .ce_in(enable[0]), .we_in(1'b0), .addr_in(8'h00), .wd_in({128{1'b0}}), .rd_out());
endmodule
