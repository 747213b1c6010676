`timescale 1ns/1ps

module scan_shift_tb;

  localparam int PORTS = 16;
  localparam int EXTRA_CYCLES = 256;
  localparam int MAX_REPORTS = 20;
  localparam realtime HALF_PERIOD = 5.0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         pos_ready;
  logic         prim_ready;
  logic         plane_req_ready;
  logic         plane_rsp_valid;
  logic [511:0] plane_rsp_data;
  logic         plane_free_ready;
  logic         tri_valid;
  logic [63:0]  tri_data;

  tsu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .pos_valid        (1'b0),
    .pos_ready        (pos_ready),
    .pos_index        (7'd0),
    .pos_data         (128'd0),
    .prim_valid       (1'b0),
    .prim_ready       (prim_ready),
    .prim_data        (64'd0),
    .plane_req_valid  (1'b0),
    .plane_req_ready  (plane_req_ready),
    .plane_req_index  (8'd0),
    .plane_rsp_valid  (plane_rsp_valid),
    .plane_rsp_data   (plane_rsp_data),
    .plane_free_valid (1'b0),
    .plane_free_ready (plane_free_ready),
    .plane_free_index (8'd0),
    .tri_valid        (tri_valid),
    .tri_ready        (1'b0),
    .tri_data         (tri_data)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // chain table by port: length and the polarity at scan_out against the data at scan_in
  int  length [PORTS];
  bit  inverted [PORTS];
  bit  used [PORTS];
  int  longest = 0;
  int  chains = 0;

  initial begin
    string path;
    int file;
    int index;
    int stages;
    int flag;
    foreach (used[c]) used[c] = 1'b0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot read %s", path);
    end
    while ($fscanf(file, "%d %d %d", index, stages, flag) == 3) begin
      if (index < 0 || index >= PORTS || stages < 1 || used[index]) begin
        $fatal(1, "SCAN FAIL: bad chain entry %0d %0d", index, stages);
      end
      used[index] = 1'b1;
      length[index] = stages;
      inverted[index] = flag != 0;
      chains++;
      if (stages > longest) longest = stages;
    end
    $fclose(file);
    if (chains == 0) begin
      $fatal(1, "SCAN FAIL: no chains in %s", path);
    end
    $display("%0d chains, the longest %0d flip-flops", chains, longest);
  end

  // pattern from an own generator, so that every simulator gives the same bits
  logic [31:0] state = 32'h1f2e3d4c;
  logic        sent [PORTS][$];
  int          edges = 0;
  int          compared [PORTS];
  int          wrong [PORTS];
  int          reports = 0;

  // the first rising edge takes the bits that scan_in holds from the start
  initial begin
    foreach (compared[c]) begin
      compared[c] = 0;
      wrong[c] = 0;
      sent[c].push_back(scan_in[c]);
    end
  end

  always @(posedge clk) begin
    edges++;
  end

  // what the last rising edge shifted out is judged before the next bits are driven
  always @(negedge clk) begin
    for (int c = 0; c < PORTS; c++) begin
      if (used[c] && edges >= length[c]) begin
        logic expected;
        expected = sent[c][edges - length[c]] ^ inverted[c];
        compared[c]++;
        if (scan_out[c] !== expected) begin
          wrong[c]++;
          if (reports < MAX_REPORTS) begin
            reports++;
            $display("chain %0d after %0d shifts: scan_out %b, expected %b", c, edges, scan_out[c], expected);
          end
        end
      end
    end

    if (chains > 0 && edges >= longest + EXTRA_CYCLES) begin
      int failed = 0;
      for (int c = 0; c < PORTS; c++) begin
        if (used[c]) begin
          $display("chain %0d: length %0d, %0d of %0d bits right", c, length[c], compared[c] - wrong[c], compared[c]);
          if (wrong[c] > 0 || compared[c] == 0) failed++;
        end
      end
      if (failed > 0) begin
        $error("SCAN FAIL: %0d of %0d chains do not shift", failed, chains);
      end
      else begin
        $display("SCAN PASS");
      end
      $finish;
    end

    for (int c = 0; c < PORTS; c++) begin
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      scan_in[c] = state[0];
      sent[c].push_back(state[0]);
    end
  end

endmodule
