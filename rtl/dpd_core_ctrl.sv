// ============================================================================
// dpd_core_ctrl.sv : core-side command handling and apply
// ============================================================================

module dpd_core_ctrl #(
  parameter int DRAIN_CYCLES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         apb_rst_seen,
  input  logic         req_apb,
  input  logic [3:0]   req_cmd,
  input  logic [7:0]   req_addr,
  // Only bits 10:0 of the command data are used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0] req_table,
  input  logic [1:0]   cfg_band_enable,
  input  logic [23:0]  cfg_freq_a,
  input  logic [23:0]  cfg_freq_b,
  input  logic [5:0]   cfg_env_shift,
  input  logic [31:0]  cfg_coef1,
  input  logic [31:0]  cfg_coef2,
  input  logic [15:0]  cfg_obs_delay,
  input  logic [7:0]   cfg_cap_words,
  output logic         ack,
  output logic [31:0]  rsp_data,
  output logic [255:0] rsp_table,
  output logic         rsp_error,
  output logic         apply_pending,
  output logic         apply_swap,
  input  logic         apply_accept,
  input  logic [15:0]  apply_index,
  output logic [1:0]   live_band_enable_next,
  output logic [23:0]  live_freq_a_next,
  output logic [23:0]  live_freq_b_next,
  output logic [5:0]   live_env_shift_next,
  output logic [31:0]  live_coef1_next,
  output logic [31:0]  live_coef2_next,
  output logic [15:0]  live_obs_delay_next,
  output logic         write_bank,
  output logic         table_req,
  output logic         table_write,
  output logic [1:0]   table_lag,
  output logic [5:0]   table_addr,
  output logic [255:0] table_wdata,
  input  logic         table_done,
  input  logic [255:0] table_rdata,
  output logic         capture_start,
  output logic [7:0]   capture_words,
  input  logic         capture_running,
  input  logic [3:0]   capture_done,
  input  logic [15:0]  capture_index,
  output logic         capture_read,
  output logic [10:0]  capture_read_addr,
  input  logic         capture_read_done,
  input  logic [31:0]  capture_read_data,
  input  logic [3:0]   fifo_flags,
  output logic [3:0]   fifo_flags_clear,
  input  logic [15:0]  pair_count,
  input  logic [17:0]  obs_count,
  input  logic         obs_pending,
  output logic [2:0]   event_level,
  input  logic         test_enable
);

  localparam logic [3:0] CMD_APPLY          = 4'd1;
  localparam logic [3:0] CMD_TABLE_WRITE    = 4'd2;
  localparam logic [3:0] CMD_TABLE_READ     = 4'd3;
  localparam logic [3:0] CMD_CAPTURE_START  = 4'd4;
  localparam logic [3:0] CMD_STATUS_CLEAR   = 4'd5;

  localparam logic [7:0] REG_STATUS         = 8'h10;
  localparam logic [7:0] REG_APPLY_INDEX    = 8'h18;
  localparam logic [7:0] REG_CAPTURE_INDEX  = 8'h1C;
  localparam logic [7:0] REG_PAIR_COUNT     = 8'h20;
  localparam logic [7:0] REG_OBS_COUNT      = 8'h24;
  localparam logic [7:0] REG_CAP_DATA       = 8'h28;

  localparam int         DRAIN_WIDTH        = (DRAIN_CYCLES < 1) ? 1 : $clog2(DRAIN_CYCLES + 1);

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    APPLY_WAIT,
    DRAIN,
    TABLE_WAIT,
    READ_WAIT
  } state_t;

  state_t                 state;
  logic                   request;
  logic                   respond;
  logic                   command_waits;
  logic [3:0]             command;
  logic [7:0]             command_addr;
  logic [10:0]            command_data;
  logic [DRAIN_WIDTH-1:0] drain_count;
  logic [15:0]            apply_index_held;
  logic [31:0]            register_value;

  // --------------------------------------------------------------------------
  // Request crossing
  // --------------------------------------------------------------------------
  // No new command is taken while the APB side is seen in reset. A command
  // already running completes, and its acknowledge drops once req is low.
  dpd_handshake_ack u_handshake (
    .clk       (clk),
    .rst       (rst),
    .enable    (~apb_rst_seen),
    .req_async (req_apb),
    .respond   (respond),
    .request   (request),
    .ack       (ack)
  );

  // Held command and configuration, sampled once the request is seen
  logic command_clk;
  logic table_clk;
  logic table_load;

  dpd_clock_gate u_gate_command (
    .clk         (clk),
    .enable      (rst | request),
    .test_enable (test_enable),
    .gclk        (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command               <= req_cmd;
    command_addr          <= req_addr;
    command_data          <= req_wdata[10:0];
    capture_words         <= cfg_cap_words;
    live_band_enable_next <= cfg_band_enable;
    live_freq_a_next      <= cfg_freq_a;
    live_freq_b_next      <= cfg_freq_b;
    live_env_shift_next   <= cfg_env_shift;
    live_coef1_next       <= cfg_coef1;
    live_coef2_next       <= cfg_coef2;
    live_obs_delay_next   <= cfg_obs_delay;
  end

  // One word serves as write data and, after a read, as the response.
  assign table_load = (state == TABLE_WAIT) && table_done && !table_write;

  dpd_clock_gate u_gate_table (
    .clk         (clk),
    .enable      (rst | request | table_load),
    .test_enable (test_enable),
    .gclk        (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_wdata <= request ? req_table : table_rdata;
  end

  assign rsp_table         = table_wdata;
  assign table_lag         = command_addr[7:6];
  assign table_addr        = command_addr[5:0];
  assign apply_swap        = command_data[0];
  assign capture_read_addr = command_data[10:0];

  // --------------------------------------------------------------------------
  // Core registers
  // --------------------------------------------------------------------------
  always_comb begin
    case (command_addr)
      REG_STATUS:        register_value = {21'd0, obs_pending, fifo_flags, capture_done, capture_running, ~write_bank};
      REG_APPLY_INDEX:   register_value = {16'd0, apply_index_held};
      REG_CAPTURE_INDEX: register_value = {16'd0, capture_index};
      REG_PAIR_COUNT:    register_value = {16'd0, pair_count};
      REG_OBS_COUNT:     register_value = {14'd0, obs_count};
      default:           register_value = '0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Command sequence
  // --------------------------------------------------------------------------
  // Apply, table commands and capture reads wait for their unit. Every
  // other code is a register read (command 6).
  always_comb begin
    case (command)
      CMD_APPLY, CMD_TABLE_WRITE, CMD_TABLE_READ: command_waits = 1'b1;
      CMD_CAPTURE_START, CMD_STATUS_CLEAR:        command_waits = 1'b0;
      default:                                    command_waits = (command_addr == REG_CAP_DATA) && !capture_running;
    endcase
  end

  always_comb begin
    case (state)
      EXECUTE:    respond = !command_waits;
      DRAIN:      respond = (drain_count == '0);
      TABLE_WAIT: respond = table_done;
      READ_WAIT:  respond = capture_read_done;
      default:    respond = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= IDLE;
      apply_pending    <= 1'b0;
      table_req        <= 1'b0;
      table_write      <= 1'b0;
      capture_start    <= 1'b0;
      capture_read     <= 1'b0;
      fifo_flags_clear <= '0;
      drain_count      <= '0;
      apply_index_held <= '0;
      write_bank       <= 1'b1;
      rsp_data         <= '0;
      rsp_error        <= 1'b0;
    end else begin
      table_req        <= 1'b0;
      capture_start    <= 1'b0;
      capture_read     <= 1'b0;
      fifo_flags_clear <= '0;

      if (respond) begin
        state     <= IDLE;
        rsp_data  <= '0;
        rsp_error <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (request) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          case (command)
            CMD_APPLY: begin
              apply_pending <= 1'b1;
              state         <= APPLY_WAIT;
            end
            CMD_TABLE_WRITE, CMD_TABLE_READ: begin
              table_req   <= 1'b1;
              table_write <= (command == CMD_TABLE_WRITE);
              state       <= TABLE_WAIT;
            end
            CMD_CAPTURE_START: begin
              capture_start <= !capture_running;
              rsp_error     <= capture_running;
            end
            CMD_STATUS_CLEAR: begin
              fifo_flags_clear <= command_data[9:6];
            end
            default: begin
              if (command_addr != REG_CAP_DATA) begin
                rsp_data <= register_value;
              end else if (capture_running) begin
                rsp_error <= 1'b1;
              end else begin
                capture_read <= 1'b1;
                state        <= READ_WAIT;
              end
            end
          endcase
        end
        APPLY_WAIT: begin
          if (apply_accept) begin
            apply_pending    <= 1'b0;
            apply_index_held <= apply_index;
            drain_count      <= DRAIN_WIDTH'(DRAIN_CYCLES);
            state            <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_count == '0) begin
            write_bank <= write_bank ^ apply_swap;
          end else begin
            drain_count <= drain_count - 1'b1;
          end
        end
        READ_WAIT: begin
          if (capture_read_done) begin
            rsp_data <= capture_read_data;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Event levels
  // --------------------------------------------------------------------------
  // Registered, so that each synchronizer on the APB side samples one flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_level <= '0;
    end else begin
      event_level <= {|fifo_flags[3:2], |fifo_flags[1:0], &capture_done};
    end
  end

endmodule
