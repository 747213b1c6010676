module tsu_xform (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        hold,
  input  logic        in_valid,
  input  logic [31:0] row      [4],
  input  logic [31:0] position [4],
  output logic        out_valid,
  output logic [31:0] dot
);

  // products
  logic [3:0]  product_valid;
  logic [31:0] product [4];

  // Matrix columns 0 and 1 hold mostly zeros and unit scales, and w is mostly one, so those go
  // on b, whose low three slices of the significand are then zero.
  for (genvar c = 0; c < 4; c++) begin : g_product
    localparam bit SHORT_ROW = c < 2;

    fp_mul #(
      .ZERO_SKIP (c == 2 ? 3'b000 : 3'b111)
    ) u_mul (
      .clk       (clk),
      .rst       (rst),
      .test_en   (test_en),
      .hold      (hold),
      .in_valid  (in_valid),
      .a         (SHORT_ROW ? position[c] : row[c]),
      .b         (SHORT_ROW ? row[c] : position[c]),
      .out_valid (product_valid[c]),
      .y         (product[c])
    );
  end

  // (p0 + p1) + (p2 + p3)
  logic        low_valid;
  logic        high_valid;
  logic [31:0] low_sum;
  logic [31:0] high_sum;

  fp_add u_low (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .hold      (hold),
    .in_valid  (product_valid[0]),
    .a         (product[0]),
    .b         (product[1]),
    .out_valid (low_valid),
    .y         (low_sum)
  );

  fp_add u_high (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .hold      (hold),
    .in_valid  (product_valid[0]),
    .a         (product[2]),
    .b         (product[3]),
    .out_valid (high_valid),
    .y         (high_sum)
  );

  fp_add u_sum (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .hold      (hold),
    .in_valid  (low_valid),
    .a         (low_sum),
    .b         (high_sum),
    .out_valid (out_valid),
    .y         (dot)
  );

  // the four product valids and both sum valids run in step
  logic unused_valid;

  assign unused_valid = ^{product_valid[3:1], high_valid};

endmodule
