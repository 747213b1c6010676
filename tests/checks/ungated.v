module top (clk, enable, d, q);
  input clk;
  input enable;
  input [3:0] d;
  output [3:0] q;
  wire gated;
  wire gated_logic;
  wire [3:0] qn;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated));
  AND2x2_ASAP7_75t_R logic_gate (.A(clk), .B(enable), .Y(gated_logic));
  DFFHQNx1_ASAP7_75t_R \u_unit.bit_q[0] (.CLK(gated), .D(d[0]), .QN(qn[0]));
  DFFHQNx1_ASAP7_75t_R \u_unit.bit_q[1] (.CLK(gated_logic), .D(d[1]), .QN(qn[1]));
  DFFHQNx1_ASAP7_75t_R \u_unit.bit_q[2] (.CLK(clk), .D(d[2]), .QN(qn[2]));
  DFFHQNx1_ASAP7_75t_R \u_other.bit_q[3] (.CLK(clk), .D(d[3]), .QN(qn[3]));
  assign q = qn;
endmodule
