module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gclk),
    .ENA  (en),
    .SE   (test_en),
    .CLK  (clk)
  );

  // A gate that passes the clock with both enables low changes no result, only power, so the bench
  // would not see it. Only known low enables count, so a run from X stays quiet.
  always_ff @(posedge gclk) begin
    gated_pulse: assert (en !== 1'b0 || test_en !== 1'b0);
  end

endmodule
