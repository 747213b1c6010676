module tsu (clk, rst_n, scan_en, scan_in, scan_out, pos_valid, pos_ready, pos_index, pos_data, prim_valid, prim_ready,
    prim_data, plane_req_valid, plane_req_ready, plane_req_index, plane_rsp_valid, plane_rsp_data, plane_free_valid,
    plane_free_ready, plane_free_index, tri_valid, tri_ready, tri_data);
  input clk;
  input rst_n;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input pos_valid;
  output pos_ready;
  input [6:0] pos_index;
  input [127:0] pos_data;
  input prim_valid;
  output prim_ready;
  input [63:0] prim_data;
  input plane_req_valid;
  output plane_req_ready;
  input [7:0] plane_req_index;
  output plane_rsp_valid;
  output [511:0] plane_rsp_data;
  input plane_free_valid;
  output plane_free_ready;
  input [7:0] plane_free_index;
  output tri_valid;
  input tri_ready;
  output [63:0] tri_data;
  wire gated;
  wire \first.a_qn ;
  wire \first.b_qn ;
  wire \first.c_qn ;
  wire \second.a_qn ;
  wire \second.b_qn ;
  wire low;

  TIELOx1_ASAP7_75t_R tie (.L(low));
  SDFHx1_ASAP7_75t_R \first.a (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(\first.a_qn ));
  SDFHx1_ASAP7_75t_L \first.b (.CLK(clk), .D(low), .SE(scan_en), .SI(\first.a_qn ), .QN(\first.b_qn ));
  SDFHx2_ASAP7_75t_R \first.c (.CLK(clk), .D(low), .SE(scan_en), .SI(\first.b_qn ), .QN(\first.c_qn ));
  BUFx2_ASAP7_75t_R out0 (.A(\first.c_qn ), .Y(scan_out[0]));

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(low), .SE(scan_en), .GCLK(gated));
  SDFHx1_ASAP7_75t_R \second.a (.CLK(gated), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(\second.a_qn ));
  SDFHx1_ASAP7_75t_R \second.b (.CLK(gated), .D(low), .SE(scan_en), .SI(\second.a_qn ), .QN(\second.b_qn ));
  assign scan_out[1] = \second.b_qn ;
endmodule
