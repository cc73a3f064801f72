// ============================================================================
// dpd_combiner.sv : band FIFO, 1:4 interpolator, NCO and rotator
// ============================================================================

module dpd_combiner (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,

  // band port
  input  logic        [31:0] band_data,
  input  logic               band_valid,

  // FIFO state
  input  logic               enable,
  output logic               fifo_ready,
  output logic               fifo_full,
  output logic               overrun,

  // pair issue
  input  logic               pop,
  input  logic               pop_enable,
  input  logic               issue_valid,
  input  logic        [1:0]  issue_phase,
  input  logic               pair_enable,
  input  logic        [23:0] pair_freq,
  output logic        [31:0] reference,

  // shifted band sample
  output logic signed [16:0] shifted_i,
  output logic signed [16:0] shifted_q
);

  localparam int PRODUCT_WIDTH = 34;
  localparam logic signed [PRODUCT_WIDTH-1:0] ROTATE_BIAS = PRODUCT_WIDTH'((1 << 13) - 1);
  localparam logic signed [25:0]              INTERPOLATE_BIAS = 26'((1 << 6) - 1);

  // ==========================================================================
  // Input register
  // ==========================================================================

  // Not gated, so that valid and data see a port change at the same edge
  logic        input_valid;
  logic [31:0] input_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= band_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= band_data;
  end

  // ==========================================================================
  // Sample FIFO
  // ==========================================================================

  logic [31:0] fifo_entry [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  fifo_count;
  logic        fifo_write;
  logic        fifo_read;

  assign fifo_ready = fifo_count != 3'd0;
  assign fifo_full  = fifo_count[2];
  assign fifo_write = input_valid & enable & ~fifo_full;
  assign fifo_read  = pop & pop_enable;
  assign overrun    = input_valid & enable & fifo_full;

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic        entry_clock;
    logic [31:0] entry_data;

    assign fifo_entry[entry] = entry_data;

    dpd_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      ((fifo_write & (write_pointer == 2'(entry))) | rst),
      .test_enable (test_enable),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= input_data;
    end
  end

  // a disabled band holds its FIFO empty
  always_ff @(posedge clk) begin
    if (rst | ~enable) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      fifo_count    <= 3'd0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (fifo_read) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_write) - 3'(fifo_read);
    end
  end

  // ==========================================================================
  // Interpolator history
  // ==========================================================================

  // history[3] is s(m), the sample of the pair being issued
  logic [31:0] history [4];
  logic        history_clear;
  logic        history_clock;

  assign history_clear = ~enable | (pop & ~pop_enable);
  assign reference     = history[3];

  dpd_clock_gate u_gate_history (
    .clk         (clk),
    .enable      (pop | ~enable | rst),
    .test_enable (test_enable),
    .gclk        (history_clock)
  );

  always_ff @(posedge history_clock) begin
    if (rst | history_clear) begin
      history[0] <= '0;
      history[1] <= '0;
      history[2] <= '0;
      history[3] <= '0;
    end else begin
      history[0] <= history[1];
      history[1] <= history[2];
      history[2] <= history[3];
      history[3] <= fifo_entry[read_pointer];
    end
  end

  // ==========================================================================
  // Interpolator terms
  // ==========================================================================

  // Catmull-Rom weights in 1/128 per phase, as constant products. Each part
  // keeps its own one-hot copy of the issue phase to keep the select fan-out
  // local.
  logic signed [23:0] term      [2][4];
  logic signed [23:0] term_r    [2][4];
  logic        [7:0]  nco_index_r;
  logic        [3:0]  phase_select [2];
  logic        [3:0]  next_select;

  always_comb begin
    if (pop) begin
      next_select = 4'b0001;
    end else if (issue_valid) begin
      next_select = {issue_phase == 2'd2, issue_phase == 2'd1, issue_phase == 2'd0, 1'b0};
    end else begin
      next_select = 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_select[0] <= '0;
      phase_select[1] <= '0;
    end else begin
      phase_select[0] <= next_select;
      phase_select[1] <= next_select;
    end
  end

  for (genvar part = 0; part < 2; part++) begin : g_terms
    logic signed [15:0] oldest;
    logic signed [15:0] older;
    logic signed [15:0] newer;
    logic signed [15:0] newest;

    assign oldest = history[0][16*(1-part) +: 16];
    assign older  = history[1][16*(1-part) +: 16];
    assign newer  = history[2][16*(1-part) +: 16];
    assign newest = history[3][16*(1-part) +: 16];

    always_comb begin
      case (1'b1)
        phase_select[part][0]: begin
          term[part][0] = '0;
          term[part][1] = 24'(older) * 24'sd128;
          term[part][2] = '0;
          term[part][3] = '0;
        end
        phase_select[part][1]: begin
          term[part][0] = 24'(oldest) * -24'sd9;
          term[part][1] = 24'(older) * 24'sd111;
          term[part][2] = 24'(newer) * 24'sd29;
          term[part][3] = 24'(newest) * -24'sd3;
        end
        phase_select[part][2]: begin
          term[part][0] = 24'(oldest) * -24'sd8;
          term[part][1] = 24'(older) * 24'sd72;
          term[part][2] = 24'(newer) * 24'sd72;
          term[part][3] = 24'(newest) * -24'sd8;
        end
        default: begin
          term[part][0] = 24'(oldest) * -24'sd3;
          term[part][1] = 24'(older) * 24'sd29;
          term[part][2] = 24'(newer) * 24'sd111;
          term[part][3] = 24'(newest) * -24'sd9;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    term_r <= term;
  end

  // ==========================================================================
  // NCO
  // ==========================================================================

  logic [23:0] nco_phase;
  logic        nco_clock;

  dpd_clock_gate u_gate_nco (
    .clk         (clk),
    .enable      (issue_valid | rst),
    .test_enable (test_enable),
    .gclk        (nco_clock)
  );

  // a disabled band restarts its phase at zero
  always_ff @(posedge nco_clock) begin
    if (rst) begin
      nco_phase   <= '0;
      nco_index_r <= '0;
    end else begin
      nco_phase   <= pair_enable ? nco_phase + pair_freq : '0;
      nco_index_r <= nco_phase[23:16];
    end
  end

  // ==========================================================================
  // Interpolated sample and rotator coefficients
  // ==========================================================================

  logic signed [25:0] interpolated_biased [2];
  logic signed [18:0] interpolated        [2];
  logic signed [16:0] sample_r            [2];
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] cosine_r;
  logic signed [15:0] sine_r;

  for (genvar part = 0; part < 2; part++) begin : g_interpolate
    assign interpolated_biased[part] = 26'(term_r[part][0]) + 26'(term_r[part][1])
                                     + 26'(term_r[part][2]) + 26'(term_r[part][3])
                                     + INTERPOLATE_BIAS;

    dpd_round #(
      .WIDTH   (26),
      .SHIFT   (7)
    ) u_round (
      .biased  (interpolated_biased[part]),
      .rounded (interpolated[part])
    );
  end

  dpd_nco_table u_table (
    .phase  (nco_index_r),
    .cosine (cosine),
    .sine   (sine)
  );

  always_ff @(posedge clk) begin
    sample_r[0] <= interpolated[0][16:0];
    sample_r[1] <= interpolated[1][16:0];
    cosine_r    <= cosine;
    sine_r      <= sine;
  end

  // ==========================================================================
  // Rotator pre-additions
  // ==========================================================================

  // I = C*(uI+uQ) - uQ*(C+S),  Q = C*(uI+uQ) + uI*(S-C)
  logic signed [17:0] sample_sum_r;
  logic signed [16:0] sample_i_r;
  logic signed [16:0] sample_q_r;
  logic signed [15:0] cosine_rr;
  logic signed [16:0] negative_sum_r;
  logic signed [16:0] difference_r;

  always_ff @(posedge clk) begin
    sample_sum_r   <= 18'(sample_r[0]) + 18'(sample_r[1]);
    sample_i_r     <= sample_r[0];
    sample_q_r     <= sample_r[1];
    cosine_rr      <= cosine_r;
    negative_sum_r <= 17'(~cosine_r) + 17'(~sine_r) + 17'sd2;
    difference_r   <= 17'(sine_r) - 17'(cosine_r);
  end

  // ==========================================================================
  // Rotator partial products
  // ==========================================================================

  logic signed [25:0] common_low;
  logic signed [24:0] common_high;
  logic signed [25:0] real_low;
  logic signed [25:0] real_high;
  logic signed [25:0] imaginary_low;
  logic signed [25:0] imaginary_high;
  logic signed [25:0] common_low_r;
  logic signed [24:0] common_high_r;
  logic signed [25:0] real_low_r;
  logic signed [25:0] real_high_r;
  logic signed [25:0] imaginary_low_r;
  logic signed [25:0] imaginary_high_r;

  dpd_split_multiplier #(
    .A_WIDTH      (16),
    .B_WIDTH      (18),
    .LOW_WIDTH    (9)
  ) u_multiply_common (
    .a            (cosine_rr),
    .b            (sample_sum_r),
    .low_product  (common_low),
    .high_product (common_high)
  );

  dpd_split_multiplier #(
    .A_WIDTH      (17),
    .B_WIDTH      (17),
    .LOW_WIDTH    (8)
  ) u_multiply_real (
    .a            (negative_sum_r),
    .b            (sample_q_r),
    .low_product  (real_low),
    .high_product (real_high)
  );

  dpd_split_multiplier #(
    .A_WIDTH      (17),
    .B_WIDTH      (17),
    .LOW_WIDTH    (8)
  ) u_multiply_imaginary (
    .a            (difference_r),
    .b            (sample_i_r),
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

  // ==========================================================================
  // Rotator products
  // ==========================================================================

  logic signed [PRODUCT_WIDTH-1:0] common_product_r;
  logic signed [PRODUCT_WIDTH-1:0] real_product_r;
  logic signed [PRODUCT_WIDTH-1:0] imaginary_product_r;

  always_ff @(posedge clk) begin
    common_product_r    <= (PRODUCT_WIDTH'(common_high_r) <<< 9) + PRODUCT_WIDTH'(common_low_r);
    real_product_r      <= (PRODUCT_WIDTH'(real_high_r) <<< 8) + PRODUCT_WIDTH'(real_low_r);
    imaginary_product_r <= (PRODUCT_WIDTH'(imaginary_high_r) <<< 8) + PRODUCT_WIDTH'(imaginary_low_r);
  end

  // ==========================================================================
  // Rotated sums and rounding
  // ==========================================================================

  logic signed [PRODUCT_WIDTH-1:0] rotated_biased_r [2];
  logic signed [19:0]              rotated          [2];

  always_ff @(posedge clk) begin
    rotated_biased_r[0] <= common_product_r + real_product_r + ROTATE_BIAS;
    rotated_biased_r[1] <= common_product_r + imaginary_product_r + ROTATE_BIAS;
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

  always_ff @(posedge clk) begin
    shifted_i <= rotated[0][16:0];
    shifted_q <= rotated[1][16:0];
  end

endmodule
