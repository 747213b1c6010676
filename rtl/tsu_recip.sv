module tsu_recip
  import tsu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        hold,
  input  logic        in_valid,
  input  logic [31:0] d,
  output logic        out_valid,
  output logic [31:0] y
);

  // issue times of the six operations, counted from in_valid
  localparam int T_MUL1  = 1;
  localparam int T_ADD1  = T_MUL1 + LAT_MUL;
  localparam int T_MUL2  = T_ADD1 + LAT_ADD;
  localparam int T_MUL3  = T_MUL2 + LAT_MUL;
  localparam int T_ADD2  = T_MUL3 + LAT_MUL;
  localparam int T_MUL4  = T_ADD2 + LAT_ADD;
  localparam int T_FINAL = T_MUL4 + LAT_MUL;
  localparam int STEPS   = T_FINAL + 1;

  localparam logic [31:0] TWO = 32'h40000000;

  logic rst_q;
  logic [STEPS:1] valid_q;
  logic [STEPS:1] step_en;
  logic [STEPS:1] gclk;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      valid_q <= '0;
    end else if (!hold) begin
      valid_q <= {valid_q[STEPS-1:1], in_valid};
    end
  end

  assign out_valid = valid_q[STEPS];
  assign step_en   = {valid_q[STEPS-1:1], in_valid} & ~{STEPS{hold}};

  for (genvar k = 1; k <= STEPS; k++) begin : g_gate
    clock_gate u_gate (
      .clk     (clk),
      .en      (step_en[k]),
      .test_en (test_en),
      .gclk    (gclk[k])
    );
  end

  // operand class: 0 finite, 1 zero, 2 infinity, 3 nan
  logic [1:0]  kind;
  logic        seed_unused;
  logic [6:0]  seed_low;
  logic [10:0] side_in;

  always_comb begin
    if (d[30:23] == 8'hff) begin
      kind = (d[22:0] != 23'd0) ? 2'd3 : 2'd2;
    end else if (d[30:23] == 8'd0) begin
      kind = 2'd1;
    end else begin
      kind = 2'd0;
    end
  end

  recip_seed u_seed (
    .i (d[22:16]),
    .s ({seed_unused, seed_low})
  );

  assign side_in = {kind, d[31], d[30:23]};

  // delay lines, one clock gate per step
  for (genvar k = 1; k <= T_FINAL; k++) begin : g_side
    logic [10:0] q;
    if (k == 1) begin : g_first
      always_ff @(posedge gclk[k]) begin
        q <= side_in;
      end
    end else begin : g_next
      always_ff @(posedge gclk[k]) begin
        q <= g_side[k-1].q;
      end
    end
  end

  for (genvar k = 1; k <= T_MUL3; k++) begin : g_frac
    logic [22:0] q;
    if (k == 1) begin : g_first
      always_ff @(posedge gclk[k]) begin
        q <= d[22:0];
      end
    end else begin : g_next
      always_ff @(posedge gclk[k]) begin
        q <= g_frac[k-1].q;
      end
    end
  end

  for (genvar k = 1; k <= T_MUL2; k++) begin : g_seed
    logic [6:0] q;
    if (k == 1) begin : g_first
      always_ff @(posedge gclk[k]) begin
        q <= seed_low;
      end
    end else begin : g_next
      always_ff @(posedge gclk[k]) begin
        q <= g_seed[k-1].q;
      end
    end
  end

  // newton steps
  logic        mul1_valid;
  logic        add1_valid;
  logic        mul2_valid;
  logic        mul3_valid;
  logic        add2_valid;
  logic        mul4_valid_unused;
  logic [31:0] mul1_y;
  logic [31:0] add1_y;
  logic [31:0] mul2_y;
  logic [31:0] mul3_y;
  logic [31:0] add2_y;
  logic        mul4_sign_unused;
  logic [30:0] mul4_y;

  // the seed operand ends in sixteen zero bits, so the two low slices of b stay zero
  fp_mul #(
    .ZERO_SKIP (3'b011)
  ) u_mul1 (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .hold      (hold),
    .in_valid  (valid_q[T_MUL1]),
    .a         ({9'd127, g_frac[T_MUL1].q}),
    .b         ({9'd126, g_seed[T_MUL1].q, 16'd0}),
    .out_valid (mul1_valid),
    .y         (mul1_y)
  );

  fp_add u_add1 (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .hold      (hold),
    .in_valid  (mul1_valid),
    .a         (TWO),
    .b         ({~mul1_y[31], mul1_y[30:0]}),
    .out_valid (add1_valid),
    .y         (add1_y)
  );

  fp_mul u_mul2 (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .hold      (hold),
    .in_valid  (add1_valid),
    .a         ({9'd126, g_seed[T_MUL2].q, 16'd0}),
    .b         (add1_y),
    .out_valid (mul2_valid),
    .y         (mul2_y)
  );

  fp_mul u_mul3 (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .hold      (hold),
    .in_valid  (mul2_valid),
    .a         ({9'd127, g_frac[T_MUL3].q}),
    .b         (mul2_y),
    .out_valid (mul3_valid),
    .y         (mul3_y)
  );

  for (genvar k = T_MUL3 + 1; k <= T_MUL4; k++) begin : g_y1
    logic [31:0] q;
    if (k == T_MUL3 + 1) begin : g_first
      always_ff @(posedge gclk[k]) begin
        q <= mul2_y;
      end
    end else begin : g_next
      always_ff @(posedge gclk[k]) begin
        q <= g_y1[k-1].q;
      end
    end
  end

  fp_add u_add2 (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .hold      (hold),
    .in_valid  (mul3_valid),
    .a         (TWO),
    .b         ({~mul3_y[31], mul3_y[30:0]}),
    .out_valid (add2_valid),
    .y         (add2_y)
  );

  // 2 - d * y1 is close to one, with zeros below its leading fraction bits
  fp_mul #(
    .ZERO_SKIP (3'b110)
  ) u_mul4 (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .hold      (hold),
    .in_valid  (add2_valid),
    .a         (g_y1[T_MUL4].q),
    .b         (add2_y),
    .out_valid (mul4_valid_unused),
    .y         ({mul4_sign_unused, mul4_y})
  );

  // exponent of y2 minus the unbiased exponent of d
  logic [1:0]        final_kind;
  logic              final_sign;
  logic signed [9:0] final_exp;
  logic [31:0]       result;

  assign final_kind = g_side[T_FINAL].q[10:9];
  assign final_sign = g_side[T_FINAL].q[8];
  assign final_exp  = $signed({2'b00, mul4_y[30:23]}) + 10'sd127 - $signed({2'b00, g_side[T_FINAL].q[7:0]});

  always_comb begin
    case (final_kind)
      2'd3: result = 32'h7fc00000;
      2'd2: result = {final_sign, 31'd0};
      2'd1: result = {final_sign, 8'hff, 23'd0};
      default: begin
        if (final_exp <= 10'sd0) begin
          result = {final_sign, 31'd0};
        end else begin
          result = {final_sign, final_exp[7:0], mul4_y[22:0]};
        end
      end
    endcase
  end

  always_ff @(posedge gclk[STEPS]) begin
    y <= result;
  end

endmodule
