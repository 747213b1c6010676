module tsu_config (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_value,
  output logic [31:0] matrix      [4][16],
  output logic [31:0] vp_scale_x  [4],
  output logic [31:0] vp_offset_x [4],
  output logic [31:0] vp_scale_y  [4],
  output logic [31:0] vp_offset_y [4],
  output logic [12:0] vp_x0       [4],
  output logic [12:0] vp_x1       [4],
  output logic [12:0] vp_y0       [4],
  output logic [12:0] vp_y1       [4],
  output logic [1:0]  tile_code,
  output logic [1:0]  cull_mode,
  output logic [3:0]  view_drop
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // address decode
  logic       matrix_write;
  logic       viewport_write;
  logic       control_write;
  logic [1:0] matrix_view;
  logic [1:0] viewport_view;

  assign matrix_write = cfg_write & (cfg_addr[7:6] == 2'b00);
  assign viewport_write = cfg_write & (cfg_addr[7:5] == 3'b010) & (cfg_addr[2:1] != 2'b11);
  assign control_write = cfg_write & (cfg_addr == 8'h60);
  assign matrix_view = cfg_addr[5:4];
  assign viewport_view = cfg_addr[4:3];

  // view registers
  for (genvar v = 0; v < 4; v++) begin : g_view
    logic view_matrix_write;
    logic view_viewport_write;
    logic view_clk;

    assign view_matrix_write = matrix_write & (matrix_view == 2'(v));
    assign view_viewport_write = viewport_write & (viewport_view == 2'(v));

    clock_gate u_view_gate (
      .clk     (clk),
      .en      (view_matrix_write | view_viewport_write | rst_q),
      .test_en (test_en),
      .gclk    (view_clk)
    );

    logic [31:0] matrix_q [16];
    logic [31:0] scale_x_q;
    logic [31:0] offset_x_q;
    logic [31:0] scale_y_q;
    logic [31:0] offset_y_q;
    logic [12:0] x0_q;
    logic [12:0] x1_q;
    logic [12:0] y0_q;
    logic [12:0] y1_q;

    always_ff @(posedge view_clk) begin
      if (rst_q) begin
        for (int k = 0; k < 16; k++) begin
          matrix_q[k] <= '0;
        end
        scale_x_q <= '0;
        offset_x_q <= '0;
        scale_y_q <= '0;
        offset_y_q <= '0;
        x0_q <= '0;
        x1_q <= '0;
        y0_q <= '0;
        y1_q <= '0;
      end
      else begin
        for (int k = 0; k < 16; k++) begin
          if (view_matrix_write & (cfg_addr[3:0] == 4'(k))) begin
            matrix_q[k] <= cfg_value;
          end
        end
        if (view_viewport_write) begin
          case (cfg_addr[2:0])
            3'd0: scale_x_q <= cfg_value;
            3'd1: offset_x_q <= cfg_value;
            3'd2: scale_y_q <= cfg_value;
            3'd3: offset_y_q <= cfg_value;
            3'd4: begin
              x0_q <= cfg_value[12:0];
              x1_q <= cfg_value[28:16];
            end
            3'd5: begin
              y0_q <= cfg_value[12:0];
              y1_q <= cfg_value[28:16];
            end
            default: begin
            end
          endcase
        end
      end
    end

    assign matrix[v] = matrix_q;
    assign vp_scale_x[v] = scale_x_q;
    assign vp_offset_x[v] = offset_x_q;
    assign vp_scale_y[v] = scale_y_q;
    assign vp_offset_y[v] = offset_y_q;
    assign vp_x0[v] = x0_q;
    assign vp_x1[v] = x1_q;
    assign vp_y0[v] = y0_q;
    assign vp_y1[v] = y1_q;
  end

  // setup control
  logic control_clk;
  logic unused_value;

  assign unused_value = ^{cfg_value[31:29], cfg_value[15:13]};

  clock_gate u_control_gate (
    .clk     (clk),
    .en      (control_write | rst_q),
    .test_en (test_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst_q) begin
      tile_code <= '0;
      cull_mode <= '0;
      view_drop <= '0;
    end
    else begin
      tile_code <= cfg_value[1:0];
      cull_mode <= cfg_value[5:4];
      view_drop <= cfg_value[11:8];
    end
  end

endmodule
