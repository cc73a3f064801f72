// ============================================================================
// dpd.sv : Emory-DPD predistortion actuator top level
// ============================================================================

module dpd #(
  parameter int NUM_TAPS = 4
) (
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // band inputs
  input  logic [31:0] band_a_data,
  input  logic        band_a_valid,
  input  logic [31:0] band_b_data,
  input  logic        band_b_valid,

  // feedback ADC
  input  logic [31:0] obs_data,
  input  logic        obs_valid,

  // DAC port
  output logic [31:0] dac_data,
  output logic        dac_valid,

  // APB
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // test
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // ==========================================================================
  // Pipeline depths
  // ==========================================================================

  // Cycles from a pair's issue cycle to the registers named below, counted
  // from the edge that closes the issue cycle.
  localparam int ISSUE_TO_BANDS     = 7;
  localparam int ISSUE_TO_COMPOSITE = ISSUE_TO_BANDS + 1;
  localparam int COMPOSITE_TO_GAIN  = 5;
  localparam int COMPOSITE_TO_COEF  = 6;

  // An accept shares its cycle with the last phase of the earlier pair,
  // whose table read data is registered COMPOSITE_TO_GAIN edges after the
  // composite register. Past that edge the old bank is free for writes.
  localparam int DRAIN_CYCLES  = ISSUE_TO_COMPOSITE + COMPOSITE_TO_GAIN;
  localparam int FLIGHT_CYCLES = ISSUE_TO_COMPOSITE + COMPOSITE_TO_COEF - 1;

  // ==========================================================================
  // Test controls
  // ==========================================================================

  logic test_enable;

  assign test_enable = scan_en | test_mode;
  assign scan_out    = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst;
  logic apb_rst;
  logic core_rst_seen;
  logic apb_rst_seen;

  dpd_reset_sync u_reset_core (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  dpd_reset_sync u_reset_apb (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst       (apb_rst)
  );

  dpd_reset_sync u_reset_core_seen (
    .clk       (pclk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst_seen)
  );

  dpd_reset_sync u_reset_apb_seen (
    .clk       (clk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst       (apb_rst_seen)
  );

  // ==========================================================================
  // APB registers and core control
  // ==========================================================================

  logic         req;
  logic [3:0]   req_cmd;
  logic [7:0]   req_addr;
  logic [31:0]  req_wdata;
  logic [255:0] req_table;
  logic [1:0]   cfg_band_enable;
  logic [23:0]  cfg_freq_a;
  logic [23:0]  cfg_freq_b;
  logic [5:0]   cfg_env_shift;
  logic [31:0]  cfg_coef1;
  logic [31:0]  cfg_coef2;
  logic [15:0]  cfg_obs_delay;
  logic [7:0]   cfg_cap_words;
  logic         ack;
  logic [31:0]  rsp_data;
  logic [255:0] rsp_table;
  logic         rsp_error;
  logic [2:0]   event_level;

  logic         apply_pending;
  logic         apply_swap;
  logic         apply_accept;
  logic [15:0]  apply_index;
  logic [1:0]   live_band_enable_next;
  logic [23:0]  live_freq_a_next;
  logic [23:0]  live_freq_b_next;
  logic [5:0]   live_env_shift_next;
  logic [31:0]  live_coef1_next;
  logic [31:0]  live_coef2_next;
  logic [15:0]  live_obs_delay_next;

  logic         write_bank;
  logic         table_req;
  logic         table_write;
  logic [1:0]   table_lag;
  logic [5:0]   table_addr;
  logic [255:0] table_wdata;
  logic         table_done;
  logic [255:0] table_rdata;

  logic         capture_start;
  logic [7:0]   capture_words;
  logic         capture_running;
  logic [3:0]   capture_done;
  logic [15:0]  capture_index;
  logic         capture_read;
  logic [10:0]  capture_read_addr;
  logic         capture_read_done;
  logic [31:0]  capture_read_data;

  logic [3:0]   fifo_flags;
  logic [3:0]   fifo_flags_clear;
  logic [15:0]  pair_count;
  logic [17:0]  obs_count;
  logic         obs_pending;

  dpd_regs #(
    .NUM_TAPS        (NUM_TAPS)
  ) u_regs (
    .pclk            (pclk),
    .prst            (apb_rst),
    .core_rst_seen   (core_rst_seen),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .irq             (irq),
    .req             (req),
    .req_cmd         (req_cmd),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_table       (req_table),
    .cfg_band_enable (cfg_band_enable),
    .cfg_freq_a      (cfg_freq_a),
    .cfg_freq_b      (cfg_freq_b),
    .cfg_env_shift   (cfg_env_shift),
    .cfg_coef1       (cfg_coef1),
    .cfg_coef2       (cfg_coef2),
    .cfg_obs_delay   (cfg_obs_delay),
    .cfg_cap_words   (cfg_cap_words),
    .ack_core        (ack),
    .rsp_data        (rsp_data),
    .rsp_table       (rsp_table),
    .rsp_error       (rsp_error),
    .event_level     (event_level),
    .test_enable     (test_enable)
  );

  dpd_core_ctrl #(
    .DRAIN_CYCLES          (DRAIN_CYCLES)
  ) u_core_ctrl (
    .clk                   (clk),
    .rst                   (core_rst),
    .apb_rst_seen          (apb_rst_seen),
    .req_apb               (req),
    .req_cmd               (req_cmd),
    .req_addr              (req_addr),
    .req_wdata             (req_wdata),
    .req_table             (req_table),
    .cfg_band_enable       (cfg_band_enable),
    .cfg_freq_a            (cfg_freq_a),
    .cfg_freq_b            (cfg_freq_b),
    .cfg_env_shift         (cfg_env_shift),
    .cfg_coef1             (cfg_coef1),
    .cfg_coef2             (cfg_coef2),
    .cfg_obs_delay         (cfg_obs_delay),
    .cfg_cap_words         (cfg_cap_words),
    .ack                   (ack),
    .rsp_data              (rsp_data),
    .rsp_table             (rsp_table),
    .rsp_error             (rsp_error),
    .apply_pending         (apply_pending),
    .apply_swap            (apply_swap),
    .apply_accept          (apply_accept),
    .apply_index           (apply_index),
    .live_band_enable_next (live_band_enable_next),
    .live_freq_a_next      (live_freq_a_next),
    .live_freq_b_next      (live_freq_b_next),
    .live_env_shift_next   (live_env_shift_next),
    .live_coef1_next       (live_coef1_next),
    .live_coef2_next       (live_coef2_next),
    .live_obs_delay_next   (live_obs_delay_next),
    .write_bank            (write_bank),
    .table_req             (table_req),
    .table_write           (table_write),
    .table_lag             (table_lag),
    .table_addr            (table_addr),
    .table_wdata           (table_wdata),
    .table_done            (table_done),
    .table_rdata           (table_rdata),
    .capture_start         (capture_start),
    .capture_words         (capture_words),
    .capture_running       (capture_running),
    .capture_done          (capture_done),
    .capture_index         (capture_index),
    .capture_read          (capture_read),
    .capture_read_addr     (capture_read_addr),
    .capture_read_done     (capture_read_done),
    .capture_read_data     (capture_read_data),
    .fifo_flags            (fifo_flags),
    .fifo_flags_clear      (fifo_flags_clear),
    .pair_count            (pair_count),
    .obs_count             (obs_count),
    .obs_pending           (obs_pending),
    .event_level           (event_level),
    .test_enable           (test_enable)
  );

  // ==========================================================================
  // Pair issue
  // ==========================================================================

  logic        fifo_ready_a;
  logic        fifo_ready_b;
  logic        fifo_full_a;
  logic        fifo_full_b;
  logic        overrun_a;
  logic        overrun_b;
  logic [1:0]  band_enable;
  logic [5:0]  env_shift;
  logic        active_bank;
  logic [31:0] coef1;
  logic [31:0] coef2;
  logic [15:0] obs_delay;
  logic        pop;
  logic [1:0]  pop_enable;
  logic        issue_valid;
  logic [1:0]  issue_phase;
  logic [1:0]  pair_enable;
  logic [23:0] pair_freq_a;
  logic [23:0] pair_freq_b;
  logic        bands_valid;
  logic        bands_first;
  logic        pair_pop;
  logic [15:0] pair_index;
  logic        obs_load;
  logic [17:0] obs_load_index;
  logic [23:0] obs_load_freq_a;
  logic [23:0] obs_load_freq_b;

  dpd_issue #(
    .COMPOSITE_DELAY       (ISSUE_TO_BANDS),
    .FLIGHT_CYCLES         (FLIGHT_CYCLES)
  ) u_issue (
    .clk                   (clk),
    .rst                   (core_rst),
    .test_enable           (test_enable),
    .fifo_ready_a          (fifo_ready_a),
    .fifo_ready_b          (fifo_ready_b),
    .fifo_full_a           (fifo_full_a),
    .fifo_full_b           (fifo_full_b),
    .overrun_a             (overrun_a),
    .overrun_b             (overrun_b),
    .fifo_flags            (fifo_flags),
    .fifo_flags_clear      (fifo_flags_clear),
    .apply_pending         (apply_pending),
    .apply_swap            (apply_swap),
    .apply_accept          (apply_accept),
    .apply_index           (apply_index),
    .live_band_enable_next (live_band_enable_next),
    .live_freq_a_next      (live_freq_a_next),
    .live_freq_b_next      (live_freq_b_next),
    .live_env_shift_next   (live_env_shift_next),
    .live_coef1_next       (live_coef1_next),
    .live_coef2_next       (live_coef2_next),
    .live_obs_delay_next   (live_obs_delay_next),
    .band_enable           (band_enable),
    .env_shift             (env_shift),
    .active_bank           (active_bank),
    .coef1                 (coef1),
    .coef2                 (coef2),
    .obs_delay             (obs_delay),
    .pop                   (pop),
    .pop_enable            (pop_enable),
    .issue_valid           (issue_valid),
    .issue_phase           (issue_phase),
    .pair_enable           (pair_enable),
    .pair_freq_a           (pair_freq_a),
    .pair_freq_b           (pair_freq_b),
    .composite_valid       (bands_valid),
    .composite_first       (bands_first),
    .pair_pop              (pair_pop),
    .pair_index            (pair_index),
    .pair_count            (pair_count),
    .obs_load              (obs_load),
    .obs_load_index        (obs_load_index),
    .obs_load_freq_a       (obs_load_freq_a),
    .obs_load_freq_b       (obs_load_freq_b)
  );

  // ==========================================================================
  // Band combiners
  // ==========================================================================

  logic [31:0]        reference_a;
  logic [31:0]        reference_b;
  logic signed [16:0] band_a_i;
  logic signed [16:0] band_a_q;
  logic signed [16:0] band_b_i;
  logic signed [16:0] band_b_q;

  dpd_combiner u_combiner_a (
    .clk         (clk),
    .rst         (core_rst),
    .test_enable (test_enable),
    .band_data   (band_a_data),
    .band_valid  (band_a_valid),
    .enable      (band_enable[0]),
    .fifo_ready  (fifo_ready_a),
    .fifo_full   (fifo_full_a),
    .overrun     (overrun_a),
    .pop         (pop),
    .pop_enable  (pop_enable[0]),
    .issue_valid (issue_valid),
    .issue_phase (issue_phase),
    .pair_enable (pair_enable[0]),
    .pair_freq   (pair_freq_a),
    .reference   (reference_a),
    .shifted_i   (band_a_i),
    .shifted_q   (band_a_q)
  );

  dpd_combiner u_combiner_b (
    .clk         (clk),
    .rst         (core_rst),
    .test_enable (test_enable),
    .band_data   (band_b_data),
    .band_valid  (band_b_valid),
    .enable      (band_enable[1]),
    .fifo_ready  (fifo_ready_b),
    .fifo_full   (fifo_full_b),
    .overrun     (overrun_b),
    .pop         (pop),
    .pop_enable  (pop_enable[1]),
    .issue_valid (issue_valid),
    .issue_phase (issue_phase),
    .pair_enable (pair_enable[1]),
    .pair_freq   (pair_freq_b),
    .reference   (reference_b),
    .shifted_i   (band_b_i),
    .shifted_q   (band_b_q)
  );

  // ==========================================================================
  // Composite register
  // ==========================================================================

  logic               composite_valid;
  logic               composite_first;
  logic signed [17:0] composite_i;
  logic signed [17:0] composite_q;
  logic signed [16:0] x1_i;
  logic signed [16:0] x1_q;
  logic signed [16:0] x2_i;
  logic signed [16:0] x2_q;
  logic signed [17:0] x1_sum;
  logic signed [17:0] x1_difference;
  logic signed [17:0] x2_sum;
  logic signed [17:0] x2_difference;

  dpd_composite u_composite (
    .clk             (clk),
    .rst             (core_rst),
    .valid           (bands_valid),
    .first           (bands_first),
    .band_a_i        (band_a_i),
    .band_a_q        (band_a_q),
    .band_b_i        (band_b_i),
    .band_b_q        (band_b_q),
    .composite_valid (composite_valid),
    .composite_first (composite_first),
    .composite_i     (composite_i),
    .composite_q     (composite_q),
    .x1_i            (x1_i),
    .x1_q            (x1_q),
    .x2_i            (x2_i),
    .x2_q            (x2_q),
    .x1_sum          (x1_sum),
    .x1_difference   (x1_difference),
    .x2_sum          (x2_sum),
    .x2_difference   (x2_difference)
  );

  // ==========================================================================
  // Envelope and gain tables
  // ==========================================================================

  logic                   read_valid;
  logic                   read_bank;
  logic [5:0]             read_address0;
  logic [5:0]             read_address1;
  logic [5:0]             read_address2;
  logic                   gain_valid;
  logic [32*NUM_TAPS-1:0] gain0;
  logic [32*NUM_TAPS-1:0] gain1;
  logic [32*NUM_TAPS-1:0] gain2;

  dpd_envelope u_envelope (
    .clk            (clk),
    .rst            (core_rst),
    .test_enable    (test_enable),
    .valid          (composite_valid),
    .first          (composite_first),
    .composite_i    (composite_i),
    .composite_q    (composite_q),
    .live_env_shift (env_shift),
    .live_bank      (active_bank),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_address0  (read_address0),
    .read_address1  (read_address1),
    .read_address2  (read_address2)
  );

  dpd_gain_tables #(
    .NUM_TAPS      (NUM_TAPS)
  ) u_gain_tables (
    .clk           (clk),
    .rst           (core_rst),
    .test_enable   (test_enable),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_address0 (read_address0),
    .read_address1 (read_address1),
    .read_address2 (read_address2),
    .gain_valid    (gain_valid),
    .gain0         (gain0),
    .gain1         (gain1),
    .gain2         (gain2),
    .write_bank    (write_bank),
    .table_req     (table_req),
    .table_write   (table_write),
    .table_lag     (table_lag),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_done    (table_done),
    .table_rdata   (table_rdata)
  );

  // ==========================================================================
  // IM3 generator and taps
  // ==========================================================================

  logic [39:0] im3_sum_i;
  logic [39:0] im3_carry_i;
  logic [39:0] im3_sum_q;
  logic [39:0] im3_carry_q;
  logic        taps_valid;
  logic [39:0] taps_sum_i;
  logic [39:0] taps_carry_i;
  logic [39:0] taps_sum_q;
  logic [39:0] taps_carry_q;

  dpd_im3 u_im3 (
    .clk           (clk),
    .rst           (core_rst),
    .test_enable   (test_enable),
    .first         (composite_first),
    .x1_i          (x1_i),
    .x1_q          (x1_q),
    .x2_i          (x2_i),
    .x2_q          (x2_q),
    .x1_sum        (x1_sum),
    .x1_difference (x1_difference),
    .x2_sum        (x2_sum),
    .x2_difference (x2_difference),
    .live_coef1    (coef1),
    .live_coef2    (coef2),
    .sum_i         (im3_sum_i),
    .carry_i       (im3_carry_i),
    .sum_q         (im3_sum_q),
    .carry_q       (im3_carry_q)
  );

  dpd_taps #(
    .NUM_TAPS    (NUM_TAPS)
  ) u_taps (
    .clk         (clk),
    .rst         (core_rst),
    .test_enable (test_enable),
    .composite_i (composite_i),
    .composite_q (composite_q),
    .gain_valid  (gain_valid),
    .gain0       (gain0),
    .gain1       (gain1),
    .gain2       (gain2),
    .im3_sum_i   (im3_sum_i),
    .im3_carry_i (im3_carry_i),
    .im3_sum_q   (im3_sum_q),
    .im3_carry_q (im3_carry_q),
    .valid       (taps_valid),
    .sum_i       (taps_sum_i),
    .carry_i     (taps_carry_i),
    .sum_q       (taps_sum_q),
    .carry_q     (taps_carry_q)
  );

  // ==========================================================================
  // Output stage
  // ==========================================================================

  dpd_output u_output (
    .clk         (clk),
    .rst         (core_rst),
    .test_enable (test_enable),
    .valid       (taps_valid),
    .sum_i       (taps_sum_i),
    .carry_i     (taps_carry_i),
    .sum_q       (taps_sum_q),
    .carry_q     (taps_carry_q),
    .dac_data    (dac_data),
    .dac_valid   (dac_valid)
  );

  // ==========================================================================
  // Observation filters
  // ==========================================================================

  logic        dec_valid_a;
  logic [31:0] dec_a;
  logic [15:0] dec_index_a;
  logic        dec_valid_b;
  logic [31:0] dec_b;
  logic [15:0] dec_index_b;

  dpd_obs_filter u_obs_filter_a (
    .clk          (clk),
    .rst          (core_rst),
    .test_enable  (test_enable),
    .obs_data     (obs_data),
    .obs_valid    (obs_valid),
    .load         (obs_load),
    .load_index   (obs_load_index),
    .load_freq    (obs_load_freq_a),
    .load_pending (obs_pending),
    .count        (obs_count),
    .dec_valid    (dec_valid_a),
    .dec_data     (dec_a),
    .dec_index    (dec_index_a)
  );

  // band B's copies of the pending flag and count match band A's
  dpd_obs_filter u_obs_filter_b (
    .clk          (clk),
    .rst          (core_rst),
    .test_enable  (test_enable),
    .obs_data     (obs_data),
    .obs_valid    (obs_valid),
    .load         (obs_load),
    .load_index   (obs_load_index),
    .load_freq    (obs_load_freq_b),
    .load_pending (),
    .count        (),
    .dec_valid    (dec_valid_b),
    .dec_data     (dec_b),
    .dec_index    (dec_index_b)
  );

  // ==========================================================================
  // Capture
  // ==========================================================================

  dpd_capture u_capture (
    .clk              (clk),
    .rst              (core_rst),
    .test_enable      (test_enable),
    .start            (capture_start),
    .words            (capture_words),
    .obs_delay        (obs_delay),
    .pair_pop         (pair_pop),
    .pair_index       (pair_index),
    .pair_band_enable (band_enable),
    .ref_a            (reference_a),
    .ref_b            (reference_b),
    .dec_valid_a      (dec_valid_a),
    .dec_a            (dec_a),
    .dec_valid_b      (dec_valid_b),
    .dec_b            (dec_b),
    .dec_index_a      (dec_index_a),
    .dec_index_b      (dec_index_b),
    .running          (capture_running),
    .done             (capture_done),
    .index            (capture_index),
    .read             (capture_read),
    .read_addr        (capture_read_addr),
    .read_done        (capture_read_done),
    .read_data        (capture_read_data)
  );

endmodule
