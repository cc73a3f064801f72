// ============================================================================
// dpd_issue.sv : pair issue, apply acceptance and live configuration
// ============================================================================

module dpd_issue #(
  parameter int COMPOSITE_DELAY = 7,
  parameter int FLIGHT_CYCLES   = 13
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // band FIFOs
  input  logic        fifo_ready_a,
  input  logic        fifo_ready_b,
  input  logic        fifo_full_a,
  input  logic        fifo_full_b,
  input  logic        overrun_a,
  input  logic        overrun_b,
  output logic [3:0]  fifo_flags,
  input  logic [3:0]  fifo_flags_clear,

  // apply from the core control
  input  logic        apply_pending,
  input  logic        apply_swap,
  output logic        apply_accept,
  output logic [15:0] apply_index,
  input  logic [1:0]  live_band_enable_next,
  input  logic [23:0] live_freq_a_next,
  input  logic [23:0] live_freq_b_next,
  input  logic [5:0]  live_env_shift_next,
  input  logic [31:0] live_coef1_next,
  input  logic [31:0] live_coef2_next,
  input  logic [15:0] live_obs_delay_next,

  // live configuration
  output logic [1:0]  band_enable,
  output logic [5:0]  env_shift,
  output logic        active_bank,
  output logic [31:0] coef1,
  output logic [31:0] coef2,
  output logic [15:0] obs_delay,

  // pair issue
  output logic        pop,
  output logic [1:0]  pop_enable,
  output logic        issue_valid,
  output logic [1:0]  issue_phase,
  output logic [1:0]  pair_enable,
  output logic [23:0] pair_freq_a,
  output logic [23:0] pair_freq_b,
  output logic        composite_valid,
  output logic        composite_first,

  // capture and status
  output logic        pair_pop,
  output logic [15:0] pair_index,
  output logic [15:0] pair_count,

  // observation offset load
  output logic        obs_load,
  output logic [17:0] obs_load_index,
  output logic [23:0] obs_load_freq_a,
  output logic [23:0] obs_load_freq_b
);

  // ==========================================================================
  // Pair boundary and acceptance
  // ==========================================================================

  logic       issuing;
  logic [1:0] phase;
  logic       boundary;
  logic       named_pending;
  logic       pair_named;
  logic [4:0] flight;
  logic [1:0] pairing_enable;
  logic       named_pop;

  assign boundary = ~issuing | (phase == 2'd3);

  // Accepts wait while a named pair's load strobe is still on its way to the
  // coefficient stage, because every stage loads from the live registers.
  assign apply_accept   = apply_pending & boundary & (flight == 5'd0);
  assign apply_index    = pair_count;
  assign pairing_enable = apply_accept ? live_band_enable_next : band_enable;

  assign pop = boundary
             & (pairing_enable != 2'b00)
             & (~pairing_enable[0] | fifo_ready_a)
             & (~pairing_enable[1] | fifo_ready_b);

  assign pop_enable = pairing_enable;
  assign named_pop  = pop & (apply_accept | named_pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing       <= 1'b0;
      phase         <= 2'd0;
      named_pending <= 1'b0;
      flight        <= 5'd0;
    end else begin
      if (pop) begin
        issuing <= 1'b1;
        phase   <= 2'd0;
      end else if (issuing) begin
        issuing <= phase != 2'd3;
        phase   <= phase + 2'd1;
      end

      if (pop) begin
        named_pending <= 1'b0;
      end else if (apply_accept) begin
        named_pending <= 1'b1;
      end

      if (named_pop) begin
        flight <= 5'(FLIGHT_CYCLES);
      end else if (flight != 5'd0) begin
        flight <= flight - 5'd1;
      end
    end
  end

  // ==========================================================================
  // Live configuration
  // ==========================================================================

  logic        live_clock;
  logic [23:0] freq_a;
  logic [23:0] freq_b;

  dpd_clock_gate u_gate_live (
    .clk         (clk),
    .enable      (apply_accept | rst),
    .test_enable (test_enable),
    .gclk        (live_clock)
  );

  always_ff @(posedge live_clock) begin
    if (rst) begin
      band_enable <= 2'b11;
      freq_a      <= '0;
      freq_b      <= '0;
      env_shift   <= '0;
      active_bank <= 1'b0;
      coef1       <= '0;
      coef2       <= '0;
      obs_delay   <= '0;
    end else begin
      band_enable <= live_band_enable_next;
      freq_a      <= live_freq_a_next;
      freq_b      <= live_freq_b_next;
      env_shift   <= live_env_shift_next;
      active_bank <= active_bank ^ apply_swap;
      coef1       <= live_coef1_next;
      coef2       <= live_coef2_next;
      obs_delay   <= live_obs_delay_next;
    end
  end

  // ==========================================================================
  // Pair configuration
  // ==========================================================================

  logic pair_clock;

  dpd_clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (pop | rst),
    .test_enable (test_enable),
    .gclk        (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    if (rst) begin
      pair_enable <= 2'b00;
      pair_freq_a <= '0;
      pair_freq_b <= '0;
      pair_named  <= 1'b0;
      pair_index  <= '0;
      pair_count  <= '0;
    end else begin
      pair_enable <= pairing_enable;
      pair_freq_a <= apply_accept ? live_freq_a_next : freq_a;
      pair_freq_b <= apply_accept ? live_freq_b_next : freq_b;
      pair_named  <= apply_accept | named_pending;
      pair_index  <= pair_count;
      pair_count  <= pair_count + 16'd1;
    end
  end

  assign issue_valid = issuing;
  assign issue_phase = phase;
  assign pair_pop    = issuing & (phase == 2'd0);

  // ==========================================================================
  // Composite alignment
  // ==========================================================================

  logic [COMPOSITE_DELAY-1:0] valid_delay;
  logic [COMPOSITE_DELAY-1:0] first_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_delay <= '0;
      first_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[COMPOSITE_DELAY-2:0], issuing};
      first_delay <= {first_delay[COMPOSITE_DELAY-2:0], pair_pop & pair_named};
    end
  end

  assign composite_valid = valid_delay[COMPOSITE_DELAY-1];
  assign composite_first = first_delay[COMPOSITE_DELAY-1];

  // ==========================================================================
  // FIFO flags
  // ==========================================================================

  logic overrun_flag_a;
  logic overrun_flag_b;
  logic underrun_flag_a;
  logic underrun_flag_b;
  logic both_enabled;

  assign both_enabled = band_enable == 2'b11;
  assign fifo_flags   = {underrun_flag_b, underrun_flag_a, overrun_flag_b, overrun_flag_a};

  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_flag_a  <= 1'b0;
      overrun_flag_b  <= 1'b0;
      underrun_flag_a <= 1'b0;
      underrun_flag_b <= 1'b0;
    end else begin
      overrun_flag_a  <= overrun_a | (overrun_flag_a & ~fifo_flags_clear[0]);
      overrun_flag_b  <= overrun_b | (overrun_flag_b & ~fifo_flags_clear[1]);
      underrun_flag_a <= (both_enabled & ~fifo_ready_a & fifo_full_b)
                       | (underrun_flag_a & ~fifo_flags_clear[2]);
      underrun_flag_b <= (both_enabled & ~fifo_ready_b & fifo_full_a)
                       | (underrun_flag_b & ~fifo_flags_clear[3]);
    end
  end

  // ==========================================================================
  // Observation offset load
  // ==========================================================================

  logic [15:0] obs_load_pair;

  assign obs_load        = apply_accept;
  assign obs_load_pair   = pair_count + live_obs_delay_next;
  assign obs_load_index  = {obs_load_pair, 2'b00};
  assign obs_load_freq_a = live_freq_a_next;
  assign obs_load_freq_b = live_freq_b_next;

endmodule
