module tsu_tri_out #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic        desc_push  [LANES],
  input  logic [63:0] desc_data  [LANES],
  output logic [2:0]  desc_count [LANES],

  output logic        tri_valid,
  input  logic        tri_ready,
  output logic [63:0] tri_data
);

  localparam int DEPTH = 4;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // descriptor queues
  logic [1:0]  head_q  [LANES];
  logic [1:0]  tail_q  [LANES];
  logic [2:0]  count_q [LANES];
  logic [63:0] entry_q [LANES][DEPTH];
  logic        pop     [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
      logic        slot_clk;
      logic [63:0] data_q;

      clock_gate u_gate (
        .clk     (clk),
        .en      (desc_push[lane] && tail_q[lane] == 2'(slot)),
        .test_en (test_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        data_q <= desc_data[lane];
      end

      assign entry_q[lane][slot] = data_q;
    end

    always_ff @(posedge clk) begin
      if (rst_q) begin
        head_q[lane] <= '0;
        tail_q[lane] <= '0;
        count_q[lane] <= '0;
      end
      else begin
        head_q[lane] <= head_q[lane] + {1'b0, pop[lane]};
        tail_q[lane] <= tail_q[lane] + {1'b0, desc_push[lane]};
        count_q[lane] <= count_q[lane] + {2'b0, desc_push[lane]} - {2'b0, pop[lane]};
      end
    end

    assign desc_count[lane] = count_q[lane];
  end

  // round robin from registered state
  logic [1:0]  first_q;
  logic        any_ready;
  logic [1:0]  grant;
  logic [1:0]  grant_next;
  logic [63:0] grant_data;

  always_comb begin
    any_ready = 1'b0;
    grant = '0;
    for (int step = LANES - 1; step >= 0; step--) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane == (int'(first_q) + step) % LANES && count_q[lane] != 3'd0) begin
          any_ready = 1'b1;
          grant = 2'(lane);
        end
      end
    end
    grant_next = grant == 2'(LANES - 1) ? 2'd0 : grant + 2'd1;
    grant_data = entry_q[0][head_q[0]];
    for (int lane = 1; lane < LANES; lane++) begin
      if (grant == 2'(lane)) begin
        grant_data = entry_q[lane][head_q[lane]];
      end
    end
  end

  // output register, loaded in the cycle of tri_ready
  logic        tri_valid_q;
  logic [63:0] tri_data_q;
  logic        take;
  logic        load;
  logic        out_clk;

  assign take = tri_ready | ~tri_valid_q;
  assign load = take & any_ready;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pop[lane] = load && grant == 2'(lane);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      first_q <= '0;
    end
    else if (load) begin
      first_q <= grant_next;
    end
    tri_valid_q <= (any_ready | ~take) & ~rst;
  end

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (load),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    tri_data_q <= grant_data;
  end

  assign tri_valid = tri_valid_q;
  assign tri_data = tri_data_q;

endmodule
