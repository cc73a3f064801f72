// ============================================================================
// dpd_round.sv : rounding to nearest, ties away from zero
// ============================================================================

module dpd_round #(
  parameter int WIDTH = 40,
  parameter int SHIFT = 14
) (
  input  logic signed [WIDTH-1:0]       biased,
  output logic signed [WIDTH-SHIFT-1:0] rounded
);

  // The input already carries 2^(SHIFT-1) - 1. A tie then shows as all ones
  // below the cut, and only a non-negative tie still needs the increment.
  logic tie_up;

  assign tie_up  = (&biased[SHIFT-1:0]) & ~biased[WIDTH-1];
  assign rounded = biased[WIDTH-1:SHIFT] + (WIDTH-SHIFT)'(tie_up);

endmodule
