// ============================================================================
// dpd_reset_sync.sv : reset synchronizer, asynchronous in, synchronous out
// ============================================================================

module dpd_reset_sync (
  input  logic clk,
  input  logic arst_n,
  // Every reset in the block is synchronous, so scan controls it through
  // these two flops and test mode needs no bypass.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic rst
);

  // The raw reset is sampled as data, so the clock must run during reset.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= arst_n;
    stage2 <= stage1;
  end

  assign rst = ~stage2;

endmodule
