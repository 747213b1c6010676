module tb_front;

  parameter int LANES = 2;

  typedef struct packed {
    int           seq;
    int           lane;
    int           view;
    logic [2:0]   hit;
    logic [20:0]  addr;
    logic [383:0] pos;
    logic [10:0]  layer;
    int           cfg_before;
  } triangle_t;

  typedef struct packed {
    int          seq;
    logic [7:0]  addr;
    logic [31:0] value;
  } config_t;

  typedef struct packed {
    logic [6:0]   index;
    logic [127:0] data;
    int           not_before;
  } write_item_t;

  typedef struct packed {
    logic [63:0] data;
    int          not_before;
    int          writes_before;
  } packet_item_t;

  typedef struct packed {
    int         seq;
    logic [6:0] index;
  } write_order_t;

  typedef struct packed {
    int          seq;
    logic [63:0] data;
  } packet_order_t;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_n_sync;
  logic rst;

  always #5 clk = ~clk;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

  // west ports
  logic         pos_valid = 1'b0;
  logic         pos_ready;
  logic [6:0]   pos_index = '0;
  logic [127:0] pos_data = '0;
  logic         prim_valid = 1'b0;
  logic         prim_ready;
  logic [63:0]  prim_data = '0;

  // internal connections
  logic         pkt_valid;
  logic [63:0]  pkt_data;
  logic         pkt_blocked;
  logic         pkt_pop;
  logic         wr_apply;
  logic [6:0]   wr_index;
  logic [127:0] wr_data;
  logic         rd_en;
  logic [6:0]   rd_index;
  logic [127:0] rd_data;
  logic [127:0] written;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_value;
  logic [31:0]  matrix [4][16];
  logic [31:0]  vp_scale_x [4];
  logic [31:0]  vp_offset_x [4];
  logic [31:0]  vp_scale_y [4];
  logic [31:0]  vp_offset_y [4];
  logic [12:0]  vp_x0 [4];
  logic [12:0]  vp_x1 [4];
  logic [12:0]  vp_y0 [4];
  logic [12:0]  vp_y1 [4];
  logic [1:0]   tile_code;
  logic [1:0]   cull_mode;

  logic         beat_valid    [LANES];
  logic [1:0]   beat_view     [LANES];
  logic         beat_first    [LANES];
  logic         beat_last     [LANES];
  logic         beat_new      [LANES];
  logic [1:0]   beat_corner   [LANES];
  logic [127:0] beat_pos      [LANES];
  logic [6:0]   beat_new_addr [LANES];
  logic [2:0]   beat_hit      [LANES];
  logic [20:0]  beat_hit_addr [LANES];
  logic [10:0]  beat_layer    [LANES];
  logic         lane_hold     [LANES];
  logic         lane_busy     [LANES];

  // mutations for the self-check of this testbench
  int mutate = 0;
  logic pkt_blocked_in;
  logic wr_apply_in;
  logic lane_hold_in [LANES];
  logic lane_busy_in [LANES];

  assign pkt_blocked_in = (mutate == 1) ? 1'b0 : pkt_blocked;
  assign wr_apply_in = (mutate == 2) ? 1'b0 : wr_apply;

  for (genvar l = 0; l < LANES; l++) begin : g_mutate
    assign lane_busy_in[l] = (mutate == 3) ? 1'b0 : lane_busy[l];
    assign lane_hold_in[l] = (mutate == 4) ? 1'b0 : lane_hold[l];
  end

  tsu_ingress u_ingress (
    .clk         (clk),
    .rst         (rst),
    .test_en     (1'b0),
    .pos_valid   (pos_valid),
    .pos_ready   (pos_ready),
    .pos_index   (pos_index),
    .pos_data    (pos_data),
    .prim_valid  (prim_valid),
    .prim_ready  (prim_ready),
    .prim_data   (prim_data),
    .pkt_valid   (pkt_valid),
    .pkt_data    (pkt_data),
    .pkt_blocked (pkt_blocked),
    .pkt_pop     (pkt_pop),
    .wr_apply    (wr_apply),
    .wr_index    (wr_index),
    .wr_data     (wr_data)
  );

  tsu_pos_buffer u_pos_buffer (
    .clk      (clk),
    .rst      (rst),
    .test_en  (1'b0),
    .wr_apply (wr_apply),
    .wr_index (wr_index),
    .wr_data  (wr_data),
    .rd_en    (rd_en),
    .rd_index (rd_index),
    .rd_data  (rd_data),
    .written  (written)
  );

  tsu_config u_config (
    .clk         (clk),
    .rst         (rst),
    .test_en     (1'b0),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_value   (cfg_value),
    .matrix      (matrix),
    .vp_scale_x  (vp_scale_x),
    .vp_offset_x (vp_offset_x),
    .vp_scale_y  (vp_scale_y),
    .vp_offset_y (vp_offset_y),
    .vp_x0       (vp_x0),
    .vp_x1       (vp_x1),
    .vp_y0       (vp_y0),
    .vp_y1       (vp_y1),
    .tile_code   (tile_code),
    .cull_mode   (cull_mode)
  );

  tsu_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk           (clk),
    .rst           (rst),
    .test_en       (1'b0),
    .pkt_valid     (pkt_valid),
    .pkt_data      (pkt_data),
    .pkt_blocked   (pkt_blocked_in),
    .pkt_pop       (pkt_pop),
    .wr_apply      (wr_apply_in),
    .wr_index      (wr_index),
    .rd_en         (rd_en),
    .rd_index      (rd_index),
    .rd_data       (rd_data),
    .written       (written),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_value     (cfg_value),
    .beat_valid    (beat_valid),
    .beat_view     (beat_view),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_new      (beat_new),
    .beat_corner   (beat_corner),
    .beat_pos      (beat_pos),
    .beat_new_addr (beat_new_addr),
    .beat_hit      (beat_hit),
    .beat_hit_addr (beat_hit_addr),
    .beat_layer    (beat_layer),
    .lane_hold     (lane_hold_in),
    .lane_busy     (lane_busy_in)
  );

  // testbench state
  int cycle = 0;
  int errors = 0;
  int seq = 0;
  int write_seq = 0;
  int cfg_accepted = 0;
  int cfg_applied = 0;
  int last_cfg_cycle = -10;
  int cfg_runs = 0;
  int pos_gap_percent = 0;
  int prim_gap_percent = 0;
  int hold_percent = 0;
  int busy_min = 2;
  int busy_span = 4;
  bit hold_force [LANES];
  int writes_queued = 0;
  bit ordered = 1'b1;
  int last_pos_accept = 0;
  int last_prim_accept = 0;
  int last_pkt_seq = 0;
  int blocked_seen_seq = -1;
  bit armed = 1'b0;

  write_item_t   pos_items [$];
  packet_item_t  prim_items [$];
  triangle_t     expected [$];
  config_t       configs [$];
  write_order_t  write_order [$];
  packet_order_t packet_order [$];

  // reference state
  logic [127:0] ref_pos [128];
  bit           ref_written [128];
  int           ref_tag [4][64][2];
  bit           ref_valid [4][64][2];
  bit           ref_lru [4][64];
  logic [31:0]  ref_register [256];

  // lane stand-ins
  logic [127:0] lane_tvc [LANES][128];
  logic [127:0] assembled [LANES][3];
  bit           in_triangle [LANES];
  logic [2:0]   new_left [LANES];
  int           unheld [LANES];
  int           busy_count [LANES];
  int           lane_beats [LANES];

  // statistics
  int triangles_done = 0;
  int hit_count = 0;
  int miss_count = 0;
  int culled_views = 0;
  int same_set_triples = 0;
  int pos_stalls = 0;
  int prim_stalls = 0;
  int blocked_cycles = 0;
  int max_writes = 0;
  int max_packets = 0;
  triangle_t last_done [4];
  int view0_done_cycle [$];

  function automatic int lane_share(int view);
    int count = 0;
    for (int w = 0; w < 4; w++) begin
      if ((w % LANES) == (view % LANES)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int view_sets(int view);
    return 64 / lane_share(view);
  endfunction

  function automatic int view_base(int view);
    int slot = 0;
    for (int w = 0; w < view; w++) begin
      if ((w % LANES) == (view % LANES)) begin
        slot++;
      end
    end
    return slot * 128 / lane_share(view);
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // reference model, applied in acceptance order
  task automatic ref_reset();
    for (int i = 0; i < 128; i++) begin
      ref_written[i] = 1'b0;
    end
    for (int v = 0; v < 4; v++) begin
      for (int s = 0; s < 64; s++) begin
        ref_valid[v][s][0] = 1'b0;
        ref_valid[v][s][1] = 1'b0;
        ref_lru[v][s] = 1'b0;
      end
    end
    for (int a = 0; a < 256; a++) begin
      ref_register[a] = '0;
    end
  endtask

  task automatic ref_write(logic [6:0] index, logic [127:0] data);
    ref_pos[index] = data;
    ref_written[index] = 1'b1;
    for (int v = 0; v < 4; v++) begin
      int s = index % view_sets(v);
      for (int w = 0; w < 2; w++) begin
        if (ref_valid[v][s][w] && ref_tag[v][s][w] == int'(index)) begin
          ref_valid[v][s][w] = 1'b0;
        end
      end
    end
    write_order.push_back('{seq: seq, index: index});
  endtask

  task automatic ref_lookup(int v, logic [6:0] index [3], output logic [2:0] hit, output logic [20:0] addr);
    int sets = view_sets(v);
    int set [3];
    int way [3];
    for (int c = 0; c < 3; c++) begin
      set[c] = index[c] % sets;
      hit[c] = 1'b0;
      way[c] = 0;
      for (int w = 0; w < 2; w++) begin
        if (ref_valid[v][set[c]][w] && ref_tag[v][set[c]][w] == int'(index[c])) begin
          hit[c] = 1'b1;
          way[c] = w;
        end
      end
    end
    if (set[0] == set[1] && set[1] == set[2]) begin
      same_set_triples++;
    end
    for (int c = 0; c < 3; c++) begin
      if (hit[c]) begin
        ref_lru[v][set[c]] = (way[c] == 0);
      end
    end
    for (int c = 0; c < 3; c++) begin
      if (!hit[c]) begin
        way[c] = int'(ref_lru[v][set[c]]);
        ref_tag[v][set[c]][way[c]] = int'(index[c]);
        ref_valid[v][set[c]][way[c]] = 1'b1;
        ref_lru[v][set[c]] = (way[c] == 0);
      end
    end
    for (int c = 0; c < 3; c++) begin
      addr[7*c +: 7] = 7'(view_base(v) + 2 * set[c] + way[c]);
    end
  endtask

  task automatic ref_packet(logic [63:0] data);
    seq++;
    packet_order.push_back('{seq: seq, data: data});
    if (data[63]) begin
      logic [7:0] addr = data[55:48];
      configs.push_back('{seq: seq, addr: addr, value: data[31:0]});
      cfg_accepted++;
      if (addr < 8'h40 || (addr < 8'h60 && addr[2:0] < 3'd6) || addr == 8'h60) begin
        ref_register[addr] = data[31:0];
      end
      for (int v = 0; v < 4; v++) begin
        if ((addr < 8'h40 && int'(addr[5:4]) == v) ||
            (addr >= 8'h40 && addr < 8'h60 && int'(addr[4:3]) == v && addr[2:0] < 3'd6)) begin
          for (int s = 0; s < 64; s++) begin
            ref_valid[v][s][0] = 1'b0;
            ref_valid[v][s][1] = 1'b0;
          end
        end
      end
    end
    else begin
      logic [6:0] index [3];
      bit culled;
      index[0] = data[6:0];
      index[1] = data[13:7];
      index[2] = data[20:14];
      culled = index[0] == index[1] || index[0] == index[2] || index[1] == index[2] ||
               !ref_written[index[0]] || !ref_written[index[1]] || !ref_written[index[2]];
      for (int v = 0; v < 4; v++) begin
        if (data[21 + v]) begin
          if (culled) begin
            culled_views++;
          end
          else begin
            triangle_t t;
            t.seq = seq;
            t.lane = v % LANES;
            t.view = v;
            ref_lookup(v, index, t.hit, t.addr);
            t.pos = {ref_pos[index[2]], ref_pos[index[1]], ref_pos[index[0]]};
            t.layer = data[35:25];
            t.cfg_before = cfg_accepted;
            expected.push_back(t);
          end
        end
      end
    end
  endtask

  // stimulus helpers
  function automatic logic [127:0] random_position();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic send_write(int index, int not_before = 0);
    writes_queued++;
    pos_items.push_back('{index: 7'(index), data: random_position(), not_before: not_before});
  endtask

  task automatic send_prim(int i0, int i1, int i2, logic [3:0] mask, int not_before = 0);
    logic [63:0] data;
    data = '0;
    data[6:0] = 7'(i0);
    data[13:7] = 7'(i1);
    data[20:14] = 7'(i2);
    data[24:21] = mask;
    data[35:25] = 11'($urandom());
    prim_items.push_back('{data: data, not_before: not_before, writes_before: ordered ? writes_queued : 0});
  endtask

  task automatic send_cfg(int addr, logic [31:0] value, int not_before = 0);
    logic [63:0] data;
    data = '0;
    data[63] = 1'b1;
    data[55:48] = 8'(addr);
    data[31:0] = value;
    prim_items.push_back('{data: data, not_before: not_before, writes_before: ordered ? writes_queued : 0});
  endtask

  function automatic bit settled();
    bit quiet;
    quiet = pos_items.size() == 0 && prim_items.size() == 0 && !pos_valid && !prim_valid &&
            expected.size() == 0 && configs.size() == 0 && !pkt_valid && !wr_apply &&
            u_ingress.wr_count_q == 0 && !u_ingress.edge_wr_valid_q && !u_ingress.edge_pkt_valid_q;
    for (int l = 0; l < LANES; l++) begin
      quiet = quiet && busy_count[l] == 0 && !in_triangle[l];
    end
    return quiet;
  endfunction

  task automatic wait_settled(int limit = 20000);
    int start = cycle;
    while (!settled()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("timeout waiting for the block to drain");
        return;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // monitors, lane stand-ins and drivers, one edge at a time
  always @(posedge clk) begin
    cycle <= cycle + 1;

    // monitors start once the first reset has reached every unit
    if (armed) begin
      // reset behaviour
      if (u_ingress.rst_q) begin
        if (pos_ready || prim_ready) begin
          fail("ready high during internal reset");
        end
      end

      // west acceptance, a write before a packet of the same cycle
      if (pos_valid && pos_ready) begin
        write_seq++;
        ref_write(pos_index, pos_data);
        last_pos_accept = cycle;
        void'(pos_items.pop_front());
      end
      if (prim_valid && prim_ready) begin
        ref_packet(prim_data);
        last_prim_accept = cycle;
        void'(prim_items.pop_front());
      end

      // write application order
      if (wr_apply) begin
        write_order_t w;
        if (write_order.size() == 0) begin
          fail("write applied that was never accepted");
        end
        else begin
          w = write_order.pop_front();
          if (w.index != wr_index) begin
            fail($sformatf("write applied to %0d, expected %0d", wr_index, w.index));
          end
          for (int p = 0; p < packet_order.size(); p++) begin
            logic [63:0] d;
            d = packet_order[p].data;
            if (packet_order[p].seq <= w.seq && !d[63] &&
                (d[6:0] == w.index || d[13:7] == w.index || d[20:14] == w.index)) begin
              fail($sformatf("write to %0d applied before older primitive %0d left", w.index, packet_order[p].seq));
            end
          end
        end
      end

      // back-pressure seen by the front end
      if (!rst) begin
        if (pos_valid && !pos_ready) begin
          pos_stalls++;
        end
        if (prim_valid && !prim_ready) begin
          prim_stalls++;
        end
        if (pkt_valid && pkt_blocked) begin
          blocked_cycles++;
        end
        if (u_ingress.edge_wr_valid_q && u_ingress.wr_count_q >= 8) begin
          fail("write pushed into a full queue");
        end
        if (u_ingress.edge_pkt_valid_q && u_ingress.pkt_count_q >= 8) begin
          fail("packet pushed into a full queue");
        end
        max_writes = int'(u_ingress.wr_count_q) > max_writes ? int'(u_ingress.wr_count_q) : max_writes;
        max_packets = int'(u_ingress.pkt_count_q) > max_packets ? int'(u_ingress.pkt_count_q) : max_packets;
      end

      // packet order at the dispatcher
      if (pkt_valid && pkt_blocked && packet_order.size() > 0) begin
        blocked_seen_seq = packet_order[0].seq;
      end
      if (pkt_pop) begin
        packet_order_t p;
        if (!pkt_valid || packet_order.size() == 0) begin
          fail("pop without a packet");
        end
        else begin
          p = packet_order.pop_front();
          last_pkt_seq = p.seq;
          if (p.data[63] != pkt_data[63] || p.data[35:0] != pkt_data[35:0] ||
              (p.data[63] && p.data[55:48] != pkt_data[55:48])) begin
            fail("head packet differs from the accepted one");
          end
        end
      end

      // configuration writes
      if (cfg_write) begin
        config_t r;
        if (configs.size() == 0) begin
          fail("configuration write without a packet");
        end
        else begin
          r = configs.pop_front();
          if (r.addr != cfg_addr || r.value != cfg_value) begin
            fail("configuration write differs from its packet");
          end
          for (int e = 0; e < expected.size(); e++) begin
            if (expected[e].seq < r.seq) begin
              fail($sformatf("configuration %0d applied before older triangle-view of %0d", r.seq, expected[e].seq));
            end
          end
          for (int l = 0; l < LANES; l++) begin
            if (busy_count[l] != 0 || lane_busy[l] || in_triangle[l]) begin
              fail($sformatf("configuration applied while lane %0d busy", l));
            end
          end
          if (last_cfg_cycle == cycle - 1) begin
            cfg_runs++;
          end
          last_cfg_cycle = cycle;
          cfg_applied++;
        end
      end

      // lane stand-ins
      for (int l = 0; l < LANES; l++) begin
        if (beat_valid[l]) begin
          int e;
          triangle_t t;
          if (lane_hold[l]) begin
            fail($sformatf("beat to lane %0d while held", l));
          end
          if (unheld[l] < 4) begin
            fail($sformatf("beat to lane %0d after %0d cycles", l, unheld[l]));
          end
          e = -1;
          for (int k = 0; k < expected.size(); k++) begin
            if (e < 0 && expected[k].lane == l) begin
              e = k;
            end
          end
          if (e < 0) begin
            fail($sformatf("unexpected beat to lane %0d", l));
          end
          else begin
            t = expected[e];
            if (beat_first[l]) begin
              if (in_triangle[l]) begin
                fail("first beat before the previous triangle-view ended");
              end
              if (int'(beat_view[l]) != t.view || beat_hit[l] != t.hit) begin
                fail($sformatf("lane %0d view %0d hits %b, expected view %0d hits %b (seq %0d)",
                               l, beat_view[l], beat_hit[l], t.view, t.hit, t.seq));
              end
              if (t.cfg_before != cfg_applied) begin
                fail($sformatf("triangle-view of %0d sees %0d configuration writes, expected %0d",
                               t.seq, cfg_applied, t.cfg_before));
              end
              for (int c = 0; c < 3; c++) begin
                if (t.hit[c]) begin
                  if (beat_hit_addr[l][7*c +: 7] != t.addr[7*c +: 7]) begin
                    fail($sformatf("hit address of corner %0d differs", c));
                  end
                  assembled[l][c] = lane_tvc[l][beat_hit_addr[l][7*c +: 7]];
                end
              end
              in_triangle[l] = 1'b1;
              new_left[l] = ~t.hit;
            end
            else if (!in_triangle[l]) begin
              fail("beat without a first beat");
            end
            if (int'(beat_view[l]) != t.view || beat_layer[l] != t.layer) begin
              fail("view or layer changed within a triangle-view");
            end
            if (beat_new[l]) begin
              int corner;
              corner = new_left[l][0] ? 0 : (new_left[l][1] ? 1 : 2);
              if (new_left[l] == 3'b000 || int'(beat_corner[l]) != corner) begin
                fail($sformatf("new vertex of corner %0d out of order", beat_corner[l]));
              end
              if (beat_new_addr[l] != t.addr[7*beat_corner[l] +: 7]) begin
                fail($sformatf("new vertex address %0d, expected %0d", beat_new_addr[l], t.addr[7*beat_corner[l] +: 7]));
              end
              lane_tvc[l][beat_new_addr[l]] = beat_pos[l];
              assembled[l][beat_corner[l]] = beat_pos[l];
              new_left[l][beat_corner[l]] = 1'b0;
            end
            else if (new_left[l] != 3'b000) begin
              fail("beat without a new vertex while vertices are missing");
            end
            if (beat_last[l]) begin
              if (new_left[l] != 3'b000) begin
                fail("last beat before every new vertex");
              end
              if ({assembled[l][2], assembled[l][1], assembled[l][0]} != t.pos) begin
                fail($sformatf("lane %0d view %0d of packet %0d assembled wrong positions", l, t.view, t.seq));
              end
              in_triangle[l] = 1'b0;
              triangles_done++;
              hit_count += $countones(t.hit);
              miss_count += 3 - $countones(t.hit);
              last_done[t.view] = t;
              if (t.view == 0) begin
                view0_done_cycle.push_back(cycle);
              end
              expected.delete(e);
            end
            else if (new_left[l] == 3'b000) begin
              fail("missing last beat");
            end
          end
          unheld[l] = 1;
          busy_count[l] = busy_count[l] > busy_min ? busy_count[l] : busy_min + int'($urandom_range(busy_span));
        end
        else if (!lane_hold[l]) begin
          unheld[l]++;
        end

        if (!lane_hold[l] && busy_count[l] > 0 && !beat_valid[l]) begin
          busy_count[l]--;
        end
        lane_busy[l] <= busy_count[l] > 0;
        lane_hold[l] <= !rst && (hold_force[l] || (hold_percent > 0 && int'($urandom_range(99)) < hold_percent));
      end
    end

    // drivers, valid held until accepted
    if (rst) begin
      pos_valid <= 1'b0;
    end
    else if (!(pos_valid && !pos_ready)) begin
      if (pos_items.size() > 0 && pos_items[0].not_before <= cycle + 1 &&
          int'($urandom_range(99)) >= pos_gap_percent) begin
        pos_valid <= 1'b1;
        pos_index <= pos_items[0].index;
        pos_data <= pos_items[0].data;
      end
      else begin
        pos_valid <= 1'b0;
      end
    end
    if (rst) begin
      prim_valid <= 1'b0;
    end
    else if (!(prim_valid && !prim_ready)) begin
      if (prim_items.size() > 0 && prim_items[0].not_before <= cycle + 1 &&
          prim_items[0].writes_before <= write_seq &&
          int'($urandom_range(99)) >= prim_gap_percent) begin
        logic [63:0] d;
        d = prim_items[0].data;
        // reserved bits carry noise and must be ignored
        if (d[63]) begin
          d[47:32] = 16'($urandom());
          d[62:56] = 7'($urandom());
        end
        else begin
          d[62:36] = 27'($urandom());
        end
        prim_valid <= 1'b1;
        prim_data <= d;
      end
      else begin
        prim_valid <= 1'b0;
      end
    end
  end

  // directed checks of the tag state
  task automatic expect_view(int view, logic [2:0] hit, logic [2:0] way, string name);
    triangle_t t = last_done[view];
    logic [2:0] got_way;
    for (int c = 0; c < 3; c++) begin
      got_way[c] = t.addr[7*c];
    end
    if (t.hit != hit || got_way != way) begin
      fail($sformatf("%s: view %0d hits %b ways %b, expected hits %b ways %b", name, view, t.hit, got_way, hit, way));
    end
  endtask

  task automatic tag_test();
    for (int i = 0; i < 8; i++) begin
      send_write(i);
    end
    send_write(32);
    send_write(64);
    send_write(96);
    wait_settled();

    send_prim(0, 1, 2, 4'b0001);
    wait_settled();
    expect_view(0, 3'b000, 3'b000, "cold");
    send_prim(1, 2, 3, 4'b0011);
    wait_settled();
    expect_view(0, 3'b011, 3'b000, "strip");
    expect_view(1, 3'b000, 3'b000, "other view cold");
    send_prim(0, 32, 64, 4'b0001);
    wait_settled();
    expect_view(0, 3'b001, 3'b010, "one set, hit first");
    send_prim(0, 32, 64, 4'b0001);
    wait_settled();
    expect_view(0, 3'b110, 3'b011, "one set, lru after hits");

    send_write(64);
    wait_settled();
    send_prim(64, 96, 5, 4'b0001);
    wait_settled();
    expect_view(0, 3'b000, 3'b010, "write invalidates");

    send_prim(1, 2, 3, 4'b0011);
    wait_settled();
    expect_view(0, 3'b111, 3'b000, "still cached");
    expect_view(1, 3'b111, 3'b000, "still cached in view 1");
    send_cfg(8'h05, 32'h3f80_0000);
    send_prim(1, 2, 3, 4'b0011);
    wait_settled();
    expect_view(0, 3'b000, 3'b111, "matrix write invalidates view 0");
    expect_view(1, 3'b111, 3'b000, "view 1 kept");
    send_cfg(8'h4c, 32'h0100_0000);
    send_prim(1, 2, 3, 4'b0011);
    wait_settled();
    expect_view(0, 3'b111, 3'b111, "view 0 kept");
    expect_view(1, 3'b000, 3'b111, "viewport range write invalidates view 1");
    send_cfg(8'h4e, 32'h1234_5678);
    send_prim(1, 2, 3, 4'b0011);
    wait_settled();
    expect_view(1, 3'b111, 3'b111, "ignored address keeps view 1");
  endtask

  // a write and a primitive on one index at every offset
  task automatic offset_test(logic [3:0] mask);
    ordered = 1'b0;
    for (int d = -3; d <= 3; d++) begin
      int start;
      int write_cycle;
      int prim_cycle;
      wait_settled();
      start = cycle + 6;
      send_write(40, start);
      send_prim(40, 41, 42, mask, start + d);
      while (pos_items.size() > 0 || prim_items.size() > 0) begin
        @(posedge clk);
      end
      write_cycle = last_pos_accept;
      prim_cycle = last_prim_accept;
      if (prim_cycle - write_cycle != d) begin
        fail($sformatf("offset %0d not reached (%0d)", d, prim_cycle - write_cycle));
      end
    end
    wait_settled();
    ordered = 1'b1;
  endtask

  // writes go ahead of waiting primitives, a primitive behind a waiting write is blocked
  task automatic order_test();
    int p3_seq;
    int p5_seq;
    for (int i = 10; i < 20; i++) begin
      send_write(i);
    end
    send_prim(10, 11, 12, 4'b0001);
    send_prim(11, 12, 13, 4'b0001);
    wait_settled();

    // one beat each, so the first two leave the queue and the third waits
    hold_force[0] = 1'b1;
    send_prim(10, 11, 12, 4'b0001);
    send_prim(11, 12, 13, 4'b0001);
    send_prim(13, 14, 15, 4'b0001);
    wait_cycles(30);
    p3_seq = seq;
    if (packet_order.size() == 0 || packet_order[0].seq != p3_seq) begin
      fail("third primitive is not waiting at the head");
    end
    send_write(19);
    wait_cycles(20);
    if (write_order.size() != 0) begin
      fail("write to an unnamed index did not go ahead");
    end
    send_write(14);
    send_prim(14, 16, 17, 4'b0001);
    wait_cycles(30);
    p5_seq = seq;
    if (write_order.size() != 1) begin
      fail("write to a named index went ahead of the older primitive");
    end
    hold_force[0] = 1'b0;
    wait_settled();
    if (blocked_seen_seq != p5_seq) begin
      fail("primitive behind a waiting write was never blocked");
    end
  endtask

  // configuration waits for the lanes, consecutive ones one a cycle
  task automatic config_test();
    int runs;
    busy_min = 30;
    busy_span = 10;
    send_prim(1, 2, 3, 4'b1111);
    send_prim(2, 3, 4, 4'b1111);
    send_cfg(8'h10, 32'h1);
    send_cfg(8'h11, 32'h2);
    send_cfg(8'h60, 32'h33);
    send_cfg(8'h48, 32'h4);
    send_prim(3, 4, 5, 4'b1111);
    runs = cfg_runs;
    wait_settled();
    if (cfg_runs - runs != 3) begin
      fail($sformatf("consecutive configuration writes not one a cycle (%0d)", cfg_runs - runs));
    end
    busy_min = 2;
    busy_span = 4;
  endtask

  // random traffic
  task automatic random_test(int count);
    int pool [16];
    for (int k = 0; k < 16; k++) begin
      pool[k] = int'($urandom_range(127));
    end
    pool[1] = (pool[0] + 32) % 128;
    pool[2] = (pool[0] + 64) % 128;
    pool[3] = (pool[0] + 96) % 128;
    pool[4] = (pool[0] + 16) % 128;
    ordered = 1'b0;
    pos_gap_percent = 30;
    prim_gap_percent = 30;
    hold_percent = 15;
    for (int n = 0; n < count; n++) begin
      int kind = int'($urandom_range(99));
      if (kind < 40) begin
        send_write(pool[$urandom_range(15)]);
      end
      else if (kind < 95) begin
        int i0;
        int i1;
        int i2;
        i0 = int'($urandom_range(99)) < 80 ? pool[$urandom_range(15)] : int'($urandom_range(127));
        i1 = int'($urandom_range(99)) < 80 ? pool[$urandom_range(15)] : int'($urandom_range(127));
        i2 = int'($urandom_range(99)) < 80 ? pool[$urandom_range(15)] : int'($urandom_range(127));
        send_prim(i0, i1, i2, 4'($urandom()));
      end
      else begin
        send_cfg(int'($urandom_range(8'h67)), $urandom());
      end
      while (pos_items.size() + prim_items.size() > 24) begin
        @(posedge clk);
      end
    end
    wait_settled(100000);
    ordered = 1'b1;
    pos_gap_percent = 0;
    prim_gap_percent = 0;
    hold_percent = 0;
  endtask

  // writes alone stream at one a cycle
  task automatic write_stream_test();
    int stalls = pos_stalls;
    int first;
    for (int i = 0; i < 64; i++) begin
      send_write(i + 64);
    end
    wait (pos_valid);
    first = cycle;
    while (pos_items.size() > 0) begin
      @(posedge clk);
    end
    if (pos_stalls != stalls || last_pos_accept - first != 63) begin
      fail($sformatf("write stream took %0d cycles for 64 writes", last_pos_accept - first + 1));
    end
    wait_settled();
  endtask

  // full-rate strip, cycles per primitive in steady state
  task automatic rate_test(logic [3:0] mask, int limit, string name);
    int count = 200;
    int skip = 40;
    real rate;
    view0_done_cycle.delete();
    send_write(0);
    send_write(1);
    for (int k = 0; k < count; k++) begin
      send_write((k + 2) % 128);
      send_prim(k % 128, (k + 1) % 128, (k + 2) % 128, mask);
    end
    wait_settled();
    if (view0_done_cycle.size() != count) begin
      fail($sformatf("%s: %0d of %0d primitives done", name, view0_done_cycle.size(), count));
    end
    else begin
      rate = real'(view0_done_cycle[count - 1] - view0_done_cycle[skip]) / real'(count - 1 - skip);
      $display("%s: %0.2f cycles per primitive", name, rate);
      if (rate > real'(limit)) begin
        fail($sformatf("%s: rate %0.2f above %0d cycles per primitive", name, rate, limit));
      end
    end
  endtask

  task automatic check_config();
    for (int v = 0; v < 4; v++) begin
      for (int k = 0; k < 16; k++) begin
        if (matrix[v][k] != ref_register[16 * v + k]) begin
          fail($sformatf("matrix %0d entry %0d differs", v, k));
        end
      end
      if (vp_scale_x[v] != ref_register[8'h40 + 8 * v] || vp_offset_x[v] != ref_register[8'h41 + 8 * v] ||
          vp_scale_y[v] != ref_register[8'h42 + 8 * v] || vp_offset_y[v] != ref_register[8'h43 + 8 * v] ||
          vp_x0[v] != ref_register[8'h44 + 8 * v][12:0] || vp_x1[v] != ref_register[8'h44 + 8 * v][28:16] ||
          vp_y0[v] != ref_register[8'h45 + 8 * v][12:0] || vp_y1[v] != ref_register[8'h45 + 8 * v][28:16]) begin
        fail($sformatf("viewport of view %0d differs", v));
      end
    end
    if (tile_code != ref_register[8'h60][1:0] || cull_mode != ref_register[8'h60][5:4]) begin
      fail("setup control differs");
    end
  endtask

  task automatic reset_test();
    int edges;
    rst_n = 1'b0;
    wait_cycles(20);
    armed = 1'b1;
    pos_items.delete();
    prim_items.delete();
    expected.delete();
    configs.delete();
    write_order.delete();
    packet_order.delete();
    write_seq = 0;
    writes_queued = 0;
    for (int v = 0; v < 4; v++) begin
      last_done[v] = '0;
    end
    ref_reset();
    for (int l = 0; l < LANES; l++) begin
      busy_count[l] = 0;
      unheld[l] = 4;
      in_triangle[l] = 1'b0;
    end
    @(negedge clk);
    rst_n = 1'b1;
    edges = 0;
    while (!(pos_ready && prim_ready)) begin
      @(posedge clk);
      edges++;
      #1;
      if (edges > 4) begin
        fail("ready not up within four edges of reset release");
        break;
      end
    end
  endtask

  initial begin
    int seed;
    int rate_mono;
    int rate_stereo;
    if ($value$plusargs("mutate=%d", mutate)) begin
      $display("mutation %0d", mutate);
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int l = 0; l < LANES; l++) begin
      hold_force[l] = 1'b0;
      lane_hold[l] = 1'b0;
      lane_busy[l] = 1'b0;
    end

    reset_test();
    tag_test();
    offset_test(4'b0001);
    offset_test(4'b1111);
    order_test();
    config_test();
    write_stream_test();
    random_test(4000);

    rate_mono = 4;
    rate_stereo = (LANES == 1) ? 16 : 8;
    rate_test(4'b0001, rate_mono, "mono");
    rate_test(4'b1111, rate_stereo, "stereo");

    // a second reset in the middle of traffic
    send_write(3);
    send_prim(1, 2, 3, 4'b1111);
    wait_cycles(3);
    reset_test();
    wait_cycles(5);
    if (written != '0) begin
      fail("written-entry bits not cleared by reset");
    end
    check_config();
    send_write(1);
    send_write(2);
    send_write(3);
    send_prim(1, 2, 3, 4'b1111);
    wait_settled();
    expect_view(3, 3'b000, 3'b000, "tags cleared by reset");
    check_config();

    $display("triangle-views %0d, hits %0d, misses %0d, culled %0d, one-set triples %0d, configuration runs %0d",
             triangles_done, hit_count, miss_count, culled_views, same_set_triples, cfg_runs);
    $display("write stalls %0d, packet stalls %0d, blocked head cycles %0d, queue peaks %0d writes %0d packets",
             pos_stalls, prim_stalls, blocked_cycles, max_writes, max_packets);
    if (hit_count == 0 || miss_count == 0 || culled_views == 0 || same_set_triples == 0 ||
        pos_stalls == 0 || prim_stalls == 0 || blocked_cycles == 0) begin
      fail("coverage too thin");
    end
    if (errors != 0) begin
      $display("FAIL %0d errors (LANES=%0d)", errors, LANES);
      $fatal(1, "unit test failed");
    end
    $display("PASS (LANES=%0d)", LANES);
    $finish;
  end

  initial begin
    #50000000;
    $display("FAIL global timeout");
    $fatal(1, "unit test timed out");
  end

endmodule
