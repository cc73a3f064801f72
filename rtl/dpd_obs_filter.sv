// ============================================================================
// dpd_obs_filter.sv : observation down-conversion and 4:1 decimator
// ============================================================================

module dpd_obs_filter (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // observation port
  input  logic [31:0] obs_data,
  input  logic        obs_valid,

  // offset load from an apply
  input  logic        load,
  input  logic [17:0] load_index,
  input  logic [23:0] load_freq,
  output logic        load_pending,
  output logic [17:0] count,

  // decimated stream d(m)
  output logic        dec_valid,
  output logic [31:0] dec_data,
  output logic [15:0] dec_index
);

  localparam int PRODUCT_WIDTH = 34;
  localparam logic signed [PRODUCT_WIDTH-1:0] ROTATE_BIAS = PRODUCT_WIDTH'((1 << 13) - 1);

  // ==========================================================================
  // Input register and sample count
  // ==========================================================================

  // Not gated, so that valid and data see a port change at the same edge
  logic        input_valid;
  logic [31:0] input_data;
  logic [17:0] input_index;
  logic        count_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= obs_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= obs_data;
  end

  dpd_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (input_valid | rst),
    .test_enable (test_enable),
    .gclk        (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + 18'd1;
    end
  end

  assign input_index = count;

  // ==========================================================================
  // Pending offset load
  // ==========================================================================

  logic [17:0] pending_index;
  logic [23:0] pending_freq;
  logic [23:0] freq;
  logic        load_now;
  logic        pending_clock;
  logic        freq_clock;

  assign load_now = load_pending & input_valid & (input_index == pending_index);

  dpd_clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (test_enable),
    .gclk        (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_index <= load_index;
    pending_freq  <= load_freq;
  end

  // a later apply replaces a load that has not yet taken effect
  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending <= 1'b0;
    end else begin
      load_pending <= load | (load_pending & ~load_now);
    end
  end

  dpd_clock_gate u_gate_freq (
    .clk         (clk),
    .enable      (load_now | rst),
    .test_enable (test_enable),
    .gclk        (freq_clock)
  );

  always_ff @(posedge freq_clock) begin
    if (rst) begin
      freq <= '0;
    end else begin
      freq <= pending_freq;
    end
  end

  // ==========================================================================
  // NCO
  // ==========================================================================

  logic [23:0]        nco_phase;
  logic [7:0]         nco_index_r;
  logic               nco_clock;
  logic signed [15:0] sample_i_r;
  logic signed [15:0] sample_q_r;
  logic signed [16:0] sample_sum_r;
  logic [17:0]        sample_index_r;
  logic               valid_nco;

  dpd_clock_gate u_gate_nco (
    .clk         (clk),
    .enable      (input_valid | rst),
    .test_enable (test_enable),
    .gclk        (nco_clock)
  );

  always_ff @(posedge nco_clock) begin
    if (rst) begin
      nco_phase <= '0;
    end else begin
      nco_phase <= nco_phase + (load_now ? pending_freq : freq);
    end
  end

  always_ff @(posedge clk) begin
    nco_index_r    <= nco_phase[23:16];
    sample_i_r     <= input_data[31:16];
    sample_q_r     <= input_data[15:0];
    sample_sum_r   <= 17'($signed(input_data[31:16])) + 17'($signed(input_data[15:0]));
    sample_index_r <= input_index;
  end

  // ==========================================================================
  // Rotator coefficients
  // ==========================================================================

  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] cosine_r;
  logic signed [15:0] sine_r;
  logic signed [15:0] sample_i_rr;
  logic signed [15:0] sample_q_rr;
  logic signed [16:0] sample_sum_rr;
  logic [17:0]        sample_index_rr;
  logic               valid_table;

  dpd_nco_table u_table (
    .phase  (nco_index_r),
    .cosine (cosine),
    .sine   (sine)
  );

  always_ff @(posedge clk) begin
    cosine_r        <= cosine;
    sine_r          <= sine;
    sample_i_rr     <= sample_i_r;
    sample_q_rr     <= sample_q_r;
    sample_sum_rr   <= sample_sum_r;
    sample_index_rr <= sample_index_r;
  end

  // ==========================================================================
  // Rotator pre-additions
  // ==========================================================================

  // rotation by C - jS: I = C*(zI+zQ) + zQ*(S-C), Q = C*(zI+zQ) - zI*(S+C)
  logic signed [15:0] cosine_rr;
  logic signed [16:0] difference_r;
  logic signed [16:0] negative_sum_r;
  logic signed [15:0] sample_i_3;
  logic signed [15:0] sample_q_3;
  logic signed [16:0] sample_sum_3;
  logic [17:0]        sample_index_3;
  logic               valid_preadd;

  always_ff @(posedge clk) begin
    cosine_rr      <= cosine_r;
    difference_r   <= 17'(sine_r) - 17'(cosine_r);
    negative_sum_r <= 17'(~sine_r) + 17'(~cosine_r) + 17'sd2;
    sample_i_3     <= sample_i_rr;
    sample_q_3     <= sample_q_rr;
    sample_sum_3   <= sample_sum_rr;
    sample_index_3 <= sample_index_rr;
  end

  // ==========================================================================
  // Rotator partial products
  // ==========================================================================

  logic signed [24:0] common_low;
  logic signed [24:0] common_high;
  logic signed [25:0] real_low;
  logic signed [24:0] real_high;
  logic signed [25:0] imaginary_low;
  logic signed [24:0] imaginary_high;
  logic signed [24:0] common_low_r;
  logic signed [24:0] common_high_r;
  logic signed [25:0] real_low_r;
  logic signed [24:0] real_high_r;
  logic signed [25:0] imaginary_low_r;
  logic signed [24:0] imaginary_high_r;
  logic [17:0]        sample_index_4;
  logic               valid_partial;

  dpd_split_multiplier #(
    .A_WIDTH      (16),
    .B_WIDTH      (17),
    .LOW_WIDTH    (8)
  ) u_multiply_common (
    .a            (cosine_rr),
    .b            (sample_sum_3),
    .low_product  (common_low),
    .high_product (common_high)
  );

  dpd_split_multiplier #(
    .A_WIDTH      (17),
    .B_WIDTH      (16),
    .LOW_WIDTH    (8)
  ) u_multiply_real (
    .a            (difference_r),
    .b            (sample_q_3),
    .low_product  (real_low),
    .high_product (real_high)
  );

  dpd_split_multiplier #(
    .A_WIDTH      (17),
    .B_WIDTH      (16),
    .LOW_WIDTH    (8)
  ) u_multiply_imaginary (
    .a            (negative_sum_r),
    .b            (sample_i_3),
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
    sample_index_4   <= sample_index_3;
  end

  // ==========================================================================
  // Rotated sums and rounding
  // ==========================================================================

  logic signed [PRODUCT_WIDTH-1:0] common_product;
  logic signed [PRODUCT_WIDTH-1:0] rotated_biased_r [2];
  logic signed [19:0]              rotated          [2];
  logic [17:0]                     sample_index_5;
  logic                            valid_rotated;

  assign common_product = (PRODUCT_WIDTH'(common_high_r) <<< 8) + PRODUCT_WIDTH'(common_low_r);

  always_ff @(posedge clk) begin
    rotated_biased_r[0] <= common_product + (PRODUCT_WIDTH'(real_high_r) <<< 8)
                         + PRODUCT_WIDTH'(real_low_r) + ROTATE_BIAS;
    rotated_biased_r[1] <= common_product + (PRODUCT_WIDTH'(imaginary_high_r) <<< 8)
                         + PRODUCT_WIDTH'(imaginary_low_r) + ROTATE_BIAS;
    sample_index_5      <= sample_index_4;
  end

  for (genvar part = 0; part < 2; part++) begin : g_rotate_round
    dpd_round #(
      .WIDTH   (PRODUCT_WIDTH),
      .SHIFT   (14)
    ) u_round (
      .biased  (rotated_biased_r[part]),
      .rounded (rotated[part])
    );
  end

  logic signed [16:0] baseband_r [2];
  logic [17:0]        sample_index_6;
  logic               valid_baseband;

  always_ff @(posedge clk) begin
    baseband_r[0]  <= rotated[0][16:0];
    baseband_r[1]  <= rotated[1][16:0];
    sample_index_6 <= sample_index_5;
  end

  // ==========================================================================
  // Decimator weights, h = [1 2 3 4 3 2 1]
  // ==========================================================================

  // Sample 4m+r adds (4-r) w to d(m) and r w to d(m+1)
  logic signed [21:0] weight_current_r [2];
  logic signed [21:0] weight_next_r    [2];
  logic [1:0]         residue_r;
  logic [15:0]        block_index_r;
  logic               valid_weight;

  for (genvar part = 0; part < 2; part++) begin : g_weight
    logic signed [21:0] sample;

    assign sample = 22'(baseband_r[part]);

    always_ff @(posedge clk) begin
      case (sample_index_6[1:0])
        2'd0: begin
          weight_current_r[part] <= sample <<< 2;
          weight_next_r[part]    <= '0;
        end
        2'd1: begin
          weight_current_r[part] <= (sample <<< 1) + sample;
          weight_next_r[part]    <= sample;
        end
        2'd2: begin
          weight_current_r[part] <= sample <<< 1;
          weight_next_r[part]    <= sample <<< 1;
        end
        default: begin
          weight_current_r[part] <= sample;
          weight_next_r[part]    <= (sample <<< 1) + sample;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    residue_r     <= sample_index_6[1:0];
    block_index_r <= sample_index_6[17:2];
  end

  // ==========================================================================
  // Decimator sums
  // ==========================================================================

  // the output sum carries the rounding bias of the final shift by four
  logic signed [21:0] current      [2];
  logic signed [21:0] next         [2];
  logic signed [21:0] output_sum_r [2];
  logic               decimator_clock;
  logic               output_ready;
  logic [15:0]        output_index;

  dpd_clock_gate u_gate_decimator (
    .clk         (clk),
    .enable      (valid_weight | rst),
    .test_enable (test_enable),
    .gclk        (decimator_clock)
  );

  for (genvar part = 0; part < 2; part++) begin : g_decimate
    always_ff @(posedge decimator_clock) begin
      if (rst) begin
        current[part] <= '0;
        next[part]    <= '0;
      end else if (residue_r == 2'd3) begin
        current[part]      <= next[part] + weight_next_r[part];
        next[part]         <= '0;
        output_sum_r[part] <= current[part] + weight_current_r[part] + 22'sd7;
      end else begin
        current[part] <= current[part] + weight_current_r[part];
        next[part]    <= next[part] + weight_next_r[part];
      end
    end
  end

  always_ff @(posedge decimator_clock) begin
    if (residue_r == 2'd3) begin
      output_index <= block_index_r;
    end
  end

  // ==========================================================================
  // Rounding, saturation and output register
  // ==========================================================================

  logic signed [17:0] decimated [2];
  logic        [15:0] saturated [2];

  for (genvar part = 0; part < 2; part++) begin : g_output
    dpd_round #(
      .WIDTH   (22),
      .SHIFT   (4)
    ) u_round (
      .biased  (output_sum_r[part]),
      .rounded (decimated[part])
    );

    always_comb begin
      if (decimated[part] > 18'sd32767) begin
        saturated[part] = 16'h7fff;
      end else if (decimated[part] < -18'sd32768) begin
        saturated[part] = 16'h8000;
      end else begin
        saturated[part] = decimated[part][15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    dec_data  <= {saturated[0], saturated[1]};
    dec_index <= output_index;
  end

  // ==========================================================================
  // Valid
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_nco      <= 1'b0;
      valid_table    <= 1'b0;
      valid_preadd   <= 1'b0;
      valid_partial  <= 1'b0;
      valid_rotated  <= 1'b0;
      valid_baseband <= 1'b0;
      valid_weight   <= 1'b0;
      output_ready   <= 1'b0;
      dec_valid      <= 1'b0;
    end else begin
      valid_nco      <= input_valid;
      valid_table    <= valid_nco;
      valid_preadd   <= valid_table;
      valid_partial  <= valid_preadd;
      valid_rotated  <= valid_partial;
      valid_baseband <= valid_rotated;
      valid_weight   <= valid_baseband;
      output_ready   <= valid_weight & (residue_r == 2'd3);
      dec_valid      <= output_ready;
    end
  end

endmodule
