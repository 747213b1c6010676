`timescale 1ns/1ps

module tsu_fourstate_tb;

  localparam int RESET_EDGES = 16;
  localparam int SETTLE_EDGES = 3;
  localparam int IDLE_CYCLES = 100;
  localparam int MAX_REPORTS = 20;
  localparam realtime HALF_PERIOD = 0.4505;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         pos_valid = 1'b0;
  logic         pos_ready;
  logic [6:0]   pos_index = '0;
  logic [127:0] pos_data = '0;
  logic         prim_valid = 1'b0;
  logic         prim_ready;
  logic [63:0]  prim_data = '0;
  logic         plane_req_valid = 1'b0;
  logic         plane_req_ready;
  logic [7:0]   plane_req_index = '0;
  logic         plane_rsp_valid;
  logic [511:0] plane_rsp_data;
  logic         plane_free_valid = 1'b0;
  logic         plane_free_ready;
  logic [7:0]   plane_free_index = '0;
  logic         tri_valid;
  logic         tri_ready = 1'b1;
  logic [63:0]  tri_data;

  tsu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .pos_valid        (pos_valid),
    .pos_ready        (pos_ready),
    .pos_index        (pos_index),
    .pos_data         (pos_data),
    .prim_valid       (prim_valid),
    .prim_ready       (prim_ready),
    .prim_data        (prim_data),
    .plane_req_valid  (plane_req_valid),
    .plane_req_ready  (plane_req_ready),
    .plane_req_index  (plane_req_index),
    .plane_rsp_valid  (plane_rsp_valid),
    .plane_rsp_data   (plane_rsp_data),
    .plane_free_valid (plane_free_valid),
    .plane_free_ready (plane_free_ready),
    .plane_free_index (plane_free_index),
    .tri_valid        (tri_valid),
    .tri_ready        (tri_ready),
    .tri_data         (tri_data)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // data inputs may idle at X to show that no control output follows them
  initial begin
    if ($test$plusargs("x_data")) begin
      pos_index = 'x;
      pos_data = 'x;
      prim_data = 'x;
      plane_req_index = 'x;
      plane_free_index = 'x;
      scan_in = 'x;
    end
  end

  int low_edges = 0;
  int high_edges = 0;
  int checked = 0;
  int reports = 0;
  int bad_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      low_edges++;
    end
    else begin
      high_edges++;
    end
  end

  always @(negedge clk) begin
    if (!rst_n && low_edges >= RESET_EDGES) begin
      rst_n <= 1'b1;
    end
  end

  // outputs sampled at the falling edge, once the internal reset has acted
  logic [5:0] control;
  assign control = {pos_ready, prim_ready, plane_req_ready, plane_free_ready, plane_rsp_valid, tri_valid};

  always @(negedge clk) begin
    if (low_edges >= SETTLE_EDGES) begin
      checked++;
      if ($isunknown(control)) begin
        bad_cycles++;
        if (reports < MAX_REPORTS) begin
          reports++;
          $display("cycle %0d (%0d edges low, %0d high): pos_ready %b prim_ready %b plane_req_ready %b plane_free_ready %b plane_rsp_valid %b tri_valid %b",
                   low_edges + high_edges, low_edges, high_edges, pos_ready, prim_ready, plane_req_ready,
                   plane_free_ready, plane_rsp_valid, tri_valid);
        end
      end
    end
    if (high_edges >= IDLE_CYCLES) begin
      if (bad_cycles > 0) begin
        $error("FOURSTATE FAIL: control outputs unknown in %0d of %0d cycles", bad_cycles, checked);
      end
      else begin
        $display("%0d cycles checked, no control output unknown", checked);
        $display("FOURSTATE PASS");
      end
      $finish;
    end
  end

endmodule
