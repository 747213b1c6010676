module tsu_relay #(
  parameter int WIDTH = 1,
  parameter int HOPS  = 1
) (
  input  logic             clk,
  input  logic             test_en,
  input  logic [HOPS-1:0]  load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q [HOPS]
);

  // one gated register per hop, each loaded once per slot
  for (genvar j = 0; j < HOPS; j++) begin : g_hop
    logic             hop_clk;
    logic [WIDTH-1:0] source;
    logic [WIDTH-1:0] hop_q;

    if (j == 0) begin : g_first
      assign source = d;
    end
    else begin : g_next
      assign source = q[j - 1];
    end

    clock_gate u_gate (
      .clk     (clk),
      .en      (load[j]),
      .test_en (test_en),
      .gclk    (hop_clk)
    );

    always_ff @(posedge hop_clk) begin
      hop_q <= source;
    end

    assign q[j] = hop_q;
  end

endmodule
