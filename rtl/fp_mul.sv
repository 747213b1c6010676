module fp_mul #(
  // slices of b that are often zero, whose partial products then keep their zero
  parameter logic [2:0] ZERO_SKIP = 3'b000
) (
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

  // operand classes
  logic       a_zero;
  logic       b_zero;
  logic       a_inf;
  logic       b_inf;
  logic       a_nan;
  logic       b_nan;
  logic [1:0] s1_kind;
  logic [23:0] sig_a;
  logic [23:0] sig_b;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_inf  = (a[30:23] == 8'hff) && (a[22:0] == 23'd0);
  assign b_inf  = (b[30:23] == 8'hff) && (b[22:0] == 23'd0);
  assign a_nan  = (a[30:23] == 8'hff) && (a[22:0] != 23'd0);
  assign b_nan  = (b[30:23] == 8'hff) && (b[22:0] != 23'd0);
  assign sig_a  = {1'b1, a[22:0]};
  assign sig_b  = {1'b1, b[22:0]};

  // kind: 0 finite product, 1 zero, 2 infinity, 3 nan
  always_comb begin
    if (a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf)) begin
      s1_kind = 2'd3;
    end else if (a_inf || b_inf) begin
      s1_kind = 2'd2;
    end else if (a_zero || b_zero) begin
      s1_kind = 2'd1;
    end else begin
      s1_kind = 2'd0;
    end
  end

  // stage 1: four 24x6 partial products
  logic [29:0] part_q [4];
  logic [9:0]  exp_1_q;
  logic [1:0]  kind_1_q;
  logic        sign_1_q;

  logic [29:0] part [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      part[k] = sig_a * sig_b[6*k +: 6];
    end
  end

  // A zero slice gives a zero partial product, so a slice that is zero already is not clocked.
  // Slice 3 holds the hidden bit and is never zero.
  logic [2:0] part_load;

  for (genvar k = 0; k < 3; k++) begin : g_part
    logic [29:0] slice_q;

    if (ZERO_SKIP[k]) begin : g_skip
      logic part_keep;
      logic part_clk;

      assign part_keep = (sig_b[6*k +: 6] == 6'd0) & (part_q[k] == 30'd0);
      assign part_load[k] = in_valid & ~hold & ~part_keep;

      clock_gate u_gate (
        .clk     (clk),
        .en      (part_load[k]),
        .test_en (test_en),
        .gclk    (part_clk)
      );

      always_ff @(posedge part_clk) begin
        slice_q <= part[k];
      end

      // a slice is clocked only with a stage-1 load
      always_ff @(posedge part_clk) begin
        slice_on_load: assert (test_en !== 1'b0 || (in_valid !== 1'b0 && hold !== 1'b1));
      end
    end
    else begin : g_load
      assign part_load[k] = in_valid & ~hold;

      always_ff @(posedge gclk_1) begin
        slice_q <= part[k];
      end
    end

    assign part_q[k] = slice_q;
  end

  // each slice's register drives its own element of part_q, so no element has two drivers
  logic [29:0] top_slice_q;

  assign part_q[3] = top_slice_q;

  always_ff @(posedge gclk_1) begin
    top_slice_q <= part[3];
    exp_1_q  <= {2'b00, a[30:23]} + {2'b00, b[30:23]};
    kind_1_q <= s1_kind;
    sign_1_q <= a[31] ^ b[31];
  end

  // stage 2: product, upper bits and sticky
  logic [47:0] product;
  logic [25:0] prod_hi_2_q;
  logic        sticky_2_q;
  logic [9:0]  exp_2_q;
  logic [1:0]  kind_2_q;
  logic        sign_2_q;

  assign product = {18'd0, part_q[0]}
                 + {12'd0, part_q[1], 6'd0}
                 + {6'd0, part_q[2], 12'd0}
                 + {part_q[3], 18'd0};

  always_ff @(posedge gclk_2) begin
    prod_hi_2_q <= product[47:22];
    sticky_2_q  <= product[21:0] != 22'd0;
    exp_2_q     <= exp_1_q;
    kind_2_q    <= kind_1_q;
    sign_2_q    <= sign_1_q;
  end

  // stage 3: normalize, round, range
  logic [22:0] frac;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [22:0] frac_round;
  logic        round_carry;
  logic signed [11:0] exp_final;
  logic [31:0] result;

  always_comb begin
    if (prod_hi_2_q[25]) begin
      frac   = prod_hi_2_q[24:2];
      guard  = prod_hi_2_q[1];
      sticky = prod_hi_2_q[0] | sticky_2_q;
    end else begin
      frac   = prod_hi_2_q[23:1];
      guard  = prod_hi_2_q[0];
      sticky = sticky_2_q;
    end
    round_up    = guard & (sticky | frac[0]);
    frac_round  = frac + {22'd0, round_up};
    round_carry = round_up & (&frac);
    exp_final   = $signed({2'b00, exp_2_q}) - 12'sd127
                + $signed({11'd0, prod_hi_2_q[25]}) + $signed({11'd0, round_carry});
    case (kind_2_q)
      2'd3: result = 32'h7fc00000;
      2'd2: result = {sign_2_q, 8'hff, 23'd0};
      2'd1: result = {sign_2_q, 31'd0};
      default: begin
        if (exp_final >= 12'sd255) begin
          result = {sign_2_q, 8'hff, 23'd0};
        end else if (exp_final <= 12'sd0) begin
          result = {sign_2_q, 31'd0};
        end else begin
          result = {sign_2_q, exp_final[7:0], frac_round};
        end
      end
    endcase
  end

  always_ff @(posedge gclk_3) begin
    y <= result;
  end

  // a partial product left unclocked would have loaded its own value
  always_ff @(posedge clk) begin
    if (~rst_q) begin
      for (int k = 0; k < 3; k++) begin
        if (in_valid & ~hold & ~part_load[k]) begin
          zero_slice_kept: assert (part[k] == part_q[k]);
        end
      end
    end
  end

endmodule
