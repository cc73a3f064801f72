// ============================================================================
// xcheck_tb.sv : four-state check of the control outputs after reset
// ============================================================================
`timescale 1ns/1ps

module xcheck_tb;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk  = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;

  always #0.3545 clk  = ~clk;
  always #5.0    pclk = ~pclk;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic [31:0] band_a_data;
  logic        band_a_valid;
  logic [31:0] band_b_data;
  logic        band_b_valid;
  logic [31:0] obs_data;
  logic        obs_valid;
  logic [31:0] dac_data;
  logic        dac_valid;
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic        scan_en;
  logic        test_mode;

  dpd dut (.*);

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // Data inputs stay unknown throughout, so only a missing reset or a data
  // path into a control output can make a control output unknown.
  initial begin
    rst_n        = 1'b0;
    presetn      = 1'b0;
    band_a_data  = 'x;
    band_b_data  = 'x;
    obs_data     = 'x;
    paddr        = 'x;
    pwdata       = 'x;
    pwrite       = 'x;
    scan_in      = 'x;
    band_a_valid = 1'b0;
    band_b_valid = 1'b0;
    obs_valid    = 1'b0;
    psel         = 1'b0;
    penable      = 1'b0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;

    #40;
    rst_n   = 1'b1;
    presetn = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Outputs are judged from 30 ns after both resets end, when every
  // synchronizer has released.
  int errors = 0;

  initial begin
    #70;
    repeat (200) begin
      @(negedge clk);
      if ($isunknown({dac_valid, pready, pslverr, irq, scan_out})) begin
        errors++;
        $display("XCHECK unknown control output at %0t ns: dac_valid=%b pready=%b pslverr=%b irq=%b",
                 $realtime, dac_valid, pready, pslverr, irq);
      end
    end
    if (errors == 0) $display("XCHECK PASS");
    else $error("XCHECK FAIL: %0d samples with an unknown control output", errors);
    $finish;
  end

endmodule
