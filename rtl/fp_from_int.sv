module fp_from_int #(
  parameter int W = 51
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_en,
  input  logic                hold,
  input  logic                in_valid,
  input  logic signed [W-1:0] n,
  output logic                out_valid,
  output logic [31:0]         y
);

  // magnitudes are padded on the right to at least 26 bits for guard and sticky
  localparam int NW = (W < 26) ? 26 : W;
  localparam int LW = $clog2(NW + 1);

  logic rst_q;
  logic valid_1;
  logic valid_2;
  logic gclk_1;
  logic gclk_2;
  logic gclk_3;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      out_valid <= 1'b0;
    end else if (!hold) begin
      valid_1   <= in_valid;
      valid_2   <= valid_1;
      out_valid <= valid_2;
    end
  end

  clock_gate u_gate_1 (
    .clk     (clk),
    .en      (in_valid & ~hold),
    .test_en (test_en),
    .gclk    (gclk_1)
  );

  clock_gate u_gate_2 (
    .clk     (clk),
    .en      (valid_1 & ~hold),
    .test_en (test_en),
    .gclk    (gclk_2)
  );

  clock_gate u_gate_3 (
    .clk     (clk),
    .en      (valid_2 & ~hold),
    .test_en (test_en),
    .gclk    (gclk_3)
  );

  // stage 1: sign and magnitude
  logic [W-1:0] mag_1_q;
  logic         sign_1_q;

  always_ff @(posedge gclk_1) begin
    mag_1_q  <= n[W-1] ? W'(-n) : W'(n);
    sign_1_q <= n[W-1];
  end

  // normalize
  logic [NW-1:0] wide;
  logic [LW-1:0] lead;
  logic [NW-1:0] norm;

  assign wide = NW'(mag_1_q) << (NW - W);

  always_comb begin
    lead = LW'(NW);
    for (int k = 0; k < NW; k++) begin
      if (wide[k]) begin
        lead = LW'(NW - 1 - k);
      end
    end
  end

  assign norm = wide << lead;

  // stage 2: 24 bits, guard and sticky
  logic [22:0]   frac_2_q;
  logic          guard_2_q;
  logic          sticky_2_q;
  logic [LW-1:0] lead_2_q;
  logic          zero_2_q;
  logic          sign_2_q;

  always_ff @(posedge gclk_2) begin
    frac_2_q   <= norm[NW-2 -: 23];
    guard_2_q  <= norm[NW-25];
    sticky_2_q <= norm[NW-26:0] != '0;
    lead_2_q   <= lead;
    zero_2_q   <= !norm[NW-1];
    sign_2_q   <= sign_1_q;
  end

  // round and pack
  logic        round_up;
  logic [22:0] frac_round;
  logic        round_carry;
  logic [7:0]  exp_final;

  assign round_up    = guard_2_q & (sticky_2_q | frac_2_q[0]);
  assign frac_round  = frac_2_q + {22'd0, round_up};
  assign round_carry = round_up & (&frac_2_q);
  assign exp_final   = 8'(127 + W - 1) - 8'(lead_2_q) + {7'd0, round_carry};

  always_ff @(posedge gclk_3) begin
    y <= zero_2_q ? 32'd0 : {sign_2_q, exp_final, frac_round};
  end

endmodule
