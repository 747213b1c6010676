module top (clk, enable, d, q);
  input clk;
  input enable;
  input d;
  output q;
  wire gated;
  wire memory_clock;
  wire memory_gated;
  wire tied_high;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_R bit0 (.CLK(gated), .D(d), .QN(q));
  TIEHIx1_ASAP7_75t_R tie (.H(tied_high));
  ICGx1_ASAP7_75t_R memory_gate (.CLK(clk), .ENA(tied_high), .SE(1'b0), .GCLK(memory_gated));
  BUFx2_ASAP7_75t_R memory_tree (.A(memory_gated), .Y(memory_clock));
  fakeram_256x128 memory (.clk(memory_clock), .ce_in(enable), .we_in(1'b0), .addr_in(8'h00), .wd_in({128{1'b0}}), .rd_out());
endmodule
