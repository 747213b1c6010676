module tsu
  import tsu_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         pos_valid,
  output logic         pos_ready,
  input  logic [6:0]   pos_index,
  input  logic [127:0] pos_data,
  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [63:0]  prim_data,

  input  logic         plane_req_valid,
  output logic         plane_req_ready,
  input  logic [7:0]   plane_req_index,
  output logic         plane_rsp_valid,
  output logic [511:0] plane_rsp_data,
  input  logic         plane_free_valid,
  output logic         plane_free_ready,
  input  logic [7:0]   plane_free_index,
  output logic         tri_valid,
  input  logic         tri_ready,
  output logic [63:0]  tri_data
);

  // chains are stitched after placement
  assign scan_out = '0;

  // reset
  logic rst_n_sync;
  logic rst;

  sync_2ff u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

  // ingress
  logic         pkt_valid;
  logic [63:0]  pkt_data;
  logic         pkt_blocked;
  logic         pkt_pop;
  logic         wr_apply;
  logic [6:0]   wr_index;
  logic [127:0] wr_data;

  tsu_ingress u_ingress (
    .clk         (clk),
    .rst         (rst),
    .test_en     (scan_en),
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

  // position buffer
  logic         rd_en;
  logic [6:0]   rd_index;
  logic [127:0] rd_data;
  logic [127:0] written;

  tsu_pos_buffer u_pos_buffer (
    .clk      (clk),
    .rst      (rst),
    .test_en  (scan_en),
    .wr_apply (wr_apply),
    .wr_index (wr_index),
    .wr_data  (wr_data),
    .rd_en    (rd_en),
    .rd_index (rd_index),
    .rd_data  (rd_data),
    .written  (written)
  );

  // configuration
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_value;
  logic [31:0] matrix      [4][16];
  logic [31:0] vp_scale_x  [4];
  logic [31:0] vp_offset_x [4];
  logic [31:0] vp_scale_y  [4];
  logic [31:0] vp_offset_y [4];
  logic [12:0] vp_x0       [4];
  logic [12:0] vp_x1       [4];
  logic [12:0] vp_y0       [4];
  logic [12:0] vp_y1       [4];
  logic [1:0]  tile_code;
  logic [1:0]  cull_mode;
  logic [3:0]  view_drop;

  tsu_config u_config (
    .clk         (clk),
    .rst         (rst),
    .test_en     (scan_en),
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
    .cull_mode   (cull_mode),
    .view_drop   (view_drop)
  );

  // dispatcher
  logic         beat_valid    [LANES];
  logic [1:0]   beat_view     [LANES];
  logic         beat_first    [LANES];
  logic         beat_last     [LANES];
  logic         beat_new      [LANES];
  logic [1:0]   beat_corner   [LANES];
  logic [127:0] beat_pos      [LANES];
  logic         beat_pos_new  [LANES];
  logic [6:0]   beat_new_addr [LANES];
  logic [2:0]   beat_hit      [LANES];
  logic [20:0]  beat_hit_addr [LANES];
  logic [10:0]  beat_layer    [LANES];
  logic         lane_hold     [LANES];
  logic         lane_busy     [LANES];

  tsu_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk           (clk),
    .rst           (rst),
    .test_en       (scan_en),
    .pkt_valid     (pkt_valid),
    .pkt_data      (pkt_data),
    .pkt_blocked   (pkt_blocked),
    .pkt_pop       (pkt_pop),
    .wr_apply      (wr_apply),
    .wr_index      (wr_index),
    .rd_en         (rd_en),
    .rd_index      (rd_index),
    .rd_data       (rd_data),
    .written       (written),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_value     (cfg_value),
    .view_drop     (view_drop),
    .beat_valid    (beat_valid),
    .beat_view     (beat_view),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_new      (beat_new),
    .beat_corner   (beat_corner),
    .beat_pos      (beat_pos),
    .beat_pos_new  (beat_pos_new),
    .beat_new_addr (beat_new_addr),
    .beat_hit      (beat_hit),
    .beat_hit_addr (beat_hit_addr),
    .beat_layer    (beat_layer),
    .lane_hold     (lane_hold),
    .lane_busy     (lane_busy)
  );

  // view lanes
  logic         cache_hold [LANES];
  logic         out_valid  [LANES];
  logic [1:0]   out_view   [LANES];
  logic [511:0] out_entry  [LANES];
  logic [63:0]  out_desc   [LANES];

  localparam int VIEW_SLOTS = views_per_lane(LANES);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // settings of the views that this lane serves
    logic [31:0] lane_matrix      [VIEW_SLOTS][16];
    logic [31:0] lane_vp_scale_x  [VIEW_SLOTS];
    logic [31:0] lane_vp_offset_x [VIEW_SLOTS];
    logic [31:0] lane_vp_scale_y  [VIEW_SLOTS];
    logic [31:0] lane_vp_offset_y [VIEW_SLOTS];
    logic [12:0] lane_vp_x0       [VIEW_SLOTS];
    logic [12:0] lane_vp_x1       [VIEW_SLOTS];
    logic [12:0] lane_vp_y0       [VIEW_SLOTS];
    logic [12:0] lane_vp_y1       [VIEW_SLOTS];

    for (genvar slot = 0; slot < VIEW_SLOTS; slot++) begin : g_view
      localparam int VIEW = lane + slot * LANES;

      if (VIEW < 4) begin : g_served
        assign lane_matrix[slot] = matrix[VIEW];
        assign lane_vp_scale_x[slot] = vp_scale_x[VIEW];
        assign lane_vp_offset_x[slot] = vp_offset_x[VIEW];
        assign lane_vp_scale_y[slot] = vp_scale_y[VIEW];
        assign lane_vp_offset_y[slot] = vp_offset_y[VIEW];
        assign lane_vp_x0[slot] = vp_x0[VIEW];
        assign lane_vp_x1[slot] = vp_x1[VIEW];
        assign lane_vp_y0[slot] = vp_y0[VIEW];
        assign lane_vp_y1[slot] = vp_y1[VIEW];
      end else begin : g_unused
        assign lane_matrix[slot] = '{default: '0};
        assign lane_vp_scale_x[slot] = '0;
        assign lane_vp_offset_x[slot] = '0;
        assign lane_vp_scale_y[slot] = '0;
        assign lane_vp_offset_y[slot] = '0;
        assign lane_vp_x0[slot] = '0;
        assign lane_vp_x1[slot] = '0;
        assign lane_vp_y0[slot] = '0;
        assign lane_vp_y1[slot] = '0;
      end
    end

    tsu_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_lane (
      .clk           (clk),
      .rst           (rst),
      .test_en       (scan_en),
      .beat_valid    (beat_valid[lane]),
      .beat_view     (beat_view[lane]),
      .beat_first    (beat_first[lane]),
      .beat_last     (beat_last[lane]),
      .beat_new      (beat_new[lane]),
      .beat_corner   (beat_corner[lane]),
      .beat_pos      (beat_pos[lane]),
      .beat_pos_new  (beat_pos_new[lane]),
      .beat_new_addr (beat_new_addr[lane]),
      .beat_hit      (beat_hit[lane]),
      .beat_hit_addr (beat_hit_addr[lane]),
      .beat_layer    (beat_layer[lane]),
      .hold_q        (lane_hold[lane]),
      .busy          (lane_busy[lane]),
      .hold_in       (cache_hold[lane]),
      .matrix        (lane_matrix),
      .vp_scale_x    (lane_vp_scale_x),
      .vp_offset_x   (lane_vp_offset_x),
      .vp_scale_y    (lane_vp_scale_y),
      .vp_offset_y   (lane_vp_offset_y),
      .vp_x0         (lane_vp_x0),
      .vp_x1         (lane_vp_x1),
      .vp_y0         (lane_vp_y0),
      .vp_y1         (lane_vp_y1),
      .tile_code     (tile_code),
      .cull_mode     (cull_mode),
      .out_valid     (out_valid[lane]),
      .out_view      (out_view[lane]),
      .out_entry     (out_entry[lane]),
      .out_desc      (out_desc[lane])
    );
  end

  // plane cache
  logic        desc_push  [LANES];
  logic [63:0] desc_data  [LANES];
  logic [2:0]  desc_count [LANES];

  tsu_plane_cache #(
    .LANES (LANES)
  ) u_plane_cache (
    .clk              (clk),
    .rst              (rst),
    .test_en          (scan_en),
    .plane_req_valid  (plane_req_valid),
    .plane_req_ready  (plane_req_ready),
    .plane_req_index  (plane_req_index),
    .plane_rsp_valid  (plane_rsp_valid),
    .plane_rsp_data   (plane_rsp_data),
    .plane_free_valid (plane_free_valid),
    .plane_free_ready (plane_free_ready),
    .plane_free_index (plane_free_index),
    .out_valid        (out_valid),
    .out_view         (out_view),
    .out_entry        (out_entry),
    .out_desc         (out_desc),
    .hold             (cache_hold),
    .desc_push        (desc_push),
    .desc_data        (desc_data),
    .desc_count       (desc_count)
  );

  // binner port
  tsu_tri_out #(
    .LANES (LANES)
  ) u_tri_out (
    .clk        (clk),
    .rst        (rst),
    .test_en    (scan_en),
    .desc_push  (desc_push),
    .desc_data  (desc_data),
    .desc_count (desc_count),
    .tri_valid  (tri_valid),
    .tri_ready  (tri_ready),
    .tri_data   (tri_data)
  );

endmodule
