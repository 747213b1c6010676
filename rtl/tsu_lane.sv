module tsu_lane
  import tsu_pkg::*;
#(
  parameter int LANES = 2,
  parameter int LANE  = 0,
  localparam int VIEW_SLOTS = views_per_lane(LANES),
  localparam int SLOT_BITS = $clog2(VIEW_SLOTS)
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         beat_valid,
  input  logic [1:0]   beat_view,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic         beat_new,
  input  logic [1:0]   beat_corner,
  input  logic [127:0] beat_pos,
  input  logic         beat_pos_new,
  input  logic [6:0]   beat_new_addr,
  input  logic [2:0]   beat_hit,
  input  logic [20:0]  beat_hit_addr,
  input  logic [10:0]  beat_layer,
  output logic         hold_q,
  output logic         busy,
  input  logic         hold_in,
  input  logic [31:0]  matrix      [VIEW_SLOTS][16],
  input  logic [31:0]  vp_scale_x  [VIEW_SLOTS],
  input  logic [31:0]  vp_offset_x [VIEW_SLOTS],
  input  logic [31:0]  vp_scale_y  [VIEW_SLOTS],
  input  logic [31:0]  vp_offset_y [VIEW_SLOTS],
  input  logic [12:0]  vp_x0       [VIEW_SLOTS],
  input  logic [12:0]  vp_x1       [VIEW_SLOTS],
  input  logic [12:0]  vp_y0       [VIEW_SLOTS],
  input  logic [12:0]  vp_y1       [VIEW_SLOTS],
  input  logic [1:0]   tile_code,
  input  logic [1:0]   cull_mode,
  output logic         out_valid,
  output logic [1:0]   out_view,
  output logic [511:0] out_entry,
  output logic [63:0]  out_desc
);

  // Slot schedule in cycles after the slot start. The planes launch moves by
  // one cycle when its 1/area request would meet the 1/w request at the
  // reciprocal, because both share the unit on a four-cycle grid.
  localparam int CLIP_W_AT = LAT_MUL + 2 * LAT_ADD;
  localparam int RW_AT = CLIP_W_AT + LAT_RECIP;
  localparam int PROJECT_AT = RW_AT + 1;
  localparam int SNAPPED_AT = PROJECT_AT + 2 * LAT_MUL + LAT_ADD + LAT_SNAP + 5;
  localparam int SETUP_AT = SNAPPED_AT + 4;
  localparam int SETUP_DONE = SETUP_AT + LAT_SETUP;
  localparam int AREA_CLASH = ((SETUP_DONE + 1 + RECIP_REQ_CYCLE - CLIP_W_AT) % 4 == 0) ? 1 : 0;
  localparam int LAUNCH_AT = SETUP_DONE + AREA_CLASH;
  localparam int PLANES_AT = LAUNCH_AT + 1;
  localparam int DONE_AT = PLANES_AT + LAT_PLANES;

  localparam int SLOTS = DONE_AT / 4 + 1;
  localparam int NEW_SLOTS = (SNAPPED_AT - 1) / 4 + 1;
  localparam int TAG_SLOTS = (SETUP_AT + 1) / 4 + 1;
  localparam int CLIP_HOPS = (LAT_RECIP - 1) / 4 + 1;
  localparam int W_BAD_HOPS = (LAT_RECIP + 3) / 4 + 1;
  localparam int SEEN_HOPS = (DONE_AT - SETUP_DONE - 1) / 4 + 1;
  localparam int OUT_WRITE_AT = LAUNCH_AT + 4;
  localparam int OUT_DEPTH = (DONE_AT - OUT_WRITE_AT + 3) / 4;
  localparam int OUT_POINTER = $clog2(OUT_DEPTH);
  localparam int CARRY_AT = SETUP_AT + 1;
  localparam int CARRY_DEPTH = (OUT_WRITE_AT - CARRY_AT + 3) / 4;
  localparam int CARRY_POINTER = $clog2(CARRY_DEPTH);

  // reset and hold copies
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
    hold_q <= hold_in;
  end

  // lane gate
  logic pend;
  logic [SLOTS-1:0] slot_valid;
  logic lane_clk;

  assign busy = pend | (|slot_valid);

  clock_gate u_lane_gate (
    .clk     (clk),
    .en      (((busy | beat_valid) & ~hold_q) | rst_q),
    .test_en (test_en),
    .gclk    (lane_clk)
  );

  // A beat waits for the next slot boundary, so every use of a shared
  // operator falls on a fixed phase and two beats never meet at one.
  logic [3:0] phase;
  logic [3:0] tick;
  logic       start;

  always_ff @(posedge lane_clk) begin
    if (rst_q) begin
      phase <= 4'b0001;
      pend <= 1'b0;
    end
    else if (~hold_q) begin
      phase <= {phase[2:0], phase[3]};
      if (beat_valid) begin
        pend <= 1'b1;
      end
      else if (phase[3]) begin
        pend <= 1'b0;
      end
    end
  end

  assign tick = phase & {4{~hold_q}};
  assign start = pend & tick[3];

  // beat register
  logic         beat_clk;
  logic [127:0] beat_pos_q;
  logic [1:0]   beat_view_q;
  logic         beat_first_q;
  logic         beat_last_q;
  logic         beat_new_q;
  logic [1:0]   beat_corner_q;
  logic [6:0]   beat_new_addr_q;
  logic [2:0]   beat_hit_q;
  logic [20:0]  beat_hit_addr_q;
  logic [10:0]  beat_layer_q;

  clock_gate u_beat_gate (
    .clk     (lane_clk),
    .en      (beat_valid),
    .test_en (test_en),
    .gclk    (beat_clk)
  );

  // the dispatcher flags a beat whose position it has reloaded
  logic beat_pos_load;
  logic beat_pos_clk;

  assign beat_pos_load = beat_valid & beat_pos_new;

  clock_gate u_beat_pos_gate (
    .clk     (beat_clk),
    .en      (beat_pos_load),
    .test_en (test_en),
    .gclk    (beat_pos_clk)
  );

  always_ff @(posedge beat_pos_clk) begin
    beat_pos_q <= beat_pos;
  end

  always_ff @(posedge beat_clk) begin
    beat_view_q <= beat_view;
    beat_first_q <= beat_first;
    beat_last_q <= beat_last;
    beat_new_q <= beat_new;
    beat_corner_q <= beat_corner;
    beat_new_addr_q <= beat_new_addr;
    beat_hit_q <= beat_hit;
    beat_hit_addr_q <= beat_hit_addr;
    beat_layer_q <= beat_layer;
  end

  // slot valid chain, one step per slot
  logic [NEW_SLOTS-1:0] slot_new;
  logic [SLOTS-1:0]     slot_last;
  logic                 slot_clk;

  clock_gate u_slot_gate (
    .clk     (lane_clk),
    .en      (tick[3] | rst_q),
    .test_en (test_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (rst_q) begin
      slot_valid <= '0;
      slot_new <= '0;
      slot_last <= '0;
    end
    else begin
      slot_valid <= {slot_valid[SLOTS-2:0], pend};
      slot_new <= {slot_new[NEW_SLOTS-2:0], pend & beat_new_q};
      slot_last <= {slot_last[SLOTS-2:0], pend & beat_last_q};
    end
  end

  // beat fields kept by slot
  logic [33:0] asm_rec [NEW_SLOTS];
  logic [12:0] tag_rec [TAG_SLOTS];
  logic [NEW_SLOTS-1:0] asm_rec_load;
  logic [TAG_SLOTS-1:0] tag_rec_load;

  assign asm_rec_load = {slot_valid[NEW_SLOTS-2:0] & {(NEW_SLOTS - 1){tick[3]}}, start};
  assign tag_rec_load = {slot_valid[TAG_SLOTS-2:0] & {(TAG_SLOTS - 1){tick[3]}}, start};

  tsu_relay #(
    .WIDTH (34),
    .HOPS  (NEW_SLOTS)
  ) u_asm_rec (
    .clk     (lane_clk),
    .test_en (test_en),
    .load    (asm_rec_load),
    .d       ({beat_first_q, beat_corner_q, beat_hit_q, beat_hit_addr_q, beat_new_addr_q}),
    .q       (asm_rec)
  );

  tsu_relay #(
    .WIDTH (13),
    .HOPS  (TAG_SLOTS)
  ) u_tag_rec (
    .clk     (lane_clk),
    .test_en (test_en),
    .load    (tag_rec_load),
    .d       ({beat_view_q, beat_layer_q}),
    .q       (tag_rec)
  );

  // matrix rows 3, 0, 1, 2 follow the phase
  logic        row_clk;
  logic [1:0]  row_view;
  logic [1:0]  row_index;
  logic [31:0] row_q [4];
  logic        position_clk;
  logic [31:0] position_q [4];

  assign row_view = phase[3] ? beat_view_q : tag_rec[0][12:11];
  assign row_index = {phase[3] | phase[2], phase[3] | phase[1]};

  clock_gate u_row_gate (
    .clk     (lane_clk),
    .en      ((start & beat_new_q) | (slot_new[0] & (|tick[2:0]))),
    .test_en (test_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int c = 0; c < 4; c++) begin
      row_q[c] <= matrix[SLOT_BITS'(view_slot(row_view, LANES))][{row_index, 2'(c)}];
    end
  end

  // the operand position is reloaded only after the beat position has been
  logic position_load;
  logic position_stale_q;

  assign position_load = start & beat_new_q & position_stale_q;

  always_ff @(posedge lane_clk) begin
    if (rst_q | beat_pos_load) begin
      position_stale_q <= 1'b1;
    end
    else if (position_load) begin
      position_stale_q <= 1'b0;
    end
  end

  clock_gate u_position_gate (
    .clk     (lane_clk),
    .en      (position_load),
    .test_en (test_en),
    .gclk    (position_clk)
  );

  always_ff @(posedge position_clk) begin
    for (int c = 0; c < 4; c++) begin
      position_q[c] <= beat_pos_q[32 * c +: 32];
    end
  end

  // dot product
  logic        clip_valid;
  logic [31:0] clip;

  tsu_xform u_xform (
    .clk       (lane_clk),
    .rst       (rst),
    .test_en   (test_en),
    .hold      (hold_q),
    .in_valid  (slot_new[0] & ~hold_q),
    .row       (row_q),
    .position  (position_q),
    .out_valid (clip_valid),
    .dot       (clip)
  );

  // reciprocal, 1/w and 1/area
  logic        vertex_recip;
  logic        area_recip;
  logic [31:0] area;
  logic        recip_valid;
  logic [31:0] recip;

  assign vertex_recip = slot_new[CLIP_W_AT / 4] & tick[CLIP_W_AT % 4];

  tsu_recip u_recip (
    .clk       (lane_clk),
    .rst       (rst),
    .test_en   (test_en),
    .hold      (hold_q),
    .in_valid  (vertex_recip | (area_recip & ~hold_q)),
    .d         (area_recip ? area : clip),
    .out_valid (recip_valid),
    .y         (recip)
  );

  // clip x, y and z wait for 1/w, each on its own phase
  logic [31:0] clip_rec [3][CLIP_HOPS];

  for (genvar r = 0; r < 3; r++) begin : g_clip
    logic [CLIP_HOPS-1:0] load;
    logic [31:0]          hop [CLIP_HOPS];

    for (genvar j = 0; j < CLIP_HOPS; j++) begin : g_load
      assign load[j] = slot_new[(CLIP_W_AT + 1 + r + 4 * j) / 4] & tick[(CLIP_W_AT + 1 + r) % 4];
    end

    tsu_relay #(
      .WIDTH (32),
      .HOPS  (CLIP_HOPS)
    ) u_relay (
      .clk     (lane_clk),
      .test_en (test_en),
      .load    (load),
      .d       (clip),
      .q       (hop)
    );

    assign clip_rec[r] = hop;
  end

  // clip w not above zero or not a number
  logic                  w_bad;
  logic [W_BAD_HOPS-1:0] w_bad_load;
  logic [0:0]            w_bad_rec [W_BAD_HOPS];

  assign w_bad = clip[31] | (clip[30:23] == 8'h00) | ((clip[30:23] == 8'hFF) & (clip[22:0] != 23'd0));

  for (genvar j = 0; j < W_BAD_HOPS; j++) begin : g_w_bad_load
    assign w_bad_load[j] = slot_new[(CLIP_W_AT + 4 * j) / 4] & tick[CLIP_W_AT % 4];
  end

  tsu_relay #(
    .WIDTH (1),
    .HOPS  (W_BAD_HOPS)
  ) u_w_bad_rec (
    .clk     (lane_clk),
    .test_en (test_en),
    .load    (w_bad_load),
    .d       (w_bad),
    .q       (w_bad_rec)
  );

  // 1/w and view, held for four cycles
  logic        vertex_clk;
  logic [31:0] vertex_rw_q;
  logic [1:0]  vertex_view_q;

  clock_gate u_vertex_gate (
    .clk     (lane_clk),
    .en      (slot_new[RW_AT / 4] & tick[RW_AT % 4]),
    .test_en (test_en),
    .gclk    (vertex_clk)
  );

  always_ff @(posedge vertex_clk) begin
    vertex_rw_q <= recip;
    vertex_view_q <= tag_rec[RW_AT / 4][12:11];
  end

  // projection and snap
  logic        snapped_valid;
  logic [23:0] snapped_x;
  logic [23:0] snapped_y;
  logic [31:0] snapped_z;
  logic [31:0] snapped_rw;
  logic        snapped_bad;

  tsu_project #(
    .LANES (LANES)
  ) u_project (
    .clk       (lane_clk),
    .rst       (rst),
    .test_en   (test_en),
    .hold      (hold_q),
    .in_valid  (slot_new[PROJECT_AT / 4] & tick[PROJECT_AT % 4]),
    .view      (vertex_view_q),
    .clip_x    (clip_rec[0][CLIP_HOPS-1]),
    .clip_y    (clip_rec[1][CLIP_HOPS-1]),
    .clip_z    (clip_rec[2][CLIP_HOPS-1]),
    .rw        (vertex_rw_q),
    .w_bad     (w_bad_rec[W_BAD_HOPS-1]),
    .scale_x   (vp_scale_x),
    .offset_x  (vp_offset_x),
    .scale_y   (vp_scale_y),
    .offset_y  (vp_offset_y),
    .out_valid (snapped_valid),
    .x         (snapped_x),
    .y         (snapped_y),
    .z         (snapped_z),
    .rw_out    (snapped_rw),
    .bad       (snapped_bad)
  );

  // assembly fields of the beat
  logic        asm_clk;
  logic        asm_first_q;
  logic [1:0]  asm_corner_q;
  logic [2:0]  asm_hit_q;
  logic [13:0] asm_hit_addr_q;
  logic [6:0]  asm_new_addr_q;
  logic        asm_new_q;

  clock_gate u_asm_gate (
    .clk     (lane_clk),
    .en      (slot_valid[(SNAPPED_AT - 1) / 4] & tick[(SNAPPED_AT - 1) % 4]),
    .test_en (test_en),
    .gclk    (asm_clk)
  );

  always_ff @(posedge asm_clk) begin
    asm_first_q <= asm_rec[NEW_SLOTS-1][33];
    asm_corner_q <= asm_rec[NEW_SLOTS-1][32:31];
    asm_hit_q <= asm_rec[NEW_SLOTS-1][30:28];
    asm_hit_addr_q <= asm_rec[NEW_SLOTS-1][27:14];
    asm_new_addr_q <= asm_rec[NEW_SLOTS-1][6:0];
    asm_new_q <= slot_new[NEW_SLOTS-1];
  end

  // hit corners read in cycles 0 to 2, the new vertex written in cycle 3
  logic [2:0]  hit_read;
  logic [2:0]  corner_load;
  logic [2:0]  corner_from_cache;
  logic        cache_write;
  logic [6:0]  cache_read_addr;
  logic        cache_bad;
  logic [23:0] cache_x;
  logic [23:0] cache_y;
  logic [31:0] cache_z;
  logic [31:0] cache_rw;

  for (genvar k = 0; k < 3; k++) begin : g_hit
    assign corner_from_cache[k] = asm_first_q & asm_hit_q[k];
    assign hit_read[k] = slot_valid[(SNAPPED_AT + k) / 4] & tick[(SNAPPED_AT + k) % 4] & corner_from_cache[k];
    assign corner_load[k] = slot_valid[(SNAPPED_AT + k + 1) / 4] & tick[(SNAPPED_AT + k + 1) % 4]
                            & (corner_from_cache[k] | (asm_new_q & (asm_corner_q == 2'(k))));
  end

  assign cache_write = slot_valid[(SNAPPED_AT + 3) / 4] & tick[(SNAPPED_AT + 3) % 4] & asm_new_q;

  // read address registered one cycle ahead of each read
  logic [2:0] read_addr_load;
  logic       read_addr_clk;

  for (genvar k = 0; k < 3; k++) begin : g_read_addr_load
    assign read_addr_load[k] = slot_valid[(SNAPPED_AT - 1 + k) / 4] & tick[(SNAPPED_AT - 1 + k) % 4];
  end

  clock_gate u_read_addr_gate (
    .clk     (lane_clk),
    .en      (|read_addr_load),
    .test_en (test_en),
    .gclk    (read_addr_clk)
  );

  always_ff @(posedge read_addr_clk) begin
    if (read_addr_load[0]) begin
      cache_read_addr <= asm_rec[NEW_SLOTS-1][13:7];
    end
    else if (read_addr_load[1]) begin
      cache_read_addr <= asm_hit_addr_q[6:0];
    end
    else begin
      cache_read_addr <= asm_hit_addr_q[13:7];
    end
  end

  tsu_tvc u_tvc (
    .clk        (lane_clk),
    .test_en    (test_en),
    .write      (cache_write),
    .write_addr (asm_new_addr_q),
    .write_bad  (snapped_bad),
    .write_x    (snapped_x),
    .write_y    (snapped_y),
    .write_z    (snapped_z),
    .write_rw   (snapped_rw),
    .read       (|hit_read),
    .read_addr  (cache_read_addr),
    .read_bad   (cache_bad),
    .read_x     (cache_x),
    .read_y     (cache_y),
    .read_z     (cache_z),
    .read_rw    (cache_rw)
  );

  // triangle corners
  logic               corner_bad [3];
  logic signed [23:0] corner_x   [3];
  logic signed [23:0] corner_y   [3];
  logic        [31:0] corner_z   [3];
  logic        [31:0] corner_rw  [3];

  for (genvar k = 0; k < 3; k++) begin : g_corner
    logic        corner_clk;
    logic        bad_q;
    logic [23:0] x_q;
    logic [23:0] y_q;
    logic [31:0] z_q;
    logic [31:0] rw_q;

    clock_gate u_corner_gate (
      .clk     (lane_clk),
      .en      (corner_load[k]),
      .test_en (test_en),
      .gclk    (corner_clk)
    );

    always_ff @(posedge corner_clk) begin
      if (corner_from_cache[k]) begin
        bad_q <= cache_bad;
        x_q <= cache_x;
        y_q <= cache_y;
        z_q <= cache_z;
        rw_q <= cache_rw;
      end
      else begin
        bad_q <= snapped_bad;
        x_q <= snapped_x;
        y_q <= snapped_y;
        z_q <= snapped_z;
        rw_q <= snapped_rw;
      end
    end

    assign corner_bad[k] = bad_q;
    assign corner_x[k] = x_q;
    assign corner_y[k] = y_q;
    assign corner_z[k] = z_q;
    assign corner_rw[k] = rw_q;
  end

  // edges, area, culling and tile bounds
  logic        setup_go;
  logic [1:0]  setup_view;
  logic        setup_valid;
  logic        setup_visible;
  logic [24:0] setup_dx1;
  logic [24:0] setup_dy1;
  logic [24:0] setup_dx2;
  logic [24:0] setup_dy2;
  logic [50:0] setup_area2;
  logic [9:0]  setup_tile_x0;
  logic [9:0]  setup_tile_x1;
  logic [9:0]  setup_tile_y0;
  logic [9:0]  setup_tile_y1;

  assign setup_go = slot_valid[SETUP_AT / 4] & slot_last[SETUP_AT / 4] & tick[SETUP_AT % 4];
  assign setup_view = tag_rec[SETUP_AT / 4][12:11];

  tsu_setup u_setup (
    .clk       (lane_clk),
    .rst       (rst),
    .test_en   (test_en),
    .hold      (hold_q),
    .in_valid  (setup_go),
    .x         (corner_x),
    .y         (corner_y),
    .bad       (corner_bad[0] | corner_bad[1] | corner_bad[2]),
    .vp_x0     (vp_x0[SLOT_BITS'(view_slot(setup_view, LANES))]),
    .vp_x1     (vp_x1[SLOT_BITS'(view_slot(setup_view, LANES))]),
    .vp_y0     (vp_y0[SLOT_BITS'(view_slot(setup_view, LANES))]),
    .vp_y1     (vp_y1[SLOT_BITS'(view_slot(setup_view, LANES))]),
    .tile_code (tile_code),
    .cull_mode (cull_mode),
    .out_valid (setup_valid),
    .visible   (setup_visible),
    .dx1       (setup_dx1),
    .dy1       (setup_dy1),
    .dx2       (setup_dx2),
    .dy2       (setup_dy2),
    .area2     (setup_area2),
    .tile_x0   (setup_tile_x0),
    .tile_x1   (setup_tile_x1),
    .tile_y0   (setup_tile_y0),
    .tile_y1   (setup_tile_y1)
  );

  // Corners are carried from one cycle after the setup launch, when the next triangle-view can
  // overwrite corner 0 at the earliest. Each triangle-view takes a ring entry that the planes and the
  // output ring read in place until OUT_WRITE_AT, so the corners are not loaded a second time at the
  // launch.
  logic         carry_write;
  logic         carry_retire;
  logic [252:0] carry_fields;
  logic [252:0] carry_store [CARRY_DEPTH];
  logic [CARRY_POINTER-1:0] carry_write_q;
  logic [CARRY_POINTER-1:0] carry_read_q;
  logic         carry_write_clk;
  logic         carry_read_clk;

  assign carry_write = slot_valid[CARRY_AT / 4] & slot_last[CARRY_AT / 4] & tick[CARRY_AT % 4];
  assign carry_retire = slot_valid[OUT_WRITE_AT / 4] & slot_last[OUT_WRITE_AT / 4] & tick[OUT_WRITE_AT % 4];

  for (genvar e = 0; e < CARRY_DEPTH; e++) begin : g_carry_entry
    logic         entry_clk;
    logic [252:0] entry_q;

    clock_gate u_gate (
      .clk     (lane_clk),
      .en      (carry_write & (carry_write_q == CARRY_POINTER'(e))),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {corner_z[0], corner_z[1], corner_z[2], corner_rw[0], corner_rw[1], corner_rw[2],
                  corner_x[0], corner_y[0], tag_rec[TAG_SLOTS-1]};
    end

    assign carry_store[e] = entry_q;
  end

  clock_gate u_carry_write_gate (
    .clk     (lane_clk),
    .en      (carry_write | rst_q),
    .test_en (test_en),
    .gclk    (carry_write_clk)
  );

  always_ff @(posedge carry_write_clk) begin
    if (rst_q | (carry_write_q == CARRY_POINTER'(CARRY_DEPTH - 1))) begin
      carry_write_q <= '0;
    end
    else begin
      carry_write_q <= carry_write_q + 1'b1;
    end
  end

  clock_gate u_carry_read_gate (
    .clk     (lane_clk),
    .en      (carry_retire | rst_q),
    .test_en (test_en),
    .gclk    (carry_read_clk)
  );

  always_ff @(posedge carry_read_clk) begin
    if (rst_q | (carry_read_q == CARRY_POINTER'(CARRY_DEPTH - 1))) begin
      carry_read_q <= '0;
    end
    else begin
      carry_read_q <= carry_read_q + 1'b1;
    end
  end

  always_comb begin
    carry_fields = '0;
    for (int e = 0; e < CARRY_DEPTH; e++) begin
      carry_fields = carry_fields | (carry_store[e] & {$bits(carry_fields){carry_read_q == CARRY_POINTER'(e)}});
    end
  end

  // visibility of the triangle-view from setup on
  logic [SEEN_HOPS-1:0] seen_rec_load;
  logic [0:0]           seen [SEEN_HOPS];

  for (genvar j = 0; j < SEEN_HOPS; j++) begin : g_seen_load
    assign seen_rec_load[j] = slot_valid[(SETUP_DONE + 4 * j) / 4] & slot_last[(SETUP_DONE + 4 * j) / 4] & tick[SETUP_DONE % 4];
  end

  tsu_relay #(
    .WIDTH (1),
    .HOPS  (SEEN_HOPS)
  ) u_seen_rec (
    .clk     (lane_clk),
    .test_en (test_en),
    .load    (seen_rec_load),
    .d       (setup_visible),
    .q       (seen)
  );

  logic launch_seen;

  if (LAUNCH_AT == SETUP_DONE) begin : g_launch_now
    assign launch_seen = setup_visible;
  end
  else begin : g_launch_late
    assign launch_seen = seen[0];
  end

  // planes launch, inputs held for four cycles
  logic         launch_clk;
  logic [24:0]  launch_dx1_q;
  logic [24:0]  launch_dy1_q;
  logic [24:0]  launch_dx2_q;
  logic [24:0]  launch_dy2_q;
  logic [39:0]  launch_tiles_q;
  logic [31:0]  launch_z  [3];
  logic [31:0]  launch_rw [3];
  logic [23:0]  launch_x0;
  logic [23:0]  launch_y0;
  logic [12:0]  launch_tag;

  clock_gate u_launch_gate (
    .clk     (lane_clk),
    .en      (slot_valid[LAUNCH_AT / 4] & slot_last[LAUNCH_AT / 4] & tick[LAUNCH_AT % 4] & launch_seen),
    .test_en (test_en),
    .gclk    (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch_dx1_q <= setup_dx1;
    launch_dy1_q <= setup_dy1;
    launch_dx2_q <= setup_dx2;
    launch_dy2_q <= setup_dy2;
    launch_tiles_q <= {setup_tile_y1, setup_tile_y0, setup_tile_x1, setup_tile_x0};
  end

  assign {launch_z[0], launch_z[1], launch_z[2], launch_rw[0], launch_rw[1], launch_rw[2],
          launch_x0, launch_y0, launch_tag} = carry_fields;

  // barycentric, depth and 1/w planes
  logic        planes_valid;
  logic [31:0] plane [10];

  tsu_planes #(
    .BASE_WORDS (1'b0)
  ) u_planes (
    .clk         (lane_clk),
    .rst         (rst),
    .test_en     (test_en),
    .hold        (hold_q),
    .in_valid    (slot_valid[PLANES_AT / 4] & slot_last[PLANES_AT / 4] & tick[PLANES_AT % 4] & seen[(PLANES_AT - SETUP_DONE - 1) / 4]),
    .area2       (setup_area2),
    .dx1         (launch_dx1_q),
    .dy1         (launch_dy1_q),
    .dx2         (launch_dx2_q),
    .dy2         (launch_dy2_q),
    .z           (launch_z),
    .rw          (launch_rw),
    .recip_valid (area_recip),
    .recip_d     (area),
    .recip_y     (recip),
    .out_valid   (planes_valid),
    .plane       (plane)
  );

  // Exact edges, tiles, tags, z0 and 1/w0 beside the planes, written once into a ring and read in order. The
  // write is the last cycle before the next launch can reload the launch registers, which keeps the
  // triangle-views between write and read to OUT_DEPTH.
  logic         out_write;
  logic [264:0] out_fields;
  logic [264:0] out_store [OUT_DEPTH];
  logic [OUT_POINTER-1:0] out_write_q;
  logic [OUT_POINTER-1:0] out_read_q;
  logic         out_write_clk;
  logic         out_read_clk;

  assign out_write = slot_valid[OUT_WRITE_AT / 4] & slot_last[OUT_WRITE_AT / 4] & tick[OUT_WRITE_AT % 4]
                     & seen[(OUT_WRITE_AT - SETUP_DONE - 1) / 4];

  for (genvar e = 0; e < OUT_DEPTH; e++) begin : g_out_entry
    logic         entry_clk;
    logic [264:0] entry_q;

    clock_gate u_gate (
      .clk     (lane_clk),
      .en      (out_write & (out_write_q == OUT_POINTER'(e))),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {launch_x0, launch_y0, launch_dx1_q, launch_dy1_q, launch_dx2_q, launch_dy2_q, launch_tiles_q, launch_tag,
                  launch_z[0], launch_rw[0]};
    end

    assign out_store[e] = entry_q;
  end

  clock_gate u_out_write_gate (
    .clk     (lane_clk),
    .en      (out_write | rst_q),
    .test_en (test_en),
    .gclk    (out_write_clk)
  );

  always_ff @(posedge out_write_clk) begin
    if (rst_q | (out_write_q == OUT_POINTER'(OUT_DEPTH - 1))) begin
      out_write_q <= '0;
    end
    else begin
      out_write_q <= out_write_q + 1'b1;
    end
  end

  clock_gate u_out_read_gate (
    .clk     (lane_clk),
    .en      (out_valid | rst_q),
    .test_en (test_en),
    .gclk    (out_read_clk)
  );

  always_ff @(posedge out_read_clk) begin
    if (rst_q | (out_read_q == OUT_POINTER'(OUT_DEPTH - 1))) begin
      out_read_q <= '0;
    end
    else begin
      out_read_q <= out_read_q + 1'b1;
    end
  end

  // Pointer values past the last entry read zero, so no read is left undefined.
  always_comb begin
    out_fields = '0;
    for (int e = 0; e < OUT_DEPTH; e++) begin
      out_fields = out_fields | (out_store[e] & {$bits(out_fields){out_read_q == OUT_POINTER'(e)}});
    end
  end

  // result
  logic [23:0] out_x0;
  logic [23:0] out_y0;
  logic [24:0] out_dx1;
  logic [24:0] out_dy1;
  logic [24:0] out_dx2;
  logic [24:0] out_dy2;
  logic [39:0] out_tiles;
  logic [10:0] out_layer;
  logic [31:0] out_z0;
  logic [31:0] out_rw0;

  assign {out_x0, out_y0, out_dx1, out_dy1, out_dx2, out_dy2, out_tiles, out_view, out_layer, out_z0, out_rw0} = out_fields;
  assign out_valid = slot_valid[DONE_AT / 4] & slot_last[DONE_AT / 4] & tick[DONE_AT % 4] & seen[SEEN_HOPS-1];

  for (genvar k = 0; k < 10; k++) begin : g_plane_word
    if (k == 6) begin : g_z0
      assign out_entry[32 * k +: 32] = out_z0;
    end
    else if (k == 9) begin : g_rw0
      assign out_entry[32 * k +: 32] = out_rw0;
    end
    else begin : g_plane
      assign out_entry[32 * k +: 32] = plane[k];
    end
  end

  assign out_entry[351:320] = {{8{out_x0[23]}}, out_x0};
  assign out_entry[383:352] = {{8{out_y0[23]}}, out_y0};
  assign out_entry[415:384] = {{7{out_dx1[24]}}, out_dx1};
  assign out_entry[447:416] = {{7{out_dy1[24]}}, out_dy1};
  assign out_entry[479:448] = {{7{out_dx2[24]}}, out_dx2};
  assign out_entry[511:480] = {{7{out_dy2[24]}}, out_dy2};
  assign out_desc = {3'b000, out_layer, out_tiles, out_view, 8'h00};

  // schedule checks, and registers left unclocked would have loaded their own values
  always_ff @(posedge clk) begin
    if (~rst_q) begin
      if (beat_valid & ~beat_pos_load) begin
        beat_pos_kept: assert (beat_pos == beat_pos_q);
      end
      if (start & beat_new_q & ~position_load) begin
        position_kept: assert (beat_pos_q == {position_q[3], position_q[2], position_q[1], position_q[0]});
      end
      assert (~beat_valid | ((32'(beat_view) % LANES) == LANE));
      assert (~(beat_valid & hold_q));
      assert (~(beat_valid & pend & ~phase[3]));
      assert (~(vertex_recip & area_recip));
      assert (~vertex_recip | clip_valid);
      assert (~(slot_new[RW_AT / 4] & tick[RW_AT % 4]) | recip_valid);
      assert (~(slot_valid[SNAPPED_AT / 4] & tick[SNAPPED_AT % 4] & asm_new_q) | snapped_valid);
      assert (~(slot_valid[SETUP_DONE / 4] & slot_last[SETUP_DONE / 4] & tick[SETUP_DONE % 4]) | setup_valid);
      assert (~out_valid | planes_valid);
    end
  end

  // The ring holds every triangle-view on the slot chain that has been written and not yet read, so
  // the pointers lie that many entries apart and a write always finds the entry it takes read.
  always_ff @(posedge clk) begin
    if (~rst_q) begin : out_ring_check
      int pending;
      int at;

      pending = 0;
      for (int k = OUT_WRITE_AT / 4; k <= DONE_AT / 4; k++) begin
        for (int p = 0; p < 4; p++) begin
          at = 4 * k + p;
          if (phase[p] && at > OUT_WRITE_AT && at <= DONE_AT && slot_valid[k] && slot_last[k] && seen[(at - SETUP_DONE - 1) / 4]) begin
            pending++;
          end
        end
      end
      out_ring_room: assert (~out_write | (pending < OUT_DEPTH));
      out_ring_apart: assert ((int'(out_write_q) - int'(out_read_q) + OUT_DEPTH) % OUT_DEPTH == pending % OUT_DEPTH);
    end
  end

  // Every triangle-view from its carry write up to OUT_WRITE_AT holds an entry. The one at
  // OUT_WRITE_AT gives its entry up at the edge that a new write takes it.
  always_ff @(posedge clk) begin
    if (~rst_q) begin : carry_ring_check
      int held;
      int leaving;
      int at;

      held = 0;
      leaving = 0;
      for (int k = CARRY_AT / 4; k <= OUT_WRITE_AT / 4; k++) begin
        for (int p = 0; p < 4; p++) begin
          at = 4 * k + p;
          if (phase[p] && at > CARRY_AT && at <= OUT_WRITE_AT && slot_valid[k] && slot_last[k]) begin
            held++;
            if (at == OUT_WRITE_AT) begin
              leaving++;
            end
          end
        end
      end
      carry_ring_room: assert (~carry_write | (held - leaving < CARRY_DEPTH));
      carry_ring_apart: assert ((int'(carry_write_q) - int'(carry_read_q) + CARRY_DEPTH) % CARRY_DEPTH == held % CARRY_DEPTH);
    end
  end

endmodule
