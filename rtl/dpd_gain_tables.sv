// ============================================================================
// dpd_gain_tables.sv : lag gain tables, bank select and table port
// ============================================================================

module dpd_gain_tables #(
  parameter int NUM_TAPS = 6
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_enable,

  // sample reads
  input  logic                     read_valid,
  input  logic                     read_bank,
  input  logic [5:0]               read_address0,
  input  logic [5:0]               read_address1,
  input  logic [5:0]               read_address2,
  output logic                     gain_valid,
  output logic [32*NUM_TAPS-1:0]   gain0,
  output logic [32*NUM_TAPS-1:0]   gain1,
  output logic [32*NUM_TAPS-1:0]   gain2,

  // table port on the shadow bank
  input  logic                     write_bank,
  input  logic                     table_req,
  input  logic                     table_write,
  input  logic [1:0]               table_lag,
  input  logic [5:0]               table_addr,
  input  logic [255:0]             table_wdata,
  output logic                     table_done,
  output logic [255:0]             table_rdata
);

  localparam int GAIN_BITS = 32 * NUM_TAPS;

  // ==========================================================================
  // Table port sequencing
  // ==========================================================================

  // A request starts one access and must be seen low again before the next,
  // so a level held until table_done and a single-cycle pulse both work.
  logic       table_armed;
  logic       table_start;
  logic [1:0] table_lag_r;
  logic       table_bank_r;

  assign table_start = table_req & table_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_armed  <= 1'b0;
      table_done   <= 1'b0;
      table_lag_r  <= '0;
      table_bank_r <= 1'b0;
    end else begin
      table_armed <= ~table_req | (table_armed & ~table_start);
      table_done  <= table_start;
      if (table_start) begin
        table_lag_r  <= table_lag;
        table_bank_r <= write_bank;
      end
    end
  end

  // ==========================================================================
  // Macros, lag l bank b in u_lag<l>_bank<b>
  // ==========================================================================

  logic [255:0] read_data      [3][2];
  logic [5:0]   sample_address [3];
  logic         chip_enable    [3][2];
  logic         write_enable   [3][2];
  logic [5:0]   address        [3][2];

  assign sample_address[0] = read_address0;
  assign sample_address[1] = read_address1;
  assign sample_address[2] = read_address2;

  // sample reads win, although the shadow bank never meets one
  for (genvar lag = 0; lag < 3; lag++) begin : g_lag
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic sample_read;
      logic table_access;

      assign sample_read             = read_valid & (read_bank == 1'(bank));
      assign table_access            = table_start & (write_bank == 1'(bank)) & (table_lag == 2'(lag));
      assign chip_enable[lag][bank]  = sample_read | table_access;
      assign write_enable[lag][bank] = ~sample_read & table_access & table_write;
      assign address[lag][bank]      = sample_read ? sample_address[lag] : table_addr;
    end
  end

  dpd_sram_gain u_lag0_bank0 (
    .clk          (clk),
    .chip_enable  (chip_enable[0][0]),
    .write_enable (write_enable[0][0]),
    .address      (address[0][0]),
    .write_data   (table_wdata),
    .read_data    (read_data[0][0])
  );

  dpd_sram_gain u_lag0_bank1 (
    .clk          (clk),
    .chip_enable  (chip_enable[0][1]),
    .write_enable (write_enable[0][1]),
    .address      (address[0][1]),
    .write_data   (table_wdata),
    .read_data    (read_data[0][1])
  );

  dpd_sram_gain u_lag1_bank0 (
    .clk          (clk),
    .chip_enable  (chip_enable[1][0]),
    .write_enable (write_enable[1][0]),
    .address      (address[1][0]),
    .write_data   (table_wdata),
    .read_data    (read_data[1][0])
  );

  dpd_sram_gain u_lag1_bank1 (
    .clk          (clk),
    .chip_enable  (chip_enable[1][1]),
    .write_enable (write_enable[1][1]),
    .address      (address[1][1]),
    .write_data   (table_wdata),
    .read_data    (read_data[1][1])
  );

  dpd_sram_gain u_lag2_bank0 (
    .clk          (clk),
    .chip_enable  (chip_enable[2][0]),
    .write_enable (write_enable[2][0]),
    .address      (address[2][0]),
    .write_data   (table_wdata),
    .read_data    (read_data[2][0])
  );

  dpd_sram_gain u_lag2_bank1 (
    .clk          (clk),
    .chip_enable  (chip_enable[2][1]),
    .write_enable (write_enable[2][1]),
    .address      (address[2][1]),
    .write_data   (table_wdata),
    .read_data    (read_data[2][1])
  );

  // ==========================================================================
  // Bank multiplexers and read-data registers
  // ==========================================================================

  // read data is undefined after an idle cycle, so these load only after a read
  logic read_valid_r;
  logic read_bank_r;
  logic gain_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_r <= 1'b0;
      read_bank_r  <= 1'b0;
      gain_valid   <= 1'b0;
    end else begin
      read_valid_r <= read_valid;
      read_bank_r  <= read_bank;
      gain_valid   <= read_valid_r;
    end
  end

  dpd_clock_gate u_gate_gain (
    .clk         (clk),
    .enable      (read_valid_r | rst),
    .test_enable (test_enable),
    .gclk        (gain_clock)
  );

  always_ff @(posedge gain_clock) begin
    gain0 <= read_data[0][read_bank_r][GAIN_BITS-1:0];
    gain1 <= read_data[1][read_bank_r][GAIN_BITS-1:0];
    gain2 <= read_data[2][read_bank_r][GAIN_BITS-1:0];
  end

  // ==========================================================================
  // Read-back
  // ==========================================================================

  // Valid only in the table_done cycle, where the core control registers it.
  // The shadow bank is not accessed again before that edge.
  always_comb begin
    case (table_lag_r)
      2'd0:    table_rdata = read_data[0][table_bank_r];
      2'd1:    table_rdata = read_data[1][table_bank_r];
      default: table_rdata = read_data[2][table_bank_r];
    endcase
  end

endmodule
