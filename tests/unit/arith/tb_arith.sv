module tb_arith;

  import tsu_pkg::*;

  localparam int UNITS = 6;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic hold = 1'b0;
  int   density = 100;
  int   hold_percent = 20;
  int   cycle = 0;

  always #5 clk = ~clk;

  logic        in_valid [UNITS];
  logic [63:0] in_a [UNITS];
  logic [31:0] in_b [UNITS];
  logic        out_valid [UNITS];
  logic [32:0] out [UNITS];
  int          checked [UNITS];
  int          errors [UNITS];
  logic        done [UNITS];

  // units under test
  logic [31:0] mul_y;
  logic [31:0] add_y;
  logic [31:0] i2f51_y;
  logic [31:0] i2f25_y;
  logic [23:0] snap_fix;
  logic        snap_bad;
  logic [31:0] recip_y;

  fp_mul u_mul (
    .clk       (clk),
    .rst       (rst),
    .test_en   (1'b0),
    .hold      (hold),
    .in_valid  (in_valid[0]),
    .a         (in_a[0][31:0]),
    .b         (in_b[0]),
    .out_valid (out_valid[0]),
    .y         (mul_y)
  );

  fp_add u_add (
    .clk       (clk),
    .rst       (rst),
    .test_en   (1'b0),
    .hold      (hold),
    .in_valid  (in_valid[1]),
    .a         (in_a[1][31:0]),
    .b         (in_b[1]),
    .out_valid (out_valid[1]),
    .y         (add_y)
  );

  fp_from_int #(.W(51)) u_i2f51 (
    .clk       (clk),
    .rst       (rst),
    .test_en   (1'b0),
    .hold      (hold),
    .in_valid  (in_valid[2]),
    .n         (in_a[2][50:0]),
    .out_valid (out_valid[2]),
    .y         (i2f51_y)
  );

  fp_from_int #(.W(25)) u_i2f25 (
    .clk       (clk),
    .rst       (rst),
    .test_en   (1'b0),
    .hold      (hold),
    .in_valid  (in_valid[3]),
    .n         (in_a[3][24:0]),
    .out_valid (out_valid[3]),
    .y         (i2f25_y)
  );

  fp_snap u_snap (
    .clk       (clk),
    .rst       (rst),
    .test_en   (1'b0),
    .hold      (hold),
    .in_valid  (in_valid[4]),
    .p         (in_a[4][31:0]),
    .out_valid (out_valid[4]),
    .fix       (snap_fix),
    .bad       (snap_bad)
  );

  tsu_recip u_recip (
    .clk       (clk),
    .rst       (rst),
    .test_en   (1'b0),
    .hold      (hold),
    .in_valid  (in_valid[5]),
    .d         (in_a[5][31:0]),
    .out_valid (out_valid[5]),
    .y         (recip_y)
  );

  assign out[0] = {1'b0, mul_y};
  assign out[1] = {1'b0, add_y};
  assign out[2] = {1'b0, i2f51_y};
  assign out[3] = {1'b0, i2f25_y};
  assign out[4] = {snap_bad, {8{snap_fix[23]}}, snap_fix};
  assign out[5] = {1'b0, recip_y};

  tb_arith_port #(.LAT(LAT_MUL), .NAME("mul")) u_port_mul (
    .clk, .rst, .hold, .density,
    .in_valid (in_valid[0]), .in_a (in_a[0]), .in_b (in_b[0]),
    .out_valid (out_valid[0]), .out (out[0]),
    .checked (checked[0]), .errors (errors[0]), .done (done[0])
  );

  tb_arith_port #(.LAT(LAT_ADD), .NAME("add")) u_port_add (
    .clk, .rst, .hold, .density,
    .in_valid (in_valid[1]), .in_a (in_a[1]), .in_b (in_b[1]),
    .out_valid (out_valid[1]), .out (out[1]),
    .checked (checked[1]), .errors (errors[1]), .done (done[1])
  );

  tb_arith_port #(.LAT(LAT_I2F), .NAME("i2f51")) u_port_i2f51 (
    .clk, .rst, .hold, .density,
    .in_valid (in_valid[2]), .in_a (in_a[2]), .in_b (in_b[2]),
    .out_valid (out_valid[2]), .out (out[2]),
    .checked (checked[2]), .errors (errors[2]), .done (done[2])
  );

  tb_arith_port #(.LAT(LAT_I2F), .NAME("i2f25")) u_port_i2f25 (
    .clk, .rst, .hold, .density,
    .in_valid (in_valid[3]), .in_a (in_a[3]), .in_b (in_b[3]),
    .out_valid (out_valid[3]), .out (out[3]),
    .checked (checked[3]), .errors (errors[3]), .done (done[3])
  );

  tb_arith_port #(.LAT(LAT_SNAP), .NAME("snap")) u_port_snap (
    .clk, .rst, .hold, .density,
    .in_valid (in_valid[4]), .in_a (in_a[4]), .in_b (in_b[4]),
    .out_valid (out_valid[4]), .out (out[4]),
    .checked (checked[4]), .errors (errors[4]), .done (done[4])
  );

  tb_arith_port #(.LAT(LAT_RECIP), .NAME("recip")) u_port_recip (
    .clk, .rst, .hold, .density,
    .in_valid (in_valid[5]), .in_a (in_a[5]), .in_b (in_b[5]),
    .out_valid (out_valid[5]), .out (out[5]),
    .checked (checked[5]), .errors (errors[5]), .done (done[5])
  );

  // seed table, every index
  logic [6:0] seed_index;
  logic [7:0] seed_value;
  int         seed_errors = 0;

  recip_seed u_seed (
    .i (seed_index),
    .s (seed_value)
  );

  initial begin
    string dir;
    int fd;
    logic [63:0] a;
    logic [31:0] b;
    logic [32:0] y;
    logic [32:0] mask;
    int rows;
    rows = 0;
    if (!$value$plusargs("vectors=%s", dir)) begin
      $fatal(1, "seed: no +vectors=DIR given");
    end
    fd = $fopen({dir, "/seed.hex"}, "r");
    if (fd == 0) begin
      $fatal(1, "seed: cannot open %s/seed.hex", dir);
    end
    while ($fscanf(fd, "%h %h %h %h", a, b, y, mask) == 4) begin
      seed_index = a[6:0];
      #1;
      if (seed_value != y[7:0]) begin
        seed_errors++;
        $display("ERROR seed: index %0d got %0d want %0d", a[6:0], seed_value, y[7:0]);
      end
      rows++;
    end
    $fclose(fd);
    if (rows != 128) begin
      seed_errors++;
      $display("ERROR seed: %0d rows, want 128", rows);
    end
  end

  // stimulus: random hold, phases of input density
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 8) begin
      rst <= 1'b0;
    end
    hold <= !rst && ($urandom_range(99) < hold_percent);
    if (cycle % 2000 == 0) begin
      case ($urandom_range(3))
        0: density <= 100;
        1: density <= 60;
        2: density <= 25;
        default: density <= 5;
      endcase
    end
  end

  // finish when every port has seen all its results
  int limit = 2000000;

  always @(posedge clk) begin
    bit all_done;
    all_done = 1'b1;
    for (int k = 0; k < UNITS; k++) begin
      all_done &= done[k];
    end
    if (all_done || cycle > limit) begin
      int total;
      int failed;
      total = 1;
      failed = (seed_errors != 0) ? 1 : 0;
      for (int k = 0; k < UNITS; k++) begin
        total += checked[k];
        failed += errors[k];
        if (!done[k]) begin
          failed++;
          $display("ERROR unit %0d finished %0d results only", k, checked[k]);
        end
      end
      $display("mul %0d, add %0d, i2f51 %0d, i2f25 %0d, snap %0d, recip %0d, seed 128 checked",
               checked[0], checked[1], checked[2], checked[3], checked[4], checked[5]);
      $display("%0d passed, %0d failed", total - failed, failed);
      if (failed != 0) begin
        $fatal(1, "arithmetic unit test failed");
      end
      $finish;
    end
  end

  initial begin
    void'($value$plusargs("hold=%d", hold_percent));
    void'($value$plusargs("limit=%d", limit));
  end

endmodule
