module tsu_dispatch #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         pkt_valid,
  input  logic [63:0]  pkt_data,
  input  logic         pkt_blocked,
  output logic         pkt_pop,
  input  logic         wr_apply,
  input  logic [6:0]   wr_index,
  output logic         rd_en,
  output logic [6:0]   rd_index,
  input  logic [127:0] rd_data,
  input  logic [127:0] written,
  output logic         cfg_write,
  output logic [7:0]   cfg_addr,
  output logic [31:0]  cfg_value,
  input  logic [3:0]   view_drop,
  output logic         beat_valid    [LANES],
  output logic [1:0]   beat_view     [LANES],
  output logic         beat_first    [LANES],
  output logic         beat_last     [LANES],
  output logic         beat_new      [LANES],
  output logic [1:0]   beat_corner   [LANES],
  output logic [127:0] beat_pos      [LANES],
  output logic         beat_pos_new  [LANES],
  output logic [6:0]   beat_new_addr [LANES],
  output logic [2:0]   beat_hit      [LANES],
  output logic [20:0]  beat_hit_addr [LANES],
  output logic [10:0]  beat_layer    [LANES],
  input  logic         lane_hold     [LANES],
  input  logic         lane_busy     [LANES]
);

  // views sharing the lane of a view
  function automatic int lane_share(int view);
    int count;
    count = 0;
    for (int w = 0; w < 4; w++) begin
      if ((w % LANES) == (view % LANES)) begin
        count++;
      end
    end
    return count;
  endfunction

  // position of a view among the views of its lane
  function automatic int lane_slot(int view);
    int count;
    count = 0;
    for (int w = 0; w < view; w++) begin
      if ((w % LANES) == (view % LANES)) begin
        count++;
      end
    end
    return count;
  endfunction

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // head packet fields
  logic [6:0]  index [3];
  logic [3:0]  mask;
  logic [10:0] layer;
  logic        head_prim;
  logic        head_cfg;

  assign index[0] = pkt_data[6:0];
  assign index[1] = pkt_data[13:7];
  assign index[2] = pkt_data[20:14];
  assign mask = pkt_data[24:21];
  assign layer = pkt_data[35:25];
  assign head_prim = pkt_valid & ~pkt_data[63];
  assign head_cfg = pkt_valid & pkt_data[63];

  logic unused_reserved;

  assign unused_reserved = ^{pkt_data[62:56], pkt_data[47:36]};

  // primitive cull
  logic repeated;
  logic unwritten;
  logic [3:0] views;

  assign repeated = (index[0] == index[1]) | (index[0] == index[2]) | (index[1] == index[2]);
  assign unwritten = ~(written[index[0]] & written[index[1]] & written[index[2]]);
  assign views = (repeated | unwritten) ? 4'b0000 : mask & ~view_drop;

  // state of the current primitive
  logic [3:0] view_todo_q;
  logic [3:0] view_first_q;
  logic [2:0] new_left_q [4];
  logic [2:0] reads_left_q;
  logic [2:0] pos_ready_q;
  logic       pop_wait_q;
  logic [6:0] cur_index_q [3];
  logic [10:0] cur_layer_q;
  logic [2:0] cur_hit_q [4];
  logic [6:0] cur_addr_q [4][3];
  logic [127:0] pos_q [3];

  // lane beat registers
  logic pending_q [LANES];
  logic [2:0] slot_q [LANES];
  logic slot_ok [LANES];
  logic load [LANES];
  logic [1:0] load_view [LANES];
  logic [1:0] load_corner [LANES];
  logic load_new [LANES];
  logic load_last [LANES];
  logic [3:0] view_done;
  logic [3:0] view_started;

  // fetched primitive
  logic        fetch_load;
  logic        fetch_clk;
  logic        fetch_valid_q;
  logic [6:0]  fetch_index_q [3];
  logic [3:0]  fetch_views_q;
  logic [10:0] fetch_layer_q;

  // lookup results per view
  logic [2:0] view_hit [4];
  logic [6:0] view_addr [4][3];

  // lookup
  logic cur_free_next;
  logic lookup_fire;
  logic cur_load;
  logic [3:0] view_fire;
  logic [2:0] read_mask;

  // the head is fetched with its tag compares and ways done, and the tags are updated
  // one cycle later. in between only indices the primitive does not name can be
  // invalidated, because older writes to its indices block the fetch and younger ones
  // wait for the pop.
  assign fetch_load = head_prim & ~pkt_blocked & ~pop_wait_q & ~fetch_valid_q;
  assign cur_free_next = ~|(view_todo_q & ~view_done);
  assign lookup_fire = fetch_valid_q & (cur_free_next | ~|fetch_views_q);
  assign cur_load = lookup_fire & |fetch_views_q;
  assign view_fire = lookup_fire ? fetch_views_q : 4'b0000;

  clock_gate u_fetch_gate (
    .clk     (clk),
    .en      (fetch_load),
    .test_en (test_en),
    .gclk    (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    for (int c = 0; c < 3; c++) begin
      fetch_index_q[c] <= index[c];
    end
    fetch_views_q <= views;
    fetch_layer_q <= layer;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      fetch_valid_q <= 1'b0;
    end
    else if (fetch_load) begin
      fetch_valid_q <= 1'b1;
    end
    else if (lookup_fire) begin
      fetch_valid_q <= 1'b0;
    end
  end

  always_comb begin
    read_mask = 3'b000;
    for (int v = 0; v < 4; v++) begin
      if (fetch_views_q[v]) begin
        read_mask = read_mask | ~view_hit[v];
      end
    end
  end

  // configuration
  // a beat reaches the busy output of its lane only a cycle or two later, so a full
  // slot since the last beat is also asked for
  logic idle;
  logic cfg_fire;
  logic [3:0] cfg_invalidate;

  always_comb begin
    idle = ~|view_todo_q & ~pop_wait_q;
    for (int l = 0; l < LANES; l++) begin
      idle = idle & ~pending_q[l] & slot_ok[l] & ~lane_busy[l];
    end
  end

  assign cfg_fire = head_cfg & ~pop_wait_q & idle;
  assign cfg_write = cfg_fire;
  assign cfg_addr = pkt_data[55:48];
  assign cfg_value = pkt_data[31:0];

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      cfg_invalidate[v] = cfg_fire &
                          (((cfg_addr[7:6] == 2'b00) & (cfg_addr[5:4] == 2'(v))) |
                           ((cfg_addr[7:5] == 3'b010) & (cfg_addr[4:3] == 2'(v)) & (cfg_addr[2:1] != 2'b11)));
    end
  end

  // pop after the last position read leaves, so a younger write to the same
  // index reaches the macros one edge after that read
  assign pkt_pop = (pop_wait_q & ~|reads_left_q) | cfg_fire;

  // tvc tags of every view
  for (genvar v = 0; v < 4; v++) begin : g_view
    localparam int SHARE = lane_share(v);
    localparam int SETS = 64 / SHARE;
    localparam int SET_BITS = $clog2(SETS);
    localparam int TAG_BITS = 7 - SET_BITS;
    localparam int BASE = lane_slot(v) * 2 * SETS;

    logic [TAG_BITS-1:0] tag_q [SETS][2];
    logic [1:0] valid_q [SETS];
    logic lru_q [SETS];

    // tag compare and way choice at fetch
    logic [SET_BITS-1:0] head_set [3];
    logic [TAG_BITS-1:0] head_tag [3];
    logic [1:0] head_hit_way [3];
    logic [2:0] head_hit;
    logic [2:0] head_way;
    logic head_lru [3];
    logic same_set [3][3];

    // hits become most recent first, then misses take ways in corner order
    always_comb begin
      for (int c = 0; c < 3; c++) begin
        head_set[c] = index[c][SET_BITS-1:0];
        head_tag[c] = index[c][6:SET_BITS];
      end
      for (int c = 0; c < 3; c++) begin
        for (int w = 0; w < 2; w++) begin
          head_hit_way[c][w] = valid_q[head_set[c]][w] & (tag_q[head_set[c]][w] == head_tag[c]);
        end
        head_hit[c] = |head_hit_way[c];
        for (int d = 0; d < 3; d++) begin
          same_set[c][d] = head_set[c] == head_set[d];
        end
      end

      for (int c = 0; c < 3; c++) begin
        head_lru[c] = lru_q[head_set[c]];
        for (int d = 0; d < 3; d++) begin
          if (head_hit[d] & same_set[c][d]) begin
            head_lru[c] = ~head_hit_way[d][1];
          end
        end
      end
      for (int c = 0; c < 3; c++) begin
        if (head_hit[c]) begin
          head_way[c] = head_hit_way[c][1];
        end
        else begin
          head_way[c] = head_lru[c];
          for (int d = 0; d < c; d++) begin
            if (~head_hit[d] & same_set[c][d]) begin
              head_way[c] = ~head_way[c];
            end
          end
        end
      end
    end

    logic [2:0] fetch_hit_q;
    logic [2:0] fetch_way_q;
    logic [2:0] fetch_same_q;

    always_ff @(posedge fetch_clk) begin
      fetch_hit_q <= head_hit;
      fetch_way_q <= head_way;
      fetch_same_q <= {same_set[1][2], same_set[0][2], same_set[0][1]};
    end

    // entries of the fetched primitive
    logic [SET_BITS-1:0] set [3];
    logic [TAG_BITS-1:0] tag [3];
    logic pair [3][3];

    always_comb begin
      for (int c = 0; c < 3; c++) begin
        set[c] = fetch_index_q[c][SET_BITS-1:0];
        tag[c] = fetch_index_q[c][6:SET_BITS];
        view_hit[v][c] = fetch_hit_q[c];
        view_addr[v][c] = 7'(BASE + 2 * int'(set[c])) | 7'(fetch_way_q[c]);
        pair[c][c] = 1'b1;
      end
      pair[0][1] = fetch_same_q[0];
      pair[1][0] = fetch_same_q[0];
      pair[0][2] = fetch_same_q[1];
      pair[2][0] = fetch_same_q[1];
      pair[1][2] = fetch_same_q[2];
      pair[2][1] = fetch_same_q[2];
    end

    // only the last writer of a set (lru) or entry (tag) takes effect, so the writes
    // are made flat instead of a priority chain over the corners
    logic [2:0] lru_last;
    logic [2:0] tag_last;
    logic [TAG_BITS-1:0] tag_value [SETS][2];
    logic [1:0] tag_write [SETS];
    logic [1:0] valid_write [SETS];
    logic lru_value [SETS];
    logic lru_write [SETS];

    always_comb begin
      for (int c = 0; c < 3; c++) begin
        lru_last[c] = 1'b1;
        tag_last[c] = ~fetch_hit_q[c];
        for (int d = 0; d < 3; d++) begin
          if (d != c && pair[c][d]) begin
            if (~fetch_hit_q[d] & (fetch_hit_q[c] | (d > c))) begin
              lru_last[c] = 1'b0;
            end
            if (fetch_hit_q[d] & fetch_hit_q[c] & (d > c)) begin
              lru_last[c] = 1'b0;
            end
            if (~fetch_hit_q[d] & (d > c) & (fetch_way_q[d] == fetch_way_q[c])) begin
              tag_last[c] = 1'b0;
            end
          end
        end
      end

      for (int s = 0; s < SETS; s++) begin
        lru_write[s] = 1'b0;
        lru_value[s] = 1'b0;
        for (int w = 0; w < 2; w++) begin
          tag_write[s][w] = 1'b0;
          valid_write[s][w] = 1'b0;
          tag_value[s][w] = '0;
        end
        for (int c = 0; c < 3; c++) begin
          if (set[c] == SET_BITS'(s)) begin
            if (lru_last[c]) begin
              lru_write[s] = 1'b1;
              lru_value[s] = lru_value[s] | ~fetch_way_q[c];
            end
            for (int w = 0; w < 2; w++) begin
              if (fetch_way_q[c] == w[0]) begin
                valid_write[s][w] = valid_write[s][w] | ~fetch_hit_q[c];
                if (tag_last[c]) begin
                  tag_write[s][w] = 1'b1;
                  tag_value[s][w] = tag_value[s][w] | tag[c];
                end
              end
            end
          end
        end
      end
    end

    // invalidation by a position write
    logic [SET_BITS-1:0] write_set;
    logic [TAG_BITS-1:0] write_tag;

    assign write_set = wr_index[SET_BITS-1:0];
    assign write_tag = wr_index[6:SET_BITS];

    // tags and lru change only at lookup, valid bits also on an invalidation that hits
    logic write_hit;
    logic tag_clk;
    logic valid_clk;

    assign write_hit = |(valid_q[write_set] & {tag_q[write_set][1] == write_tag, tag_q[write_set][0] == write_tag});

    clock_gate u_tag_gate (
      .clk     (clk),
      .en      (rst_q | view_fire[v]),
      .test_en (test_en),
      .gclk    (tag_clk)
    );

    clock_gate u_valid_gate (
      .clk     (clk),
      .en      (rst_q | (wr_apply & write_hit) | cfg_invalidate[v] | view_fire[v]),
      .test_en (test_en),
      .gclk    (valid_clk)
    );

    always_ff @(posedge tag_clk) begin
      for (int e = 0; e < SETS; e++) begin
        if (rst_q) begin
          lru_q[e] <= 1'b0;
        end
        else if (lru_write[e]) begin
          lru_q[e] <= lru_value[e];
        end
        for (int w = 0; w < 2; w++) begin
          if (~rst_q & tag_write[e][w]) begin
            tag_q[e][w] <= tag_value[e][w];
          end
        end
      end
    end

    // A lookup leaves each set that it touched with its lru bit on the other way of the set's last
    // access, hits before misses and corners in order. A stale lru bit changes only hit rates.
    always_ff @(posedge tag_clk) begin
      if (~rst_q & view_fire[v]) begin
        for (int s = 0; s < SETS; s++) begin
          automatic logic touched = 1'b0;
          automatic logic other_way = 1'b0;
          for (int miss = 0; miss < 2; miss++) begin
            for (int c = 0; c < 3; c++) begin
              if (set[c] == SET_BITS'(s) && fetch_hit_q[c] == (miss == 0)) begin
                touched = 1'b1;
                other_way = ~fetch_way_q[c];
              end
            end
          end
          if (touched) begin
            lru_after_lookup: assert (lru_write[s] && lru_value[s] == other_way);
          end
        end
      end
    end

    always_ff @(posedge valid_clk) begin
      for (int e = 0; e < SETS; e++) begin
        for (int w = 0; w < 2; w++) begin
          if (rst_q | cfg_invalidate[v]) begin
            valid_q[e][w] <= 1'b0;
          end
          else if (view_fire[v] & valid_write[e][w]) begin
            valid_q[e][w] <= 1'b1;
          end
          else if (wr_apply & (write_set == SET_BITS'(e)) & (tag_q[e][w] == write_tag)) begin
            valid_q[e][w] <= 1'b0;
          end
        end
      end
    end
  end

  // current primitive, loaded at lookup
  logic cur_clk;

  clock_gate u_cur_gate (
    .clk     (clk),
    .en      (cur_load),
    .test_en (test_en),
    .gclk    (cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    for (int c = 0; c < 3; c++) begin
      cur_index_q[c] <= fetch_index_q[c];
    end
    cur_layer_q <= fetch_layer_q;
    for (int v = 0; v < 4; v++) begin
      cur_hit_q[v] <= view_hit[v];
      for (int c = 0; c < 3; c++) begin
        cur_addr_q[v][c] <= view_addr[v][c];
      end
    end
  end

  // beat progress of the current primitive
  logic progress_clk;
  logic any_load;

  always_comb begin
    any_load = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      any_load = any_load | load[l];
    end
  end

  clock_gate u_progress_gate (
    .clk     (clk),
    .en      (rst_q | cur_load | any_load),
    .test_en (test_en),
    .gclk    (progress_clk)
  );

  always_ff @(posedge progress_clk) begin
    if (rst_q) begin
      view_todo_q <= 4'b0000;
      view_first_q <= 4'b0000;
      for (int v = 0; v < 4; v++) begin
        new_left_q[v] <= 3'b000;
      end
    end
    else if (cur_load) begin
      view_todo_q <= fetch_views_q;
      view_first_q <= fetch_views_q;
      for (int v = 0; v < 4; v++) begin
        new_left_q[v] <= ~view_hit[v];
      end
    end
    else begin
      view_todo_q <= view_todo_q & ~view_done;
      view_first_q <= view_first_q & ~view_started;
      for (int l = 0; l < LANES; l++) begin
        for (int c = 0; c < 3; c++) begin
          if (load[l] & load_new[l] & (load_corner[l] == 2'(c))) begin
            new_left_q[load_view[l]][c] <= 1'b0;
          end
        end
      end
    end
  end

  // position reads, one a cycle, lowest corner first
  logic [2:0] read_pick_mask;
  logic       read_issue;
  logic [1:0] read_corner;
  logic [6:0] read_index;
  logic       rd_en_q;
  logic [6:0] rd_index_q;
  logic [1:0] rd_corner_q;
  logic       capture_q;
  logic [1:0] capture_corner_q;

  assign read_pick_mask = cur_load ? read_mask : reads_left_q;
  assign read_issue = |read_pick_mask;
  assign read_corner = read_pick_mask[0] ? 2'd0 : (read_pick_mask[1] ? 2'd1 : 2'd2);

  // corner reads go through a loop, so that the unused corner code 3 reads zero
  always_comb begin
    read_index = '0;
    for (int c = 0; c < 3; c++) begin
      if (read_corner == 2'(c)) begin
        read_index = cur_load ? fetch_index_q[c] : cur_index_q[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      reads_left_q <= 3'b000;
      rd_en_q <= 1'b0;
      capture_q <= 1'b0;
      pop_wait_q <= 1'b0;
    end
    else begin
      reads_left_q <= read_pick_mask & ~(3'b001 << read_corner);
      rd_en_q <= read_issue;
      capture_q <= rd_en_q;
      if (lookup_fire) begin
        pop_wait_q <= 1'b1;
      end
      else if (pkt_pop) begin
        pop_wait_q <= 1'b0;
      end
    end
  end

  logic read_clk;
  logic capture_clk;

  clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_issue),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  clock_gate u_capture_corner_gate (
    .clk     (clk),
    .en      (rd_en_q),
    .test_en (test_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_index_q <= read_index;
    rd_corner_q <= read_corner;
  end

  always_ff @(posedge capture_clk) begin
    capture_corner_q <= rd_corner_q;
  end

  assign rd_en = rd_en_q;
  assign rd_index = rd_index_q;

  // positions of the current primitive
  for (genvar c = 0; c < 3; c++) begin : g_corner
    logic capture;
    logic pos_clk;
    logic [127:0] corner_pos_q;

    assign capture = capture_q & (capture_corner_q == 2'(c));

    clock_gate u_pos_gate (
      .clk     (clk),
      .en      (capture),
      .test_en (test_en),
      .gclk    (pos_clk)
    );

    always_ff @(posedge pos_clk) begin
      corner_pos_q <= rd_data;
    end

    assign pos_q[c] = corner_pos_q;

    always_ff @(posedge clk) begin
      if (rst_q | cur_load) begin
        pos_ready_q[c] <= 1'b0;
      end
      else if (capture) begin
        pos_ready_q[c] <= 1'b1;
      end
    end
  end

  // next beat of every lane, views in ascending order
  always_comb begin
    view_done = 4'b0000;
    view_started = 4'b0000;
    for (int l = 0; l < LANES; l++) begin
      logic found;
      logic [2:0] left;
      logic corner_ready;
      found = 1'b0;
      load_view[l] = 2'd0;
      for (int v = 3; v >= 0; v--) begin
        if (((v % LANES) == l) && view_todo_q[v]) begin
          found = 1'b1;
          load_view[l] = 2'(v);
        end
      end
      left = new_left_q[load_view[l]];
      load_new[l] = |left;
      load_corner[l] = left[0] ? 2'd0 : (left[1] ? 2'd1 : 2'd2);
      load_last[l] = (left & (left - 3'd1)) == 3'b000;
      corner_ready = 1'b0;
      for (int c = 0; c < 3; c++) begin
        if (load_corner[l] == 2'(c)) begin
          corner_ready = pos_ready_q[c];
        end
      end
      load[l] = found & ~pending_q[l] & (~load_new[l] | corner_ready);
      if (load[l]) begin
        view_started[load_view[l]] = 1'b1;
        if (load_last[l]) begin
          view_done[load_view[l]] = 1'b1;
        end
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic beat_clk;
    logic pos_clk;
    logic pos_load;
    logic pos_kept_q;
    logic pos_new_q;
    logic [1:0] view_q;
    logic first_q;
    logic last_q;
    logic new_q;
    logic [1:0] corner_q;
    logic [127:0] pos_beat_q;
    logic [6:0] new_addr_q;
    logic [2:0] hit_q;
    logic [20:0] hit_addr_q;
    logic [10:0] layer_q;
    logic issue;
    logic [127:0] corner_pos;
    logic [6:0] corner_addr;

    always_comb begin
      corner_pos = '0;
      corner_addr = '0;
      for (int c = 0; c < 3; c++) begin
        if (load_corner[l] == 2'(c)) begin
          corner_pos = pos_q[c];
          corner_addr = cur_addr_q[load_view[l]][c];
        end
      end
    end

    clock_gate u_beat_gate (
      .clk     (clk),
      .en      (load[l]),
      .test_en (test_en),
      .gclk    (beat_clk)
    );

    // The position of the last beat stays while its corner is not captured again, so a beat of
    // the same corner, another view of a shared vertex or a beat without a new vertex, keeps it.
    logic pos_recaptured;

    assign pos_recaptured = capture_q & (capture_corner_q == corner_q);

    assign pos_load = load[l] & ~(pos_kept_q & (load_corner[l] == corner_q));

    always_ff @(posedge clk) begin
      if (rst_q) begin
        pos_kept_q <= 1'b0;
      end
      else if (load[l]) begin
        pos_kept_q <= ~(capture_q & (capture_corner_q == load_corner[l]));
      end
      else if (pos_recaptured) begin
        pos_kept_q <= 1'b0;
      end
    end

    clock_gate u_pos_gate (
      .clk     (beat_clk),
      .en      (pos_load),
      .test_en (test_en),
      .gclk    (pos_clk)
    );

    always_ff @(posedge pos_clk) begin
      pos_beat_q <= corner_pos;
    end

    always_ff @(posedge clk) begin
      if (~rst_q & load[l] & ~pos_load) begin
        beat_pos_kept: assert (corner_pos == pos_beat_q);
      end
    end

    always_ff @(posedge beat_clk) begin
      view_q <= load_view[l];
      first_q <= view_first_q[load_view[l]];
      last_q <= load_last[l];
      new_q <= load_new[l];
      corner_q <= load_corner[l];
      pos_new_q <= pos_load;
      new_addr_q <= corner_addr;
      hit_q <= view_first_q[load_view[l]] ? cur_hit_q[load_view[l]] : 3'b000;
      hit_addr_q <= {cur_addr_q[load_view[l]][2], cur_addr_q[load_view[l]][1], cur_addr_q[load_view[l]][0]};
      layer_q <= cur_layer_q;
    end

    // one beat per slot of four unheld cycles
    assign slot_ok[l] = slot_q[l][2];
    assign issue = pending_q[l] & slot_ok[l] & ~lane_hold[l];

    always_ff @(posedge clk) begin
      if (rst_q) begin
        pending_q[l] <= 1'b0;
        slot_q[l] <= 3'd4;
      end
      else begin
        if (load[l]) begin
          pending_q[l] <= 1'b1;
        end
        else if (issue) begin
          pending_q[l] <= 1'b0;
        end
        if (issue) begin
          slot_q[l] <= 3'd1;
        end
        else if (~lane_hold[l] & ~slot_ok[l]) begin
          slot_q[l] <= slot_q[l] + 3'd1;
        end
      end
    end

    assign beat_valid[l] = issue;
    assign beat_view[l] = view_q;
    assign beat_first[l] = first_q;
    assign beat_last[l] = last_q;
    assign beat_new[l] = new_q;
    assign beat_corner[l] = corner_q;
    assign beat_pos[l] = pos_beat_q;
    assign beat_pos_new[l] = pos_new_q;
    assign beat_new_addr[l] = new_addr_q;
    assign beat_hit[l] = hit_q;
    assign beat_hit_addr[l] = hit_addr_q;
    assign beat_layer[l] = layer_q;
  end

endmodule
