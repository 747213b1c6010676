module fp_add_round (
  input  logic [22:0] frac,
  input  logic        guard,
  input  logic        sticky,
  output logic [22:0] y,
  output logic        carry
);

  logic round_up;

  assign round_up = guard & (sticky | frac[0]);
  assign y        = frac + {22'd0, round_up};
  assign carry    = round_up & (&frac);

endmodule
