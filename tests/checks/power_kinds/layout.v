module tsu (clk,
    scan_en,
    d,
    q);
 input clk;
 input scan_en;
 input [1:0] d;
 output [1:0] q;

 wire root;
 wire ingress_clk;
 wire lane_clk;
 wire lane_leaf;
 wire n0;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;

 BUFx4f_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(root));
 ICGx1_ASAP7_75t_R \u_ingress.u_edge_gate.u_icg  (.CLK(root),
    .ENA(d[0]),
    .SE(scan_en),
    .GCLK(ingress_clk));
 DFFHQNx1_ASAP7_75t_R \u_ingress.edge_q$_DFF_P_  (.CLK(ingress_clk),
    .D(n3),
    .QN(n0));
 ICGx1_ASAP7_75t_R \g_lane[0].u_lane.u_lane_gate.u_icg  (.CLK(root),
    .ENA(n0),
    .SE(scan_en),
    .GCLK(lane_clk));
 BUFx4f_ASAP7_75t_L clkbuf_1_lane (.A(lane_clk),
    .Y(lane_leaf));
 SDFHx1_ASAP7_75t_R \g_lane[0].u_lane.u_xform.row_q$_DFF_P_  (.CLK(lane_leaf),
    .D(n0),
    .SE(scan_en),
    .SI(n0),
    .QN(n4));
 SDFHx1_ASAP7_75t_R \g_lane[0].u_lane.u_planes.za_q$_DFF_P_  (.CLK(lane_leaf),
    .D(n4),
    .SE(scan_en),
    .SI(n4),
    .QN(n5));
 DFFHQNx1_ASAP7_75t_R \u_dispatch.rst_q$_DFF_P_  (.CLK(root),
    .D(n5),
    .QN(n1));
 INVx1_ASAP7_75t_R \u_dispatch._12_  (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_R hold1 (.A(n2),
    .Y(q[0]));
 BUFx2_ASAP7_75t_R input1 (.A(d[1]),
    .Y(n3));
 INVx1_ASAP7_75t_R _5_ (.A(n5),
    .Y(n6));
 BUFx2_ASAP7_75t_R output2 (.A(n6),
    .Y(q[1]));
 BUFx2_ASAP7_75t_R rebuffer3 (.A(n6),
    .Y(n7));
 SDFHx1_ASAP7_75t_R spare_00_flop0 (.CLK(root),
    .D(n8),
    .SE(scan_en),
    .SI(n8),
    .QN(n8));
 TAPCELL_ASAP7_75t_R TAP_1 ();
 fakeram_256x128 \u_plane_cache.g_bank[0].u_sram.u_macro  (.clk(ingress_clk),
    .ce_in(n0),
    .we_in(n1),
    .addr_in({n0,
    n0,
    n0,
    n0,
    n0,
    n0,
    n0,
    n0}),
    .rd_out());
endmodule
