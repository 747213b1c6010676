package tsu_pkg;

  // operator latencies in un-held cycles from in_valid to out_valid
  localparam int LAT_MUL    = 3;
  localparam int LAT_ADD    = 3;
  localparam int LAT_I2F    = 3;
  localparam int LAT_SNAP   = 2;
  localparam int LAT_RECIP  = 1 + 4 * LAT_MUL + 2 * LAT_ADD + 1;

  // triangle setup
  localparam int LAT_SETUP  = 5;

  // planes: 1/area request, 1/area, barycentric products, plane operands, plane products and sums
  localparam int RECIP_REQ_CYCLE = LAT_I2F;
  localparam int LAT_PLANES      = RECIP_REQ_CYCLE + LAT_RECIP + 1 + LAT_MUL + 2 + LAT_MUL + LAT_ADD + 3;

  // lane L serves views L, L + LANES and so on, and keeps their settings in that order
  function automatic int views_per_lane(input int lanes);
    return (4 + lanes - 1) / lanes;
  endfunction

  // Compares with constants only: a division of the view, signed or cast, left an adder at each use
  // in synthesis, and the simulator sign-extended int'() of the two-bit view.
  function automatic logic [1:0] view_slot(input logic [1:0] view, input int lanes);
    view_slot = 2'd0;
    for (int slot = 1; slot < 4; slot++) begin
      for (int lane = 0; lane < lanes; lane++) begin
        if (lane + slot * lanes < 4 && view == 2'(lane + slot * lanes)) begin
          view_slot = 2'(slot);
        end
      end
    end
  endfunction

endpackage
