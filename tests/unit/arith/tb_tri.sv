module tb_tri;

  import tsu_pkg::*;

  localparam int FIELDS = 39;

  typedef logic [63:0] row_t [FIELDS];

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic hold = 1'b0;
  int   hold_percent = 20;
  int   gap_percent = 50;
  int   cycle = 0;
  int   limit = 5000000;

  always #5 clk = ~clk;

  row_t rows [$];

  initial begin
    string file;
    int fd;
    row_t row;
    int got;
    if (!$value$plusargs("vectors=%s", file)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    void'($value$plusargs("hold=%d", hold_percent));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("limit=%d", limit));
    fd = $fopen(file, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", file);
    end
    forever begin
      got = 0;
      for (int k = 0; k < FIELDS; k++) begin
        got += $fscanf(fd, "%h", row[k]);
      end
      if (got != FIELDS) begin
        break;
      end
      rows.push_back(row);
    end
    $fclose(fd);
    if (rows.size() == 0) begin
      $fatal(1, "no vectors in %s", file);
    end
  end

  // setup
  logic               setup_in;
  logic signed [23:0] x [3];
  logic signed [23:0] y [3];
  logic               bad;
  logic [12:0]        vp_x0;
  logic [12:0]        vp_x1;
  logic [12:0]        vp_y0;
  logic [12:0]        vp_y1;
  logic [1:0]         tile_code;
  logic [1:0]         cull_mode;
  logic               setup_valid;
  logic               visible;
  logic signed [24:0] dx1;
  logic signed [24:0] dy1;
  logic signed [24:0] dx2;
  logic signed [24:0] dy2;
  logic signed [50:0] area2;
  logic [9:0]         tile_x0;
  logic [9:0]         tile_x1;
  logic [9:0]         tile_y0;
  logic [9:0]         tile_y1;

  tsu_setup u_setup (
    .clk       (clk),
    .rst       (rst),
    .test_en   (1'b0),
    .hold      (hold),
    .in_valid  (setup_in),
    .x         (x),
    .y         (y),
    .bad       (bad),
    .vp_x0     (vp_x0),
    .vp_x1     (vp_x1),
    .vp_y0     (vp_y0),
    .vp_y1     (vp_y1),
    .tile_code (tile_code),
    .cull_mode (cull_mode),
    .out_valid (setup_valid),
    .visible   (visible),
    .dx1       (dx1),
    .dy1       (dy1),
    .dx2       (dx2),
    .dy2       (dy2),
    .area2     (area2),
    .tile_x0   (tile_x0),
    .tile_x1   (tile_x1),
    .tile_y0   (tile_y0),
    .tile_y1   (tile_y1)
  );

  // planes, launched straight from the setup outputs
  logic        planes_in;
  logic [31:0] z [3];
  logic [31:0] rw [3];
  logic        recip_valid;
  logic [31:0] recip_d;
  logic [31:0] recip_y;
  logic        planes_valid;
  logic [31:0] plane [10];

  assign planes_in = setup_valid & visible;

  tsu_planes u_planes (
    .clk         (clk),
    .rst         (rst),
    .test_en     (1'b0),
    .hold        (hold),
    .in_valid    (planes_in),
    .area2       (area2),
    .dx1         (dx1),
    .dy1         (dy1),
    .dx2         (dx2),
    .dy2         (dy2),
    .z           (z),
    .rw          (rw),
    .recip_valid (recip_valid),
    .recip_d     (recip_d),
    .recip_y     (recip_y),
    .out_valid   (planes_valid),
    .plane       (plane)
  );

  // shared reciprocal with unrelated requests in the other cycles
  logic        other_want;
  logic [31:0] other_d;
  logic        recip_out_unused;

  tsu_recip u_recip (
    .clk       (clk),
    .rst       (rst),
    .test_en   (1'b0),
    .hold      (hold),
    .in_valid  (recip_valid | other_want),
    .d         (recip_valid ? recip_d : other_d),
    .out_valid (recip_out_unused),
    .y         (recip_y)
  );

  // bookkeeping
  longint unheld;
  int     next_in;
  int     since_in;
  int     setup_seen;
  int     planes_seen;
  int     launched;
  int     launch_age;
  int     errors;
  int     visible_rows [$];
  longint setup_at [$];
  longint planes_at [$];

  function automatic logic [63:0] field(int index, int k);
    return rows[index][k];
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      setup_in    <= 1'b0;
      other_want  <= 1'b0;
      unheld      = 0;
      next_in     = 0;
      since_in    = 4;
      setup_seen  = 0;
      planes_seen = 0;
      launched    = 0;
      launch_age  = 4;
      errors      = 0;
    end else begin
      if (setup_in && !hold) begin
        setup_at.push_back(unheld);
        if (field(next_in, 19) != 0) begin
          visible_rows.push_back(next_in);
        end
        next_in++;
        since_in = 0;
      end

      // setup results
      if (setup_valid && !hold) begin
        logic [63:0] want [10];
        logic [63:0] got [10];
        longint start;
        start = setup_at.pop_front();
        for (int k = 0; k < 10; k++) begin
          want[k] = field(setup_seen, 19 + k);
        end
        got[0] = 64'(visible);
        got[1] = 64'(dx1 & 25'h1ffffff);
        got[2] = 64'(dy1 & 25'h1ffffff);
        got[3] = 64'(dx2 & 25'h1ffffff);
        got[4] = 64'(dy2 & 25'h1ffffff);
        got[5] = 64'(area2 & 51'h7ffffffffffff);
        got[6] = 64'(tile_x0);
        got[7] = 64'(tile_x1);
        got[8] = 64'(tile_y0);
        got[9] = 64'(tile_y1);
        if (!want[0][0]) begin
          for (int k = 6; k < 10; k++) begin
            got[k] = 0;
            want[k] = 0;
          end
        end
        if (got != want) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR setup: triangle %0d got %p want %p", setup_seen, got, want);
          end
        end
        if (unheld - start != longint'(LAT_SETUP)) begin
          errors++;
          $display("ERROR setup: triangle %0d latency %0d", setup_seen, unheld - start);
        end
        if (visible) begin
          planes_at.push_back(unheld);
          launched++;
          launch_age = 0;
        end
        setup_seen++;
      end

      // plane results
      if (planes_valid && !hold) begin
        int index;
        longint start;
        index = visible_rows[planes_seen];
        start = planes_at.pop_front();
        for (int k = 0; k < 10; k++) begin
          if (64'(plane[k]) != field(index, 29 + k)) begin
            errors++;
            if (errors <= 10) begin
              $display("ERROR planes: triangle %0d word %0d got %h want %h", index, k, plane[k], field(index, 29 + k));
            end
          end
        end
        if (unheld - start != longint'(LAT_PLANES)) begin
          errors++;
          $display("ERROR planes: triangle %0d latency %0d", index, unheld - start);
        end
        planes_seen++;
      end

      if (!hold) begin
        unheld++;
        since_in++;
        launch_age++;
      end

      // next triangle-view, at least four un-held cycles apart
      if (next_in < rows.size() && since_in >= 4 && $urandom_range(99) >= gap_percent) begin
        setup_in  <= 1'b1;
        for (int k = 0; k < 3; k++) begin
          x[k] <= 24'(field(next_in, 2 * k));
          y[k] <= 24'(field(next_in, 2 * k + 1));
        end
        bad       <= field(next_in, 6) != 0;
        vp_x0     <= 13'(field(next_in, 7));
        vp_x1     <= 13'(field(next_in, 8));
        vp_y0     <= 13'(field(next_in, 9));
        vp_y1     <= 13'(field(next_in, 10));
        tile_code <= 2'(field(next_in, 11));
        cull_mode <= 2'(field(next_in, 12));
      end else begin
        setup_in  <= 1'b0;
        for (int k = 0; k < 3; k++) begin
          x[k] <= 24'($urandom());
          y[k] <= 24'($urandom());
        end
        vp_x0     <= 13'($urandom());
      end

      // z and 1/w of the next visible triangle-view, kept four un-held cycles past its launch
      if (launch_age >= 4 && launched < visible_rows.size()) begin
        int index;
        index = visible_rows[launched];
        for (int k = 0; k < 3; k++) begin
          z[k]  <= 32'(field(index, 13 + k));
          rw[k] <= 32'(field(index, 16 + k));
        end
      end

      other_want <= $urandom_range(99) < 40;
      other_d    <= $urandom();
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 8) begin
      rst <= 1'b0;
    end
    hold <= !rst && ($urandom_range(99) < hold_percent);
    if (cycle > 10 && rows.size() != 0 && setup_seen == rows.size() && planes_seen == launched
        && next_in == rows.size() && planes_at.size() == 0) begin
      $display("setup %0d triangle-views, planes %0d", setup_seen, planes_seen);
      $display("%0d passed, %0d failed", setup_seen + planes_seen - errors, errors);
      if (errors != 0) begin
        $fatal(1, "setup and planes unit test failed");
      end
      $finish;
    end
    if (cycle > limit) begin
      $display("ERROR timeout: setup %0d of %0d, planes %0d of %0d", setup_seen, rows.size(), planes_seen, launched);
      $display("%0d passed, %0d failed", setup_seen + planes_seen - errors, errors + 1);
      $fatal(1, "setup and planes unit test timed out");
    end
  end

endmodule
