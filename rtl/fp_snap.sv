module fp_snap (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,
  input  logic               hold,
  input  logic               in_valid,
  input  logic [31:0]        p,
  output logic               out_valid,
  output logic signed [23:0] fix,
  output logic               bad
);

  logic rst_q;
  logic valid_1;
  logic gclk_1;
  logic gclk_2;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      valid_1   <= 1'b0;
      out_valid <= 1'b0;
    end else if (!hold) begin
      valid_1   <= in_valid;
      out_valid <= valid_1;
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

  // p * 256 = sig * 2^(exp - 142)
  logic [7:0]  exp;
  logic [23:0] sig;
  logic [7:0]  right;
  logic [4:0]  right_clamped;
  logic [48:0] shifted;
  logic [23:0] s1_trunc;
  logic        s1_guard;
  logic        s1_sticky;
  logic        s1_bad;

  assign exp           = p[30:23];
  assign sig           = {exp != 8'd0, p[22:0]};
  assign right         = 8'd142 - exp;
  assign right_clamped = (right > 8'd25) ? 5'd25 : right[4:0];
  assign shifted       = {sig, 25'd0} >> right_clamped;

  // exp 142 is exact and only -2^23 fits, larger exponents never fit
  always_comb begin
    if (exp >= 8'd142) begin
      s1_trunc  = sig;
      s1_guard  = 1'b0;
      s1_sticky = 1'b0;
      s1_bad    = (exp != 8'd142) || !p[31] || (p[22:0] != 23'd0);
    end else begin
      s1_trunc  = shifted[48:25];
      s1_guard  = shifted[24];
      s1_sticky = shifted[23:0] != 24'd0;
      s1_bad    = 1'b0;
    end
  end

  // stage 1: truncated magnitude
  logic [23:0] trunc_1_q;
  logic        guard_1_q;
  logic        sticky_1_q;
  logic        sign_1_q;
  logic        bad_1_q;

  always_ff @(posedge gclk_1) begin
    trunc_1_q  <= s1_trunc;
    guard_1_q  <= s1_guard;
    sticky_1_q <= s1_sticky;
    sign_1_q   <= p[31];
    bad_1_q    <= s1_bad;
  end

  // round to nearest even, then negate, in one increment
  logic round_up;

  assign round_up = guard_1_q & (sticky_1_q | trunc_1_q[0]);

  always_ff @(posedge gclk_2) begin
    fix <= $signed((trunc_1_q ^ {24{sign_1_q}}) + {23'd0, sign_1_q ^ round_up});
    bad <= bad_1_q | (!sign_1_q && round_up && (trunc_1_q == 24'h7fffff));
  end

endmodule
