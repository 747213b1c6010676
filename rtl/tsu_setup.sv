module tsu_setup (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,
  input  logic               hold,
  input  logic               in_valid,
  input  logic signed [23:0] x [3],
  input  logic signed [23:0] y [3],
  input  logic               bad,
  input  logic [12:0]        vp_x0,
  input  logic [12:0]        vp_x1,
  input  logic [12:0]        vp_y0,
  input  logic [12:0]        vp_y1,
  input  logic [1:0]         tile_code,
  input  logic [1:0]         cull_mode,
  output logic               out_valid,
  output logic               visible,
  output logic signed [24:0] dx1,
  output logic signed [24:0] dy1,
  output logic signed [24:0] dx2,
  output logic signed [24:0] dy2,
  output logic signed [50:0] area2,
  output logic [9:0]         tile_x0,
  output logic [9:0]         tile_x1,
  output logic [9:0]         tile_y0,
  output logic [9:0]         tile_y1
);

  logic       rst_q;
  logic [4:1] valid_q;
  logic [4:0] step;
  logic       gclk_0;
  logic       gclk_rows;
  logic       gclk_2;
  logic       gclk_3;
  logic       gclk_4;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      valid_q   <= '0;
      out_valid <= 1'b0;
    end else if (!hold) begin
      valid_q   <= {valid_q[3:1], in_valid};
      out_valid <= valid_q[4];
    end
  end

  assign step = {valid_q, in_valid} & ~{5{hold}};

  clock_gate u_gate_0 (
    .clk     (clk),
    .en      (step[0]),
    .test_en (test_en),
    .gclk    (gclk_0)
  );

  clock_gate u_gate_rows (
    .clk     (clk),
    .en      (step[1] | step[2]),
    .test_en (test_en),
    .gclk    (gclk_rows)
  );

  clock_gate u_gate_2 (
    .clk     (clk),
    .en      (step[2]),
    .test_en (test_en),
    .gclk    (gclk_2)
  );

  clock_gate u_gate_3 (
    .clk     (clk),
    .en      (step[3]),
    .test_en (test_en),
    .gclk    (gclk_3)
  );

  clock_gate u_gate_4 (
    .clk     (clk),
    .en      (step[4]),
    .test_en (test_en),
    .gclk    (gclk_4)
  );

  // edges
  logic signed [24:0] edge_dx1;
  logic signed [24:0] edge_dy1;
  logic signed [24:0] edge_dx2;
  logic signed [24:0] edge_dy2;
  logic signed [24:0] edge_ndx2;
  logic               x2_below_x1;
  logic               y2_below_y1;

  assign edge_dx1  = 25'(x[1]) - 25'(x[0]);
  assign edge_dy1  = 25'(y[1]) - 25'(y[0]);
  assign edge_dx2  = 25'(x[2]) - 25'(x[0]);
  assign edge_dy2  = 25'(y[2]) - 25'(y[0]);
  assign edge_ndx2 = 25'(x[0]) - 25'(x[2]);
  assign x2_below_x1 = x[2] < x[1];
  assign y2_below_y1 = y[2] < y[1];

  // bounding box from the edge signs
  logic signed [23:0] box_x_min;
  logic signed [23:0] box_x_max;
  logic signed [23:0] box_y_min;
  logic signed [23:0] box_y_max;

  always_comb begin
    if (edge_dx1[24]) begin
      box_x_min = x2_below_x1 ? x[2] : x[1];
      box_x_max = edge_dx2[24] ? x[0] : x[2];
    end else begin
      box_x_min = edge_dx2[24] ? x[2] : x[0];
      box_x_max = x2_below_x1 ? x[1] : x[2];
    end
    if (edge_dy1[24]) begin
      box_y_min = y2_below_y1 ? y[2] : y[1];
      box_y_max = edge_dy2[24] ? y[0] : y[2];
    end else begin
      box_y_min = edge_dy2[24] ? y[2] : y[0];
      box_y_max = y2_below_y1 ? y[1] : y[2];
    end
  end

  // stage 0: edges, box and the view's settings
  logic signed [24:0] dx1_0_q;
  logic signed [24:0] dy1_0_q;
  logic signed [24:0] dx2_0_q;
  logic signed [24:0] dy2_0_q;
  logic signed [24:0] ndx2_0_q;
  logic signed [23:0] x_min_0_q;
  logic signed [23:0] x_max_0_q;
  logic signed [23:0] y_min_0_q;
  logic signed [23:0] y_max_0_q;
  logic [12:0]        vp_x0_0_q;
  logic [12:0]        vp_x1_0_q;
  logic [12:0]        vp_y0_0_q;
  logic [12:0]        vp_y1_0_q;
  logic [1:0]         tile_code_0_q;
  logic [1:0]         cull_mode_0_q;
  logic               reject_0_q;

  always_ff @(posedge gclk_0) begin
    dx1_0_q       <= edge_dx1;
    dy1_0_q       <= edge_dy1;
    dx2_0_q       <= edge_dx2;
    dy2_0_q       <= edge_dy2;
    ndx2_0_q      <= edge_ndx2;
    x_min_0_q     <= box_x_min;
    x_max_0_q     <= box_x_max;
    y_min_0_q     <= box_y_min;
    y_max_0_q     <= box_y_max;
    vp_x0_0_q     <= vp_x0;
    vp_x1_0_q     <= vp_x1;
    vp_y0_0_q     <= vp_y0;
    vp_y1_0_q     <= vp_y1;
    tile_code_0_q <= tile_code;
    cull_mode_0_q <= cull_mode;
    reject_0_q    <= bad || (vp_x1 <= vp_x0) || (vp_y1 <= vp_y0);
  end

  // one multiplier for both products: dx1*dy2 in step 1, -dx2*dy1 in step 2
  logic               gclk_operand;
  logic signed [24:0] mul_a_q;
  logic signed [24:0] mul_b_q;
  logic signed [31:0] row [4];

  clock_gate u_gate_operand (
    .clk     (clk),
    .en      (step[0] | step[1]),
    .test_en (test_en),
    .gclk    (gclk_operand)
  );

  always_ff @(posedge gclk_operand) begin
    mul_a_q <= valid_q[1] ? ndx2_0_q : edge_dx1;
    mul_b_q <= valid_q[1] ? dy1_0_q : edge_dy2;
  end

  for (genvar k = 0; k < 3; k++) begin : g_row
    assign row[k] = mul_a_q * $signed({1'b0, mul_b_q[6*k +: 6]});
  end

  assign row[3] = mul_a_q * $signed(mul_b_q[24:18]);

  logic signed [31:0] row_q [4];

  always_ff @(posedge gclk_rows) begin
    row_q <= row;
  end

  logic signed [50:0] product;

  assign product = 51'(row_q[0])
                 + (51'(row_q[1]) <<< 6)
                 + (51'(row_q[2]) <<< 12)
                 + (51'(row_q[3]) <<< 18);

  logic signed [50:0] product1_q;
  logic signed [50:0] product2_q;

  always_ff @(posedge gclk_2) begin
    product1_q <= product;
  end

  always_ff @(posedge gclk_3) begin
    product2_q <= product;
  end

  // area and culling
  logic signed [50:0] area_sum;
  logic               area_zero;
  logic               orient_cull;
  logic signed [24:0] left;
  logic signed [24:0] right;
  logic signed [24:0] bottom;
  logic signed [24:0] top;
  logic               below_left;
  logic               below_bottom;
  logic               clip_left;
  logic               clip_right;
  logic               clip_bottom;
  logic               clip_top;
  logic               outside;

  assign area_sum    = product1_q + product2_q;
  assign area_zero   = (product1_q ^ product2_q) == ((product1_q | product2_q) << 1);
  assign orient_cull = (cull_mode_0_q[0] && area_sum[50]) || (cull_mode_0_q[1] && !area_sum[50] && !area_zero);

  assign left   = {4'd0, vp_x0_0_q, 8'd0};
  assign right  = {4'd0, vp_x1_0_q, 8'd0};
  assign bottom = {4'd0, vp_y0_0_q, 8'd0};
  assign top    = {4'd0, vp_y1_0_q, 8'd0};

  assign below_left   = 25'(x_max_0_q) < left;
  assign below_bottom = 25'(y_max_0_q) < bottom;
  assign clip_left    = 25'(x_min_0_q) < left;
  assign clip_right   = 25'(x_max_0_q) >= right;
  assign clip_bottom  = 25'(y_min_0_q) < bottom;
  assign clip_top     = 25'(y_max_0_q) >= top;
  assign outside      = below_left || (25'(x_min_0_q) >= right) || below_bottom || (25'(y_min_0_q) >= top);

  // tile bounds, shift 11 + tile_code on 16.8 values
  logic [23:0] tile_left;
  logic [23:0] tile_right;
  logic [23:0] tile_bottom;
  logic [23:0] tile_top;
  logic [3:0]  shift;

  assign shift       = 4'd11 + {2'd0, tile_code_0_q};
  assign tile_left   = clip_left ? {3'd0, vp_x0_0_q, 8'd0} : x_min_0_q;
  assign tile_right  = clip_right ? {3'd0, vp_x1_0_q, 8'd0} - 24'd1 : x_max_0_q;
  assign tile_bottom = clip_bottom ? {3'd0, vp_y0_0_q, 8'd0} : y_min_0_q;
  assign tile_top    = clip_top ? {3'd0, vp_y1_0_q, 8'd0} - 24'd1 : y_max_0_q;

  // stage 4: results
  always_ff @(posedge gclk_4) begin
    visible <= !(reject_0_q || area_zero || orient_cull || outside);
    dx1     <= dx1_0_q;
    dy1     <= dy1_0_q;
    dx2     <= dx2_0_q;
    dy2     <= dy2_0_q;
    area2   <= area_sum;
    tile_x0 <= 10'(tile_left >> shift);
    tile_x1 <= 10'(tile_right >> shift);
    tile_y0 <= 10'(tile_bottom >> shift);
    tile_y1 <= 10'(tile_top >> shift);
  end

endmodule
