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

module top (clk, enable, test, d, q, scan_out);
  input clk;
  input [1:0] enable;
  input test;
  input [3:0] d;
  output [3:0] q;
  output scan_out;
  wire clock_inverted;
  wire clock_restored;
  wire spare_00_low;
  wire spare_01_low;
  wire spare_01_high;
  wire spare_01_clock;

  INVx2_ASAP7_75t_R invert (.A(clk), .Y(clock_inverted));
  INVx2_ASAP7_75t_R restore (.A(clock_inverted), .Y(clock_restored));
  stage low (.clk(clock_restored), .enable(enable[0]), .test(test), .d(d[1:0]), .q(q[1:0]));
  stage high (clk, enable[1], test, d[3:2], q[3:2]);
  fakeram_256x128 memory (.clk(clk), .ce_in(enable[0]), .we_in(1'b0), .addr_in(8'h00), .wd_in({128{1'b0}}), .rd_out());

  // spare clusters: a gate tied low with its clock output open, and a gate tied open whose
  // clock output runs into a buffer and stops there
  TIELOx1_ASAP7_75t_R spare_00_tie (.L(spare_00_low));
  ICGx1_ASAP7_75t_R spare_00_gate (.CLK(spare_00_low), .ENA(spare_00_low), .SE(spare_00_low), .GCLK());
  SDFHx1_ASAP7_75t_R spare_00_flop0 (.CLK(clk), .D(spare_00_low), .SE(test), .SI(q[3]), .QN(scan_out));
  TIELOx1_ASAP7_75t_R spare_01_tie (.L(spare_01_low));
  INVx1_ASAP7_75t_R spare_01_inv0 (.A(spare_01_low), .Y(spare_01_high));
  ICGx1_ASAP7_75t_R spare_01_gate (.CLK(clk), .ENA(spare_01_high), .SE(spare_01_high), .GCLK(spare_01_clock));
  BUFx2_ASAP7_75t_R spare_01_buf (.A(spare_01_clock), .Y());
endmodule
