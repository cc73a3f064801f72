// ============================================================================
// dpd_im3.sv : IM3 terms x1^2 conj(x2) and x2^2 conj(x1)
// ============================================================================

module dpd_im3 (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,

  // bands at the composite register
  input  logic               first,
  input  logic signed [16:0] x1_i,
  input  logic signed [16:0] x1_q,
  input  logic signed [16:0] x2_i,
  input  logic signed [16:0] x2_q,
  input  logic signed [17:0] x1_sum,
  input  logic signed [17:0] x1_difference,
  input  logic signed [17:0] x2_sum,
  input  logic signed [17:0] x2_difference,

  // live coefficients
  input  logic        [31:0] live_coef1,
  input  logic        [31:0] live_coef2,

  // both terms in carry-save form
  output logic        [39:0] sum_i,
  output logic        [39:0] carry_i,
  output logic        [39:0] sum_q,
  output logic        [39:0] carry_q
);

  localparam int ACC_WIDTH    = 40;
  localparam int SQUARE_WIDTH = 38;
  localparam logic signed [SQUARE_WIDTH-1:0] SQUARE_BIAS  = SQUARE_WIDTH'((1 << 14) - 1);
  localparam logic signed [ACC_WIDTH-1:0]    PRODUCT_BIAS = ACC_WIDTH'((1 << 15) - 1);

  // Index 0 is the term x1^2 conj(x2), index 1 is x2^2 conj(x1). Each squared
  // band meets the conjugate of the other band.
  logic signed [16:0] own_i      [2];
  logic signed [16:0] own_q      [2];
  logic signed [17:0] own_sum    [2];
  logic signed [17:0] own_diff   [2];
  logic signed [16:0] other_i    [2];
  logic signed [16:0] other_q    [2];
  logic signed [17:0] other_diff [2];

  assign own_i[0]      = x1_i;
  assign own_q[0]      = x1_q;
  assign own_sum[0]    = x1_sum;
  assign own_diff[0]   = x1_difference;
  assign other_i[0]    = x2_i;
  assign other_q[0]    = x2_q;
  assign other_diff[0] = x2_difference;
  assign own_i[1]      = x2_i;
  assign own_q[1]      = x2_q;
  assign own_sum[1]    = x2_sum;
  assign own_diff[1]   = x2_difference;
  assign other_i[1]    = x1_i;
  assign other_q[1]    = x1_q;
  assign other_diff[1] = x1_difference;

  // ==========================================================================
  // Load strobe
  // ==========================================================================

  logic [4:0] first_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_delay <= '0;
    end else begin
      first_delay <= {first_delay[3:0], first};
    end
  end

  // ==========================================================================
  // Coefficients, loaded as the named sample enters the p register
  // ==========================================================================

  // held as C_I, -(C_I + C_Q) and C_Q - C_I for the three-product form
  logic signed [15:0] coef_i            [2];
  logic signed [16:0] coef_negative_sum [2];
  logic signed [16:0] coef_difference   [2];
  logic               coef_clock;
  logic        [31:0] live_coef [2];

  assign live_coef[0] = live_coef1;
  assign live_coef[1] = live_coef2;

  dpd_clock_gate u_gate_coef (
    .clk         (clk),
    .enable      (first_delay[4] | rst),
    .test_enable (test_enable),
    .gclk        (coef_clock)
  );

  always_ff @(posedge coef_clock) begin
    for (int term = 0; term < 2; term++) begin
      if (rst) begin
        coef_i[term]            <= '0;
        coef_negative_sum[term] <= '0;
        coef_difference[term]   <= '0;
      end else begin
        coef_i[term]            <= live_coef[term][31:16];
        coef_negative_sum[term] <= 17'($signed(~live_coef[term][31:16])) + 17'($signed(~live_coef[term][15:0])) + 17'sd2;
        coef_difference[term]   <= 17'($signed(live_coef[term][15:0])) - 17'($signed(live_coef[term][31:16]));
      end
    end
  end

  logic [7:0][ACC_WIDTH-1:0] real_operands;
  logic [7:0][ACC_WIDTH-1:0] imaginary_operands;

  for (genvar term = 0; term < 2; term++) begin : g_term

    // ========================================================================
    // Square partial products
    // ========================================================================

    // x^2 = (xI+xQ)(xI-xQ) + j 2 xI xQ
    logic signed [27:0] square_real_low;
    logic signed [26:0] square_real_high;
    logic signed [25:0] square_imaginary_low;
    logic signed [25:0] square_imaginary_high;
    logic signed [27:0] square_real_low_r;
    logic signed [26:0] square_real_high_r;
    logic signed [25:0] square_imaginary_low_r;
    logic signed [25:0] square_imaginary_high_r;
    logic signed [16:0] other_i_r   [3];
    logic signed [16:0] other_q_r   [3];
    logic signed [17:0] other_diff_r [3];

    dpd_split_multiplier #(
      .A_WIDTH      (18),
      .B_WIDTH      (18),
      .LOW_WIDTH    (9)
    ) u_square_real (
      .a            (own_sum[term]),
      .b            (own_diff[term]),
      .low_product  (square_real_low),
      .high_product (square_real_high)
    );

    dpd_split_multiplier #(
      .A_WIDTH      (17),
      .B_WIDTH      (17),
      .LOW_WIDTH    (8)
    ) u_square_imaginary (
      .a            (own_i[term]),
      .b            (own_q[term]),
      .low_product  (square_imaginary_low),
      .high_product (square_imaginary_high)
    );

    always_ff @(posedge clk) begin
      square_real_low_r       <= square_real_low;
      square_real_high_r      <= square_real_high;
      square_imaginary_low_r  <= square_imaginary_low;
      square_imaginary_high_r <= square_imaginary_high;
      other_i_r[0]            <= other_i[term];
      other_q_r[0]            <= other_q[term];
      other_diff_r[0]         <= other_diff[term];
      for (int stage = 1; stage < 3; stage++) begin
        other_i_r[stage]    <= other_i_r[stage-1];
        other_q_r[stage]    <= other_q_r[stage-1];
        other_diff_r[stage] <= other_diff_r[stage-1];
      end
    end

    // ========================================================================
    // Square rounded to 18 bits
    // ========================================================================

    logic signed [SQUARE_WIDTH-1:0]    square_real_biased;
    logic signed [SQUARE_WIDTH-1:0]    square_imaginary_biased;
    logic signed [SQUARE_WIDTH-16:0]   square_real;
    logic signed [SQUARE_WIDTH-16:0]   square_imaginary;
    logic signed [17:0]                square_real_r;
    logic signed [17:0]                square_imaginary_r;

    assign square_real_biased      = (SQUARE_WIDTH'(square_real_high_r) <<< 9)
                                   + SQUARE_WIDTH'(square_real_low_r) + SQUARE_BIAS;
    assign square_imaginary_biased = (SQUARE_WIDTH'(square_imaginary_high_r) <<< 9)
                                   + (SQUARE_WIDTH'(square_imaginary_low_r) <<< 1) + SQUARE_BIAS;

    dpd_round #(
      .WIDTH   (SQUARE_WIDTH),
      .SHIFT   (15)
    ) u_round_square_real (
      .biased  (square_real_biased),
      .rounded (square_real)
    );

    dpd_round #(
      .WIDTH   (SQUARE_WIDTH),
      .SHIFT   (15)
    ) u_round_square_imaginary (
      .biased  (square_imaginary_biased),
      .rounded (square_imaginary)
    );

    always_ff @(posedge clk) begin
      square_real_r      <= square_real[17:0];
      square_imaginary_r <= square_imaginary[17:0];
    end

    // ========================================================================
    // Square pre-additions
    // ========================================================================

    // sq * conj(o): real = sqI*(oI-oQ) + oQ*(sqI+sqQ), imag = sqI*(oI-oQ) + oI*(sqQ-sqI)
    logic signed [17:0] square_real_rr;
    logic signed [18:0] square_sum_r;
    logic signed [18:0] square_difference_r;

    always_ff @(posedge clk) begin
      square_real_rr      <= square_real_r;
      square_sum_r        <= 19'(square_real_r) + 19'(square_imaginary_r);
      square_difference_r <= 19'(square_imaginary_r) - 19'(square_real_r);
    end

    // ========================================================================
    // p partial products
    // ========================================================================

    logic signed [27:0] common_low;
    logic signed [26:0] common_high;
    logic signed [27:0] real_low;
    logic signed [27:0] real_high;
    logic signed [27:0] imaginary_low;
    logic signed [27:0] imaginary_high;
    logic signed [27:0] common_low_r;
    logic signed [26:0] common_high_r;
    logic signed [27:0] real_low_r;
    logic signed [27:0] real_high_r;
    logic signed [27:0] imaginary_low_r;
    logic signed [27:0] imaginary_high_r;

    dpd_split_multiplier #(
      .A_WIDTH      (18),
      .B_WIDTH      (18),
      .LOW_WIDTH    (9)
    ) u_multiply_common (
      .a            (square_real_rr),
      .b            (other_diff_r[2]),
      .low_product  (common_low),
      .high_product (common_high)
    );

    dpd_split_multiplier #(
      .A_WIDTH      (19),
      .B_WIDTH      (17),
      .LOW_WIDTH    (8)
    ) u_multiply_real (
      .a            (square_sum_r),
      .b            (other_q_r[2]),
      .low_product  (real_low),
      .high_product (real_high)
    );

    dpd_split_multiplier #(
      .A_WIDTH      (19),
      .B_WIDTH      (17),
      .LOW_WIDTH    (8)
    ) u_multiply_imaginary (
      .a            (square_difference_r),
      .b            (other_i_r[2]),
      .low_product  (imaginary_low),
      .high_product (imaginary_high)
    );

    always_ff @(posedge clk) begin
      common_low_r     <= common_low;
      common_high_r    <= common_high;
      real_low_r       <= real_low;
      real_high_r      <= real_high;
      imaginary_low_r  <= imaginary_low;
      imaginary_high_r <= imaginary_high;
    end

    // ========================================================================
    // p sums
    // ========================================================================

    logic signed [ACC_WIDTH-1:0] common_product;
    logic signed [ACC_WIDTH-1:0] p_real_biased_r;
    logic signed [ACC_WIDTH-1:0] p_imaginary_biased_r;

    assign common_product = (ACC_WIDTH'(common_high_r) <<< 9) + ACC_WIDTH'(common_low_r);

    always_ff @(posedge clk) begin
      p_real_biased_r      <= common_product + (ACC_WIDTH'(real_high_r) <<< 8)
                            + ACC_WIDTH'(real_low_r) + PRODUCT_BIAS;
      p_imaginary_biased_r <= common_product + (ACC_WIDTH'(imaginary_high_r) <<< 8)
                            + ACC_WIDTH'(imaginary_low_r) + PRODUCT_BIAS;
    end

    // ========================================================================
    // p rounded, with its own pre-addition
    // ========================================================================

    logic signed [ACC_WIDTH-17:0] p_real;
    logic signed [ACC_WIDTH-17:0] p_imaginary;
    logic signed [17:0]           p_real_r;
    logic signed [17:0]           p_imaginary_r;
    logic signed [18:0]           p_sum_r;

    dpd_round #(
      .WIDTH   (ACC_WIDTH),
      .SHIFT   (16)
    ) u_round_p_real (
      .biased  (p_real_biased_r),
      .rounded (p_real)
    );

    dpd_round #(
      .WIDTH   (ACC_WIDTH),
      .SHIFT   (16)
    ) u_round_p_imaginary (
      .biased  (p_imaginary_biased_r),
      .rounded (p_imaginary)
    );

    always_ff @(posedge clk) begin
      p_real_r      <= p_real[17:0];
      p_imaginary_r <= p_imaginary[17:0];
      p_sum_r       <= 19'($signed(p_real[17:0])) + 19'($signed(p_imaginary[17:0]));
    end

    // ========================================================================
    // Coefficient partial products
    // ========================================================================

    // C*p: real = CI*(pI+pQ) - pQ*(CI+CQ), imag = CI*(pI+pQ) + pI*(CQ-CI)
    logic signed [25:0] coef_common_low;
    logic signed [25:0] coef_common_high;
    logic signed [26:0] coef_real_low;
    logic signed [25:0] coef_real_high;
    logic signed [26:0] coef_imaginary_low;
    logic signed [25:0] coef_imaginary_high;

    dpd_split_multiplier #(
      .A_WIDTH      (16),
      .B_WIDTH      (19),
      .LOW_WIDTH    (9)
    ) u_multiply_coef_common (
      .a            (coef_i[term]),
      .b            (p_sum_r),
      .low_product  (coef_common_low),
      .high_product (coef_common_high)
    );

    dpd_split_multiplier #(
      .A_WIDTH      (17),
      .B_WIDTH      (18),
      .LOW_WIDTH    (9)
    ) u_multiply_coef_real (
      .a            (coef_negative_sum[term]),
      .b            (p_imaginary_r),
      .low_product  (coef_real_low),
      .high_product (coef_real_high)
    );

    dpd_split_multiplier #(
      .A_WIDTH      (17),
      .B_WIDTH      (18),
      .LOW_WIDTH    (9)
    ) u_multiply_coef_imaginary (
      .a            (coef_difference[term]),
      .b            (p_real_r),
      .low_product  (coef_imaginary_low),
      .high_product (coef_imaginary_high)
    );

    logic signed [25:0] coef_common_low_r;
    logic signed [25:0] coef_common_high_r;
    logic signed [26:0] coef_real_low_r;
    logic signed [25:0] coef_real_high_r;
    logic signed [26:0] coef_imaginary_low_r;
    logic signed [25:0] coef_imaginary_high_r;

    always_ff @(posedge clk) begin
      coef_common_low_r     <= coef_common_low;
      coef_common_high_r    <= coef_common_high;
      coef_real_low_r       <= coef_real_low;
      coef_real_high_r      <= coef_real_high;
      coef_imaginary_low_r  <= coef_imaginary_low;
      coef_imaginary_high_r <= coef_imaginary_high;
    end

    assign real_operands[4*term]        = ACC_WIDTH'(coef_common_low_r);
    assign real_operands[4*term+1]      = ACC_WIDTH'(coef_common_high_r) << 9;
    assign real_operands[4*term+2]      = ACC_WIDTH'(coef_real_low_r);
    assign real_operands[4*term+3]      = ACC_WIDTH'(coef_real_high_r) << 9;
    assign imaginary_operands[4*term]   = ACC_WIDTH'(coef_common_low_r);
    assign imaginary_operands[4*term+1] = ACC_WIDTH'(coef_common_high_r) << 9;
    assign imaginary_operands[4*term+2] = ACC_WIDTH'(coef_imaginary_low_r);
    assign imaginary_operands[4*term+3] = ACC_WIDTH'(coef_imaginary_high_r) << 9;
  end

  // ==========================================================================
  // Both terms reduced to one carry-save pair per part
  // ==========================================================================

  logic [1:0][ACC_WIDTH-1:0] reduced [2];

  dpd_compressor #(
    .INPUTS   (8),
    .OUTPUTS  (2),
    .WIDTH    (ACC_WIDTH)
  ) u_reduce_i (
    .operands (real_operands),
    .result   (reduced[0])
  );

  dpd_compressor #(
    .INPUTS   (8),
    .OUTPUTS  (2),
    .WIDTH    (ACC_WIDTH)
  ) u_reduce_q (
    .operands (imaginary_operands),
    .result   (reduced[1])
  );

  always_ff @(posedge clk) begin
    sum_i   <= reduced[0][0];
    carry_i <= reduced[0][1];
    sum_q   <= reduced[1][0];
    carry_q <= reduced[1][1];
  end

endmodule
