`timescale 1ns / 1ps

module lane_bench #(
  parameter int LANES = 2,
  parameter int LANE  = 0
);

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic         rst;
  logic         hold_in;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_value;
  logic         beat_valid;
  logic [1:0]   beat_view;
  logic         beat_first;
  logic         beat_last;
  logic         beat_new;
  logic [1:0]   beat_corner;
  logic [127:0] beat_pos;
  logic [6:0]   beat_new_addr;
  logic [2:0]   beat_hit;
  logic [20:0]  beat_hit_addr;
  logic [10:0]  beat_layer;
  logic         hold_q;
  logic         busy;
  logic         out_valid;
  logic [1:0]   out_view;
  logic [511:0] out_entry;
  logic [63:0]  out_desc;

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

  // settings of the views that the lane serves, as the top hands them on
  localparam int VIEW_SLOTS = tsu_pkg::views_per_lane(LANES);

  logic [31:0] lane_matrix      [VIEW_SLOTS][16];
  logic [31:0] lane_vp_scale_x  [VIEW_SLOTS];
  logic [31:0] lane_vp_offset_x [VIEW_SLOTS];
  logic [31:0] lane_vp_scale_y  [VIEW_SLOTS];
  logic [31:0] lane_vp_offset_y [VIEW_SLOTS];
  logic [12:0] lane_vp_x0       [VIEW_SLOTS];
  logic [12:0] lane_vp_x1       [VIEW_SLOTS];
  logic [12:0] lane_vp_y0       [VIEW_SLOTS];
  logic [12:0] lane_vp_y1       [VIEW_SLOTS];

  // a slot without a view gets ones, so a lane that reads it gives wrong results
  for (genvar slot = 0; slot < VIEW_SLOTS; slot++) begin : g_view
    localparam int VIEW = LANE + slot * LANES;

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
      assign lane_matrix[slot] = '{default: '1};
      assign lane_vp_scale_x[slot] = '1;
      assign lane_vp_offset_x[slot] = '1;
      assign lane_vp_scale_y[slot] = '1;
      assign lane_vp_offset_y[slot] = '1;
      assign lane_vp_x0[slot] = '1;
      assign lane_vp_x1[slot] = '1;
      assign lane_vp_y0[slot] = '1;
      assign lane_vp_y1[slot] = '1;
    end
  end

  tsu_lane #(
    .LANES (LANES),
    .LANE  (LANE)
  ) u_lane (
    .clk           (clk),
    .rst           (rst),
    .test_en       (1'b0),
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
    .hold_q        (hold_q),
    .busy          (busy),
    .hold_in       (hold_in),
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
    .out_valid     (out_valid),
    .out_view      (out_view),
    .out_entry     (out_entry),
    .out_desc      (out_desc)
  );

  // cycle count and hold pattern
  longint cycle = 0;
  int     hold_percent = 0;
  int     hold_left = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      hold_in <= 1'b0;
    end
    else if (hold_left > 0) begin
      hold_in <= 1'b1;
      hold_left <= hold_left - 1;
    end
    else if ($urandom_range(99) < hold_percent) begin
      hold_in <= 1'b1;
      hold_left <= $urandom_range(6);
    end
    else begin
      hold_in <= 1'b0;
    end
  end

  // unheld cycles since the last beat, as the dispatcher counts them
  int since = 100;

  always @(posedge clk) begin
    if (beat_valid) begin
      since <= 0;
    end
    else if (~hold_q) begin
      since <= since + 1;
    end
  end

  // results
  int     result_file;
  int     results = 0;
  longint last_out = -100;
  int     short_gaps = 0;
  longint busy_cycles = 0;
  longint held_cycles = 0;

  always @(posedge clk) begin
    if (busy) begin
      busy_cycles <= busy_cycles + 1;
    end
    if (busy & hold_q) begin
      held_cycles <= held_cycles + 1;
    end
    if (~rst & out_valid) begin
      $fwrite(result_file, "R %0d %0d %016h %0128h\n", cycle, out_view, out_desc, out_entry);
      results <= results + 1;
      if (cycle - last_out < 4) begin
        short_gaps <= short_gaps + 1;
      end
      last_out <= cycle;
    end
  end

  // stimulus
  string  stim_name;
  string  result_name;
  int     stim_file;
  int     code;
  int     gap;
  int     first_beat_cycle;
  int     beats = 0;
  int     unsigned field [10];
  logic [127:0] pos_field;
  byte    kind;

  task automatic wait_idle();
    forever begin
      @(posedge clk);
      #1;
      if (~busy) begin
        break;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("stim=%s", stim_name)) begin
      $fatal(1, "no +stim");
    end
    if (!$value$plusargs("result=%s", result_name)) begin
      $fatal(1, "no +result");
    end
    stim_file = $fopen(stim_name, "r");
    result_file = $fopen(result_name, "w");
    if (stim_file == 0 || result_file == 0) begin
      $fatal(1, "cannot open files");
    end
    rst = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_value = '0;
    beat_valid = 1'b0;
    beat_view = '0;
    beat_first = 1'b0;
    beat_last = 1'b0;
    beat_new = 1'b0;
    beat_corner = '0;
    beat_pos = '0;
    beat_new_addr = '0;
    beat_hit = '0;
    beat_hit_addr = '0;
    beat_layer = '0;
    repeat (20) @(posedge clk);
    #1;
    rst = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    first_beat_cycle = -1;
    forever begin
      code = $fscanf(stim_file, " %c", kind);
      if (code != 1) begin
        break;
      end
      if (kind == "H") begin
        code = $fscanf(stim_file, " %d", hold_percent);
      end
      else if (kind == "C") begin
        code = $fscanf(stim_file, " %h %h", field[0], field[1]);
        wait_idle();
        cfg_write = 1'b1;
        cfg_addr = 8'(field[0]);
        cfg_value = field[1];
        @(posedge clk);
        #1;
        cfg_write = 1'b0;
        // configuration reaches the lane one cycle later
        @(posedge clk);
        #1;
      end
      else if (kind == "B") begin
        code = $fscanf(stim_file, " %d %d %d %d %d %d %h %h %h %h %h", gap, field[0], field[1], field[2], field[3],
                       field[4], pos_field, field[5], field[6], field[7], field[8]);
        if (code != 11) begin
          $fatal(1, "bad beat line");
        end
        repeat (gap) @(posedge clk);
        #1;
        while (hold_q | (since < 3)) begin
          @(posedge clk);
          #1;
        end
        beat_valid = 1'b1;
        beat_view = 2'(field[0]);
        beat_first = field[1][0];
        beat_last = field[2][0];
        beat_new = field[3][0];
        beat_corner = 2'(field[4]);
        beat_pos = pos_field;
        beat_new_addr = 7'(field[5]);
        beat_hit = 3'(field[6]);
        beat_hit_addr = 21'(field[7]);
        beat_layer = 11'(field[8]);
        if (first_beat_cycle < 0) begin
          first_beat_cycle = int'(cycle);
        end
        beats = beats + 1;
        @(posedge clk);
        #1;
        beat_valid = 1'b0;
        beat_pos = 'x;
        beat_hit_addr = 'x;
      end
      else begin
        $fatal(1, "bad stimulus kind %c", kind);
      end
    end
    wait_idle();
    repeat (20) @(posedge clk);
    $fwrite(result_file, "S beats %0d results %0d short_gaps %0d busy %0d held %0d first %0d end %0d\n", beats,
            results, short_gaps, busy_cycles, held_cycles, first_beat_cycle, cycle);
    $fclose(result_file);
    $finish;
  end

endmodule
