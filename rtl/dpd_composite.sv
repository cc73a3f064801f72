// ============================================================================
// dpd_composite.sv : composite register and IM3 operand sums
// ============================================================================

module dpd_composite (
  input  logic               clk,
  input  logic               rst,

  // shifted bands
  input  logic               valid,
  input  logic               first,
  input  logic signed [16:0] band_a_i,
  input  logic signed [16:0] band_a_q,
  input  logic signed [16:0] band_b_i,
  input  logic signed [16:0] band_b_q,

  // composite x(n)
  output logic               composite_valid,
  output logic               composite_first,
  output logic signed [17:0] composite_i,
  output logic signed [17:0] composite_q,

  // bands with their sum and difference of parts
  output logic signed [16:0] x1_i,
  output logic signed [16:0] x1_q,
  output logic signed [16:0] x2_i,
  output logic signed [16:0] x2_q,
  output logic signed [17:0] x1_sum,
  output logic signed [17:0] x1_difference,
  output logic signed [17:0] x2_sum,
  output logic signed [17:0] x2_difference
);

  always_ff @(posedge clk) begin
    if (rst) begin
      composite_valid <= 1'b0;
      composite_first <= 1'b0;
    end else begin
      composite_valid <= valid;
      composite_first <= first;
    end
  end

  always_ff @(posedge clk) begin
    composite_i   <= 18'(band_a_i) + 18'(band_b_i);
    composite_q   <= 18'(band_a_q) + 18'(band_b_q);
    x1_i          <= band_a_i;
    x1_q          <= band_a_q;
    x2_i          <= band_b_i;
    x2_q          <= band_b_q;
    x1_sum        <= 18'(band_a_i) + 18'(band_a_q);
    x1_difference <= 18'(band_a_i) - 18'(band_a_q);
    x2_sum        <= 18'(band_b_i) + 18'(band_b_q);
    x2_difference <= 18'(band_b_i) - 18'(band_b_q);
  end

endmodule
