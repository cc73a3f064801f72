// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of a netlist
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PATTERN_BITS = 256;
  localparam int SHIFTS       = LONGEST + PATTERN_BITS;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // pclk runs at 13 ns against 10 ns on clk, so that a chain shifted by the
  // other clock than the report gives it fails.
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #5.0 clk  = ~clk;
  always #6.5 pclk = ~pclk;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic                  rst_n;
  logic                  presetn;
  logic [31:0]           band_a_data;
  logic                  band_a_valid;
  logic [31:0]           band_b_data;
  logic                  band_b_valid;
  logic [31:0]           obs_data;
  logic                  obs_valid;
  logic [31:0]           dac_data;
  logic                  dac_valid;
  logic [11:0]           paddr;
  logic                  psel;
  logic                  penable;
  logic                  pwrite;
  logic [31:0]           pwdata;
  logic [31:0]           prdata;
  logic                  pready;
  logic                  pslverr;
  logic                  irq;
  logic [SCAN_PORTS-1:0] scan_in;
  logic [SCAN_PORTS-1:0] scan_out;
  logic                  scan_en;
  logic                  test_mode;

  dpd dut (.*);

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------
  // Each chain gets eight zeros, eight ones, its own index with every bit
  // followed by its complement, and then a pseudo-random stream seeded by the
  // index.
  bit   pattern [CHAIN_COUNT][PATTERN_BITS];
  logic seen    [CHAIN_COUNT][SHIFTS];

  function automatic void make_patterns();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [31:0] state = 32'h2545f491 ^ (32'(chain + 1) * 32'h9e3779b9);
      for (int position = 0; position < PATTERN_BITS; position++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        if (position < 8)       pattern[chain][position] = 1'b0;
        else if (position < 16) pattern[chain][position] = 1'b1;
        else if (position < 32) pattern[chain][position] = chain[(position - 16) / 2] ^ position[0];
        else                    pattern[chain][position] = state[0];
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // scan_in changes on the falling edge of the chain's clock, and scan_out
  // is recorded there before it. After s falling edges the output of a chain
  // of length L holds pattern bit s - L.
  task automatic shift_domain(input bit on_pclk);
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_ON_PCLK[chain] != on_pclk) continue;
        seen[chain][shift] = scan_out[chain];
        scan_in[chain]     = shift < PATTERN_BITS ? pattern[chain][shift] : 1'b0;
      end
      if (on_pclk) @(negedge pclk);
      else         @(negedge clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Finds the shift count and polarity at which the recorded stream carries
  // the chain's pattern, over at least 64 bits, or returns 0.
  function automatic int found_length(int chain, output bit inverted);
    for (int length = 1; length + 64 <= SHIFTS; length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit same = 1'b1;
        for (int bit_index = 0; bit_index < PATTERN_BITS && length + bit_index < SHIFTS; bit_index++) begin
          if (seen[chain][length + bit_index] !== (pattern[chain][bit_index] ^ polarity[0])) begin
            same = 1'b0;
            break;
          end
        end
        if (same) begin
          inverted = polarity[0];
          return length;
        end
      end
    end
    inverted = 1'b0;
    return 0;
  endfunction

  function automatic string polarity_name(bit inverted);
    return inverted ? "inverted" : "true";
  endfunction

  function automatic bit check_chain(int chain);
    int    length   = CHAIN_LENGTH[chain];
    int    wrong    = 0;
    int    first    = -1;
    bit    inverted;
    int    measured;
    string clock    = CHAIN_ON_PCLK[chain] ? "pclk" : "clk";
    string verdict;

    for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
      if (seen[chain][length + bit_index] !== (pattern[chain][bit_index] ^ CHAIN_INVERTS[chain])) begin
        wrong++;
        if (first < 0) first = bit_index;
      end
    end

    if (wrong == 0) begin
      verdict = "pass";
    end else begin
      measured = found_length(chain, inverted);
      verdict = $sformatf("FAIL %0d of %0d bits wrong, first after %0d shifts, ",
                          wrong, PATTERN_BITS, length + first);
      if (measured > 0)
        verdict = {verdict, $sformatf("pattern seen %s after %0d shifts", polarity_name(inverted), measured)};
      else
        verdict = {verdict, "pattern not seen"};
    end
    $display("chain %2d  %4s  %3d flops  %3d inverters  %8s  %s", chain, clock, length,
             CHAIN_INVERTERS[chain], polarity_name(CHAIN_INVERTS[chain]), verdict);
    return wrong == 0;
  endfunction

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    string failed;
    int    failures;
    int    flops;

    scan_en      = 1'b1;
    test_mode    = 1'b1;
    scan_in      = '0;
    rst_n        = 1'b1;
    presetn      = 1'b1;
    band_a_data  = '0;
    band_a_valid = 1'b0;
    band_b_data  = '0;
    band_b_valid = 1'b0;
    obs_data     = '0;
    obs_valid    = 1'b0;
    paddr        = '0;
    psel         = 1'b0;
    penable      = 1'b0;
    pwrite       = 1'b0;
    pwdata       = '0;

    failed   = "";
    failures = 0;
    flops    = 0;
    make_patterns();
    $display("scan shift: %0d chains, %0d pattern bits, %0d shifts", CHAIN_COUNT, PATTERN_BITS, SHIFTS);
    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      flops += CHAIN_LENGTH[chain];
      if (!check_chain(chain)) begin
        failed = {failed, $sformatf(" %0d", chain)};
        failures++;
      end
    end
    if (failed == "") begin
      $display("SCAN PASS %0d chains, %0d flops", CHAIN_COUNT, flops);
      $finish;
    end
    $display("SCAN FAIL %s%s", failures > 1 ? "chains" : "chain", failed);
    $fatal(1, "scan shift failed");
  end

  // Watchdog
  initial begin
    #(SHIFTS * 13.0 + 100.0);
    $display("SCAN FAIL time-out");
    $fatal(1, "scan shift did not finish");
  end

endmodule
