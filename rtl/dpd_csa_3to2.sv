// ============================================================================
// dpd_csa_3to2.sv : word-wide 3:2 carry-save counter
// ============================================================================

module dpd_csa_3to2 #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] majority;

  assign sum      = a ^ b ^ c;
  assign majority = (a & b) | (a & c) | (b & c);

  // weight two, top bit dropped (sums are exact modulo 2^WIDTH)
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
