module tsu_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         pos_valid,
  output logic         pos_ready,
  input  logic [6:0]   pos_index,
  input  logic [127:0] pos_data,
  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [63:0]  prim_data,
  output logic         pkt_valid,
  output logic [63:0]  pkt_data,
  output logic         pkt_blocked,
  input  logic         pkt_pop,
  output logic         wr_apply,
  output logic [6:0]   wr_index,
  output logic [127:0] wr_data
);

  localparam int DEPTH = 8;
  localparam int PTR = $clog2(DEPTH);

  // packet bits kept: type, address, bits 35:0
  localparam int PKT_BITS = 45;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // west edge registers
  logic pos_ready_q;
  logic prim_ready_q;
  logic pos_accept;
  logic prim_accept;

  assign pos_ready = pos_ready_q & ~rst_q;
  assign prim_ready = prim_ready_q & ~rst_q;
  assign pos_accept = pos_valid & pos_ready;
  assign prim_accept = prim_valid & prim_ready;

  logic                edge_wr_valid_q;
  logic [6:0]          edge_wr_index_q;
  logic [127:0]        edge_wr_data_q;
  logic                edge_pkt_valid_q;
  logic [PKT_BITS-1:0] edge_pkt_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      edge_wr_valid_q <= 1'b0;
      edge_pkt_valid_q <= 1'b0;
    end
    else begin
      edge_wr_valid_q <= pos_accept;
      edge_pkt_valid_q <= prim_accept;
    end
  end

  logic pos_edge_clk;
  logic prim_edge_clk;

  clock_gate u_pos_edge_gate (
    .clk     (clk),
    .en      (pos_accept),
    .test_en (test_en),
    .gclk    (pos_edge_clk)
  );

  clock_gate u_prim_edge_gate (
    .clk     (clk),
    .en      (prim_accept),
    .test_en (test_en),
    .gclk    (prim_edge_clk)
  );

  always_ff @(posedge pos_edge_clk) begin
    edge_wr_index_q <= pos_index;
    edge_wr_data_q <= pos_data;
  end

  always_ff @(posedge prim_edge_clk) begin
    edge_pkt_q <= {prim_data[63], prim_data[55:48], prim_data[35:0]};
  end

  // reserved packet bits are dropped
  logic unused_reserved;

  assign unused_reserved = ^{prim_data[62:56], prim_data[47:36]};

  // queue state
  logic [DEPTH-1:0] wr_valid_q;
  logic [PTR-1:0]   wr_head_q;
  logic [PTR-1:0]   wr_tail_q;
  logic [PTR:0]     wr_count_q;
  logic [DEPTH-1:0] pkt_valid_q;
  logic [PTR-1:0]   pkt_head_q;
  logic [PTR-1:0]   pkt_tail_q;
  logic [PTR:0]     pkt_count_q;

  logic [6:0]          wr_index_q [DEPTH];
  logic [127:0]        wr_data_q  [DEPTH];
  logic [PKT_BITS-1:0] pkt_q      [DEPTH];

  // wr_wait_q[w][p]: packet p is an older primitive naming the index of write w
  // pkt_wait_q[p][w]: write w is older than primitive p and names one of its indices
  logic [DEPTH-1:0] wr_wait_q  [DEPTH];
  logic [DEPTH-1:0] pkt_wait_q [DEPTH];

  logic wr_push;
  logic pkt_push;
  logic wr_pop;

  assign wr_push = edge_wr_valid_q;
  assign pkt_push = edge_pkt_valid_q;

  // head write application
  logic [DEPTH-1:0] head_wr_wait;

  assign head_wr_wait = wr_wait_q[wr_head_q] & pkt_valid_q;
  assign wr_apply = wr_valid_q[wr_head_q] & ~|head_wr_wait;
  assign wr_pop = wr_apply;
  assign wr_data = wr_data_q[wr_head_q];

  // head write index in its own register, for the invalidation fanout
  logic [6:0]     head_index_q;
  logic [PTR-1:0] wr_next_head;
  logic           wr_empty_next;
  logic           head_index_load;
  logic           head_index_clk;

  assign wr_next_head = wr_head_q + 1'b1;
  assign wr_empty_next = (wr_count_q == {{PTR{1'b0}}, wr_pop});
  assign head_index_load = wr_pop | (wr_push & (wr_count_q == '0));

  clock_gate u_head_index_gate (
    .clk     (clk),
    .en      (head_index_load),
    .test_en (test_en),
    .gclk    (head_index_clk)
  );

  always_ff @(posedge head_index_clk) begin
    head_index_q <= (wr_push & wr_empty_next) ? edge_wr_index_q : wr_index_q[wr_next_head];
  end

  assign wr_index = head_index_q;

  // head packet in its own register, so the tag compares start from a flop
  logic [PKT_BITS-1:0] head_pkt_q;
  logic [PTR-1:0]      pkt_next_head;
  logic                pkt_empty_next;
  logic                head_load;
  logic [PKT_BITS-1:0] head_next;
  logic                head_clk;

  assign pkt_next_head = pkt_head_q + 1'b1;
  assign pkt_empty_next = (pkt_count_q == {{PTR{1'b0}}, pkt_pop});
  assign head_load = pkt_pop | (pkt_push & (pkt_count_q == '0));
  assign head_next = (pkt_push & pkt_empty_next) ? edge_pkt_q : pkt_q[pkt_next_head];

  clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_load),
    .test_en (test_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_pkt_q <= head_next;
  end

  assign pkt_valid = pkt_count_q != '0;
  assign pkt_data = {head_pkt_q[44], 7'd0, head_pkt_q[43:36], 12'd0, head_pkt_q[35:0]};
  assign pkt_blocked = |(pkt_wait_q[pkt_head_q] & wr_valid_q);

  // index matches at push
  logic [DEPTH-1:0] new_wr_names;
  logic [DEPTH-1:0] new_pkt_names;
  logic             new_pkt_prim;
  logic             new_pkt_names_edge_wr;

  assign new_pkt_prim = ~edge_pkt_q[44];

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      new_wr_names[e] = ~pkt_q[e][44] & ((pkt_q[e][6:0] == edge_wr_index_q) |
                                         (pkt_q[e][13:7] == edge_wr_index_q) |
                                         (pkt_q[e][20:14] == edge_wr_index_q));
      new_pkt_names[e] = new_pkt_prim & ((edge_pkt_q[6:0] == wr_index_q[e]) |
                                         (edge_pkt_q[13:7] == wr_index_q[e]) |
                                         (edge_pkt_q[20:14] == wr_index_q[e]));
    end
  end

  assign new_pkt_names_edge_wr = new_pkt_prim & ((edge_pkt_q[6:0] == edge_wr_index_q) |
                                                 (edge_pkt_q[13:7] == edge_wr_index_q) |
                                                 (edge_pkt_q[20:14] == edge_wr_index_q));

  // pointers and valid bits
  always_ff @(posedge clk) begin
    if (rst_q) begin
      wr_valid_q <= '0;
      wr_head_q <= '0;
      wr_tail_q <= '0;
      wr_count_q <= '0;
      pkt_valid_q <= '0;
      pkt_head_q <= '0;
      pkt_tail_q <= '0;
      pkt_count_q <= '0;
    end
    else begin
      if (wr_push) begin
        wr_valid_q[wr_tail_q] <= 1'b1;
        wr_tail_q <= wr_tail_q + 1'b1;
      end
      if (wr_pop) begin
        wr_valid_q[wr_head_q] <= 1'b0;
        wr_head_q <= wr_head_q + 1'b1;
      end
      wr_count_q <= wr_count_q + {{PTR{1'b0}}, wr_push} - {{PTR{1'b0}}, wr_pop};

      if (pkt_push) begin
        pkt_valid_q[pkt_tail_q] <= 1'b1;
        pkt_tail_q <= pkt_tail_q + 1'b1;
      end
      if (pkt_pop) begin
        pkt_valid_q[pkt_head_q] <= 1'b0;
        pkt_head_q <= pkt_head_q + 1'b1;
      end
      pkt_count_q <= pkt_count_q + {{PTR{1'b0}}, pkt_push} - {{PTR{1'b0}}, pkt_pop};
    end
  end

  // ready for the next cycle
  // a beat accepted now reaches the queue two edges later, and another may be accepted
  // while this ready is computed, so both count against the free slots. pops of this
  // cycle are left out to keep the ready flops off the apply and pop logic.
  logic [PTR+1:0] wr_committed;
  logic [PTR+1:0] pkt_committed;

  assign wr_committed = {1'b0, wr_count_q} + {{(PTR+1){1'b0}}, edge_wr_valid_q} +
                        {{(PTR+1){1'b0}}, pos_ready_q};
  assign pkt_committed = {1'b0, pkt_count_q} + {{(PTR+1){1'b0}}, edge_pkt_valid_q} +
                         {{(PTR+1){1'b0}}, prim_ready_q};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pos_ready_q <= 1'b0;
      prim_ready_q <= 1'b0;
    end
    else begin
      pos_ready_q <= wr_committed < (PTR+2)'(DEPTH);
      prim_ready_q <= pkt_committed < (PTR+2)'(DEPTH);
    end
  end

  // queue entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic wr_load;
    logic pkt_load;
    logic wr_entry_clk;
    logic pkt_entry_clk;
    logic wr_wait_clk;
    logic pkt_wait_clk;

    assign wr_load = wr_push & (wr_tail_q == PTR'(e));
    assign pkt_load = pkt_push & (pkt_tail_q == PTR'(e));

    clock_gate u_wr_entry_gate (
      .clk     (clk),
      .en      (wr_load),
      .test_en (test_en),
      .gclk    (wr_entry_clk)
    );

    clock_gate u_pkt_entry_gate (
      .clk     (clk),
      .en      (pkt_load),
      .test_en (test_en),
      .gclk    (pkt_entry_clk)
    );

    logic [6:0]          index_q;
    logic [127:0]        data_q;
    logic [PKT_BITS-1:0] packet_q;

    always_ff @(posedge wr_entry_clk) begin
      index_q <= edge_wr_index_q;
      data_q <= edge_wr_data_q;
    end

    always_ff @(posedge pkt_entry_clk) begin
      packet_q <= edge_pkt_q;
    end

    assign wr_index_q[e] = index_q;
    assign wr_data_q[e] = data_q;
    assign pkt_q[e] = packet_q;

    // a new write is younger than every queued packet and a new packet younger than
    // every queued write, so the column of a pushed entry is cleared in the other matrix.
    // a push leaves a row unclocked when its bit of the pushed entry is clear already.
    logic [DEPTH-1:0] wr_wait_row_q;
    logic [DEPTH-1:0] pkt_wait_row_q;

    clock_gate u_wr_wait_gate (
      .clk     (clk),
      .en      (wr_load | (pkt_push & wr_wait_row_q[pkt_tail_q])),
      .test_en (test_en),
      .gclk    (wr_wait_clk)
    );

    clock_gate u_pkt_wait_gate (
      .clk     (clk),
      .en      (pkt_load | (wr_push & pkt_wait_row_q[wr_tail_q])),
      .test_en (test_en),
      .gclk    (pkt_wait_clk)
    );

    always_ff @(posedge wr_wait_clk) begin
      for (int p = 0; p < DEPTH; p++) begin
        if (wr_load) begin
          wr_wait_row_q[p] <= pkt_valid_q[p] & new_wr_names[p];
        end
        else if (pkt_push & (pkt_tail_q == PTR'(p))) begin
          wr_wait_row_q[p] <= 1'b0;
        end
      end
    end

    // same-cycle write is older than the packet
    always_ff @(posedge pkt_wait_clk) begin
      for (int w = 0; w < DEPTH; w++) begin
        if (pkt_load) begin
          if (wr_push & (wr_tail_q == PTR'(w))) begin
            pkt_wait_row_q[w] <= new_pkt_names_edge_wr;
          end
          else begin
            pkt_wait_row_q[w] <= wr_valid_q[w] & new_pkt_names[w];
          end
        end
        else if (wr_push & (wr_tail_q == PTR'(w))) begin
          pkt_wait_row_q[w] <= 1'b0;
        end
      end
    end

    assign wr_wait_q[e] = wr_wait_row_q;
    assign pkt_wait_q[e] = pkt_wait_row_q;
  end

endmodule
