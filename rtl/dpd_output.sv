// ============================================================================
// dpd_output.sv : final add, rounding, saturation and DAC register
// ============================================================================

module dpd_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // accumulator in carry-save form, rounding bias included
  input  logic        valid,
  input  logic [39:0] sum_i,
  input  logic [39:0] carry_i,
  input  logic [39:0] sum_q,
  input  logic [39:0] carry_q,

  // DAC port
  output logic [31:0] dac_data,
  output logic        dac_valid
);

  // ==========================================================================
  // Carry-propagate add
  // ==========================================================================

  logic signed [39:0] accumulator_r [2];
  logic               valid_sum;

  always_ff @(posedge clk) begin
    accumulator_r[0] <= sum_i + carry_i;
    accumulator_r[1] <= sum_q + carry_q;
  end

  // ==========================================================================
  // Rounding and saturation
  // ==========================================================================

  logic signed [25:0] rounded [2];
  logic        [15:0] output_r [2];
  logic               valid_output;

  for (genvar part = 0; part < 2; part++) begin : g_saturate
    dpd_round #(
      .WIDTH   (40),
      .SHIFT   (14)
    ) u_round (
      .biased  (accumulator_r[part]),
      .rounded (rounded[part])
    );

    always_ff @(posedge clk) begin
      if (rounded[part] > 26'sd32767) begin
        output_r[part] <= 16'h7fff;
      end else if (rounded[part] < -26'sd32768) begin
        output_r[part] <= 16'h8000;
      end else begin
        output_r[part] <= rounded[part][15:0];
      end
    end
  end

  // ==========================================================================
  // DAC register
  // ==========================================================================

  // holds the last sample between valids
  logic dac_clock;

  dpd_clock_gate u_gate_dac (
    .clk         (clk),
    .enable      (valid_output | rst),
    .test_enable (test_enable),
    .gclk        (dac_clock)
  );

  always_ff @(posedge dac_clock) begin
    if (rst) begin
      dac_data <= '0;
    end else begin
      dac_data <= {output_r[0], output_r[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_sum    <= 1'b0;
      valid_output <= 1'b0;
      dac_valid    <= 1'b0;
    end else begin
      valid_sum    <= valid;
      valid_output <= valid_sum;
      dac_valid    <= valid_output;
    end
  end

endmodule
