module tsu_planes
  import tsu_pkg::*;
#(
  // without the base words, words 6 and 9 are zero and the caller keeps z0 and 1/w0 itself
  parameter bit BASE_WORDS = 1'b1
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,
  input  logic               hold,
  input  logic               in_valid,
  input  logic signed [50:0] area2,
  input  logic signed [24:0] dx1,
  input  logic signed [24:0] dy1,
  input  logic signed [24:0] dx2,
  input  logic signed [24:0] dy2,
  input  logic [31:0]        z [3],
  input  logic [31:0]        rw [3],
  output logic               recip_valid,
  output logic [31:0]        recip_d,
  input  logic [31:0]        recip_y,
  output logic               out_valid,
  output logic [31:0]        plane [10]
);

  // schedule in un-held cycles from in_valid, operators shared over the four cycles of a slot
  localparam int T_DIFF  = LAT_ADD;
  localparam int T_RA    = RECIP_REQ_CYCLE + LAT_RECIP;
  localparam int T_MUL1  = T_RA + 1;
  localparam int T_EDGE  = T_MUL1 - LAT_I2F;
  localparam int T_B     = T_MUL1 + LAT_MUL;
  localparam int T_OPND  = T_B + 1;
  localparam int T_MUL23 = T_OPND + 1;
  localparam int T_ADD2  = T_MUL23 + LAT_MUL;
  localparam int T_PLANE = T_ADD2 + LAT_ADD;
  localparam int STEPS   = LAT_PLANES;

  // Values that live longer than a slot move through banks loaded every four cycles, starting with the
  // request cycle. A bank loaded in cycle t holds from t + 1 to t + 4, so the bank numbers below only
  // fit the latencies of tsu_pkg. The unit test checks them.
  localparam int BANKS       = (STEPS - 1 - RECIP_REQ_CYCLE) / 4 + 1;
  localparam int EDGE_EARLY  = (T_EDGE - 1 - RECIP_REQ_CYCLE) / 4;
  localparam int EDGE_LATE   = (T_EDGE + 2 - RECIP_REQ_CYCLE) / 4;
  localparam int DIFF_FIRST  = (T_DIFF + 3 - RECIP_REQ_CYCLE + 3) / 4;
  localparam int DIFF_AT     = RECIP_REQ_CYCLE + 4 * DIFF_FIRST;
  localparam int DIFF_DONE   = T_OPND + 3;
  localparam int DIFF_DEPTH  = (DIFF_DONE - DIFF_AT + 3) / 4;
  localparam int DIFF_POINTER = $clog2(DIFF_DEPTH);
  localparam int BARY_FIRST  = (T_B + 3 - RECIP_REQ_CYCLE + 3) / 4;

  logic             rst_q;
  logic [STEPS:1]   valid_q;
  logic [STEPS-1:0] step;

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

  assign step        = {valid_q[STEPS-1:1], in_valid} & ~{STEPS{hold}};
  assign out_valid   = valid_q[STEPS];
  assign recip_valid = valid_q[RECIP_REQ_CYCLE];

  // float(area2), the 1/area request
  logic        area_valid_unused;

  fp_from_int #(.W(51)) u_area (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .hold      (hold),
    .in_valid  (in_valid),
    .n         (area2),
    .out_valid (area_valid_unused),
    .y         (recip_d)
  );

  // z and 1/w differences in the first slot
  logic        diff_in;
  logic [31:0] diff_a;
  logic [31:0] diff_b;
  logic        diff_valid_unused;
  logic [31:0] diff_y;

  assign diff_in = in_valid | valid_q[1] | valid_q[2] | valid_q[3];

  // selects leave in_valid out, because it can carry the lane's hold
  always_comb begin
    if (valid_q[1]) begin
      diff_a = z[2];
    end else if (valid_q[2]) begin
      diff_a = rw[1];
    end else if (valid_q[3]) begin
      diff_a = rw[2];
    end else begin
      diff_a = z[1];
    end
  end

  assign diff_b = (valid_q[2] | valid_q[3]) ? {~rw[0][31], rw[0][30:0]} : {~z[0][31], z[0][30:0]};

  fp_add u_diff (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .hold      (hold),
    .in_valid  (diff_in),
    .a         (diff_a),
    .b         (diff_b),
    .out_valid (diff_valid_unused),
    .y         (diff_y)
  );

  logic        gclk_d1;
  logic        gclk_d2;
  logic        gclk_e1;
  logic        gclk_e2;
  logic [31:0] d1_q;
  logic [31:0] d2_q;
  logic [31:0] e1_q;
  logic [31:0] e2_q;

  clock_gate u_gate_d1 (
    .clk     (clk),
    .en      (step[T_DIFF]),
    .test_en (test_en),
    .gclk    (gclk_d1)
  );

  clock_gate u_gate_d2 (
    .clk     (clk),
    .en      (step[T_DIFF + 1]),
    .test_en (test_en),
    .gclk    (gclk_d2)
  );

  clock_gate u_gate_e1 (
    .clk     (clk),
    .en      (step[T_DIFF + 2]),
    .test_en (test_en),
    .gclk    (gclk_e1)
  );

  clock_gate u_gate_e2 (
    .clk     (clk),
    .en      (step[T_DIFF + 3]),
    .test_en (test_en),
    .gclk    (gclk_e2)
  );

  always_ff @(posedge gclk_d1) begin
    d1_q <= diff_y;
  end

  always_ff @(posedge gclk_d2) begin
    d2_q <= diff_y;
  end

  always_ff @(posedge gclk_e1) begin
    e1_q <= diff_y;
  end

  always_ff @(posedge gclk_e2) begin
    e2_q <= diff_y;
  end

  // banks
  logic [BANKS-1:0] gclk_bank;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank_gate
    clock_gate u_gate (
      .clk     (clk),
      .en      (step[RECIP_REQ_CYCLE + 4 * k]),
      .test_en (test_en),
      .gclk    (gclk_bank[k])
    );
  end

  // exact edges until their conversion, the last bank keeps dx1 and two nonzero bits
  for (genvar k = 0; k <= EDGE_EARLY; k++) begin : g_edge
    logic signed [24:0] dx1_q;
    logic signed [24:0] dy1_q;
    logic signed [24:0] dx2_q;
    logic signed [24:0] dy2_q;
    if (k == 0) begin : g_first
      always_ff @(posedge gclk_bank[k]) begin
        dx1_q <= dx1;
        dy1_q <= dy1;
        dx2_q <= dx2;
        dy2_q <= dy2;
      end
    end else begin : g_next
      always_ff @(posedge gclk_bank[k]) begin
        dx1_q <= g_edge[k-1].dx1_q;
        dy1_q <= g_edge[k-1].dy1_q;
        dx2_q <= g_edge[k-1].dx2_q;
        dy2_q <= g_edge[k-1].dy2_q;
      end
    end
  end

  logic signed [24:0] late_dx1_q;
  logic               late_dy1_nonzero_q;
  logic               late_dx2_nonzero_q;

  always_ff @(posedge gclk_bank[EDGE_LATE]) begin
    late_dx1_q         <= g_edge[EDGE_LATE-1].dx1_q;
    late_dy1_nonzero_q <= g_edge[EDGE_LATE-1].dy1_q != 25'd0;
    late_dx2_nonzero_q <= g_edge[EDGE_LATE-1].dx2_q != 25'd0;
  end

  // Differences until the plane products, written once into a ring and read in order by the four
  // operand cycles. The write is in the bank cycle after e2, so it sees all four.
  logic [127:0] diff_store [DIFF_DEPTH];
  logic [DIFF_POINTER-1:0] diff_write_q;
  logic [DIFF_POINTER-1:0] diff_read_q;
  logic         diff_write_clk;
  logic         diff_read_clk;
  logic [31:0]  diff_d1;
  logic [31:0]  diff_d2;
  logic [31:0]  diff_e1;
  logic [31:0]  diff_e2;

  for (genvar e = 0; e < DIFF_DEPTH; e++) begin : g_diff_entry
    logic         entry_clk;
    logic [127:0] entry_q;

    clock_gate u_gate (
      .clk     (clk),
      .en      (step[DIFF_AT] & (diff_write_q == DIFF_POINTER'(e))),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {d1_q, d2_q, e1_q, e2_q};
    end

    assign diff_store[e] = entry_q;
  end

  clock_gate u_diff_write_gate (
    .clk     (clk),
    .en      (step[DIFF_AT] | rst_q),
    .test_en (test_en),
    .gclk    (diff_write_clk)
  );

  always_ff @(posedge diff_write_clk) begin
    if (rst_q | (diff_write_q == DIFF_POINTER'(DIFF_DEPTH - 1))) begin
      diff_write_q <= '0;
    end
    else begin
      diff_write_q <= diff_write_q + 1'b1;
    end
  end

  clock_gate u_diff_read_gate (
    .clk     (clk),
    .en      (step[DIFF_DONE] | rst_q),
    .test_en (test_en),
    .gclk    (diff_read_clk)
  );

  always_ff @(posedge diff_read_clk) begin
    if (rst_q | (diff_read_q == DIFF_POINTER'(DIFF_DEPTH - 1))) begin
      diff_read_q <= '0;
    end
    else begin
      diff_read_q <= diff_read_q + 1'b1;
    end
  end

  // Pointer values past the last entry read zero, so no read is left undefined.
  logic [127:0] diff_fields;

  always_comb begin
    diff_fields = '0;
    for (int e = 0; e < DIFF_DEPTH; e++) begin
      diff_fields = diff_fields | (diff_store[e] & {128{diff_read_q == DIFF_POINTER'(e)}});
    end
  end

  assign {diff_d1, diff_d2, diff_e1, diff_e2} = diff_fields;

  // z0 and 1/w0 until the result
  logic [31:0] base_z0;
  logic [31:0] base_rw0;

  if (BASE_WORDS) begin : g_base_words
    for (genvar k = 0; k < BANKS; k++) begin : g_base
      logic [31:0] z0;
      logic [31:0] rw0;
      if (k == 0) begin : g_first
        always_ff @(posedge gclk_bank[k]) begin
          z0  <= z[0];
          rw0 <= rw[0];
        end
      end else begin : g_next
        always_ff @(posedge gclk_bank[k]) begin
          z0  <= g_base[k-1].z0;
          rw0 <= g_base[k-1].rw0;
        end
      end
    end

    assign base_z0  = g_base[BANKS-1].z0;
    assign base_rw0 = g_base[BANKS-1].rw0;
  end
  else begin : g_no_base_words
    assign base_z0  = '0;
    assign base_rw0 = '0;
  end

  // 1/area
  logic        gclk_ra;
  logic [31:0] ra_q;

  clock_gate u_gate_ra (
    .clk     (clk),
    .en      (step[T_RA]),
    .test_en (test_en),
    .gclk    (gclk_ra)
  );

  always_ff @(posedge gclk_ra) begin
    ra_q <= recip_y;
  end

  // float of dy2, dy1, dx2, dx1 in that order
  logic               edge_in;
  logic signed [24:0] edge_n;
  logic               edge_valid_unused;
  logic [31:0]        edge_y;

  assign edge_in = step[T_EDGE] | step[T_EDGE + 1] | step[T_EDGE + 2] | step[T_EDGE + 3];

  always_comb begin
    if (valid_q[T_EDGE]) begin
      edge_n = g_edge[EDGE_EARLY].dy2_q;
    end else if (valid_q[T_EDGE + 1]) begin
      edge_n = g_edge[EDGE_EARLY].dy1_q;
    end else if (valid_q[T_EDGE + 2]) begin
      edge_n = g_edge[EDGE_EARLY].dx2_q;
    end else begin
      edge_n = late_dx1_q;
    end
  end

  fp_from_int #(.W(25)) u_edge (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .hold      (hold),
    .in_valid  (edge_in),
    .n         (edge_n),
    .out_valid (edge_valid_unused),
    .y         (edge_y)
  );

  // barycentric products, float(-n) is the negated float(n) except at zero
  logic        bary_in;
  logic        bary_negate;
  logic        bary_valid_unused;
  logic [31:0] bary_y;

  assign bary_in     = step[T_MUL1] | step[T_MUL1 + 1] | step[T_MUL1 + 2] | step[T_MUL1 + 3];
  assign bary_negate = (valid_q[T_MUL1 + 1] && late_dy1_nonzero_q) || (valid_q[T_MUL1 + 2] && late_dx2_nonzero_q);

  fp_mul #(
    .ZERO_SKIP (3'b111)
  ) u_bary (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .hold      (hold),
    .in_valid  (bary_in),
    .a         (ra_q),
    .b         ({edge_y[31] ^ bary_negate, edge_y[30:0]}),
    .out_valid (bary_valid_unused),
    .y         (bary_y)
  );

  logic        gclk_b1a;
  logic        gclk_b2a;
  logic        gclk_b1b;
  logic        gclk_b2b;
  logic [31:0] b1a_q;
  logic [31:0] b2a_q;
  logic [31:0] b1b_q;
  logic [31:0] b2b_q;

  clock_gate u_gate_b1a (
    .clk     (clk),
    .en      (step[T_B]),
    .test_en (test_en),
    .gclk    (gclk_b1a)
  );

  clock_gate u_gate_b2a (
    .clk     (clk),
    .en      (step[T_B + 1]),
    .test_en (test_en),
    .gclk    (gclk_b2a)
  );

  clock_gate u_gate_b1b (
    .clk     (clk),
    .en      (step[T_B + 2]),
    .test_en (test_en),
    .gclk    (gclk_b1b)
  );

  clock_gate u_gate_b2b (
    .clk     (clk),
    .en      (step[T_B + 3]),
    .test_en (test_en),
    .gclk    (gclk_b2b)
  );

  always_ff @(posedge gclk_b1a) begin
    b1a_q <= bary_y;
  end

  always_ff @(posedge gclk_b2a) begin
    b2a_q <= bary_y;
  end

  always_ff @(posedge gclk_b1b) begin
    b1b_q <= bary_y;
  end

  always_ff @(posedge gclk_b2b) begin
    b2b_q <= bary_y;
  end

  // barycentric weights until the result
  for (genvar k = BARY_FIRST; k < BANKS; k++) begin : g_bary
    logic [31:0] b1a;
    logic [31:0] b1b;
    logic [31:0] b2a;
    logic [31:0] b2b;
    if (k == BARY_FIRST) begin : g_first
      always_ff @(posedge gclk_bank[k]) begin
        b1a <= b1a_q;
        b1b <= b1b_q;
        b2a <= b2a_q;
        b2b <= b2b_q;
      end
    end else begin : g_next
      always_ff @(posedge gclk_bank[k]) begin
        b1a <= g_bary[k-1].b1a;
        b1b <= g_bary[k-1].b1b;
        b2a <= g_bary[k-1].b2a;
        b2b <= g_bary[k-1].b2b;
      end
    end
  end

  // plane products: za pair, wa pair, zb pair, wb pair, operands registered one cycle ahead
  logic        gclk_pair_a;
  logic        gclk_pair_b;
  logic [31:0] first_a_q;
  logic [31:0] second_a_q;
  logic [31:0] first_b_q;
  logic [31:0] second_b_q;
  logic        pair_depth;
  logic        pair_in;
  logic        first_valid_unused;
  logic        second_valid;
  logic [31:0] first_y;
  logic [31:0] second_y;

  clock_gate u_gate_pair_a (
    .clk     (clk),
    .en      (step[T_OPND] | step[T_OPND + 2]),
    .test_en (test_en),
    .gclk    (gclk_pair_a)
  );

  clock_gate u_gate_pair_b (
    .clk     (clk),
    .en      (step[T_OPND] | step[T_OPND + 1] | step[T_OPND + 2] | step[T_OPND + 3]),
    .test_en (test_en),
    .gclk    (gclk_pair_b)
  );

  // b2a and b2b come straight from the multiplier in the cycle they are made
  always_ff @(posedge gclk_pair_a) begin
    first_a_q  <= valid_q[T_OPND] ? b1a_q : b1b_q;
    second_a_q <= bary_y;
  end

  assign pair_depth = valid_q[T_OPND] | valid_q[T_OPND + 2];

  always_ff @(posedge gclk_pair_b) begin
    first_b_q  <= pair_depth ? diff_d1 : diff_e1;
    second_b_q <= pair_depth ? diff_d2 : diff_e2;
  end

  assign pair_in = step[T_MUL23] | step[T_MUL23 + 1] | step[T_MUL23 + 2] | step[T_MUL23 + 3];

  fp_mul #(
    .ZERO_SKIP (3'b001)
  ) u_first (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .hold      (hold),
    .in_valid  (pair_in),
    .a         (first_a_q),
    .b         (first_b_q),
    .out_valid (first_valid_unused),
    .y         (first_y)
  );

  fp_mul #(
    .ZERO_SKIP (3'b001)
  ) u_second (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .hold      (hold),
    .in_valid  (pair_in),
    .a         (second_a_q),
    .b         (second_b_q),
    .out_valid (second_valid),
    .y         (second_y)
  );

  // plane sums
  logic        sum_valid_unused;
  logic [31:0] sum_y;

  fp_add u_sum (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .hold      (hold),
    .in_valid  (second_valid),
    .a         (first_y),
    .b         (second_y),
    .out_valid (sum_valid_unused),
    .y         (sum_y)
  );

  logic        gclk_za;
  logic        gclk_wa;
  logic        gclk_zb;
  logic [31:0] za_q;
  logic [31:0] wa_q;
  logic [31:0] zb_q;

  clock_gate u_gate_za (
    .clk     (clk),
    .en      (step[T_PLANE]),
    .test_en (test_en),
    .gclk    (gclk_za)
  );

  clock_gate u_gate_wa (
    .clk     (clk),
    .en      (step[T_PLANE + 1]),
    .test_en (test_en),
    .gclk    (gclk_wa)
  );

  clock_gate u_gate_zb (
    .clk     (clk),
    .en      (step[T_PLANE + 2]),
    .test_en (test_en),
    .gclk    (gclk_zb)
  );

  always_ff @(posedge gclk_za) begin
    za_q <= sum_y;
  end

  always_ff @(posedge gclk_wa) begin
    wa_q <= sum_y;
  end

  always_ff @(posedge gclk_zb) begin
    zb_q <= sum_y;
  end

  // entry words 0 to 9, wb straight from the adder
  assign plane[0] = g_bary[BANKS-1].b1a;
  assign plane[1] = g_bary[BANKS-1].b1b;
  assign plane[2] = g_bary[BANKS-1].b2a;
  assign plane[3] = g_bary[BANKS-1].b2b;
  assign plane[4] = za_q;
  assign plane[5] = zb_q;
  assign plane[6] = base_z0;
  assign plane[7] = wa_q;
  assign plane[8] = sum_y;
  assign plane[9] = base_rw0;

  // Every launch from its difference write up to DIFF_DONE holds an entry, and the one at DIFF_DONE
  // gives it up at the edge that a new write takes it.
  always_ff @(posedge clk) begin
    if (~rst_q) begin : diff_ring_check
      int held;

      held = 0;
      for (int t = DIFF_AT + 1; t <= DIFF_DONE; t++) begin
        if (valid_q[t]) begin
          held++;
        end
      end
      diff_ring_room: assert (~step[DIFF_AT] | (held - int'(step[DIFF_DONE]) < DIFF_DEPTH));
      diff_ring_apart: assert ((int'(diff_write_q) - int'(diff_read_q) + DIFF_DEPTH) % DIFF_DEPTH == held % DIFF_DEPTH);
    end
  end

endmodule
