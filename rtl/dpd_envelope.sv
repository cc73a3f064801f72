// ============================================================================
// dpd_envelope.sv : envelope address and lag history
// ============================================================================

module dpd_envelope (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,

  // composite x(n)
  input  logic               valid,
  input  logic               first,
  input  logic signed [17:0] composite_i,
  input  logic signed [17:0] composite_q,

  // live configuration
  input  logic        [5:0]  live_env_shift,
  input  logic               live_bank,

  // table read request
  output logic               read_valid,
  output logic               read_bank,
  output logic        [5:0]  read_address0,
  output logic        [5:0]  read_address1,
  output logic        [5:0]  read_address2
);

  // ==========================================================================
  // Squares as partial products
  // ==========================================================================

  logic signed [27:0] square_low       [2];
  logic signed [26:0] square_high      [2];
  logic signed [27:0] square_low_r     [2];
  logic signed [26:0] square_high_r    [2];
  logic               valid_square;
  logic               first_square;

  dpd_split_multiplier #(
    .A_WIDTH      (18),
    .B_WIDTH      (18),
    .LOW_WIDTH    (9)
  ) u_square_i (
    .a            (composite_i),
    .b            (composite_i),
    .low_product  (square_low[0]),
    .high_product (square_high[0])
  );

  dpd_split_multiplier #(
    .A_WIDTH      (18),
    .B_WIDTH      (18),
    .LOW_WIDTH    (9)
  ) u_square_q (
    .a            (composite_q),
    .b            (composite_q),
    .low_product  (square_low[1]),
    .high_product (square_high[1])
  );

  always_ff @(posedge clk) begin
    square_low_r  <= square_low;
    square_high_r <= square_high;
  end

  // ==========================================================================
  // Squared magnitude
  // ==========================================================================

  logic        [34:0] magnitude_sum;
  logic        [34:0] magnitude_r;
  logic               valid_magnitude;
  logic               first_magnitude;

  // the magnitude is below 2^35, so the sum is exact in 35 bits
  assign magnitude_sum = (35'(square_high_r[0]) << 9) + 35'(square_low_r[0])
                       + (35'(square_high_r[1]) << 9) + 35'(square_low_r[1]);

  always_ff @(posedge clk) begin
    magnitude_r <= magnitude_sum;
  end

  // ==========================================================================
  // Address
  // ==========================================================================

  // ENV_SHIFT loads as the named sample enters the magnitude register
  logic [5:0]  shift;
  logic [34:0] shifted;
  logic [5:0]  address;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift <= '0;
    end else if (first_square) begin
      shift <= live_env_shift;
    end
  end

  assign shifted = magnitude_r >> shift;
  assign address = (shifted[34:6] != '0) ? 6'd63 : shifted[5:0];

  // ==========================================================================
  // Lag history
  // ==========================================================================

  logic history_clock;

  dpd_clock_gate u_gate_history (
    .clk         (clk),
    .enable      (valid_magnitude | rst),
    .test_enable (test_enable),
    .gclk        (history_clock)
  );

  always_ff @(posedge history_clock) begin
    if (rst) begin
      read_address0 <= '0;
      read_address1 <= '0;
      read_address2 <= '0;
    end else begin
      read_address0 <= address;
      read_address1 <= read_address0;
      read_address2 <= read_address1;
    end
  end

  // the active bank loads as the named sample enters the address register
  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank <= 1'b0;
    end else if (first_magnitude) begin
      read_bank <= live_bank;
    end
  end

  // ==========================================================================
  // Valid and load strobe
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_square    <= 1'b0;
      first_square    <= 1'b0;
      valid_magnitude <= 1'b0;
      first_magnitude <= 1'b0;
      read_valid      <= 1'b0;
    end else begin
      valid_square    <= valid;
      first_square    <= first;
      valid_magnitude <= valid_square;
      first_magnitude <= first_square;
      read_valid      <= valid_magnitude;
    end
  end

endmodule
