module tsu_pos_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         wr_apply,
  input  logic [6:0]   wr_index,
  input  logic [127:0] wr_data,
  input  logic         rd_en,
  input  logic [6:0]   rd_index,
  output logic [127:0] rd_data,
  output logic [127:0] written
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // x and y
  sram_2p_128x64 u_xy (
    .clk     (clk),
    .test_en (test_en),
    .wen     (wr_apply),
    .waddr   (wr_index),
    .wdata   (wr_data[63:0]),
    .ren     (rd_en),
    .raddr   (rd_index),
    .rdata   (rd_data[63:0])
  );

  // z and w
  sram_2p_128x64 u_zw (
    .clk     (clk),
    .test_en (test_en),
    .wen     (wr_apply),
    .waddr   (wr_index),
    .wdata   (wr_data[127:64]),
    .ren     (rd_en),
    .raddr   (rd_index),
    .rdata   (rd_data[127:64])
  );

  // written-entry bits
  logic written_clk;
  logic [127:0] written_q;

  clock_gate u_written_gate (
    .clk     (clk),
    .en      ((wr_apply & ~written_q[wr_index]) | rst_q),
    .test_en (test_en),
    .gclk    (written_clk)
  );

  always_ff @(posedge written_clk) begin
    if (rst_q) begin
      written_q <= '0;
    end
    else begin
      written_q[wr_index] <= 1'b1;
    end
  end

  assign written = written_q;

endmodule
