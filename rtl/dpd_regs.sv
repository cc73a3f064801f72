// ============================================================================
// dpd_regs.sv : APB registers and core request side
// ============================================================================

module dpd_regs #(
  parameter int NUM_TAPS = 6
) (
  input  logic         pclk,
  input  logic         prst,
  input  logic         core_rst_seen,
  // Address bits 1:0 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,
  output logic         req,
  output logic [3:0]   req_cmd,
  output logic [7:0]   req_addr,
  output logic [31:0]  req_wdata,
  output logic [255:0] req_table,
  output logic [1:0]   cfg_band_enable,
  output logic [23:0]  cfg_freq_a,
  output logic [23:0]  cfg_freq_b,
  output logic [5:0]   cfg_env_shift,
  output logic [31:0]  cfg_coef1,
  output logic [31:0]  cfg_coef2,
  output logic [15:0]  cfg_obs_delay,
  output logic [7:0]   cfg_cap_words,
  input  logic         ack_core,
  input  logic [31:0]  rsp_data,
  input  logic [255:0] rsp_table,
  input  logic         rsp_error,
  input  logic [2:0]   event_level,
  input  logic         test_enable
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_BAND_CTRL     = 12'h004;
  localparam logic [11:0] ADDR_FREQ_A        = 12'h008;
  localparam logic [11:0] ADDR_FREQ_B        = 12'h00C;
  localparam logic [11:0] ADDR_ENV_SHIFT     = 12'h010;
  localparam logic [11:0] ADDR_IM3_COEF1     = 12'h014;
  localparam logic [11:0] ADDR_IM3_COEF2     = 12'h018;
  localparam logic [11:0] ADDR_OBS_DELAY     = 12'h01C;
  localparam logic [11:0] ADDR_CAP_WORDS     = 12'h020;
  localparam logic [11:0] ADDR_CAP_ADDR      = 12'h024;
  localparam logic [11:0] ADDR_IRQ_ENABLE    = 12'h028;
  localparam logic [11:0] ADDR_IRQ_STATUS    = 12'h02C;
  localparam logic [11:0] ADDR_APPLY         = 12'h100;
  localparam logic [11:0] ADDR_TABLE_WRITE   = 12'h104;
  localparam logic [11:0] ADDR_TABLE_READ    = 12'h108;
  localparam logic [11:0] ADDR_CAPTURE_START = 12'h10C;
  localparam logic [11:0] ADDR_STATUS        = 12'h110;
  localparam logic [11:0] ADDR_STATUS_CLEAR  = 12'h114;
  localparam logic [11:0] ADDR_APPLY_INDEX   = 12'h118;
  localparam logic [11:0] ADDR_CAPTURE_INDEX = 12'h11C;
  localparam logic [11:0] ADDR_PAIR_COUNT    = 12'h120;
  localparam logic [11:0] ADDR_OBS_COUNT     = 12'h124;
  localparam logic [11:0] ADDR_CAP_DATA      = 12'h128;

  localparam logic [3:0]  CMD_APPLY          = 4'd1;
  localparam logic [3:0]  CMD_TABLE_WRITE    = 4'd2;
  localparam logic [3:0]  CMD_TABLE_READ     = 4'd3;
  localparam logic [3:0]  CMD_CAPTURE_START  = 4'd4;
  localparam logic [3:0]  CMD_STATUS_CLEAR   = 4'd5;
  localparam logic [3:0]  CMD_READ           = 4'd6;

  localparam logic [31:0] ID_VALUE           = {24'h4450_01, 8'(NUM_TAPS)};

  typedef enum logic [1:0] {
    IDLE,
    RESPOND,
    CORE_WAIT
  } state_t;

  state_t       state;
  logic         respond;
  logic [11:0]  offset;
  logic         decode;
  logic         local_read;
  logic         local_write;
  logic         core_access;
  logic [3:0]   core_cmd;
  logic [7:0]   core_addr;
  logic [31:0]  core_wdata;
  logic [31:0]  read_value;
  logic         core_start;
  logic         core_done;
  logic         core_finish;
  logic         core_fail;
  logic         table_load;
  logic         cap_data_done;
  logic [2:0]   irq_status;
  logic [10:0]  cap_addr;
  logic [2:0]   irq_enable;
  logic [255:0] table_data;

  assign offset = {paddr[11:2], 2'b00};
  assign decode = (state == IDLE) && psel;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  always_comb begin
    local_read  = 1'b0;
    local_write = 1'b0;
    core_access = 1'b0;
    core_cmd    = CMD_READ;
    core_addr   = offset[7:0];
    core_wdata  = pwdata;
    read_value  = '0;

    case (offset)
      ADDR_ID: begin
        local_read = !pwrite;
        read_value = ID_VALUE;
      end
      ADDR_BAND_CTRL: begin
        local_read  = !pwrite;
        local_write = pwrite;
        read_value  = 32'(cfg_band_enable);
      end
      ADDR_FREQ_A: begin
        local_read  = !pwrite;
        local_write = pwrite;
        read_value  = 32'(cfg_freq_a);
      end
      ADDR_FREQ_B: begin
        local_read  = !pwrite;
        local_write = pwrite;
        read_value  = 32'(cfg_freq_b);
      end
      ADDR_ENV_SHIFT: begin
        local_read  = !pwrite;
        local_write = pwrite;
        read_value  = 32'(cfg_env_shift);
      end
      ADDR_IM3_COEF1: begin
        local_read  = !pwrite;
        local_write = pwrite;
        read_value  = cfg_coef1;
      end
      ADDR_IM3_COEF2: begin
        local_read  = !pwrite;
        local_write = pwrite;
        read_value  = cfg_coef2;
      end
      ADDR_OBS_DELAY: begin
        local_read  = !pwrite;
        local_write = pwrite;
        read_value  = 32'(cfg_obs_delay);
      end
      ADDR_CAP_WORDS: begin
        local_read  = !pwrite;
        local_write = pwrite;
        read_value  = 32'(cfg_cap_words);
      end
      ADDR_CAP_ADDR: begin
        local_read  = !pwrite;
        local_write = pwrite;
        read_value  = 32'(cap_addr);
      end
      ADDR_IRQ_ENABLE: begin
        local_read  = !pwrite;
        local_write = pwrite;
        read_value  = 32'(irq_enable);
      end
      ADDR_IRQ_STATUS: begin
        local_read = !pwrite;
        read_value = 32'(irq_status);
      end
      12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C: begin
        local_read  = !pwrite;
        local_write = pwrite;
        read_value  = table_data[32 * offset[4:2] +: 32];
      end
      ADDR_APPLY: begin
        core_access = pwrite;
        core_cmd    = CMD_APPLY;
      end
      ADDR_TABLE_WRITE, ADDR_TABLE_READ: begin
        core_access = pwrite && (pwdata[9:8] != 2'd3);
        core_cmd    = (offset == ADDR_TABLE_WRITE) ? CMD_TABLE_WRITE : CMD_TABLE_READ;
        core_addr   = {pwdata[9:8], pwdata[5:0]};
      end
      ADDR_CAPTURE_START: begin
        core_access = pwrite;
        core_cmd    = CMD_CAPTURE_START;
      end
      ADDR_STATUS_CLEAR: begin
        core_access = pwrite;
        core_cmd    = CMD_STATUS_CLEAR;
      end
      ADDR_STATUS, ADDR_APPLY_INDEX, ADDR_CAPTURE_INDEX, ADDR_PAIR_COUNT, ADDR_OBS_COUNT: begin
        core_access = !pwrite;
      end
      ADDR_CAP_DATA: begin
        core_access = !pwrite;
        core_wdata  = 32'(cap_addr);
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------
  // A core access that meets a core reset, at its start or while it waits
  // for the acknowledge, ends with an error and drops the request.
  assign core_start    = decode && core_access && !core_rst_seen;
  assign core_fail     = (state == CORE_WAIT) && core_rst_seen;
  assign core_finish   = (state == CORE_WAIT) && core_done && !core_rst_seen;
  assign table_load    = core_finish && (req_cmd == CMD_TABLE_READ) && !rsp_error;
  assign cap_data_done = core_finish && (req_cmd == CMD_READ) && (req_addr == ADDR_CAP_DATA[7:0]) && !rsp_error;

  // pready is masked in the first cycle of reset, when the register still
  // holds a response.
  assign pready = respond & ~prst;

  always_ff @(posedge pclk) begin
    if (prst) begin
      state   <= IDLE;
      respond <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (decode) begin
            if (core_start) begin
              state <= CORE_WAIT;
            end else begin
              state   <= RESPOND;
              respond <= 1'b1;
              pslverr <= !local_read && !local_write;
              prdata  <= local_read ? read_value : '0;
            end
          end
        end
        CORE_WAIT: begin
          if (core_fail || core_finish) begin
            state   <= RESPOND;
            respond <= 1'b1;
            pslverr <= core_fail || (core_finish && rsp_error);
            prdata  <= (core_finish && !rsp_error && (req_cmd == CMD_READ)) ? rsp_data : '0;
          end
        end
        default: begin
          if (psel && penable) begin
            state   <= IDLE;
            respond <= 1'b0;
            pslverr <= 1'b0;
          end
        end
      endcase
    end
  end

  // Held request fields
  logic request_clk;

  dpd_clock_gate u_gate_request (
    .clk         (pclk),
    .enable      (prst | core_start),
    .test_enable (test_enable),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_cmd   <= core_cmd;
    req_addr  <= core_addr;
    req_wdata <= core_wdata;
  end

  dpd_handshake_req u_request (
    .clk       (pclk),
    .rst       (prst),
    .start     (core_start),
    .cancel    (core_fail),
    .ack_async (ack_core),
    .req       (req),
    .done      (core_done)
  );

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  logic write_enable;
  logic freq_a_clk;
  logic freq_b_clk;
  logic coef1_clk;
  logic coef2_clk;
  logic obs_delay_clk;

  assign write_enable = decode && local_write;

  dpd_clock_gate u_gate_freq_a (
    .clk         (pclk),
    .enable      (prst | (write_enable && (offset == ADDR_FREQ_A))),
    .test_enable (test_enable),
    .gclk        (freq_a_clk)
  );

  dpd_clock_gate u_gate_freq_b (
    .clk         (pclk),
    .enable      (prst | (write_enable && (offset == ADDR_FREQ_B))),
    .test_enable (test_enable),
    .gclk        (freq_b_clk)
  );

  dpd_clock_gate u_gate_coef1 (
    .clk         (pclk),
    .enable      (prst | (write_enable && (offset == ADDR_IM3_COEF1))),
    .test_enable (test_enable),
    .gclk        (coef1_clk)
  );

  dpd_clock_gate u_gate_coef2 (
    .clk         (pclk),
    .enable      (prst | (write_enable && (offset == ADDR_IM3_COEF2))),
    .test_enable (test_enable),
    .gclk        (coef2_clk)
  );

  dpd_clock_gate u_gate_obs_delay (
    .clk         (pclk),
    .enable      (prst | (write_enable && (offset == ADDR_OBS_DELAY))),
    .test_enable (test_enable),
    .gclk        (obs_delay_clk)
  );

  always_ff @(posedge freq_a_clk) begin
    cfg_freq_a <= prst ? '0 : pwdata[23:0];
  end

  always_ff @(posedge freq_b_clk) begin
    cfg_freq_b <= prst ? '0 : pwdata[23:0];
  end

  always_ff @(posedge coef1_clk) begin
    cfg_coef1 <= prst ? '0 : pwdata;
  end

  always_ff @(posedge coef2_clk) begin
    cfg_coef2 <= prst ? '0 : pwdata;
  end

  always_ff @(posedge obs_delay_clk) begin
    cfg_obs_delay <= prst ? '0 : pwdata[15:0];
  end

  // Narrow registers
  always_ff @(posedge pclk) begin
    if (prst) begin
      cfg_band_enable <= 2'b11;
      cfg_env_shift   <= '0;
      cfg_cap_words   <= '0;
      cap_addr        <= '0;
      irq_enable      <= '0;
    end else begin
      if (write_enable && (offset == ADDR_BAND_CTRL)) begin
        cfg_band_enable <= pwdata[1:0];
      end
      if (write_enable && (offset == ADDR_ENV_SHIFT)) begin
        cfg_env_shift <= pwdata[5:0];
      end
      if (write_enable && (offset == ADDR_CAP_WORDS)) begin
        cfg_cap_words <= pwdata[7:0];
      end
      if (write_enable && (offset == ADDR_CAP_ADDR)) begin
        cap_addr <= pwdata[10:0];
      end else if (cap_data_done) begin
        cap_addr <= cap_addr + 11'd1;
      end
      if (write_enable && (offset == ADDR_IRQ_ENABLE)) begin
        irq_enable <= pwdata[2:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table staging word
  // --------------------------------------------------------------------------
  // Read-back loads every word, so taps above NUM_TAPS read as stored in the
  // tables, while a table write sends zeros for them.
  for (genvar tap = 0; tap < 8; tap++) begin : g_table_word
    logic        word_clk;
    logic [31:0] word;

    dpd_clock_gate u_gate (
      .clk         (pclk),
      .enable      (prst | table_load | (write_enable && (offset == (12'h040 + 12'(4 * tap))))),
      .test_enable (test_enable),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (prst) begin
        word <= '0;
      end else if (table_load) begin
        word <= rsp_table[32 * tap +: 32];
      end else begin
        word <= pwdata;
      end
    end

    assign table_data[32 * tap +: 32] = word;
    assign req_table[32 * tap +: 32]  = (tap < NUM_TAPS) ? word : '0;
  end

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------
  dpd_sync #(.WIDTH(3)) u_event_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (event_level),
    .q   (irq_status)
  );

  always_ff @(posedge pclk) begin
    if (prst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
