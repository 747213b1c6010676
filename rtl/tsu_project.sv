module tsu_project
  import tsu_pkg::*;
#(
  parameter int LANES = 1,
  localparam int VIEW_SLOTS = views_per_lane(LANES),
  localparam int SLOT_BITS = $clog2(VIEW_SLOTS)
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        hold,
  input  logic        in_valid,
  input  logic [1:0]  view,
  input  logic [31:0] clip_x,
  input  logic [31:0] clip_y,
  input  logic [31:0] clip_z,
  input  logic [31:0] rw,
  input  logic        w_bad,
  input  logic [31:0] scale_x  [VIEW_SLOTS],
  input  logic [31:0] offset_x [VIEW_SLOTS],
  input  logic [31:0] scale_y  [VIEW_SLOTS],
  input  logic [31:0] offset_y [VIEW_SLOTS],
  output logic        out_valid,
  output logic [23:0] x,
  output logic [23:0] y,
  output logic [31:0] z,
  output logic [31:0] rw_out,
  output logic        bad
);

  // schedule, in cycles after in_valid
  localparam int NX = 1 + LAT_MUL;
  localparam int KX = NX + 1 + LAT_MUL;
  localparam int SX = KX + 1 + LAT_ADD + LAT_SNAP;
  localparam int LATENCY = SX + 2;
  localparam int KEEP_HOPS = (SX - 3) / 4 + 1;
  localparam int DEPTH_HOPS = (SX - NX - 2) / 4 + 1;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // valid chain
  logic [LATENCY:1] stage;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      stage <= '0;
    end
    else if (~hold) begin
      stage <= {stage[LATENCY-1:1], in_valid};
    end
  end

  logic go;

  assign go = ~hold;

  // view, 1/w and clip-w flag kept to the end
  logic [34:0] keep_q [KEEP_HOPS];
  logic [KEEP_HOPS-1:0] keep_load;

  for (genvar j = 0; j < KEEP_HOPS; j++) begin : g_keep_load
    assign keep_load[j] = stage[3 + 4 * j] & go;
  end

  tsu_relay #(
    .WIDTH (35),
    .HOPS  (KEEP_HOPS)
  ) u_keep (
    .clk     (clk),
    .test_en (test_en),
    .load    (keep_load),
    .d       ({view, rw, w_bad}),
    .q       (keep_q)
  );

  logic [1:0] view_scale_x;
  logic [1:0] view_scale_y;
  logic [1:0] view_offset_x;
  logic [1:0] view_offset_y;

  assign view_scale_x = keep_q[(NX - 4) / 4][34:33];
  assign view_scale_y = keep_q[(NX - 3) / 4][34:33];
  assign view_offset_x = keep_q[(KX - 4) / 4][34:33];
  assign view_offset_y = keep_q[(KX - 3) / 4][34:33];

  // nx, ny, nz on multiplier a
  // Clip x, y and z are sampled in the in_valid cycle and the two after it,
  // because the lane brings each one on its own phase.
  logic        a_load;
  logic        a_rw_load;
  logic        a_clk;
  logic        a_rw_clk;
  logic [31:0] a_clip_q;
  logic [31:0] a_rw_q;
  logic        a_valid;
  logic [31:0] a_product;

  assign a_load = (in_valid | stage[1] | stage[2]) & go;

  clock_gate u_a_gate (
    .clk     (clk),
    .en      (a_load),
    .test_en (test_en),
    .gclk    (a_clk)
  );

  always_ff @(posedge a_clk) begin
    if (in_valid) begin
      a_clip_q <= clip_x;
    end
    else if (stage[1]) begin
      a_clip_q <= clip_y;
    end
    else begin
      a_clip_q <= clip_z;
    end
  end

  // 1/w is held for the three products, so it is loaded with clip x only
  assign a_rw_load = a_load & in_valid;

  clock_gate u_a_rw_gate (
    .clk     (a_clk),
    .en      (a_rw_load),
    .test_en (test_en),
    .gclk    (a_rw_clk)
  );

  always_ff @(posedge a_rw_clk) begin
    a_rw_q <= rw;
  end

  always_ff @(posedge clk) begin
    if (~rst_q & a_load & ~a_rw_load) begin
      a_rw_kept: assert (rw == a_rw_q);
    end
  end

  fp_mul u_mul_a (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .hold      (hold),
    .in_valid  (stage[1] | stage[2] | stage[3]),
    .a         (a_clip_q),
    .b         (a_rw_q),
    .out_valid (a_valid),
    .y         (a_product)
  );

  // nz kept to the end
  logic [31:0] depth_q [DEPTH_HOPS];
  logic [DEPTH_HOPS-1:0] depth_load;

  for (genvar j = 0; j < DEPTH_HOPS; j++) begin : g_depth_load
    assign depth_load[j] = stage[NX + 2 + 4 * j] & go;
  end

  tsu_relay #(
    .WIDTH (32),
    .HOPS  (DEPTH_HOPS)
  ) u_depth (
    .clk     (clk),
    .test_en (test_en),
    .load    (depth_load),
    .d       (a_product),
    .q       (depth_q)
  );

  // nx*sx, ny*sy on multiplier b
  logic        b_clk;
  logic [31:0] b_ndc_q;
  logic [31:0] b_scale_q;
  logic        b_valid;
  logic [31:0] b_product;

  clock_gate u_b_gate (
    .clk     (clk),
    .en      ((stage[NX] | stage[NX + 1]) & go),
    .test_en (test_en),
    .gclk    (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_ndc_q <= a_product;
    if (stage[NX]) begin
      b_scale_q <= scale_x[SLOT_BITS'(view_slot(view_scale_x, LANES))];
    end
    else begin
      b_scale_q <= scale_y[SLOT_BITS'(view_slot(view_scale_y, LANES))];
    end
  end

  fp_mul #(
    .ZERO_SKIP (3'b111)
  ) u_mul_b (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .hold      (hold),
    .in_valid  (stage[NX + 1] | stage[NX + 2]),
    .a         (b_ndc_q),
    .b         (b_scale_q),
    .out_valid (b_valid),
    .y         (b_product)
  );

  // screen x, y on the adder
  logic        c_clk;
  logic [31:0] c_scaled_q;
  logic [31:0] c_offset_q;
  logic        screen_valid;
  logic [31:0] screen;

  clock_gate u_c_gate (
    .clk     (clk),
    .en      ((stage[KX] | stage[KX + 1]) & go),
    .test_en (test_en),
    .gclk    (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_scaled_q <= b_product;
    if (stage[KX]) begin
      c_offset_q <= offset_x[SLOT_BITS'(view_slot(view_offset_x, LANES))];
    end
    else begin
      c_offset_q <= offset_y[SLOT_BITS'(view_slot(view_offset_y, LANES))];
    end
  end

  fp_add u_add (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .hold      (hold),
    .in_valid  (stage[KX + 1] | stage[KX + 2]),
    .a         (c_scaled_q),
    .b         (c_offset_q),
    .out_valid (screen_valid),
    .y         (screen)
  );

  // snap, x first
  logic        snap_valid;
  logic [23:0] snap_fix;
  logic        snap_bad;

  fp_snap u_snap (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .hold      (hold),
    .in_valid  (screen_valid),
    .p         (screen),
    .out_valid (snap_valid),
    .fix       (snap_fix),
    .bad       (snap_bad)
  );

  logic        x_clk;
  logic [23:0] x_q;
  logic        x_bad_q;

  clock_gate u_x_gate (
    .clk     (clk),
    .en      (stage[SX] & go),
    .test_en (test_en),
    .gclk    (x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_q <= snap_fix;
    x_bad_q <= snap_bad;
  end

  // snapped vertex
  logic out_clk;

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (stage[SX + 1] & go),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    x <= x_q;
    y <= snap_fix;
    z <= depth_q[DEPTH_HOPS-1];
    rw_out <= keep_q[KEEP_HOPS-1][32:1];
    bad <= keep_q[KEEP_HOPS-1][0] | x_bad_q | snap_bad;
  end

  assign out_valid = stage[LATENCY];

  // the unit valids run in step with the chain
  logic unused_valid;

  assign unused_valid = ^{a_valid, b_valid, snap_valid};

endmodule
