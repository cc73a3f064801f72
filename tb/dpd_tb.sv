// ============================================================================
// dpd_tb.sv : self-checking top-level testbench of dpd
// ============================================================================

module dpd_tb;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int MAX_PAIRS   = 4096;
  localparam int MAX_OBS     = 16384;
  localparam int MAX_DAC     = 65536;
  localparam int MAX_DEC     = 16384;
  localparam int MAX_TABLE   = 4096;
  localparam int MAX_OUT     = 16384;
  localparam int MAX_SHOWN   = 6;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_BAND_CTRL     = 12'h004;
  localparam logic [11:0] REG_FREQ_A        = 12'h008;
  localparam logic [11:0] REG_FREQ_B        = 12'h00C;
  localparam logic [11:0] REG_ENV_SHIFT     = 12'h010;
  localparam logic [11:0] REG_IM3_COEF1     = 12'h014;
  localparam logic [11:0] REG_IM3_COEF2     = 12'h018;
  localparam logic [11:0] REG_OBS_DELAY     = 12'h01C;
  localparam logic [11:0] REG_CAP_WORDS     = 12'h020;
  localparam logic [11:0] REG_CAP_ADDR      = 12'h024;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h028;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h02C;
  localparam logic [11:0] REG_TABLE_DATA0   = 12'h040;
  localparam logic [11:0] REG_APPLY         = 12'h100;
  localparam logic [11:0] REG_TABLE_WRITE   = 12'h104;
  localparam logic [11:0] REG_TABLE_READ    = 12'h108;
  localparam logic [11:0] REG_CAPTURE_START = 12'h10C;
  localparam logic [11:0] REG_STATUS        = 12'h110;
  localparam logic [11:0] REG_STATUS_CLEAR  = 12'h114;
  localparam logic [11:0] REG_APPLY_INDEX   = 12'h118;
  localparam logic [11:0] REG_CAPTURE_INDEX = 12'h11C;
  localparam logic [11:0] REG_PAIR_COUNT    = 12'h120;
  localparam logic [11:0] REG_OBS_COUNT     = 12'h124;
  localparam logic [11:0] REG_CAP_DATA      = 12'h128;

  // staged configuration in params.hex order, with field masks and reset values
  localparam logic [11:0] CFG_ADDR  [8] = '{12'h004, 12'h008, 12'h00C, 12'h010,
                                            12'h014, 12'h018, 12'h01C, 12'h020};
  localparam logic [31:0] CFG_MASK  [8] = '{32'h0000_0003, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h0000_003F,
                                            32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_00FF};
  localparam logic [31:0] CFG_RESET [8] = '{32'h3, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};

  // STATUS fields
  localparam int ST_BANK        = 0;
  localparam int ST_RUNNING     = 1;
  localparam int ST_OVERRUN_A   = 6;
  localparam int ST_OVERRUN_B   = 7;
  localparam int ST_UNDERRUN_A  = 8;
  localparam int ST_UNDERRUN_B  = 9;
  localparam int ST_OBS_PENDING = 10;

  // pacing modes
  localparam int PACE_4     = 4;
  localparam int PACE_5     = 5;
  localparam int PACE_MIXED = 45;

  // latency of section 4 of the specification
  localparam int PORT_TO_COMPOSITE = 10;
  localparam int COMPOSITE_TO_DAC  = 12;

  localparam real RESET_MIN_NS = 40.0;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk          = 1'b0;
  logic        rst_n        = 1'b0;
  logic        pclk         = 1'b0;
  logic        presetn      = 1'b0;
  logic [31:0] band_a_data  = '0;
  logic        band_a_valid = 1'b0;
  logic [31:0] band_b_data  = '0;
  logic        band_b_valid = 1'b0;
  logic [31:0] obs_data     = '0;
  logic        obs_valid    = 1'b0;
  logic [11:0] paddr        = '0;
  logic        psel         = 1'b0;
  logic        penable      = 1'b0;
  logic        pwrite       = 1'b0;
  logic [31:0] pwdata       = '0;
  logic [31:0] scan_in      = '0;
  logic        scan_en      = 1'b0;
  logic        test_mode    = 1'b0;
  wire  [31:0] dac_data;
  wire         dac_valid;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         irq;
  wire  [31:0] scan_out;

  dpd dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .band_a_data  (band_a_data),
    .band_a_valid (band_a_valid),
    .band_b_data  (band_b_data),
    .band_b_valid (band_b_valid),
    .obs_data     (obs_data),
    .obs_valid    (obs_valid),
    .dac_data     (dac_data),
    .dac_valid    (dac_valid),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  // ==========================================================================
  // Errors and check groups
  // ==========================================================================
  int    errors       = 0;
  int    group_start  = 0;
  string group_name   = "";

  function automatic void error(string message);
    errors++;
    if (errors <= 60) $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors == 60) $display("ERROR limit of printed errors reached");
  endfunction

  function automatic void note(string message);
    $display("note: %s", message);
  endfunction

  function automatic void group(string name);
    group_name  = name;
    group_start = errors;
  endfunction

  function automatic void group_end();
    if (errors == group_start) $display("check %s ok", group_name);
    else $display("check %s FAILED with %0d errors", group_name, errors - group_start);
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // ==========================================================================
  // Pseudo-random sources
  // ==========================================================================
  // Own generators keep every run identical whatever seed the simulator uses.
  logic [31:0] noise_state = 32'h1F2E_3D4C;
  logic [31:0] plan_state  = 32'h9E37_79B9;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [31:0] next_noise();
    noise_state = xorshift(noise_state);
    return noise_state;
  endfunction

  function automatic logic [31:0] next_plan();
    plan_state = xorshift(plan_state);
    return plan_state;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real     period_ns     = 0.709;
  real     pclk_phase_ns = 3.217;
  real     clk_high_ns   = 0.354;
  real     clk_low_ns    = 0.355;
  longint  clk_period_ps = 709;
  longint  pclk_phase_ps = 3217;
  longint  cycle         = 0;
  longint  pcycle        = 0;
  realtime clk_rise_at   = 0.0;
  realtime pclk_rise_at  = 0.0;
  event    apb_sample;

  initial begin : core_clock
    int total_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    total_ps    = int'(period_ns * 1000.0);
    clk_period_ps = total_ps;
    clk_high_ns = (total_ps / 2) / 1000.0;
    clk_low_ns  = (total_ps - total_ps / 2) / 1000.0;
    #(0.5);
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  // APB outputs are sampled 100 ps ahead of the rising edge, where every
  // simulator shows the values that the edge will see.
  initial begin : apb_clock
    if (!$value$plusargs("pclk_phase=%f", pclk_phase_ns)) pclk_phase_ns = 3.217;
    pclk_phase_ps = longint'($rtoi(pclk_phase_ns * 1000.0 + 0.5));
    #(pclk_phase_ns);
    forever begin
      pclk = 1'b1;
      #(5.0);
      pclk = 1'b0;
      #(4.9);
      -> apb_sample;
      #(0.1);
    end
  end

  always @(posedge clk) begin
    cycle       <= cycle + 1;
    clk_rise_at <= $realtime;
  end

  always @(posedge pclk) begin
    pcycle       <= pcycle + 1;
    pclk_rise_at <= $realtime;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  real watchdog_us = 400.0;

  initial begin : watchdog
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("ERROR watchdog: the run did not end within %0.1f us of simulated time", watchdog_us);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // ==========================================================================
  // Reset tracking
  // ==========================================================================
  int core_low_edges  = 0;
  int core_high_edges = 0;
  int core_held_edges = 0;
  bit core_reset_seen = 1'b0;
  int apb_low_edges   = 0;
  int apb_high_edges  = 0;
  int apb_held_edges  = 0;
  bit apb_reset_seen  = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      core_low_edges  <= core_low_edges + 1;
      core_high_edges <= 0;
      if (core_low_edges >= 2) core_reset_seen <= 1'b1;
    end else begin
      if (core_high_edges == 0) core_held_edges <= core_low_edges;
      core_high_edges <= core_high_edges + 1;
      core_low_edges  <= 0;
    end
  end

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      apb_low_edges  <= apb_low_edges + 1;
      apb_high_edges <= 0;
      if (apb_low_edges >= 2) apb_reset_seen <= 1'b1;
    end else begin
      if (apb_high_edges == 0) apb_held_edges <= apb_low_edges;
      apb_high_edges <= apb_high_edges + 1;
      apb_low_edges  <= 0;
    end
  end

  // The domain is surely in reset from the third edge with its reset low and
  // up to the second edge after release (two-flop synchronizer).
  function automatic bit core_surely_in_reset();
    return (core_high_edges == 0 && core_low_edges >= 3) ||
           (core_high_edges >= 1 && core_high_edges <= 2 && core_held_edges >= 3);
  endfunction

  // pready may follow the synchronized reset combinationally, so one edge less
  function automatic bit apb_surely_in_reset();
    return (apb_high_edges == 0 && apb_low_edges >= 3) ||
           (apb_high_edges == 1 && apb_held_edges >= 3);
  endfunction

  function automatic bit apb_near_reset();
    return presetn !== 1'b1 || apb_high_edges <= 3;
  endfunction

  // ==========================================================================
  // Case data
  // ==========================================================================
  string       case_root = "tests/cases";
  string       case_name = "";
  logic [32:0] params_mem [0:31];
  logic [32:0] table_mem  [0:MAX_TABLE-1];
  logic [32:0] band_a_mem [0:MAX_PAIRS-1];
  logic [32:0] band_b_mem [0:MAX_PAIRS-1];
  logic [32:0] obs_mem    [0:MAX_OBS-1];
  logic [32:0] dac_mem    [0:MAX_DAC-1];
  logic [32:0] dec_a_mem  [0:MAX_DEC-1];
  logic [32:0] dec_b_mem  [0:MAX_DEC-1];

  int          n_pairs     = 0;
  int          n_obs       = 0;
  int          stream_len  = 0;
  int          p_lo        = 0;
  int          n_cand      = 1;
  int          n_entries   = 0;
  int          n_dec       = 0;
  int          case_k      = 0;
  bit          case_swap   = 1'b0;
  int          dut_k       = 0;

  function automatic logic [31:0] cfg_word(int base, int field);
    return params_mem[base + field][31:0];
  endfunction

  function automatic int words_in(string what, int size, int need);
    if (need > size) error($sformatf("case %s: %s needs %0d words, the bench holds %0d", case_name, what, need, size));
    return need;
  endfunction

  task automatic load_case(string name);
    string dir;
    int    count;
    case_name = name;
    dir       = {case_root, "/", name, "/"};
    foreach (params_mem[i]) params_mem[i] = {1'b1, 32'h0};
    foreach (table_mem[i])  table_mem[i]  = {1'b1, 32'h0};
    foreach (band_a_mem[i]) band_a_mem[i] = {1'b1, 32'h0};
    foreach (band_b_mem[i]) band_b_mem[i] = {1'b1, 32'h0};
    foreach (obs_mem[i])    obs_mem[i]    = {1'b1, 32'h0};
    foreach (dac_mem[i])    dac_mem[i]    = {1'b1, 32'h0};
    foreach (dec_a_mem[i])  dec_a_mem[i]  = {1'b1, 32'h0};
    foreach (dec_b_mem[i])  dec_b_mem[i]  = {1'b1, 32'h0};
    $readmemh({dir, "params.hex"}, params_mem);
    $readmemh({dir, "tables.hex"}, table_mem);
    $readmemh({dir, "band_a.hex"}, band_a_mem);
    $readmemh({dir, "band_b.hex"}, band_b_mem);
    $readmemh({dir, "obs.hex"},    obs_mem);
    $readmemh({dir, "dac.hex"},    dac_mem);
    $readmemh({dir, "dec_a.hex"},  dec_a_mem);
    $readmemh({dir, "dec_b.hex"},  dec_b_mem);

    // a word left at its fill value means the file was short
    count = 0;
    while (count < 32 && params_mem[count][32] == 1'b0) count++;
    if (count != 32) error($sformatf("case %s: params.hex holds %0d words, not 32", name, count));
    case_swap  = params_mem[16][0];
    n_pairs    = words_in("band_a.hex", MAX_PAIRS - 1, params_mem[17][31:0]);
    n_obs      = words_in("obs.hex", MAX_OBS, params_mem[18][31:0]);
    stream_len = params_mem[19][31:0];
    p_lo       = params_mem[20][31:0];
    n_cand     = params_mem[21][31:0];
    n_entries  = params_mem[22][31:0];
    n_dec      = params_mem[23][31:0];
    case_k     = params_mem[24][31:0];
    void'(words_in("dac.hex", MAX_DAC, n_cand * stream_len));
    void'(words_in("dec_a.hex", MAX_DEC, n_cand * n_dec));
    void'(words_in("tables.hex", MAX_TABLE, 9 * n_entries));
    if (n_cand < 1) error($sformatf("case %s: no candidate stream", name));
    if (stream_len != 4 * n_pairs) error($sformatf("case %s: stream of %0d samples for %0d pairs", name, stream_len, n_pairs));
    if (n_pairs > 0 && (band_a_mem[n_pairs-1][32] || band_b_mem[n_pairs-1][32]))
      error($sformatf("case %s: band files shorter than %0d pairs", name, n_pairs));
    if (n_obs > 0 && obs_mem[n_obs-1][32]) error($sformatf("case %s: obs.hex shorter than %0d", name, n_obs));
    if (n_cand * stream_len > 0 && dac_mem[n_cand*stream_len-1][32]) error($sformatf("case %s: dac.hex is short", name));
    if (n_cand * n_dec > 0 && (dec_a_mem[n_cand*n_dec-1][32] || dec_b_mem[n_cand*n_dec-1][32]))
      error($sformatf("case %s: dec files are short", name));
    if (n_entries > 0 && table_mem[9*n_entries-1][32]) error($sformatf("case %s: tables.hex is short", name));
    if (dut_k != 0 && case_k != dut_k) error($sformatf("case %s was made for K = %0d, the design has K = %0d", name, case_k, dut_k));
    note($sformatf("case %s: N %0d, obs %0d, C %0d, P_lo %0d, entries %0d", name, n_pairs, n_obs, n_cand, p_lo, n_entries));
  endtask

  // ==========================================================================
  // Core-side drivers
  // ==========================================================================
  typedef struct {
    longint at;       // edge that samples the valid
    int     index;    // sample index, or -1 for a sample the bench never expects to be used
  } slot_t;

  slot_t  sched_a [$];
  slot_t  sched_b [$];
  slot_t  sched_o [$];
  longint arrival_a [0:MAX_PAIRS-1];
  longint arrival_b [0:MAX_PAIRS-1];
  int     obs_driven   = 0;
  bit     garbage_on   = 1'b0;

  // Invalid cycles carry noise on the data ports to show that only the valid counts.
  always @(negedge clk) begin : band_driver
    slot_t slot;
    band_a_valid = 1'b0;
    band_b_valid = 1'b0;
    obs_valid    = 1'b0;
    band_a_data  = next_noise();
    band_b_data  = next_noise();
    obs_data     = next_noise();
    if (garbage_on) begin
      band_a_valid = next_noise() % 3 == 0;
      band_b_valid = next_noise() % 3 == 0;
      obs_valid    = next_noise() % 2 == 0;
    end

    if (sched_a.size() != 0) begin
      if (sched_a[0].at <= cycle) error("band A schedule slipped");
      if (sched_a[0].at == cycle + 1) begin
        slot = sched_a.pop_front();
        band_a_valid = 1'b1;
        if (slot.index >= 0) begin
          band_a_data = band_a_mem[slot.index][31:0];
          arrival_a[slot.index] = cycle + 1;
        end
      end
    end

    if (sched_b.size() != 0) begin
      if (sched_b[0].at <= cycle) error("band B schedule slipped");
      if (sched_b[0].at == cycle + 1) begin
        slot = sched_b.pop_front();
        band_b_valid = 1'b1;
        if (slot.index >= 0) begin
          band_b_data = band_b_mem[slot.index][31:0];
          arrival_b[slot.index] = cycle + 1;
        end
      end
    end

    if (sched_o.size() != 0) begin
      if (sched_o[0].at <= cycle) error("obs schedule slipped");
      if (sched_o[0].at == cycle + 1) begin
        slot = sched_o.pop_front();
        obs_valid = 1'b1;
        obs_data  = obs_mem[slot.index][31:0];
        obs_driven++;
      end
    end
  end

  function automatic bit traffic_idle();
    return sched_a.size() == 0 && sched_b.size() == 0 && sched_o.size() == 0;
  endfunction

  function automatic void flush_schedules();
    sched_a.delete();
    sched_b.delete();
    sched_o.delete();
  endfunction

  function automatic void push_slot(int lane, longint at, int index);
    slot_t slot;
    slot.at    = at;
    slot.index = index;
    case (lane)
      0: begin
        if (sched_a.size() != 0 && sched_a[$].at >= at) error("bench: band A slots out of order");
        sched_a.push_back(slot);
      end
      1: begin
        if (sched_b.size() != 0 && sched_b[$].at >= at) error("bench: band B slots out of order");
        sched_b.push_back(slot);
      end
      default: begin
        if (sched_o.size() != 0 && sched_o[$].at >= at) error("bench: obs slots out of order");
        sched_o.push_back(slot);
      end
    endcase
  endfunction

  // ==========================================================================
  // Pacing
  // ==========================================================================
  longint pace_time [2][0:MAX_PAIRS+15];

  // Mixed pacing draws 4 or 5 cycles and keeps the running time within 1.5
  // cycles of 4.5 per sample.
  function automatic void make_pace(int lane, int mode, int count, longint start, int gap_at);
    longint at    = start;
    int     drift = 0;
    int     step;
    for (int k = 0; k < count; k++) begin
      pace_time[lane][k] = at;
      case (mode)
        PACE_4:  step = 4;
        PACE_5:  step = 5;
        default: begin
          step = next_plan() % 2 == 0 ? 4 : 5;
          if (drift + 2 * step - 9 > 3)  step = 4;
          if (drift + 2 * step - 9 < -3) step = 5;
        end
      endcase
      if (k == gap_at) step = 3;
      drift += 2 * step - 9;
      at    += step;
    end
  endfunction

  // obs traffic of a plan
  localparam int OBS_NONE = 0;
  localparam int OBS_STEP = 1;
  localparam int OBS_TAIL = 2;

  longint last_obs_at    = 0;
  longint traffic_origin = 0;

  typedef struct {
    int         first, count;
    longint     start;
    int         mode_a, mode_b, skew_b, lost_b_at, gap_a_at, gap_b_at;
    logic [1:0] enable;
    int         obs_mode;
  } plan_t;

  bit     plan_request = 1'b0;
  plan_t  plan_args;

  // Planning and output checks also run in server processes of their own,
  // so that each is compiled once.
  task automatic plan_pairs(int first, int count, longint start, int mode_a, int mode_b,
                            int skew_b, int lost_b_at, int gap_a_at, int gap_b_at,
                            logic [1:0] enable, int obs_mode);
    plan_args = '{first, count, start, mode_a, mode_b, skew_b, lost_b_at, gap_a_at, gap_b_at, enable, obs_mode};
    plan_request = 1'b1;
    wait (plan_request == 1'b0);
  endtask

  initial begin : plan_server
    forever begin
      wait (plan_request == 1'b1);
      plan_now(plan_args.first, plan_args.count, plan_args.start, plan_args.mode_a, plan_args.mode_b,
               plan_args.skew_b, plan_args.lost_b_at, plan_args.gap_a_at, plan_args.gap_b_at,
               plan_args.enable, plan_args.obs_mode);
      plan_request = 1'b0;
    end
  end

  // Schedules pairs first .. first+count-1. A disabled band gets noise
  // valids in its slots. Obs samples 4k .. 4k+3 go with band A's slot of
  // pair k, which keeps the obs stream in step with the pairs, as the case
  // files assume for the obs offset load of an apply.
  function automatic void plan_now(int first, int count, longint start, int mode_a, int mode_b,
                                   int skew_b, int lost_b_at, int gap_a_at, int gap_b_at,
                                   logic [1:0] enable, int obs_mode);
    longint start_a = start;
    longint start_b = start + skew_b;
    int     slot;
    if (skew_b < 0) begin
      start_a = start - skew_b;
      start_b = start;
    end
    make_pace(0, mode_a, count + 2, start_a, gap_a_at);
    make_pace(1, mode_b, count + 2, start_b, gap_b_at);

    for (int k = 0; k < count; k++) begin
      if (enable[0]) push_slot(0, pace_time[0][k], first + k);
      else if (next_plan() % 2 == 0) push_slot(0, pace_time[0][k], -1);
    end
    if (lost_b_at >= 0) push_slot(0, pace_time[0][count], -1);

    for (int k = 0; k < count; k++) begin
      slot = (lost_b_at >= 0 && k >= lost_b_at) ? k + 1 : k;
      if (enable[1]) push_slot(1, pace_time[1][slot], first + k);
      else if (next_plan() % 2 == 0) push_slot(1, pace_time[1][slot], -1);
    end

    if (first == 0) traffic_origin = start_a;
    for (int k = 0; k < count && obs_mode != OBS_NONE; k++) begin
      for (int j = 0; j < 4; j++) begin
        int     index = 4 * (first + k) + j;
        longint at    = pace_time[0][k] + j;
        if (index >= n_obs) break;
        if (at <= last_obs_at) at = last_obs_at + 1;
        if (at <= cycle + 1) at = cycle + 2;
        push_slot(2, at, index);
        last_obs_at = at;
      end
    end

    // the rest of the obs stream follows at the last band pacing
    if (obs_mode == OBS_TAIL) begin
      longint at = last_obs_at;
      for (int index = 4 * (first + count); index < n_obs; index++) begin
        at += (index % 4 == 0) ? 2 : 1;
        push_slot(2, at, index);
        last_obs_at = at;
      end
    end
  endfunction

  // ==========================================================================
  // DAC monitor
  // ==========================================================================
  logic [31:0] got      [0:MAX_OUT-1];
  longint      got_edge [0:MAX_OUT-1];
  realtime     got_time [0:MAX_OUT-1];
  int          got_n    = 0;

  always @(negedge clk) begin : dac_monitor
    if (core_reset_seen) begin
      if ($isunknown(dac_valid)) error("dac_valid is unknown after reset");
      if (core_surely_in_reset() && dac_valid !== 1'b0) error("dac_valid is high while the core is in reset");
      if (dac_valid === 1'b1) begin
        if ($isunknown(dac_data)) error("dac_data is unknown with dac_valid");
        if (got_n < MAX_OUT) begin
          got[got_n]      = dac_data;
          got_edge[got_n] = cycle;
          got_time[got_n] = $realtime;
        end
        got_n++;
      end
    end
  end

  // ==========================================================================
  // APB monitor
  // ==========================================================================
  always @(apb_sample) begin : apb_monitor
    if (apb_reset_seen) begin
      if ($isunknown(pready)) error("pready is unknown after reset");
      if ($isunknown(irq)) error("irq is unknown after reset");
      if (psel === 1'b1 && penable === 1'b1 && pready === 1'b1 && $isunknown(pslverr))
        error("pslverr is unknown at the end of an access");
    end
    if (apb_surely_in_reset() && pready !== 1'b0) error("pready is high while the APB domain is in reset");
    if (presetn === 1'b0 && apb_low_edges >= 4 && irq !== 1'b0) error("irq is high during the APB reset");
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  realtime apb_free_at     = -1.0;
  longint  apb_setup_cycle = 0;
  longint  apb_done_cycle  = 0;
  int      apb_waits       = 0;
  bit      apb_aborted     = 1'b0;
  int      apb_timeout     = 600;
  bit      apb_data_unknown_ok = 1'b0;

  // Every access runs in one server process. Verilator copies a timed task
  // into each caller, and the bench has hundreds of accesses.
  bit          apb_request   = 1'b0;
  bit          apb_req_write = 1'b0;
  logic [11:0] apb_req_addr  = '0;
  logic [31:0] apb_req_wdata = '0;
  logic [31:0] apb_rsp_data  = '0;
  bit          apb_rsp_err   = 1'b0;

  task automatic apb_xfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit err);
    apb_req_write = write;
    apb_req_addr  = addr;
    apb_req_wdata = wdata;
    apb_request   = 1'b1;
    wait (apb_request == 1'b0);
    rdata = apb_rsp_data;
    err   = apb_rsp_err;
  endtask

  initial begin : apb_server
    forever begin
      wait (apb_request == 1'b1);
      apb_access(apb_req_write, apb_req_addr, apb_req_wdata, apb_rsp_data, apb_rsp_err);
      apb_request = 1'b0;
    end
  end

  // Each access is SETUP, ACCESS until pready, then idle unless the next one
  // starts on that falling edge. An APB reset ends the master's access.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    bit near_reset = 1'b0;
    if ($realtime != apb_free_at) @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = write ? wdata : next_noise();
    apb_setup_cycle = cycle;
    @(negedge pclk);
    penable     = 1'b1;
    apb_waits   = 0;
    apb_aborted = 1'b0;
    forever begin
      @(apb_sample);
      if (apb_near_reset()) near_reset = 1'b1;
      if (presetn !== 1'b1) begin
        apb_aborted = 1'b1;
        break;
      end
      if (pready === 1'b1) break;
      apb_waits++;
      if (apb_waits > apb_timeout) begin
        error($sformatf("APB access to 0x%03h timed out after %0d wait states", addr, apb_waits));
        apb_aborted = 1'b1;
        break;
      end
    end
    rdata          = prdata;
    err            = pslverr;
    apb_done_cycle = cycle;
    if (!apb_aborted) begin
      if ($isunknown(pslverr)) error($sformatf("pslverr unknown at 0x%03h", addr));
      if (!write && pslverr === 1'b0 && !apb_data_unknown_ok && $isunknown(prdata)) error($sformatf("prdata unknown reading 0x%03h", addr));
      if (addr < 12'h100 && apb_waits != 0 && !near_reset)
        error($sformatf("APB-domain register 0x%03h took %0d wait states", addr, apb_waits));
    end else begin
      err = 1'b1;
    end
    @(negedge pclk);
    psel        = 1'b0;
    penable     = 1'b0;
    pwrite      = 1'b0;
    apb_free_at = $realtime;
  endtask

  task automatic wr(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          err;
    apb_xfer(1'b1, addr, data, unused, err);
    if (err) error($sformatf("write of 0x%08h to 0x%03h ended with pslverr", data, addr));
  endtask

  task automatic rd(input logic [11:0] addr, output logic [31:0] data);
    bit err;
    apb_xfer(1'b0, addr, '0, data, err);
    if (err) error($sformatf("read of 0x%03h ended with pslverr", addr));
  endtask

  task automatic rd_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    rd(addr, data);
    if ((data & mask) !== (expected & mask))
      error($sformatf("%s: read 0x%08h at 0x%03h, expected 0x%08h (mask 0x%08h)", what, data, addr, expected, mask));
  endtask

  task automatic wr_expect_error(input logic [11:0] addr, input logic [31:0] data, input string what);
    logic [31:0] unused;
    bit          err;
    apb_xfer(1'b1, addr, data, unused, err);
    if (!err) error($sformatf("%s: write to 0x%03h did not end with pslverr", what, addr));
  endtask

  task automatic rd_expect_error(input logic [11:0] addr, input string what);
    logic [31:0] unused;
    bit          err;
    apb_xfer(1'b0, addr, '0, unused, err);
    if (!err) error($sformatf("%s: read of 0x%03h did not end with pslverr", what, addr));
  endtask

  // Sets up the next access on the first falling pclk edge from which the
  // core cycle count is at least `earliest` and (cycle - origin) mod period
  // equals offset.
  task automatic align_apb(longint earliest, longint origin, int period, int offset);
    int tries = 0;
    forever begin
      @(negedge pclk);
      if (cycle >= earliest && (cycle - origin) % period == offset) break;
      tries++;
      if (tries > 400) begin
        error("bench: no pclk edge met the wanted phase");
        break;
      end
    end
    apb_free_at = $realtime;
  endtask

  // Edge n of clk rises at 0.5 ns + (n - 1) periods, and pclk falls at its
  // phase + 5 ns + m x 10 ns. $realtime goes through a variable, since
  // $rtoi in Verilator 5 reads it as an integer.
  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'($rtoi(now * 1000.0 + 0.5));
  endfunction

  function automatic longint fall_ps(longint m);
    return pclk_phase_ps + 5000 + 10000 * m;
  endfunction

  function automatic longint edge_at_ps(longint clk_edge);
    return 500 + (clk_edge - 1) * clk_period_ps;
  endfunction

  function automatic longint edge_after_ps(longint t_ps);
    return t_ps < 500 ? 1 : (t_ps - 500) / clk_period_ps + 2;
  endfunction

  // Traffic start at or after `base` for which the first falling pclk edge
  // with cycle >= start + lead is already at the wanted phase. Without it
  // align_apb waits for the phase to drift round, which at some periods
  // takes twenty pclk cycles and carries an apply out of its case window.
  function automatic longint phase_start(longint base, longint lead, int period, int offset);
    longint m = (now_ps() - pclk_phase_ps - 5000) / 10000 + 1;
    for (longint start = base; start < base + 4 * period; start++) begin
      longint fall = m;
      while (edge_after_ps(fall_ps(fall)) - 1 < start + lead) fall++;
      if ((edge_after_ps(fall_ps(fall)) - 1 - start) % period == offset) return start;
    end
    error("bench: no traffic start puts a pclk edge at the wanted phase");
    return base;
  endfunction

  // ==========================================================================
  // Bench copies of the DUT state
  // ==========================================================================
  logic [31:0] staged   [8];
  logic [31:0] live     [8];
  logic [31:0] staging  [8];
  bit          staging_known = 1'b1;
  bit          active_bank   = 1'b0;

  function automatic void apb_state_reset();
    foreach (staged[i])  staged[i]  = CFG_RESET[i];
    foreach (staging[i]) staging[i] = '0;
    staging_known = 1'b1;
  endfunction

  function automatic void core_state_reset();
    foreach (live[i]) live[i] = CFG_RESET[i];
    active_bank = 1'b0;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  longint core_release_cycle = 0;

  // Moves a release that would fall within 30 ps of a rising edge.
  task automatic clear_of_edges();
    realtime since;
    since = $realtime - clk_rise_at;
    if (since < 0.03 || since > period_ns - 0.03) #(0.07);
    since = $realtime - pclk_rise_at;
    if (since < 0.03 || since > 9.97) #(0.07);
  endtask

  // Holds the chosen resets low for width_ns from now. The bench drives noise
  // valids while the core is surely in reset, to show that they are ignored.
  task automatic pulse_resets(bit core, bit apb, real width_ns);
    if (core) begin
      rst_n = 1'b0;
      flush_schedules();
      fork
        begin
          repeat (3) @(posedge clk);
          if (rst_n === 1'b0) garbage_on = 1'b1;
        end
      join_none
    end
    if (apb) presetn = 1'b0;
    #(width_ns - 4.0 * period_ns);
    garbage_on = 1'b0;
    #(4.0 * period_ns);
    clear_of_edges();
    if (core) begin
      rst_n              = 1'b1;
      core_release_cycle = cycle;
      obs_driven         = 0;
      core_state_reset();
    end
    if (apb) begin
      presetn = 1'b1;
      apb_state_reset();
    end
  endtask

  // First edge at which the core samples its ports out of reset.
  function automatic longint first_core_edge();
    longint earliest = core_release_cycle + 3;
    return earliest > cycle + 1 ? earliest : cycle + 2;
  endfunction

  // Core accesses end with pslverr until the APB side sees the core out of reset.
  task automatic wait_core_access();
    logic [31:0] data;
    bit          err;
    for (int tries = 0; tries < 40; tries++) begin
      apb_xfer(1'b0, REG_STATUS, '0, data, err);
      if (!err) return;
    end
    error("core resources still answer with pslverr long after the core reset");
  endtask

  task automatic power_up(real width_ns);
    rst_n   = 1'b0;
    presetn = 1'b0;
    apb_state_reset();
    core_state_reset();
    #(width_ns);
    clear_of_edges();
    rst_n              = 1'b1;
    core_release_cycle = cycle;
    #(1.37);
    clear_of_edges();
    presetn = 1'b1;
    wait_core_access();
    read_id();
  endtask

  task automatic read_id();
    logic [31:0] id;
    rd(REG_ID, id);
    if (id[31:8] !== 24'h4450_01) error($sformatf("ID reads 0x%08h", id));
    dut_k = id[7:0];
    if (dut_k < 2 || dut_k > 7) error($sformatf("ID gives K = %0d, outside 2 to 7", dut_k));
  endtask

  // ==========================================================================
  // Configuration and tables
  // ==========================================================================
  task automatic stage_config(int base);
    for (int i = 0; i < 8; i++) begin
      wr(CFG_ADDR[i], cfg_word(base, i));
      staged[i] = cfg_word(base, i) & CFG_MASK[i];
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    rd(REG_STATUS, status);
  endtask

  // Applies the staged configuration with the bands idle and checks that the
  // named pair is the next one to be issued.
  task automatic apply_idle(bit swap);
    logic [31:0] index, pairs, status;
    wr(REG_APPLY, {31'b0, swap});
    foreach (live[i]) live[i] = staged[i];
    if (swap) active_bank = !active_bank;
    rd(REG_APPLY_INDEX, index);
    rd(REG_PAIR_COUNT, pairs);
    if (index[15:0] !== pairs[15:0])
      error($sformatf("idle apply named pair %0d, the next pair is %0d", index[15:0], pairs[15:0]));
    read_status(status);
    if (status[ST_BANK] !== active_bank) error($sformatf("active bank %0b after the apply, expected %0b", status[ST_BANK], active_bank));
  endtask

  function automatic logic [31:0] entry_word(int entry, int tap, bit invert);
    logic [31:0] word = table_mem[9 * entry + 1 + tap][31:0];
    return invert ? ~word : word;
  endfunction

  function automatic logic [31:0] entry_head(int entry);
    return table_mem[9 * entry][31:0];
  endfunction

  function automatic logic [31:0] entry_fields(int entry);
    return entry_head(entry) & 32'h0000_033F;
  endfunction

  task automatic write_staging(int tap, logic [31:0] word);
    if (!staging_known || staging[tap] !== word) begin
      wr(REG_TABLE_DATA0 + 12'(4 * tap), word);
      staging[tap] = word;
    end
  endtask

  // Taps above K-1 are written as zero whatever the staging holds, so only
  // the tables run stages them.
  bit stage_all_taps = 1'b0;

  task automatic table_write(int entry, bit invert);
    for (int tap = 0; tap < (stage_all_taps ? 8 : dut_k); tap++) write_staging(tap, entry_word(entry, tap, invert));
    staging_known = 1'b1;
    wr(REG_TABLE_WRITE, entry_fields(entry));
  endtask

  // Reads the shadow word of an entry back through TABLE_DATA. Taps above
  // K-1 must read as zero.
  task automatic table_check(int entry, bit invert, string what);
    logic [31:0] word, expected;
    wr(REG_TABLE_READ, entry_fields(entry));
    staging_known = 1'b0;
    for (int tap = 0; tap < 8; tap++) begin
      rd(REG_TABLE_DATA0 + 12'(4 * tap), word);
      expected = tap < dut_k ? entry_word(entry, tap, invert) : 32'h0;
      staging[tap] = word;
      if (word !== expected)
        error($sformatf("%s: entry %0d (head 0x%05h) tap %0d reads 0x%08h, expected 0x%08h",
                        what, entry, entry_head(entry), tap, word, expected));
    end
    staging_known = 1'b1;
  endtask

  // Bank 1 goes in through the shadow, a swap makes bank 0 the shadow, and a
  // second swap makes bank 0 active again.
  task automatic load_tables();
    if (active_bank != 1'b0) error("bench: tables loaded with bank 1 active");
    for (int e = 0; e < n_entries; e++) if (entry_head(e)[16] == 1'b1) table_write(e, 1'b0);
    apply_idle(1'b1);
    for (int e = 0; e < n_entries; e++) if (entry_head(e)[16] == 1'b0) table_write(e, 1'b0);
    apply_idle(1'b1);
  endtask

  // Core reset at the minimum length, then the first configuration.
  task automatic restart_core(int base);
    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
    wait_core_access();
    stage_config(base);
    apply_idle(1'b0);
  endtask

  task automatic start_case(string name);
    load_case(name);
    load_tables();
    stage_config(0);
    apply_idle(1'b0);
  endtask

  // ==========================================================================
  // Output checks
  // ==========================================================================
  logic [1:0] seg_enable       = 2'b11;
  logic [1:0] seg_enable_after = 2'b11;
  int         seg_split        = 1 << 30;

  task automatic seg_start();
    if (!traffic_idle()) error("bench: segment started with traffic still scheduled");
    got_n            = 0;
    seg_enable       = live[0][1:0];
    seg_enable_after = live[0][1:0];
    seg_split        = 1 << 30;
    last_obs_at      = cycle;
    foreach (arrival_a[i]) arrival_a[i] = -1;
    foreach (arrival_b[i]) arrival_b[i] = -1;
  endtask

  // Waits for the schedules to drain and for `expected` outputs, then a
  // little longer to catch any extra output.
  task automatic wait_outputs(int expected);
    int idle = 0;
    while (!traffic_idle()) @(negedge clk);
    while (got_n < expected && idle < 400) begin
      @(negedge clk);
      idle++;
    end
    repeat (40) @(negedge clk);
  endtask

  function automatic longint pair_ready(int pair);
    logic [1:0] enable = pair >= seg_split ? seg_enable_after : seg_enable;
    longint     ready  = -1;
    if (enable[0]) ready = arrival_a[pair];
    if (enable[1] && arrival_b[pair] > ready) ready = arrival_b[pair];
    return ready;
  endfunction

  // Compares the recorded outputs with candidate stream `stream` and, where
  // asked, their cycles with the issue rule of the specification: phase 0 of
  // pair i loads the composite register at max(R_i + 10, C_(i-1) + 4), R_i
  // being the edge that sampled the pair's later band sample.
  bit    check_request = 1'b0;
  string check_what;
  int    check_stream, check_pairs;
  bit    check_data, check_timing;

  task automatic check_outputs(string what, int stream, int pairs, bit data, bit timing);
    check_what    = what;
    check_stream  = stream;
    check_pairs   = pairs;
    check_data    = data;
    check_timing  = timing;
    check_request = 1'b1;
    wait (check_request == 1'b0);
  endtask

  initial begin : check_server
    forever begin
      wait (check_request == 1'b1);
      check_outputs_now(check_what, check_stream, check_pairs, check_data, check_timing);
      check_request = 1'b0;
    end
  end

  function automatic void check_outputs_now(string what, int stream, int pairs, bit data, bit timing);
    int     shown = 0;
    int     limit = got_n < 4 * pairs ? got_n : 4 * pairs;
    longint composite = 0;
    longint previous  = -100;
    longint ready;
    if (got_n != 4 * pairs) error($sformatf("%s: %0d DAC outputs, expected %0d", what, got_n, 4 * pairs));
    if (got_n > MAX_OUT) return;
    if (data) begin
      for (int n = 0; n < limit; n++) begin
        logic [31:0] expected = dac_mem[stream * stream_len + n][31:0];
        if (got[n] !== expected) begin
          if (shown < MAX_SHOWN)
            error($sformatf("%s: DAC mismatch at sample %0d (pair %0d phase %0d): got 0x%08h expected 0x%08h",
                            what, n, n / 4, n % 4, got[n], expected));
          else if (shown == MAX_SHOWN) error($sformatf("%s: further DAC mismatches not shown", what));
          shown++;
        end
      end
      if (shown > 0) note($sformatf("%s: %0d of %0d samples differ", what, shown, limit));
    end
    if (timing) begin
      shown = 0;
      for (int pair = 0; pair < limit / 4; pair++) begin
        ready = pair_ready(pair);
        if (ready < 0) begin
          error($sformatf("%s: bench has no arrival for pair %0d", what, pair));
          break;
        end
        composite = ready + PORT_TO_COMPOSITE;
        if (previous + 4 > composite) composite = previous + 4;
        previous = composite;
        for (int j = 0; j < 4; j++) begin
          longint expected = composite + COMPOSITE_TO_DAC + j;
          if (got_edge[4 * pair + j] != expected) begin
            if (shown < MAX_SHOWN)
              error($sformatf("%s: pair %0d phase %0d left the DAC port at edge %0d, expected %0d (later band sample at %0d)",
                              what, pair, j, got_edge[4 * pair + j], expected, ready));
            shown++;
          end
        end
      end
    end
  endfunction

  // Idle start: phase 0 at the DAC port 22 edges after the edge that sampled
  // both band valids, phases 1 to 3 on the next three edges.
  function automatic void check_idle_latency(string what);
    longint ready = pair_ready(0);
    if (got_n < 4 || ready < 0) begin
      error($sformatf("%s: no first pair to measure", what));
      return;
    end
    for (int j = 0; j < 4; j++)
      if (got_edge[j] - ready != PORT_TO_COMPOSITE + COMPOSITE_TO_DAC + j)
        error($sformatf("%s: phase %0d of the first pair left %0d edges after its band samples, expected %0d",
                        what, j, got_edge[j] - ready, PORT_TO_COMPOSITE + COMPOSITE_TO_DAC + j));
  endfunction

  // Composite phase-0 edge of a recorded pair.
  function automatic longint composite_edge(int pair);
    return got_edge[4 * pair] - COMPOSITE_TO_DAC;
  endfunction

  // A pair issued before the access began cannot be the named pair, and one
  // whose later sample arrived after the access ended must come at or after it.
  function automatic void check_named_pair(string what, int named, longint setup, longint done, int pairs);
    int lowest  = 0;
    int highest = pairs;
    for (int pair = 0; pair < pairs && 4 * pair < got_n; pair++)
      if (composite_edge(pair) <= setup) lowest = pair + 1;
    for (int pair = pairs - 1; pair >= 0; pair--)
      if (pair_ready(pair) >= done) highest = pair;
    if (named < lowest || named > highest)
      error($sformatf("%s: named pair %0d outside %0d to %0d given by the access at edges %0d to %0d",
                      what, named, lowest, highest, setup, done));
  endfunction

  task automatic check_count(logic [11:0] addr, int expected, int bits, string what);
    logic [31:0] data, mask;
    mask = (bits >= 32) ? 32'hFFFF_FFFF : ((32'h1 << bits) - 1);
    rd(addr, data);
    if ((data & mask) !== (32'(expected) & mask))
      error($sformatf("%s reads %0d, expected %0d", what, data & mask, 32'(expected) & mask));
  endtask

  task automatic check_flags(logic [3:0] expected, string what);
    logic [31:0] status;
    read_status(status);
    if (status[9:6] !== expected)
      error($sformatf("%s: STATUS flags [9:6] = %04b, expected %04b", what, status[9:6], expected));
  endtask

  task automatic check_irq(logic expected, string what);
    repeat (8) @(negedge pclk);
    @(apb_sample);
    if (irq !== expected) error($sformatf("%s: irq is %b, expected %b", what, irq, expected));
  endtask

  // Runs pairs 0 .. pairs-1 from the case against stream 0 and checks them.
  task automatic run_stream(string what, int pairs, int mode_a, int mode_b, int skew_b,
                            int lost_b_at, int gap_a_at, int gap_b_at, bit contiguous);
    seg_start();
    plan_pairs(0, pairs, first_core_edge() + 4, mode_a, mode_b, skew_b, lost_b_at, gap_a_at, gap_b_at,
                     seg_enable, pairs == n_pairs ? OBS_TAIL : OBS_STEP);
    wait_outputs(4 * pairs);
    check_outputs(what, 0, pairs, 1'b1, 1'b1);
    if (contiguous) check_contiguous(what);
  endtask

  function automatic void check_contiguous(string what);
    for (int n = 1; n < got_n && n < MAX_OUT; n++)
      if (got_edge[n] != got_edge[0] + n) begin
        error($sformatf("%s: DAC output %0d came %0d edges after output %0d, not back to back",
                        what, n, got_edge[n] - got_edge[n - 1], n - 1));
        break;
      end
  endfunction

  // ==========================================================================
  // Test: workload
  // ==========================================================================
  task automatic test_workload();
    real msps;
    power_up(60.0);
    start_case("fullscale");
    wr(REG_IRQ_ENABLE, 32'h6);

    group("workload stream");
    seg_start();
    plan_pairs(0, n_pairs, cycle + 8, PACE_MIXED, PACE_MIXED, 2, -1, -1, -1, seg_enable, OBS_TAIL);
    wait_outputs(4 * n_pairs);
    check_outputs("workload", 0, n_pairs, 1'b1, 1'b1);
    group_end();

    group("workload idle-start latency");
    check_idle_latency("workload");
    group_end();

    group("workload rate");
    if (got_n > 1 && got_n <= MAX_OUT) begin
      msps = 1000.0 * got_n / (got_time[got_n - 1] - got_time[0] + period_ns);
      $display("FIGURE composite_msps %0.1f", msps);
      $display("FIGURE cycles %0d", got_edge[got_n - 1] - got_edge[0] + 1);
      if (msps < 1228.8) error($sformatf("composite rate %0.1f MS/s is below 1228.8", msps));
    end else begin
      error("no composite rate measured");
    end
    group_end();

    group("workload counters");
    check_count(REG_PAIR_COUNT, n_pairs, 16, "PAIR_COUNT");
    check_count(REG_OBS_COUNT, obs_driven, 18, "OBS_COUNT");
    check_flags(4'b0000, "workload");
    check_irq(1'b0, "workload without flags");
    group_end();
  endtask

  // ==========================================================================
  // Test: full-rate workload
  // ==========================================================================
  // Both bands every 4 cycles, so the composite register takes a sample at
  // every edge. The capture starts about 100 pairs ahead of the apply and
  // runs through it.
  localparam int FULL_RATE_CAPTURE_LEAD = 100;

  task automatic test_fullrate();
    int          named, stream, start;
    longint      origin, setup, done;
    logic [31:0] data;
    real         msps, bound;
    power_up(60.0);
    start_case("full_rate");
    cap_words = cfg_word(0, 7) == 0 ? 256 : cfg_word(0, 7);
    cap_delay = cfg_word(0, 6) & 32'hFFFF;
    if (!case_swap || n_cand < 2) error("bench: case full_rate has no mid-run apply with a swap");
    wr(REG_IRQ_ENABLE, 32'h6);

    group("full-rate stream with a capture and an apply");
    stage_config(8);
    seg_start();
    origin = phase_start(cycle + 8, 4 * apply_lead(), 4, 0);
    plan_pairs(0, n_pairs, origin, PACE_4, PACE_4, 1, -1, -1, -1, seg_enable, OBS_TAIL);
    align_apb(origin + 4 * (p_lo - FULL_RATE_CAPTURE_LEAD), origin, 1, 0);
    wr(REG_CAPTURE_START, next_plan());
    setup = apb_setup_cycle;
    done  = apb_done_cycle;
    mid_run_apply("full_rate apply", 4, 0, origin, named);
    stream = stream_of("full_rate apply", named);
    check_outputs($sformatf("full_rate, named pair %0d", named), stream, n_pairs, 1'b1, 1'b1);
    check_streams_differ("full_rate", stream);
    note($sformatf("full_rate apply named pair %0d", named));
    group_end();

    group("full-rate DAC port without gaps");
    check_contiguous("full_rate");
    group_end();

    group("full-rate rate");
    bound = 1000.0 / period_ns;
    if (got_n > 1 && got_n <= MAX_OUT) begin
      msps = 1000.0 * got_n / (got_time[got_n - 1] - got_time[0] + period_ns);
      $display("FIGURE full_rate_msps %0.1f", msps);
      if (msps < bound - 0.01) error($sformatf("full rate %0.2f MS/s is below one sample a cycle, %0.2f", msps, bound));
    end else begin
      error("no full rate measured");
    end
    group_end();

    group("full-rate capture through the apply");
    wait_capture_done(4'b1111, "full_rate capture");
    rd(REG_CAPTURE_INDEX, data);
    start = data[15:0];
    check_named_pair("full_rate capture start", start, setup, done, n_pairs);
    if (start >= named) error($sformatf("full_rate: capture started at pair %0d, not ahead of the apply at %0d", start, named));
    check_memories($sformatf("full_rate capture at pair %0d", start), start, stream, 4'b1111);
    note($sformatf("full_rate capture started at pair %0d", start));
    group_end();

    group("full-rate counters");
    check_count(REG_PAIR_COUNT, n_pairs, 16, "PAIR_COUNT");
    check_count(REG_OBS_COUNT, obs_driven, 18, "OBS_COUNT");
    check_flags(4'b0000, "full_rate");
    check_irq(1'b0, "full_rate without flags");
    group_end();
  endtask

  // ==========================================================================
  // Test: skew
  // ==========================================================================
  // One stream in groups of pairs with band B late by 0, 1, .. 8 and back
  // down; a skew step of -1 at 4-cycle spacing gives a 3-cycle gap on band B.
  task automatic test_skew();
    int     per_group, first, count, skew, steps, mode;
    longint start;
    power_up(60.0);
    start_case("basic");

    for (int pass = 0; pass < 2; pass++) begin
      mode = pass == 0 ? PACE_4 : PACE_5;
      group($sformatf("skew 0 to 8 at %0d-cycle spacing", mode));
      if (pass != 0) restart_core(0);
      seg_start();
      steps     = 17;
      per_group = n_pairs / steps;
      first     = 0;
      start     = first_core_edge() + 4;
      for (int step = 0; step < steps; step++) begin
        skew  = step <= 8 ? step : 16 - step;
        count = step == steps - 1 ? n_pairs - first : per_group;
        plan_pairs(first, count, start, mode, mode, skew, -1, -1, -1, seg_enable, step == steps - 1 ? OBS_TAIL : OBS_STEP);
        start += mode * count;
        first += count;
      end
      wait_outputs(4 * n_pairs);
      check_outputs($sformatf("skew sweep %0d", mode), 0, n_pairs, 1'b1, 1'b1);
      check_flags(4'b0000, "skew sweep");
      group_end();
    end

    group("3-cycle gaps on both bands");
    restart_core(0);
    run_stream("gaps", n_pairs, PACE_5, PACE_5, 1, -1, n_pairs / 3, 2 * n_pairs / 3, 1'b0);
    check_flags(4'b0000, "gaps");
    group_end();

    group("mixed pacing with band B late by 6");
    restart_core(0);
    run_stream("mixed skew 6", n_pairs, PACE_MIXED, PACE_MIXED, 6, -1, -1, -1, 1'b0);
    check_flags(4'b0000, "mixed skew 6");
    group_end();

    group("4-cycle spacing, aligned bands");
    restart_core(0);
    run_stream("4-cycle skew 0", n_pairs, PACE_4, PACE_4, 0, -1, -1, -1, 1'b1);
    check_count(REG_PAIR_COUNT, n_pairs, 16, "PAIR_COUNT");
    check_flags(4'b0000, "4-cycle skew 0");
    group_end();

    group("4-cycle spacing, band B late by 3");
    restart_core(0);
    run_stream("4-cycle skew 3", n_pairs, PACE_4, PACE_4, 3, -1, -1, -1, 1'b1);
    check_flags(4'b0000, "4-cycle skew 3");
    group_end();

    group("4-cycle spacing, band A late by 2");
    restart_core(0);
    run_stream("4-cycle skew -2", n_pairs, PACE_4, PACE_4, -2, -1, -1, -1, 1'b1);
    check_flags(4'b0000, "4-cycle skew -2");
    group_end();

    // lost_b names its own lost slot in params.hex comments: slot N/2
    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
    wait_core_access();
    start_case("lost_b");
    group("lost band B valid, 5-cycle spacing");
    run_stream("lost_b 5", n_pairs, PACE_5, PACE_5, 2, n_pairs / 2, -1, -1, 1'b0);
    check_count(REG_PAIR_COUNT, n_pairs, 16, "PAIR_COUNT");
    check_flags(4'b0000, "lost_b 5");
    group_end();

    group("lost band B valid, 4-cycle spacing");
    restart_core(0);
    run_stream("lost_b 4", n_pairs, PACE_4, PACE_4, 0, n_pairs / 2, -1, -1, 1'b0);
    check_flags(4'b0000, "lost_b 4");
    group_end();
  endtask

  // ==========================================================================
  // Test: disabled band and saturation
  // ==========================================================================
  task automatic test_disabled();
    power_up(60.0);
    start_case("disabled_b");
    if (live[0][1:0] !== 2'b01) error($sformatf("case disabled_b has BAND_CTRL %0b", live[0][1:0]));

    group("band B disabled, band A every 4 cycles");
    run_stream("disabled_b 4", n_pairs, PACE_4, PACE_4, 1, -1, -1, -1, 1'b1);
    check_count(REG_PAIR_COUNT, n_pairs, 16, "PAIR_COUNT");
    check_flags(4'b0000, "disabled_b");
    group_end();

    group("band B disabled, mixed pacing");
    restart_core(0);
    run_stream("disabled_b mixed", n_pairs, PACE_MIXED, PACE_MIXED, 0, -1, -1, -1, 1'b0);
    check_flags(4'b0000, "disabled_b mixed");
    group_end();

    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
    wait_core_access();
    start_case("saturate");
    group("saturation");
    run_stream("saturate", n_pairs, PACE_MIXED, PACE_MIXED, 2, -1, -1, -1, 1'b0);
    check_flags(4'b0000, "saturate");
    group_end();
  endtask

  // ==========================================================================
  // Test: overrun and underrun
  // ==========================================================================
  // Band B stops while band A fills its FIFO with four samples and sends one
  // more, which must be dropped. Band B then catches up with the same
  // samples, so the stream still matches the model. The same is then done
  // with the bands swapped.
  task automatic test_overrun();
    longint at;
    int     stop_b, stop_a;
    power_up(60.0);
    start_case("basic");
    wr(REG_IRQ_ENABLE, 32'h6);
    stop_b = n_pairs / 3;
    stop_a = 2 * n_pairs / 3;

    group("overrun A and underrun B");
    seg_start();
    plan_pairs(0, stop_b, first_core_edge() + 4, PACE_5, PACE_5, 1, -1, -1, -1, 2'b11, OBS_NONE);
    wait_outputs(4 * stop_b);
    check_flags(4'b0000, "before the stop");
    check_irq(1'b0, "before the stop");

    at = cycle + 4;
    for (int k = 0; k < 4; k++) push_slot(0, at + 5 * k, stop_b + k);
    push_slot(0, at + 20, -1);
    wait_outputs(4 * stop_b);
    check_flags(4'b1001, "band B stopped");
    rd_expect(REG_IRQ_STATUS, 32'h6, 32'h7, "IRQ_STATUS with both flags");
    check_irq(1'b1, "overrun and underrun enabled");

    // the underrun condition persists, so only the overrun clears
    wr(REG_STATUS_CLEAR, 32'h3C0);
    check_flags(4'b1000, "clear while band B is still empty");
    rd_expect(REG_IRQ_STATUS, 32'h4, 32'h7, "IRQ_STATUS with the underrun");
    wr(REG_IRQ_ENABLE, 32'h2);
    check_irq(1'b0, "underrun masked");
    wr(REG_IRQ_ENABLE, 32'h4);
    check_irq(1'b1, "underrun enabled");

    // band B catches up with A's queued samples, then both run on
    at = cycle + 4;
    for (int k = 0; k < 4; k++) push_slot(1, at + 5 * k, stop_b + k);
    plan_pairs(stop_b + 4, stop_a - stop_b - 4, at + 25, PACE_5, PACE_5, 1, -1, -1, -1, 2'b11, OBS_NONE);
    wait_outputs(4 * stop_a);
    wr(REG_STATUS_CLEAR, 32'h3C0);
    check_flags(4'b0000, "after the clear");
    rd_expect(REG_IRQ_STATUS, 32'h0, 32'h7, "IRQ_STATUS after the clear");
    check_irq(1'b0, "flags cleared");
    group_end();

    group("overrun B and underrun A");
    at = cycle + 4;
    for (int k = 0; k < 4; k++) push_slot(1, at + 5 * k, stop_a + k);
    push_slot(1, at + 20, -1);
    wait_outputs(4 * stop_a);
    check_flags(4'b0110, "band A stopped");
    rd_expect(REG_IRQ_STATUS, 32'h6, 32'h7, "IRQ_STATUS with both flags");
    check_irq(1'b1, "underrun A");
    at = cycle + 4;
    for (int k = 0; k < 4; k++) push_slot(0, at + 5 * k, stop_a + k);
    plan_pairs(stop_a + 4, n_pairs - stop_a - 4, at + 25, PACE_5, PACE_5, 1, -1, -1, -1, 2'b11, OBS_NONE);
    wait_outputs(4 * n_pairs);
    check_flags(4'b0110, "band A caught up");
    wr(REG_STATUS_CLEAR, 32'h40);
    check_flags(4'b0110, "clear of the overrun A bit alone");
    wr(REG_STATUS_CLEAR, 32'h80);
    check_flags(4'b0100, "overrun B cleared, underrun A kept");
    wr(REG_STATUS_CLEAR, 32'h100);
    check_flags(4'b0000, "underrun A cleared");
    check_irq(1'b0, "all flags cleared");
    group_end();

    group("stream through the stops");
    check_outputs("overrun", 0, n_pairs, 1'b1, 1'b1);
    check_count(REG_PAIR_COUNT, n_pairs, 16, "PAIR_COUNT");
    group_end();
  endtask

  // ==========================================================================
  // Test: apply
  // ==========================================================================
  function automatic int stream_of(string what, int named);
    if (named < p_lo || named >= p_lo + n_cand) begin
      error($sformatf("%s: named pair %0d outside the case window %0d to %0d", what, named, p_lo, p_lo + n_cand - 1));
      return named < p_lo ? 0 : n_cand - 1;
    end
    return named - p_lo;
  endfunction

  // The named sample is only tested if the neighbouring candidates differ.
  function automatic void check_streams_differ(string what, int stream);
    for (int other = stream - 1; other <= stream + 1; other += 2) begin
      bit same = 1'b1;
      if (other < 0 || other >= n_cand) continue;
      for (int n = 0; n < stream_len; n++)
        if (dac_mem[other * stream_len + n] !== dac_mem[stream * stream_len + n]) same = 1'b0;
      if (same) error($sformatf("%s: candidate streams %0d and %0d are equal, the named pair is not tested", what, stream, other));
    end
  endfunction

  // Pair at which the apply's SETUP may start. The access takes about four
  // pairs to reach the core, which must stay inside the case window, and the
  // traffic start is chosen by phase_start so that no pclk edge is skipped.
  function automatic int apply_lead();
    return p_lo - 1;
  endfunction

  // `spacing` is the band period of the traffic in cycles, and the access
  // starts at cycle offset `offset` of a band period.
  task automatic mid_run_apply(string what, int spacing, int offset, longint origin, output int named);
    logic [31:0] index, status;
    longint      setup, done;
    align_apb(origin + spacing * apply_lead(), origin, spacing, offset);
    wr(REG_APPLY, {31'b0, case_swap});
    setup = apb_setup_cycle;
    done  = apb_done_cycle;
    foreach (live[i]) live[i] = staged[i];
    if (case_swap) active_bank = !active_bank;
    rd(REG_APPLY_INDEX, index);
    named = index[15:0];
    read_status(status);
    if (status[ST_BANK] !== active_bank) error($sformatf("%s: active bank %0b after the apply", what, status[ST_BANK]));
    wait_outputs(4 * n_pairs);
    seg_split        = named;
    seg_enable_after = live[0][1:0];
    check_named_pair(what, named, setup, done, n_pairs);
    read_status(status);
    if (status[ST_OBS_PENDING] !== 1'b0) error($sformatf("%s: obs load still pending after the obs stream", what));
  endtask

  task automatic test_apply();
    int named, stream, quiet, changed;
    int changed_entry [$];
    logic [31:0] status;
    power_up(60.0);
    load_case("apply");
    load_tables();

    for (int offset = 0; offset < 5; offset++) begin
      group($sformatf("apply at band-period offset %0d", offset));
      restart_core(0);
      stage_config(8);
      seg_start();
      plan_pairs(0, n_pairs, phase_start(cycle + 8, 5 * apply_lead(), 5, offset), PACE_5, PACE_5, 1, -1, -1, -1, seg_enable, OBS_TAIL);
      mid_run_apply($sformatf("apply offset %0d", offset), 5, offset, sched_a[0].at, named);
      stream = stream_of("apply", named);
      check_outputs($sformatf("apply offset %0d, named pair %0d", offset, named), stream, n_pairs, 1'b1, 1'b1);
      check_streams_differ("apply", stream);
      note($sformatf("apply offset %0d named pair %0d", offset, named));
      group_end();
    end

    // The apply is taken with the bands paused and is followed at once by
    // writes of inverted words, which must land in the new shadow bank.
    group("apply while paused, then table writes");
    restart_core(0);
    stage_config(8);
    quiet = p_lo + n_cand / 2;
    seg_start();
    plan_pairs(0, quiet, cycle + 8, PACE_5, PACE_5, 1, -1, -1, -1, seg_enable, OBS_STEP);
    wait_outputs(4 * quiet);
    wr(REG_APPLY, {31'b0, case_swap});
    foreach (live[i]) live[i] = staged[i];
    if (case_swap) active_bank = !active_bank;
    check_count(REG_APPLY_INDEX, quiet, 16, "APPLY_INDEX of the paused apply");
    read_status(status);
    if (status[ST_OBS_PENDING] !== 1'b1) error("obs load not pending while the obs stream is paused before its load index");
    changed = 0;
    for (int e = 0; e < n_entries && changed < 24; e++)
      if (entry_head(e)[16] == active_bank) begin
        table_write(e, 1'b1);
        changed_entry.push_back(e);
        changed++;
      end
    if (changed > 0) table_check(changed_entry[0], 1'b1, "shadow after the paused apply");
    read_status(status);
    if (status[ST_BANK] !== active_bank) error("active bank wrong after the paused apply");
    plan_pairs(quiet, n_pairs - quiet, cycle + 8, PACE_5, PACE_5, 1, -1, -1, -1, seg_enable, OBS_TAIL);
    wait_outputs(4 * n_pairs);
    seg_split        = quiet;
    seg_enable_after = live[0][1:0];
    check_outputs("paused apply", stream_of("paused apply", quiet), n_pairs, 1'b1, 1'b1);

    // put back what the shadow bank held before
    foreach (changed_entry[i]) begin
      for (int e = 0; e < n_entries; e++)
        if (entry_fields(e) == entry_fields(changed_entry[i]) && entry_head(e)[16] != active_bank) table_write(e, 1'b0);
    end
    group_end();

    group("obs load done after the obs stream");
    read_status(status);
    if (status[ST_OBS_PENDING] !== 1'b0) error("obs load still pending after the obs stream");
    group_end();
  endtask

  // ==========================================================================
  // Test: tables and APB errors
  // ==========================================================================
  task automatic test_tables();
    logic [31:0] earlier, pattern;
    logic [11:0] unmapped [12] = '{12'h030, 12'h034, 12'h038, 12'h03C, 12'h060, 12'h0FC,
                                   12'h12C, 12'h130, 12'h1FC, 12'h200, 12'h7F0, 12'hFFC};
    logic [11:0] read_only [8] = '{REG_ID, REG_IRQ_STATUS, REG_STATUS, REG_APPLY_INDEX,
                                   REG_CAPTURE_INDEX, REG_PAIR_COUNT, REG_OBS_COUNT, REG_CAP_DATA};
    logic [11:0] write_only [5] = '{REG_APPLY, REG_TABLE_WRITE, REG_TABLE_READ, REG_CAPTURE_START, REG_STATUS_CLEAR};
    power_up(60.0);

    group("register reset values");
    for (int i = 0; i < 8; i++) rd_expect(CFG_ADDR[i], CFG_RESET[i], CFG_MASK[i], "staged reset value");
    rd_expect(REG_CAP_ADDR, 0, 32'h7FF, "CAP_ADDR reset value");
    rd_expect(REG_IRQ_ENABLE, 0, 32'h7, "IRQ_ENABLE reset value");
    rd_expect(REG_IRQ_STATUS, 0, 32'h7, "IRQ_STATUS reset value");
    for (int tap = 0; tap < 8; tap++) rd_expect(REG_TABLE_DATA0 + 12'(4 * tap), 0, '1, "TABLE_DATA reset value");
    rd_expect(REG_STATUS, 0, 32'h7FF, "STATUS reset value");
    rd_expect(REG_APPLY_INDEX, 0, 32'hFFFF, "APPLY_INDEX reset value");
    rd_expect(REG_CAPTURE_INDEX, 0, 32'hFFFF, "CAPTURE_INDEX reset value");
    rd_expect(REG_PAIR_COUNT, 0, 32'hFFFF, "PAIR_COUNT reset value");
    rd_expect(REG_OBS_COUNT, 0, 32'h3FFFF, "OBS_COUNT reset value");
    check_irq(1'b0, "after reset");
    group_end();

    group("register write and read-back");
    for (int i = 0; i < 8; i++) begin
      pattern = next_plan();
      wr(CFG_ADDR[i], pattern);
      rd_expect(CFG_ADDR[i], pattern, CFG_MASK[i], "staged register");
      wr(CFG_ADDR[i] | 12'h3, ~pattern);
      rd_expect(CFG_ADDR[i] | 12'h2, ~pattern, CFG_MASK[i], "byte address bits ignored");
    end
    pattern = next_plan();
    wr(REG_CAP_ADDR, pattern);
    rd_expect(REG_CAP_ADDR, pattern, 32'h7FF, "CAP_ADDR");
    wr(REG_IRQ_ENABLE, 32'h5);
    rd_expect(REG_IRQ_ENABLE, 32'h5, 32'h7, "IRQ_ENABLE");
    wr(REG_IRQ_ENABLE, 32'h0);
    for (int tap = 0; tap < 8; tap++) begin
      pattern = next_plan();
      wr(REG_TABLE_DATA0 + 12'(4 * tap), pattern);
      rd_expect(REG_TABLE_DATA0 + 12'(4 * tap), pattern, '1, "TABLE_DATA staging");
      staging[tap] = pattern;
    end
    for (int i = 0; i < 8; i++) begin
      wr(CFG_ADDR[i], CFG_RESET[i]);
      staged[i] = CFG_RESET[i];
    end
    group_end();

    group("unmapped, read-only and write-only errors");
    for (int i = 0; i < 12; i++) begin
      wr_expect_error(unmapped[i], next_plan(), "unmapped");
      rd_expect_error(unmapped[i], "unmapped");
    end
    rd(REG_ID, earlier);
    for (int i = 0; i < 7; i++) wr_expect_error(read_only[i], 32'hFFFF_FFFF, "read-only");
    wr_expect_error(REG_CAP_DATA, 32'hFFFF_FFFF, "read-only");
    rd_expect(REG_ID, earlier, '1, "ID after a write");
    rd_expect(REG_STATUS, 0, 32'h7FF, "STATUS after writes");
    rd_expect(REG_PAIR_COUNT, 0, 32'hFFFF, "PAIR_COUNT after a write");
    for (int i = 0; i < 5; i++) rd_expect_error(write_only[i], "write-only");
    rd_expect(REG_STATUS, 0, 32'h7FF, "STATUS after write-only reads");
    for (int i = 0; i < 8; i++) rd_expect(CFG_ADDR[i], CFG_RESET[i], CFG_MASK[i], "staged register after errors");
    for (int tap = 0; tap < 8; tap++) rd_expect(REG_TABLE_DATA0 + 12'(4 * tap), staging[tap], '1, "TABLE_DATA after errors");
    wr_expect_error(REG_TABLE_WRITE, 32'h300, "TABLE_WRITE with lag 3");
    wr_expect_error(REG_TABLE_READ, 32'h305, "TABLE_READ with lag 3");
    for (int tap = 0; tap < 8; tap++) rd_expect(REG_TABLE_DATA0 + 12'(4 * tap), staging[tap], '1, "TABLE_DATA after a lag 3 read");
    group_end();

    load_case("tables");
    group("table write and read-back, both banks");
    stage_all_taps = 1'b1;
    load_tables();
    stage_all_taps = 1'b0;
    apply_idle(1'b1);
    for (int e = 0; e < n_entries; e++) if (entry_head(e)[16] == 1'b0) table_check(e, 1'b0, "bank 0");
    apply_idle(1'b1);
    for (int e = 0; e < n_entries; e++) if (entry_head(e)[16] == 1'b1) table_check(e, 1'b0, "bank 1");
    group_end();

    group("staging above tap K-1");
    pattern = 32'hA5C3_5A3C;
    wr(REG_TABLE_DATA0 + 12'(4 * 7), pattern);
    rd_expect(REG_TABLE_DATA0 + 12'(4 * 7), pattern, '1, "TABLE_DATA7 before a table write");
    staging[7] = pattern;
    group_end();

    group("tables case traffic");
    stage_config(0);
    apply_idle(1'b0);
    if (n_pairs > 0) run_stream("tables", n_pairs, PACE_MIXED, PACE_MIXED, 1, -1, -1, -1, 1'b0);
    group_end();

    group("write-only reads have no effect");
    rd(REG_APPLY_INDEX, earlier);
    rd_expect_error(REG_APPLY, "APPLY read");
    rd_expect_error(REG_CAPTURE_START, "CAPTURE_START read");
    rd_expect(REG_APPLY_INDEX, earlier, 32'hFFFF, "APPLY_INDEX after an APPLY read");
    rd_expect(REG_STATUS, {31'b0, active_bank}, 32'h3F, "STATUS after write-only reads");
    rd_expect(REG_CAPTURE_INDEX, 0, 32'hFFFF, "CAPTURE_INDEX after a CAPTURE_START read");
    group_end();
  endtask

  // ==========================================================================
  // Test: capture
  // ==========================================================================
  logic [31:0] memory_words [4][0:511];
  int          cap_words  = 8;
  int          cap_delay  = 3;

  task automatic read_memory(int memory, int samples);
    wr(REG_CAP_ADDR, memory << 9);
    for (int s = 0; s < samples; s++) rd(REG_CAP_DATA, memory_words[memory][s]);
    rd_expect(REG_CAP_ADDR, (memory << 9) + samples, 32'h7FF, "CAP_ADDR after the read-out");
  endtask

  // The read-out carries CAP_ADDR across bits 5 to 8 of the sample field.
  // These samples were never captured, so their data is not judged.
  task automatic check_cap_addr_carry();
    logic [31:0] unused;
    bit          err;
    for (int bit_index = 5; bit_index <= 8; bit_index++) begin
      logic [10:0] first = 11'((1 << 9) | ((1 << bit_index) - 4));
      wr(REG_CAP_ADDR, 32'(first));
      apb_data_unknown_ok = 1'b1;
      for (int s = 0; s < 8; s++) begin
        apb_xfer(1'b0, REG_CAP_DATA, '0, unused, err);
        if (err) error("CAP_DATA read with no capture running ended with pslverr");
      end
      apb_data_unknown_ok = 1'b0;
      rd_expect(REG_CAP_ADDR, 32'(first) + 8, 32'h7FF, $sformatf("CAP_ADDR carried into bit %0d", bit_index));
    end
  endtask

  task automatic wait_capture_done(logic [3:0] done, string what);
    logic [31:0] status;
    for (int tries = 0; tries < 200; tries++) begin
      read_status(status);
      if (status[ST_RUNNING] === 1'b0) break;
    end
    if (status[ST_RUNNING] !== 1'b0) error($sformatf("%s: capture still running", what));
    if (status[5:2] !== done) error($sformatf("%s: done flags %04b, expected %04b", what, status[5:2], done));
  endtask

  // Memory m of band b holds the FIFO words of pairs P_t.. and the
  // decimated samples from O = P_t + D.
  task automatic check_memories(string what, int start, int stream, logic [3:0] which);
    int samples = 2 * cap_words;
    int origin  = (start + cap_delay) % 65536;
    if (start + samples > n_pairs || origin + samples > n_dec)
      error($sformatf("%s: capture at pair %0d runs past the case", what, start));
    for (int memory = 0; memory < 4; memory++) begin
      int shown = 0;
      if (!which[memory]) continue;
      read_memory(memory, samples);
      for (int s = 0; s < samples; s++) begin
        logic [31:0] expected;
        case (memory)
          0: expected = band_a_mem[start + s][31:0];
          1: expected = dec_a_mem[stream * n_dec + origin + s][31:0];
          2: expected = band_b_mem[start + s][31:0];
          default: expected = dec_b_mem[stream * n_dec + origin + s][31:0];
        endcase
        if (memory_words[memory][s] !== expected) begin
          if (shown < MAX_SHOWN)
            error($sformatf("%s: memory %0d sample %0d reads 0x%08h, expected 0x%08h",
                            what, memory, s, memory_words[memory][s], expected));
          shown++;
        end
      end
      if (shown > 0) note($sformatf("%s: memory %0d, %0d of %0d samples differ", what, memory, shown, samples));
    end
  endtask

  task automatic test_capture();
    int          named, stream, start, quiet;
    logic [31:0] data, status, kept [2][0:511];
    longint      origin, setup, done;
    power_up(60.0);
    load_case("capture");
    load_tables();
    cap_words = cfg_word(0, 7) == 0 ? 256 : cfg_word(0, 7);
    cap_delay = cfg_word(0, 6) & 32'hFFFF;
    if (cfg_word(8, 6) != cfg_word(0, 6)) error("bench: capture case changes OBS_DELAY in its apply");
    wr(REG_IRQ_ENABLE, 32'h1);

    for (int offset = 0; offset < 5; offset++) begin
      group($sformatf("capture at band-period offset %0d", offset));
      restart_core(0);
      check_irq(1'b0, "capture done cleared by the core reset");
      stage_config(8);
      seg_start();
      plan_pairs(0, n_pairs, phase_start(cycle + 8, 5 * apply_lead(), 5, 0), PACE_5, PACE_5, 2, -1, -1, -1, seg_enable, OBS_TAIL);
      origin = sched_a[0].at;
      align_apb(origin + 5 * apply_lead(), origin, 5, 0);
      wr(REG_APPLY, {31'b0, case_swap});
      foreach (live[i]) live[i] = staged[i];
      rd(REG_APPLY_INDEX, data);
      named = data[15:0];
      align_apb(origin + 5 * (p_lo + n_cand + 4), origin, 5, offset);
      wr(REG_CAPTURE_START, next_plan());
      setup = apb_setup_cycle;
      done  = apb_done_cycle;
      wait_capture_done(4'b1111, "capture");
      rd(REG_CAPTURE_INDEX, data);
      start = data[15:0];
      check_irq(1'b1, "capture done");
      rd_expect(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS capture done");
      wait_outputs(4 * n_pairs);
      seg_split        = named;
      seg_enable_after = live[0][1:0];
      stream = stream_of("capture apply", named);
      check_outputs("capture traffic", stream, n_pairs, 1'b1, 1'b1);
      check_named_pair("capture start", start, setup, done, n_pairs);
      check_memories($sformatf("capture offset %0d at pair %0d", offset, start), start, stream, 4'b1111);
      note($sformatf("capture offset %0d started at pair %0d, apply named pair %0d", offset, start, named));
      group_end();
    end

    group("CAP_ADDR increment");
    check_cap_addr_carry();
    group_end();
    for (int s = 0; s < 2 * cap_words; s++) begin
      kept[0][s] = memory_words[2][s];
      kept[1][s] = memory_words[3][s];
    end

    group("capture with band B disabled");
    restart_core(0);
    wr(REG_BAND_CTRL, 32'h1);
    staged[0] = 32'h1;
    apply_idle(1'b0);
    stage_config(8);
    wr(REG_BAND_CTRL, 32'h1);
    staged[0] = 32'h1;
    seg_start();
    plan_pairs(0, n_pairs, phase_start(cycle + 8, 5 * apply_lead(), 5, 2), PACE_5, PACE_5, 2, -1, -1, -1, 2'b01, OBS_TAIL);
    origin = sched_a[0].at;
    align_apb(origin + 5 * apply_lead(), origin, 5, 2);
    wr(REG_APPLY, {31'b0, case_swap});
    foreach (live[i]) live[i] = staged[i];
    if (case_swap) active_bank = !active_bank;
    rd(REG_APPLY_INDEX, data);
    named = data[15:0];
    align_apb(origin + 5 * (p_lo + n_cand + 4), origin, 5, 3);
    wr(REG_CAPTURE_START, 32'h0);
    wait_capture_done(4'b1111, "capture with band B disabled");
    rd(REG_CAPTURE_INDEX, data);
    start = data[15:0];
    wait_outputs(4 * n_pairs);
    if (got_n != 4 * n_pairs) error($sformatf("band B disabled: %0d outputs, expected %0d", got_n, 4 * n_pairs));
    stream = stream_of("capture apply, band B disabled", named);
    check_memories("band B disabled", start, stream, 4'b0011);
    for (int memory = 2; memory < 4; memory++) begin
      read_memory(memory, 2 * cap_words);
      for (int s = 0; s < 2 * cap_words; s++)
        if (memory_words[memory][s] !== kept[memory - 2][s]) begin
          error($sformatf("skipped memory %0d sample %0d changed", memory, s));
          break;
        end
    end
    group_end();

    group("capture with both bands disabled");
    restart_core(0);
    wr(REG_BAND_CTRL, 32'h0);
    staged[0] = 32'h0;
    apply_idle(1'b0);
    wr(REG_CAPTURE_START, 32'h0);
    wait_capture_done(4'b1111, "capture with both bands disabled");
    group_end();

    // The capture starts with the bands paused, so it waits for the next
    // pair and must refuse read-out and a second start meanwhile.
    group("read-out during a capture");
    restart_core(0);
    stage_config(8);
    quiet = p_lo + n_cand + 8;
    seg_start();
    plan_pairs(0, quiet, phase_start(cycle + 8, 5 * apply_lead(), 5, 4), PACE_5, PACE_5, 2, -1, -1, -1, seg_enable, OBS_STEP);
    origin = sched_a[0].at;
    align_apb(origin + 5 * apply_lead(), origin, 5, 4);
    wr(REG_APPLY, {31'b0, case_swap});
    foreach (live[i]) live[i] = staged[i];
    rd(REG_APPLY_INDEX, data);
    named = data[15:0];
    wait_outputs(4 * quiet);
    wr(REG_CAPTURE_START, 32'h0);
    read_status(status);
    if (status[ST_RUNNING] !== 1'b1 || status[5:2] !== 4'b0000)
      error($sformatf("capture waiting for a pair: STATUS 0x%03h", status[10:0]));
    check_irq(1'b0, "capture running");
    rd_expect(REG_IRQ_STATUS, 32'h0, 32'h1, "capture done cleared by the start");
    rd_expect_error(REG_CAP_DATA, "CAP_DATA during a capture");
    wr_expect_error(REG_CAPTURE_START, 32'h0, "CAPTURE_START during a capture");
    plan_pairs(quiet, n_pairs - quiet, cycle + 8, PACE_5, PACE_5, 2, -1, -1, -1, seg_enable, OBS_TAIL);
    wait_capture_done(4'b1111, "capture after the pause");
    check_count(REG_CAPTURE_INDEX, quiet, 16, "CAPTURE_INDEX after the pause");
    check_irq(1'b1, "capture done");
    wait_outputs(4 * n_pairs);
    seg_split        = named;
    seg_enable_after = live[0][1:0];
    stream = stream_of("capture apply", named);
    check_outputs("paused capture traffic", stream, n_pairs, 1'b1, 1'b1);
    check_memories("capture after the pause", quiet, stream, 4'b1111);
    check_count(REG_OBS_COUNT, obs_driven, 18, "OBS_COUNT");
    group_end();
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================
  // APB-domain registers that the sweeps never touch, to show what a core
  // reset keeps and an APB reset clears.
  localparam logic [31:0] KEEP_CAP_WORDS = 32'h2B;
  localparam logic [31:0] KEEP_CAP_ADDR  = 32'h2C5;

  // ENV_SHIFT 63 keeps every envelope address at 0, a word the reset_start
  // tables hold, so that no unwritten word is read.
  localparam logic [31:0] ODD_CONFIG      [8] = '{32'h3, 32'h2468AC, 32'h13579B, 32'd63,
                                                  32'h1234_5678, 32'h0F0E_0D0C, 32'd40, 32'h8};
  localparam logic [31:0] ODD_CONFIG_NEXT [8] = '{32'h3, 32'h1111AB, 32'h3C3C3C, 32'd63,
                                                  32'hE0E0_1F1F, 32'h7654_3210, 32'd60, 32'h8};

  task automatic stage_words(logic [31:0] words [8]);
    for (int i = 0; i < 8; i++) begin
      wr(CFG_ADDR[i], words[i]);
      staged[i] = words[i] & CFG_MASK[i];
    end
  endtask

  task automatic set_keepers();
    wr(REG_CAP_WORDS, KEEP_CAP_WORDS);
    wr(REG_CAP_ADDR, KEEP_CAP_ADDR);
  endtask

  task automatic check_keepers(bit kept, string what);
    rd_expect(REG_CAP_WORDS, kept ? KEEP_CAP_WORDS : 32'h0, 32'hFF, what);
    rd_expect(REG_CAP_ADDR, kept ? KEEP_CAP_ADDR : 32'h0, 32'h7FF, what);
    for (int i = 0; i < 7; i++) rd_expect(CFG_ADDR[i], staged[i], CFG_MASK[i], what);
  endtask

  // Core reset state as the APB side sees it, once it answers again.
  task automatic check_core_reset_state(string what);
    rd_expect(REG_APPLY_INDEX, 0, 32'hFFFF, {what, ": APPLY_INDEX"});
    rd_expect(REG_CAPTURE_INDEX, 0, 32'hFFFF, {what, ": CAPTURE_INDEX"});
    rd_expect(REG_STATUS, 0, 32'h7FF, {what, ": STATUS"});
  endtask

  // Traffic with the reset configuration from the first edge after the core
  // reset ends, checked against reset_start.
  task automatic first_traffic(int pairs, int mode);
    seg_start();
    plan_pairs(0, pairs, first_core_edge(), mode, mode, 1, -1, -1, -1, 2'b11, pairs == n_pairs ? OBS_TAIL : OBS_STEP);
  endtask

  task automatic finish_traffic(string what, int pairs);
    wait_outputs(4 * pairs);
    check_outputs(what, 0, pairs, 1'b1, 1'b1);
    check_count(REG_PAIR_COUNT, pairs, 16, {what, ": PAIR_COUNT"});
  endtask

  // One access whose handshake meets a reset `delay` ns after its SETUP.
  typedef enum int { OP_READ, OP_TABLE_WRITE, OP_TABLE_READ, OP_APPLY, OP_CLEAR } op_t;

  int sweep_ok    = 0;
  int sweep_error = 0;
  int sweep_ended = 0;

  function automatic void sweep_tally_clear();
    sweep_ok    = 0;
    sweep_error = 0;
    sweep_ended = 0;
  endfunction

  function automatic void sweep_tally_note(string what);
    note($sformatf("%s: %0d accesses ended normally, %0d with pslverr, %0d ended by the master's reset",
                   what, sweep_ok, sweep_error, sweep_ended));
  endfunction

  task automatic access_with_reset(op_t op, real delay, bit core, bit apb, int entry);
    logic [31:0] data;
    bit          err;
    @(negedge pclk);
    apb_free_at = $realtime;
    fork
      begin
        #(delay);
        pulse_resets(core, apb, RESET_MIN_NS);
      end
      begin
        case (op)
          OP_READ:        apb_xfer(1'b0, REG_PAIR_COUNT, '0, data, err);
          OP_TABLE_WRITE: apb_xfer(1'b1, REG_TABLE_WRITE, entry_fields(entry), data, err);
          OP_TABLE_READ:  apb_xfer(1'b1, REG_TABLE_READ, entry_fields(entry), data, err);
          OP_APPLY:       apb_xfer(1'b1, REG_APPLY, 32'h1, data, err);
          default:        apb_xfer(1'b1, REG_STATUS_CLEAR, 32'h3C0, data, err);
        endcase
        if (apb_aborted) sweep_ended++;
        else if (err) sweep_error++;
        else sweep_ok++;
      end
    join
    staging_known = 1'b0;
  endtask

  // Retries a core read until the APB side sees the core out of reset.
  task automatic core_read_after_reset(logic [11:0] addr, output logic [31:0] data);
    bit err = 1'b1;
    for (int tries = 0; tries < 40 && err; tries++) apb_xfer(1'b0, addr, '0, data, err);
    if (err) error($sformatf("0x%03h still ends with pslverr long after the core reset", addr));
  endtask

  task automatic test_resets();
    logic [31:0] data, status;
    int          pairs, entry, sweep;
    real         delay;
    power_up(60.0);
    start_case("basic");

    group("APB reset alone in mid-traffic");
    seg_start();
    plan_pairs(0, n_pairs, cycle + 8, PACE_MIXED, PACE_MIXED, 1, -1, -1, -1, seg_enable, OBS_TAIL);
    while (cycle < traffic_origin + 2 * n_pairs) @(negedge clk);
    pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
    // an access set up while the synchronized reset still holds
    wr(REG_CAP_WORDS, 32'h5A);
    rd_expect(REG_CAP_WORDS, 32'h5A, 32'hFF, "write during the APB reset tail");
    for (int i = 0; i < 8; i++) if (i != 7) rd_expect(CFG_ADDR[i], CFG_RESET[i], CFG_MASK[i], "staged register after the APB reset");
    rd_expect(REG_IRQ_ENABLE, 0, 32'h7, "IRQ_ENABLE after the APB reset");
    for (int tap = 0; tap < 8; tap++) rd_expect(REG_TABLE_DATA0 + 12'(4 * tap), 0, '1, "TABLE_DATA after the APB reset");
    rd(REG_PAIR_COUNT, data);
    if (data[15:0] == 0 || data[15:0] > n_pairs) error($sformatf("PAIR_COUNT %0d after the APB reset", data[15:0]));
    wait_outputs(4 * n_pairs);
    check_outputs("APB reset in mid-traffic", 0, n_pairs, 1'b1, 1'b1);
    check_count(REG_PAIR_COUNT, n_pairs, 16, "PAIR_COUNT after the APB reset");
    group_end();

    // Sweep: an APB reset meets each point of a core access and of the
    // handshake's return to idle. The first access after it must work.
    group("APB reset swept across core handshakes");
    sweep = 0;
    sweep_tally_clear();
    for (int op = 0; op < 3; op++) begin
      for (int step = 0; step < 40; step++) begin
        op_t kind = op == 0 ? OP_READ : (op == 1 ? OP_TABLE_READ : OP_APPLY);
        delay = 0.7 + 2.5 * step;
        access_with_reset(kind, delay, 1'b0, 1'b1, 0);
        repeat (step % 4) @(negedge pclk);
        apb_free_at = -1.0;
        rd(REG_PAIR_COUNT, data);
        if (data[15:0] !== 16'(n_pairs)) error($sformatf("PAIR_COUNT %0d after APB reset at %0.1f ns", data[15:0], delay));
        read_status(status);
        active_bank = status[ST_BANK];
        if (active_bank) begin
          wr(REG_APPLY, 32'h1);
          active_bank = 1'b0;
        end
        sweep++;
      end
    end
    rd_expect(REG_CAP_WORDS, 0, 32'hFF, "CAP_WORDS after the APB reset sweep");
    sweep_tally_note($sformatf("%0d APB resets swept", sweep));
    group_end();

    // The reset_start tables go in with an unusual configuration staged, so
    // that the live one differs in every field from the reset values.
    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
    wait_core_access();
    load_case("reset_start");
    stage_words(ODD_CONFIG);
    load_tables();

    group("core reset clears the live configuration");
    // bank 1 gets the same words, for the swap below
    for (int e = 0; e < n_entries; e++) if (entry_head(e)[16] == 1'b0) table_write(e, 1'b0);
    seg_start();
    plan_pairs(0, n_pairs, cycle + 8, PACE_5, PACE_5, 1, -1, -1, -1, seg_enable, OBS_STEP);
    while (cycle < traffic_origin + 5 * n_pairs / 4) @(negedge clk);
    stage_words(ODD_CONFIG_NEXT);
    wr(REG_APPLY, 32'h1);
    active_bank = 1'b1;
    rd(REG_STATUS, data);
    if (data[ST_BANK] !== 1'b1 || data[ST_OBS_PENDING] !== 1'b1)
      error($sformatf("STATUS 0x%03h after an apply with a distant obs load", data[10:0]));
    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
    first_traffic(n_pairs, PACE_5);
    wr(REG_CAP_WORDS, 32'h8);
    core_read_after_reset(REG_STATUS, data);
    while (cycle < traffic_origin + 5 * 6) @(negedge clk);
    wr(REG_CAPTURE_START, 32'h0);
    finish_traffic("reset configuration after an unusual one", n_pairs);
    wait_capture_done(4'b1111, "capture after the core reset");
    rd(REG_CAPTURE_INDEX, data);
    cap_words = 8;
    cap_delay = 0;
    check_memories("capture with the reset configuration", data[15:0], 0, 4'b1111);
    group_end();

    stage_words(CFG_RESET);
    set_keepers();

    group("core reset alone in mid-traffic");
    first_traffic(n_pairs, PACE_MIXED);
    while (cycle < traffic_origin + 5 * n_pairs / 3) @(negedge clk);
    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
    pairs = n_pairs / 2;
    first_traffic(pairs, PACE_4);
    core_read_after_reset(REG_STATUS, data);
    finish_traffic("after a core reset in mid-traffic", pairs);
    check_idle_latency("after a core reset in mid-traffic");
    check_count(REG_OBS_COUNT, obs_driven, 18, "OBS_COUNT after a core reset in mid-traffic");
    check_keepers(1'b1, "APB register kept through the core reset");
    group_end();

    // Sweep: a core reset meets each point of a table write, an apply, a read
    // and a status clear. The apply swaps the bank, so a stale one would show in traffic.
    group("core reset swept across core handshakes");
    sweep = 0;
    sweep_tally_clear();
    for (int op = 0; op < 4; op++) begin
      for (int step = 0; step < 32; step++) begin
        op_t kind = op == 0 ? OP_TABLE_WRITE : (op == 1 ? OP_APPLY : (op == 2 ? OP_READ : OP_CLEAR));
        delay = 0.3 + 1.9 * step;
        entry = step % n_entries;
        for (int tap = 0; tap < 8; tap++) write_staging(tap, ~entry_word(entry, tap, 1'b0));
        access_with_reset(kind, delay, 1'b1, 1'b0, entry);
        pairs = 4 + step % 3;
        first_traffic(pairs, (step % 2) ? PACE_4 : PACE_5);
        repeat (step % 4) @(negedge pclk);
        core_read_after_reset(REG_STATUS, status);
        wait_outputs(4 * pairs);
        check_outputs($sformatf("core reset at %0.1f ns into op %0d", delay, op), 0, pairs, 1'b1, 1'b1);
        check_core_reset_state($sformatf("core reset at %0.1f ns into op %0d", delay, op));
        check_count(REG_PAIR_COUNT, pairs, 16, "PAIR_COUNT after the swept core reset");
        sweep++;
      end
    end
    check_keepers(1'b1, "APB register kept through the core reset sweep");
    sweep_tally_note($sformatf("%0d core resets swept", sweep));
    group_end();

    group("both resets together in mid-traffic");
    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
    first_traffic(n_pairs, PACE_MIXED);
    while (cycle < traffic_origin + 5 * n_pairs / 3) @(negedge clk);
    pulse_resets(1'b1, 1'b1, RESET_MIN_NS);
    first_traffic(n_pairs, PACE_5);
    wr(REG_CAP_WORDS, KEEP_CAP_WORDS);
    core_read_after_reset(REG_STATUS, status);
    finish_traffic("after both resets", n_pairs);
    rd_expect(REG_CAP_ADDR, 0, 32'h7FF, "CAP_ADDR after both resets");
    group_end();

    group("both resets swept across core handshakes");
    sweep_tally_clear();
    for (int step = 0; step < 20; step++) begin
      delay = 1.1 + 3.3 * step;
      entry = step % n_entries;
      access_with_reset(step % 2 ? OP_APPLY : OP_TABLE_WRITE, delay, 1'b1, 1'b1, entry);
      pairs = 4;
      first_traffic(pairs, PACE_5);
      repeat (step % 4) @(negedge pclk);
      apb_free_at = -1.0;
      wr(REG_CAP_ADDR, 32'h11);
      rd_expect(REG_CAP_ADDR, 32'h11, 32'h7FF, "first access after both resets");
      core_read_after_reset(REG_STATUS, status);
      wait_outputs(4 * pairs);
      check_outputs($sformatf("both resets at %0.1f ns", delay), 0, pairs, 1'b1, 1'b1);
      check_core_reset_state($sformatf("both resets at %0.1f ns", delay));
    end
    sweep_tally_note("20 resets of both domains swept");
    group_end();

    group("tables kept through the resets");
    for (int e = 0; e < n_entries; e++) if (entry_head(e)[16] == 1'b0) begin
      apply_idle(1'b1);
      table_check(e, 1'b0, "bank 0 after the resets");
      apply_idle(1'b1);
      break;
    end
    group_end();
  endtask

  // ==========================================================================
  // Test: traffic straight after reset
  // ==========================================================================
  task automatic test_reset_start();
    logic [31:0] status;
    power_up(RESET_MIN_NS);

    group("state after the first reset");
    rd_expect(REG_STATUS, 0, 32'h7FF, "STATUS after reset");
    rd_expect(REG_PAIR_COUNT, 0, 32'hFFFF, "PAIR_COUNT after reset");
    rd_expect(REG_OBS_COUNT, 0, 32'h3FFFF, "OBS_COUNT after reset");
    rd_expect(REG_IRQ_STATUS, 0, 32'h7, "IRQ_STATUS after reset");
    check_irq(1'b0, "after reset");
    group_end();

    // Loading the tables swaps twice with the bands idle, which leaves the
    // datapath as the reset left it.
    load_case("reset_start");
    load_tables();

    group("traffic on the state of the first reset");
    first_traffic(n_pairs, PACE_MIXED);
    finish_traffic("first traffic", n_pairs);
    group_end();

    group("traffic in the first cycle after a core reset");
    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
    first_traffic(n_pairs, PACE_4);
    core_read_after_reset(REG_STATUS, status);
    finish_traffic("after the core reset", n_pairs);
    check_idle_latency("first cycle after the core reset");
    check_count(REG_OBS_COUNT, obs_driven, 18, "OBS_COUNT after noise valids in reset");
    group_end();

    group("traffic in the first cycle after both resets");
    pulse_resets(1'b1, 1'b1, RESET_MIN_NS);
    first_traffic(n_pairs, PACE_5);
    rd_expect(REG_BAND_CTRL, 32'h3, 32'h3, "first access after both resets");
    core_read_after_reset(REG_STATUS, status);
    finish_traffic("after both resets", n_pairs);
    check_count(REG_OBS_COUNT, obs_driven, 18, "OBS_COUNT");
    group_end();
  endtask

  // ==========================================================================
  // Test: rounding ties in the observation filters
  // ==========================================================================
  // The capture is started with the bands idle, so it takes pair 0 as P_t
  // and its observation memories hold d(D) to d(D + 2W - 1), where the case
  // puts its ties.
  task automatic test_ties();
    power_up(60.0);
    start_case("ties");
    cap_words = cfg_word(0, 7) == 0 ? 256 : cfg_word(0, 7);
    cap_delay = cfg_word(0, 6) & 32'hFFFF;

    group("traffic with a capture from pair 0");
    wr(REG_CAPTURE_START, 32'h0);
    seg_start();
    plan_pairs(0, n_pairs, cycle + 8, PACE_MIXED, PACE_MIXED, 1, -1, -1, -1, seg_enable, OBS_TAIL);
    wait_outputs(4 * n_pairs);
    check_outputs("ties", 0, n_pairs, 1'b1, 1'b1);
    check_flags(4'b0000, "ties");
    group_end();

    group("decimated streams on rounding ties");
    wait_capture_done(4'b1111, "ties capture");
    check_count(REG_CAPTURE_INDEX, 0, 16, "CAPTURE_INDEX of the ties capture");
    check_memories("ties capture", 0, 0, 4'b1111);
    group_end();

    test_edge_ties();
  endtask

  // Ties near full scale at every rounding point of both paths, across a
  // mid-run apply that moves both offsets, changes the coefficients and
  // swaps the bank, with both bands every 4 cycles. The capture is started
  // before traffic and runs through the apply, which keeps its O, so its
  // observation memories hold d(D) to d(D + 2W - 1) on both sides of the
  // apply's offset load.
  task automatic test_edge_ties();
    int named, stream;
    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
    wait_core_access();
    start_case("edge_ties");
    cap_words = cfg_word(0, 7) == 0 ? 256 : cfg_word(0, 7);
    cap_delay = cfg_word(0, 6) & 32'hFFFF;
    if (!case_swap || n_cand < 2) error("bench: case edge_ties has no mid-run apply with a swap");

    group("ties near full scale across a mid-run apply");
    wr(REG_CAPTURE_START, 32'h0);
    stage_config(8);
    seg_start();
    plan_pairs(0, n_pairs, phase_start(cycle + 8, 4 * apply_lead(), 4, 0), PACE_4, PACE_4, 1, -1, -1, -1,
               seg_enable, OBS_TAIL);
    mid_run_apply("edge_ties apply", 4, 0, sched_a[0].at, named);
    stream = stream_of("edge_ties apply", named);
    check_outputs($sformatf("edge_ties, named pair %0d", named), stream, n_pairs, 1'b1, 1'b1);
    check_contiguous("edge_ties");
    check_streams_differ("edge_ties", stream);
    check_flags(4'b0000, "edge_ties");
    note($sformatf("edge_ties apply named pair %0d", named));
    group_end();

    group("decimated streams near full scale on both sides of the offset load");
    wait_capture_done(4'b1111, "edge_ties capture");
    check_count(REG_CAPTURE_INDEX, 0, 16, "CAPTURE_INDEX of the edge_ties capture");
    check_memories("edge_ties capture", 0, stream, 4'b1111);
    group_end();
  endtask

  // ==========================================================================
  // Test: rounding ties in the transmit path
  // ==========================================================================
  task automatic test_tx_ties();
    power_up(60.0);
    start_case("tx_ties");

    group("transmit ties at full rate");
    run_stream("tx_ties", n_pairs, PACE_4, PACE_4, 1, -1, -1, -1, 1'b1);
    check_count(REG_PAIR_COUNT, n_pairs, 16, "PAIR_COUNT");
    check_flags(4'b0000, "tx_ties");
    group_end();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  // Each test runs in a process of its own, which keeps the compiled
  // processes small.
  string test_names [12] = '{"workload", "fullrate", "skew", "disabled", "overrun", "apply",
                             "tables", "capture", "resets", "reset_start", "ties", "tx_ties"};
  int    test_id = -1;

  initial begin : main
    string test;
    apb_state_reset();
    core_state_reset();
    void'($value$plusargs("cases=%s", case_root));
    if (!$value$plusargs("test=%s", test)) test = "workload";
    #(0.01);
    $display("test %s, clk %0.3f ns, pclk phase %0.3f ns", test, period_ns, pclk_phase_ns);
    foreach (test_names[i]) if (test_names[i] == test) test_id = i;
    if (test_id < 0) begin
      error($sformatf("unknown test %s", test));
      finish_run();
    end
  end

  initial begin wait (test_id == 0); test_workload();    finish_run(); end
  initial begin wait (test_id == 1); test_fullrate();    finish_run(); end
  initial begin wait (test_id == 2); test_skew();        finish_run(); end
  initial begin wait (test_id == 3); test_disabled();    finish_run(); end
  initial begin wait (test_id == 4); test_overrun();     finish_run(); end
  initial begin wait (test_id == 5); test_apply();       finish_run(); end
  initial begin wait (test_id == 6); test_tables();      finish_run(); end
  initial begin wait (test_id == 7); test_capture();     finish_run(); end
  initial begin wait (test_id == 8); test_resets();      finish_run(); end
  initial begin wait (test_id == 9); test_reset_start(); finish_run(); end
  initial begin wait (test_id == 10); test_ties();       finish_run(); end
  initial begin wait (test_id == 11); test_tx_ties();    finish_run(); end

endmodule
