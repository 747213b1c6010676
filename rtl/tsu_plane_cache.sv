module tsu_plane_cache #(
  parameter int LANES = 2,
  parameter int WRITE_DEPTH = 6,
  // free vectors clocked by quarter; 0 clocks the whole vector on every allocation and release
  parameter bit FREE_BY_QUARTER = 1'b1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         plane_req_valid,
  output logic         plane_req_ready,
  input  logic [7:0]   plane_req_index,
  output logic         plane_rsp_valid,
  output logic [511:0] plane_rsp_data,
  input  logic         plane_free_valid,
  output logic         plane_free_ready,
  input  logic [7:0]   plane_free_index,

  input  logic         out_valid [LANES],
  input  logic [1:0]   out_view  [LANES],
  input  logic [511:0] out_entry [LANES],
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  out_desc  [LANES],
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         hold      [LANES],

  output logic         desc_push  [LANES],
  output logic [63:0]  desc_data  [LANES],
  input  logic [2:0]   desc_count [LANES]
);

  localparam int DESC_DEPTH = 4;
  localparam int POINTER = $clog2(WRITE_DEPTH);
  localparam int COUNT = $clog2(WRITE_DEPTH + 1);

  function automatic logic [5:0] lowest_set(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] offset [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
      offset[g] = '0;
      for (int b = 7; b >= 0; b--) begin
        if (bits[8*g + b]) begin
          offset[g] = 3'(b);
        end
      end
    end
    group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    return {group, offset[group]};
  endfunction

  function automatic logic [POINTER-1:0] advance(input logic [POINTER-1:0] pointer, input int step);
    int next;
    next = int'(pointer) + step;
    if (next >= WRITE_DEPTH) begin
      next -= WRITE_DEPTH;
    end
    return POINTER'(next);
  endfunction

  function automatic logic two_or_more(input logic [63:0] bits);
    logic [63:0] any;
    logic [63:0] two;
    any = bits;
    two = '0;
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        two[i] = two[2*i] | two[2*i+1] | (any[2*i] & any[2*i+1]);
        any[i] = any[2*i] | any[2*i+1];
      end
    end
    return two[0];
  endfunction

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // east port registers
  logic       req_ready_q;
  logic       free_ready_q;
  logic       req_valid_q;
  logic [7:0] req_index_q;
  logic       free_valid_q;
  logic [7:0] free_index_q;
  logic       req_clk;
  logic       free_clk;

  always_ff @(posedge clk) begin
    req_ready_q <= ~rst;
    free_ready_q <= ~rst;
    req_valid_q <= plane_req_valid & req_ready_q;
    free_valid_q <= plane_free_valid & free_ready_q;
  end

  assign plane_req_ready = req_ready_q;
  assign plane_free_ready = free_ready_q;

  clock_gate u_req_gate (
    .clk     (clk),
    .en      (plane_req_valid),
    .test_en (test_en),
    .gclk    (req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_index_q <= plane_req_index;
  end

  clock_gate u_free_gate (
    .clk     (clk),
    .en      (plane_free_valid),
    .test_en (test_en),
    .gclk    (free_clk)
  );

  always_ff @(posedge free_clk) begin
    free_index_q <= plane_free_index;
  end

  // write queue state
  logic [WRITE_DEPTH-1:0] wq_valid_q;
  logic [POINTER-1:0]     wq_head_q;
  logic [POINTER-1:0]     wq_tail_q;
  logic [511:0]           wq_entry_q [WRITE_DEPTH];
  logic [7:0]             wq_index_q [WRITE_DEPTH];
  logic [55:0]            wq_desc_q  [WRITE_DEPTH];
  logic [1:0]             wq_lane_q  [WRITE_DEPTH];

  // macro access, reads first
  logic         write_go;
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [511:0] macro_rdata;

  // head entry
  // The fields come through a one-hot select that equals the head whenever the head holds an
  // entry and keeps the last written slot while the queue is empty, so the macro data pins do
  // not swing to a stale entry and back for each write. Pointer values past the last entry
  // give no valid head.
  logic                   head_valid;
  logic [WRITE_DEPTH-1:0] select_q;
  logic [511:0]           head_entry;
  logic [7:0]             head_index;
  logic [55:0]            head_desc;
  logic [1:0]             head_lane;

  always_comb begin
    head_valid = 1'b0;
    head_entry = '0;
    head_index = '0;
    head_desc = '0;
    head_lane = '0;
    for (int slot = 0; slot < WRITE_DEPTH; slot++) begin
      if (wq_head_q == POINTER'(slot)) begin
        head_valid = wq_valid_q[slot];
      end
      head_entry = head_entry | (wq_entry_q[slot] & {512{select_q[slot]}});
      head_index = head_index | (wq_index_q[slot] & {8{select_q[slot]}});
      head_desc = head_desc | (wq_desc_q[slot] & {56{select_q[slot]}});
      head_lane = head_lane | (wq_lane_q[slot] & {2{select_q[slot]}});
    end
  end

  assign write_go = head_valid & ~req_valid_q;
  assign macro_ce = req_valid_q | head_valid;
  assign macro_we = ~req_valid_q;
  assign macro_addr = req_valid_q ? req_index_q : head_index;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_1p_256x128 u_sram (
      .clk     (clk),
      .test_en (test_en),
      .ce      (macro_ce),
      .we      (macro_we),
      .addr    (macro_addr),
      .wdata   (head_entry[128*bank +: 128]),
      .rdata   (macro_rdata[128*bank +: 128])
    );
  end

  // read path
  logic         macro_read_q;
  logic         read_valid_q;
  logic         rsp_valid_q;
  logic [511:0] read_data_q;
  logic [511:0] rsp_data_q;
  logic         read_clk;
  logic         rsp_clk;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      macro_read_q <= 1'b0;
      read_valid_q <= 1'b0;
    end
    else begin
      macro_read_q <= req_valid_q;
      read_valid_q <= macro_read_q;
    end
    rsp_valid_q <= read_valid_q & ~rst;
  end

  clock_gate u_read_gate (
    .clk     (clk),
    .en      (macro_read_q),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= macro_rdata;
  end

  clock_gate u_rsp_gate (
    .clk     (clk),
    .en      (read_valid_q),
    .test_en (test_en),
    .gclk    (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data_q <= read_data_q;
  end

  assign plane_rsp_valid = rsp_valid_q;
  assign plane_rsp_data = rsp_data_q;

  // allocation from the registered free bits
  logic [63:0] free_q      [4];
  logic [5:0]  lowest_free [4];
  logic [7:0]  alloc_index [LANES];

  always_comb begin
    for (int view = 0; view < 4; view++) begin
      lowest_free[view] = lowest_set(free_q[view]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      alloc_index[lane] = {out_view[lane], lowest_free[out_view[lane]]};
    end
  end

  for (genvar view = 0; view < 4; view++) begin : g_free
    localparam int LANE = view % LANES;

    logic        alloc;
    logic        release_hit;
    logic [63:0] alloc_mask;
    logic [63:0] release_mask;
    logic [63:0] bits_next;
    logic [3:0]  quarter_load;
    logic [63:0] bits_q;

    assign alloc = out_valid[LANE] && out_view[LANE] == 2'(view);
    assign release_hit = free_valid_q && free_index_q[7:6] == 2'(view);
    assign alloc_mask = alloc ? 64'd1 << lowest_free[view] : '0;
    assign release_mask = release_hit ? 64'd1 << free_index_q[5:0] : '0;

    // a release of the entry being allocated is a release of a free entry, so the allocation wins
    assign bits_next = rst_q ? '1 : (bits_q | release_mask) & ~alloc_mask;

    // only the quarters holding the allocated or the released entry are clocked
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      logic        quarter_clk;
      logic [15:0] quarter_q;

      assign quarter_load[quarter] = rst_q | (alloc & (lowest_free[view][5:4] == 2'(quarter) | ~FREE_BY_QUARTER))
                                     | (release_hit & (free_index_q[5:4] == 2'(quarter) | ~FREE_BY_QUARTER));

      clock_gate u_gate (
        .clk     (clk),
        .en      (quarter_load[quarter]),
        .test_en (test_en),
        .gclk    (quarter_clk)
      );

      always_ff @(posedge quarter_clk) begin
        quarter_q <= bits_next[16 * quarter +: 16];
      end

      assign bits_q[16 * quarter +: 16] = quarter_q;

      always_ff @(posedge clk) begin
        if (~rst_q & (alloc | release_hit) & ~quarter_load[quarter]) begin
          free_quarter_kept: assert (bits_next[16 * quarter +: 16] == bits_q[16 * quarter +: 16]);
        end
      end
    end

    assign free_q[view] = bits_q;
  end

  // write queue push, lanes in order
  logic [POINTER-1:0] push_slot [LANES];
  int                 push_count;
  logic               slot_write [WRITE_DEPTH];
  logic [1:0]         slot_lane  [WRITE_DEPTH];
  logic [511:0]       slot_entry [WRITE_DEPTH];
  logic [7:0]         slot_index [WRITE_DEPTH];
  logic [55:0]        slot_desc  [WRITE_DEPTH];

  always_comb begin
    push_count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      push_slot[lane] = advance(wq_tail_q, push_count);
      push_count += int'(out_valid[lane]);
    end
  end

  always_comb begin
    for (int slot = 0; slot < WRITE_DEPTH; slot++) begin
      slot_write[slot] = 1'b0;
      slot_lane[slot] = '0;
      slot_entry[slot] = out_entry[0];
      slot_index[slot] = alloc_index[0];
      slot_desc[slot] = out_desc[0][63:8];
      for (int lane = 0; lane < LANES; lane++) begin
        if (out_valid[lane] && push_slot[lane] == POINTER'(slot)) begin
          slot_write[slot] = 1'b1;
          slot_lane[slot] = 2'(lane);
          slot_entry[slot] = out_entry[lane];
          slot_index[slot] = alloc_index[lane];
          slot_desc[slot] = out_desc[lane][63:8];
        end
      end
    end
  end

  for (genvar slot = 0; slot < WRITE_DEPTH; slot++) begin : g_queue
    logic         slot_clk;
    logic [511:0] entry_q;
    logic [7:0]   index_q;
    logic [55:0]  desc_q;
    logic [1:0]   lane_q;

    clock_gate u_gate (
      .clk     (clk),
      .en      (slot_write[slot]),
      .test_en (test_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry_q <= slot_entry[slot];
      index_q <= slot_index[slot];
      desc_q <= slot_desc[slot];
      lane_q <= slot_lane[slot];
    end

    assign wq_entry_q[slot] = entry_q;
    assign wq_index_q[slot] = index_q;
    assign wq_desc_q[slot] = desc_q;
    assign wq_lane_q[slot] = lane_q;
  end

  // entry select, loaded only when the next head holds an entry
  logic [POINTER-1:0]     head_next;
  logic [WRITE_DEPTH-1:0] select_next;
  logic                   select_load;
  logic                   select_clk;

  always_comb begin
    head_next = advance(wq_head_q, int'(write_go));
    select_load = 1'b0;
    for (int slot = 0; slot < WRITE_DEPTH; slot++) begin
      select_next[slot] = head_next == POINTER'(slot);
      if (head_next == POINTER'(slot)) begin
        select_load = slot_write[slot] | (wq_valid_q[slot] & ~(write_go && wq_head_q == POINTER'(slot)));
      end
    end
  end

  clock_gate u_select_gate (
    .clk     (clk),
    .en      (select_load | rst_q),
    .test_en (test_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_q <= rst_q ? WRITE_DEPTH'(1) : select_next;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      wq_valid_q <= '0;
      wq_head_q <= '0;
      wq_tail_q <= '0;
    end
    else begin
      for (int slot = 0; slot < WRITE_DEPTH; slot++) begin
        if (slot_write[slot]) begin
          wq_valid_q[slot] <= 1'b1;
        end
        else if (write_go && wq_head_q == POINTER'(slot)) begin
          wq_valid_q[slot] <= 1'b0;
        end
      end
      wq_head_q <= advance(wq_head_q, int'(write_go));
      wq_tail_q <= advance(wq_tail_q, push_count);
    end
  end

  // descriptor after the macro write
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      desc_push[lane] = write_go && head_lane == 2'(lane);
      desc_data[lane] = {head_desc, head_index};
    end
  end

  // hold margins
  // The hold bit is computed from the state of cycle t, registered here and
  // again in the lane, which stops in t + 2. A result in cycle c was therefore
  // let through by the state of c - 2 (c - 3 if the lane registers its result),
  // and no lane emits twice within those four cycles. The state must leave
  // room for one result from every lane: at most WRITE_DEPTH - LANES writes,
  // and at most DESC_DEPTH - 1 results of a lane in the write queue and its
  // descriptor queue together. One free entry a view would cover the result in
  // flight, so holding below two keeps one entry of the view spare.
  logic [COUNT-1:0] wq_count;
  logic [COUNT-1:0] wq_lane_count [LANES];
  logic             two_free [4];
  logic             hold_next [LANES];
  logic [LANES-1:0] hold_q;

  always_comb begin
    wq_count = '0;
    for (int slot = 0; slot < WRITE_DEPTH; slot++) begin
      wq_count += COUNT'(wq_valid_q[slot]);
    end
    for (int view = 0; view < 4; view++) begin
      two_free[view] = two_or_more(free_q[view]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      wq_lane_count[lane] = '0;
      for (int slot = 0; slot < WRITE_DEPTH; slot++) begin
        if (wq_valid_q[slot] && wq_lane_q[slot] == 2'(lane)) begin
          wq_lane_count[lane] += COUNT'(1);
        end
      end
      hold_next[lane] = int'(wq_count) > WRITE_DEPTH - LANES;
      if (int'(wq_lane_count[lane]) + int'(desc_count[lane]) > DESC_DEPTH - 1) begin
        hold_next[lane] = 1'b1;
      end
      for (int view = lane; view < 4; view += LANES) begin
        if (!two_free[view]) begin
          hold_next[lane] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst_q) begin
        hold_q[lane] <= 1'b1;
      end
      else begin
        hold_q[lane] <= hold_next[lane];
      end
    end
  end

  // packed, so that every reading numbers the lanes' bits alike
  for (genvar lane = 0; lane < LANES; lane++) begin : g_hold
    assign hold[lane] = hold_q[lane];
  end

  // the entry select follows the head whenever the head holds an entry
  always_ff @(posedge clk) begin
    if (~rst_q & head_valid) begin
      assert (select_q == (WRITE_DEPTH'(1) << wq_head_q));
    end
  end

endmodule
