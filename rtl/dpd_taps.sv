// ============================================================================
// dpd_taps.sv : lag sums, delay line, tap products and reduction
// ============================================================================

module dpd_taps #(
  parameter int NUM_TAPS = 6
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,

  // composite x(n)
  input  logic signed [17:0]     composite_i,
  input  logic signed [17:0]     composite_q,

  // lag gain words
  input  logic                   gain_valid,
  input  logic [32*NUM_TAPS-1:0] gain0,
  input  logic [32*NUM_TAPS-1:0] gain1,
  input  logic [32*NUM_TAPS-1:0] gain2,

  // IM3 terms in carry-save form
  input  logic [39:0]            im3_sum_i,
  input  logic [39:0]            im3_carry_i,
  input  logic [39:0]            im3_sum_q,
  input  logic [39:0]            im3_carry_q,

  // accumulator in carry-save form
  output logic                   valid,
  output logic [39:0]            sum_i,
  output logic [39:0]            carry_i,
  output logic [39:0]            sum_q,
  output logic [39:0]            carry_q
);

  localparam int ACC_WIDTH = 40;
  localparam int LOW_WIDTH = 9;
  localparam int DELAY     = 5;
  localparam logic [ACC_WIDTH-1:0] ROUND_BIAS = ACC_WIDTH'((1 << 13) - 1);

  // ==========================================================================
  // Composite carried to the lag-sum stage
  // ==========================================================================

  // the I + Q pre-addition is formed once and travels with the sample
  logic signed [18:0] carried_sum [DELAY];
  logic signed [17:0] carried_i   [DELAY];
  logic signed [17:0] carried_q   [DELAY];

  always_ff @(posedge clk) begin
    carried_sum[0] <= 19'(composite_i) + 19'(composite_q);
    carried_i[0]   <= composite_i;
    carried_q[0]   <= composite_q;
    for (int stage = 1; stage < DELAY; stage++) begin
      carried_sum[stage] <= carried_sum[stage-1];
      carried_i[stage]   <= carried_i[stage-1];
      carried_q[stage]   <= carried_q[stage-1];
    end
  end

  // ==========================================================================
  // Delay line x(n-k)
  // ==========================================================================

  logic signed [18:0] delay_sum [NUM_TAPS];
  logic signed [17:0] delay_i   [NUM_TAPS];
  logic signed [17:0] delay_q   [NUM_TAPS];
  logic               delay_clock;

  dpd_clock_gate u_gate_delay (
    .clk         (clk),
    .enable      (gain_valid | rst),
    .test_enable (test_enable),
    .gclk        (delay_clock)
  );

  always_ff @(posedge delay_clock) begin
    if (rst) begin
      for (int tap = 0; tap < NUM_TAPS; tap++) begin
        delay_sum[tap] <= '0;
        delay_i[tap]   <= '0;
        delay_q[tap]   <= '0;
      end
    end else begin
      delay_sum[0] <= carried_sum[DELAY-1];
      delay_i[0]   <= carried_i[DELAY-1];
      delay_q[0]   <= carried_q[DELAY-1];
      for (int tap = 1; tap < NUM_TAPS; tap++) begin
        delay_sum[tap] <= delay_sum[tap-1];
        delay_i[tap]   <= delay_i[tap-1];
        delay_q[tap]   <= delay_q[tap-1];
      end
    end
  end

  // ==========================================================================
  // Lag sums G_k = T0[a(n)] + T1[a(n-1)] + T2[a(n-2)]
  // ==========================================================================

  // real = G_I*(xI+xQ) - xQ*(G_I+G_Q),  imag = G_I*(xI+xQ) + xI*(G_Q-G_I).
  // Negated parts enter as inverted words plus one each, so that every sum
  // is a single multi-operand add.
  logic signed [17:0] gain_i_r              [NUM_TAPS];
  logic signed [18:0] gain_negative_sum_r   [NUM_TAPS];
  logic signed [18:0] gain_difference_r     [NUM_TAPS];
  logic               valid_gain;

  for (genvar tap = 0; tap < NUM_TAPS; tap++) begin : g_lag_sum
    logic signed [15:0] lag_i [3];
    logic signed [15:0] lag_q [3];

    assign lag_i[0] = gain0[32*tap+16 +: 16];
    assign lag_q[0] = gain0[32*tap    +: 16];
    assign lag_i[1] = gain1[32*tap+16 +: 16];
    assign lag_q[1] = gain1[32*tap    +: 16];
    assign lag_i[2] = gain2[32*tap+16 +: 16];
    assign lag_q[2] = gain2[32*tap    +: 16];

    always_ff @(posedge clk) begin
      gain_i_r[tap]            <= 18'(lag_i[0]) + 18'(lag_i[1]) + 18'(lag_i[2]);
      gain_negative_sum_r[tap] <= 19'(~lag_i[0]) + 19'(~lag_i[1]) + 19'(~lag_i[2])
                                + 19'(~lag_q[0]) + 19'(~lag_q[1]) + 19'(~lag_q[2]) + 19'sd6;
      gain_difference_r[tap]   <= 19'(lag_q[0]) + 19'(lag_q[1]) + 19'(lag_q[2])
                                + 19'(~lag_i[0]) + 19'(~lag_i[1]) + 19'(~lag_i[2]) + 19'sd3;
    end
  end

  // ==========================================================================
  // Tap partial products
  // ==========================================================================

  logic signed [27:0] common_low_r     [NUM_TAPS];
  logic signed [27:0] common_high_r    [NUM_TAPS];
  logic signed [28:0] real_low_r       [NUM_TAPS];
  logic signed [27:0] real_high_r      [NUM_TAPS];
  logic signed [28:0] imaginary_low_r  [NUM_TAPS];
  logic signed [27:0] imaginary_high_r [NUM_TAPS];
  logic               valid_product;

  for (genvar tap = 0; tap < NUM_TAPS; tap++) begin : g_product
    logic signed [27:0] common_low;
    logic signed [27:0] common_high;
    logic signed [28:0] real_low;
    logic signed [27:0] real_high;
    logic signed [28:0] imaginary_low;
    logic signed [27:0] imaginary_high;

    dpd_split_multiplier #(
      .A_WIDTH      (18),
      .B_WIDTH      (19),
      .LOW_WIDTH    (LOW_WIDTH)
    ) u_multiply_common (
      .a            (gain_i_r[tap]),
      .b            (delay_sum[tap]),
      .low_product  (common_low),
      .high_product (common_high)
    );

    dpd_split_multiplier #(
      .A_WIDTH      (19),
      .B_WIDTH      (18),
      .LOW_WIDTH    (LOW_WIDTH)
    ) u_multiply_real (
      .a            (gain_negative_sum_r[tap]),
      .b            (delay_q[tap]),
      .low_product  (real_low),
      .high_product (real_high)
    );

    dpd_split_multiplier #(
      .A_WIDTH      (19),
      .B_WIDTH      (18),
      .LOW_WIDTH    (LOW_WIDTH)
    ) u_multiply_imaginary (
      .a            (gain_difference_r[tap]),
      .b            (delay_i[tap]),
      .low_product  (imaginary_low),
      .high_product (imaginary_high)
    );

    always_ff @(posedge clk) begin
      common_low_r[tap]     <= common_low;
      common_high_r[tap]    <= common_high;
      real_low_r[tap]       <= real_low;
      real_high_r[tap]      <= real_high;
      imaginary_low_r[tap]  <= imaginary_low;
      imaginary_high_r[tap] <= imaginary_high;
    end
  end

  // ==========================================================================
  // Reduction of every tap to four words per part
  // ==========================================================================

  // The tap reduction is split over two stages, at most five counter levels
  // each, because one 3:2 level costs about 80 ps at SS.
  localparam int PARTIAL = 4;

  logic [4*NUM_TAPS-1:0][ACC_WIDTH-1:0] real_operands;
  logic [4*NUM_TAPS-1:0][ACC_WIDTH-1:0] imaginary_operands;
  logic [PARTIAL-1:0][ACC_WIDTH-1:0]    partial      [2];
  logic [PARTIAL-1:0][ACC_WIDTH-1:0]    partial_r    [2];
  logic                                 valid_taps;

  for (genvar tap = 0; tap < NUM_TAPS; tap++) begin : g_operands
    assign real_operands[4*tap]        = ACC_WIDTH'(common_low_r[tap]);
    assign real_operands[4*tap+1]      = ACC_WIDTH'(common_high_r[tap]) << LOW_WIDTH;
    assign real_operands[4*tap+2]      = ACC_WIDTH'(real_low_r[tap]);
    assign real_operands[4*tap+3]      = ACC_WIDTH'(real_high_r[tap]) << LOW_WIDTH;
    assign imaginary_operands[4*tap]   = ACC_WIDTH'(common_low_r[tap]);
    assign imaginary_operands[4*tap+1] = ACC_WIDTH'(common_high_r[tap]) << LOW_WIDTH;
    assign imaginary_operands[4*tap+2] = ACC_WIDTH'(imaginary_low_r[tap]);
    assign imaginary_operands[4*tap+3] = ACC_WIDTH'(imaginary_high_r[tap]) << LOW_WIDTH;
  end

  dpd_compressor #(
    .INPUTS   (4 * NUM_TAPS),
    .OUTPUTS  (PARTIAL),
    .WIDTH    (ACC_WIDTH)
  ) u_reduce_taps_i (
    .operands (real_operands),
    .result   (partial[0])
  );

  dpd_compressor #(
    .INPUTS   (4 * NUM_TAPS),
    .OUTPUTS  (PARTIAL),
    .WIDTH    (ACC_WIDTH)
  ) u_reduce_taps_q (
    .operands (imaginary_operands),
    .result   (partial[1])
  );

  always_ff @(posedge clk) begin
    partial_r <= partial;
  end

  // ==========================================================================
  // IM3 terms and rounding bias joined in
  // ==========================================================================

  logic [1:0][ACC_WIDTH-1:0] final_pair [2];

  dpd_compressor #(
    .INPUTS   (PARTIAL + 3),
    .OUTPUTS  (2),
    .WIDTH    (ACC_WIDTH)
  ) u_reduce_final_i (
    .operands ({ROUND_BIAS, im3_carry_i, im3_sum_i, partial_r[0]}),
    .result   (final_pair[0])
  );

  dpd_compressor #(
    .INPUTS   (PARTIAL + 3),
    .OUTPUTS  (2),
    .WIDTH    (ACC_WIDTH)
  ) u_reduce_final_q (
    .operands ({ROUND_BIAS, im3_carry_q, im3_sum_q, partial_r[1]}),
    .result   (final_pair[1])
  );

  always_ff @(posedge clk) begin
    sum_i   <= final_pair[0][0];
    carry_i <= final_pair[0][1];
    sum_q   <= final_pair[1][0];
    carry_q <= final_pair[1][1];
  end

  // ==========================================================================
  // Valid
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_gain    <= 1'b0;
      valid_product <= 1'b0;
      valid_taps    <= 1'b0;
      valid         <= 1'b0;
    end else begin
      valid_gain    <= gain_valid;
      valid_product <= valid_gain;
      valid_taps    <= valid_product;
      valid         <= valid_taps;
    end
  end

endmodule
