module fp_add (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        hold,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] y
);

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

  // operand classes, flushed magnitudes
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [30:0] mag_a;
  logic [30:0] mag_b;
  logic        swap;
  logic [7:0]  diff_ab;
  logic [7:0]  diff_ba;
  logic [7:0]  diff;
  logic [30:0] mag_big;
  logic [30:0] mag_small;
  logic [1:0]  s1_kind;
  logic        s1_sign;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_inf  = (a[30:23] == 8'hff) && (a[22:0] == 23'd0);
  assign b_inf  = (b[30:23] == 8'hff) && (b[22:0] == 23'd0);
  assign a_nan  = (a[30:23] == 8'hff) && (a[22:0] != 23'd0);
  assign b_nan  = (b[30:23] == 8'hff) && (b[22:0] != 23'd0);
  assign mag_a  = a_zero ? 31'd0 : a[30:0];
  assign mag_b  = b_zero ? 31'd0 : b[30:0];

  // larger magnitude first
  assign swap      = mag_b > mag_a;
  assign diff_ab   = a[30:23] - b[30:23];
  assign diff_ba   = b[30:23] - a[30:23];
  assign diff      = swap ? diff_ba : diff_ab;
  assign mag_big   = swap ? mag_b : mag_a;
  assign mag_small = swap ? mag_a : mag_b;

  // kind: 0 finite sum, 1 both zero, 2 infinity, 3 nan
  always_comb begin
    if (a_nan || b_nan || (a_inf && b_inf && (a[31] != b[31]))) begin
      s1_kind = 2'd3;
      s1_sign = 1'b0;
    end else if (a_inf || b_inf) begin
      s1_kind = 2'd2;
      s1_sign = a_inf ? a[31] : b[31];
    end else if (a_zero && b_zero) begin
      s1_kind = 2'd1;
      s1_sign = a[31] & b[31];
    end else begin
      s1_kind = 2'd0;
      s1_sign = swap ? b[31] : a[31];
    end
  end

  // stage 1: ordered operands
  logic [7:0]  exp_1_q;
  logic [23:0] big_1_q;
  logic [23:0] small_1_q;
  logic [4:0]  shift_1_q;
  logic        sub_1_q;
  logic [1:0]  kind_1_q;
  logic        sign_1_q;

  always_ff @(posedge gclk_1) begin
    exp_1_q   <= mag_big[30:23];
    big_1_q   <= {mag_big[30:23] != 8'd0, mag_big[22:0]};
    small_1_q <= {mag_small[30:23] != 8'd0, mag_small[22:0]};
    shift_1_q <= (diff[7:5] != 3'd0) ? 5'd31 : diff[4:0];
    sub_1_q   <= a[31] ^ b[31];
    kind_1_q  <= s1_kind;
    sign_1_q  <= s1_sign;
  end

  // align with guard, round and sticky, then add
  logic [26:0] small_wide;
  logic [26:0] small_shifted;
  logic [26:0] lost_mask;
  logic        lost;
  logic [26:0] small_aligned;
  logic [26:0] big_aligned;
  logic [27:0] sum;

  assign small_wide    = {small_1_q, 3'b000};
  assign small_shifted = small_wide >> shift_1_q;
  assign lost_mask     = ~(27'h7ffffff << shift_1_q);
  assign lost          = (small_wide & lost_mask) != 27'd0;
  assign small_aligned = {small_shifted[26:1], small_shifted[0] | lost};
  assign big_aligned   = {big_1_q, 3'b000};
  assign sum           = sub_1_q ? {1'b0, big_aligned} - {1'b0, small_aligned}
                                 : {1'b0, big_aligned} + {1'b0, small_aligned};

  // stage 2: raw sum
  logic [27:0] sum_2_q;
  logic [7:0]  exp_2_q;
  logic [1:0]  kind_2_q;
  logic        sign_2_q;

  always_ff @(posedge gclk_2) begin
    sum_2_q  <= sum;
    exp_2_q  <= exp_1_q;
    kind_2_q <= kind_1_q;
    sign_2_q <= sign_1_q;
  end

  // A sum with two or more leading zeros comes from operands at most one binade apart and is exact, so
  // only the carry, lead 0 and lead 1 cases round. They round from the raw sum, beside the long shift.
  logic [4:0]  lead;
  logic        exact_zero;
  logic [22:0] frac_exact;
  logic [2:0]  exact_low_unused;
  logic [22:0] frac_carry;
  logic [22:0] frac_lead0;
  logic [22:0] frac_lead1;
  logic        round_carry;
  logic        round_lead0;
  logic        round_lead1;
  logic [22:0] frac;
  logic signed [9:0] exp_final;
  logic [31:0] result;

  always_comb begin
    lead = 5'd27;
    for (int k = 0; k < 27; k++) begin
      if (sum_2_q[k]) begin
        lead = 5'(26 - k);
      end
    end
  end

  assign exact_zero = (lead == 5'd27) && !sum_2_q[27];
  assign {frac_exact, exact_low_unused} = 26'(sum_2_q[26:0] << lead);

  fp_add_round u_round_carry (
    .frac   (sum_2_q[26:4]),
    .guard  (sum_2_q[3]),
    .sticky (sum_2_q[2:0] != 3'd0),
    .y      (frac_carry),
    .carry  (round_carry)
  );

  fp_add_round u_round_lead0 (
    .frac   (sum_2_q[25:3]),
    .guard  (sum_2_q[2]),
    .sticky (sum_2_q[1:0] != 2'd0),
    .y      (frac_lead0),
    .carry  (round_lead0)
  );

  fp_add_round u_round_lead1 (
    .frac   (sum_2_q[24:2]),
    .guard  (sum_2_q[1]),
    .sticky (sum_2_q[0]),
    .y      (frac_lead1),
    .carry  (round_lead1)
  );

  always_comb begin
    if (sum_2_q[27]) begin
      frac      = frac_carry;
      exp_final = $signed({2'b00, exp_2_q}) + 10'sd1 + $signed({9'd0, round_carry});
    end else if (sum_2_q[26]) begin
      frac      = frac_lead0;
      exp_final = $signed({2'b00, exp_2_q}) + $signed({9'd0, round_lead0});
    end else if (sum_2_q[25]) begin
      frac      = frac_lead1;
      exp_final = $signed({2'b00, exp_2_q}) - 10'sd1 + $signed({9'd0, round_lead1});
    end else begin
      frac      = frac_exact;
      exp_final = $signed({2'b00, exp_2_q}) - $signed({5'd0, lead});
    end
  end

  // range
  always_comb begin
    case (kind_2_q)
      2'd3: result = 32'h7fc00000;
      2'd2: result = {sign_2_q, 8'hff, 23'd0};
      2'd1: result = {sign_2_q, 31'd0};
      default: begin
        if (exact_zero) begin
          result = 32'd0;
        end else if (exp_final >= 10'sd255) begin
          result = {sign_2_q, 8'hff, 23'd0};
        end else if (exp_final <= 10'sd0) begin
          result = {sign_2_q, 31'd0};
        end else begin
          result = {sign_2_q, exp_final[7:0], frac};
        end
      end
    endcase
  end

  always_ff @(posedge gclk_3) begin
    y <= result;
  end

endmodule
