// ============================================================================
// dpd_split_multiplier.sv : signed product as two partial products
// ============================================================================

module dpd_split_multiplier #(
  parameter int A_WIDTH   = 18,
  parameter int B_WIDTH   = 19,
  parameter int LOW_WIDTH = 9
) (
  input  logic signed [A_WIDTH-1:0]                   a,
  input  logic signed [B_WIDTH-1:0]                   b,
  output logic signed [A_WIDTH+LOW_WIDTH:0]           low_product,
  output logic signed [A_WIDTH+B_WIDTH-LOW_WIDTH-1:0] high_product
);

  // a * b = (high_product << LOW_WIDTH) + low_product
  logic signed [LOW_WIDTH:0]         b_low;
  logic signed [B_WIDTH-LOW_WIDTH-1:0] b_high;

  assign b_low        = {1'b0, b[LOW_WIDTH-1:0]};
  assign b_high       = b[B_WIDTH-1:LOW_WIDTH];
  assign low_product  = a * b_low;
  assign high_product = a * b_high;

endmodule
