module tsu_tvc (
  input  logic        clk,
  input  logic        test_en,
  input  logic        write,
  input  logic [6:0]  write_addr,
  input  logic        write_bad,
  input  logic [23:0] write_x,
  input  logic [23:0] write_y,
  input  logic [31:0] write_z,
  input  logic [31:0] write_rw,
  input  logic        read,
  input  logic [6:0]  read_addr,
  output logic        read_bad,
  output logic [23:0] read_x,
  output logic [23:0] read_y,
  output logic [31:0] read_z,
  output logic [31:0] read_rw
);

  // entry a: out-of-contract bit, spare, x, y
  logic [63:0] screen;

  sram_2p_128x64 u_screen (
    .clk     (clk),
    .test_en (test_en),
    .wen     (write),
    .waddr   (write_addr),
    .wdata   ({write_bad, 15'd0, write_x, write_y}),
    .ren     (read),
    .raddr   (read_addr),
    .rdata   (screen)
  );

  // entry b: z, 1/w
  logic [63:0] depth;

  sram_2p_128x64 u_depth (
    .clk     (clk),
    .test_en (test_en),
    .wen     (write),
    .waddr   (write_addr),
    .wdata   ({write_z, write_rw}),
    .ren     (read),
    .raddr   (read_addr),
    .rdata   (depth)
  );

  assign read_bad = screen[63];
  assign read_x = screen[47:24];
  assign read_y = screen[23:0];
  assign read_z = depth[63:32];
  assign read_rw = depth[31:0];

  logic unused_spare;

  assign unused_spare = ^screen[62:48];

endmodule
