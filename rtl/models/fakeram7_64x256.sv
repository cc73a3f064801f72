// ============================================================================
// fakeram7_64x256.sv : simulation model of the 64 x 256 SRAM macro
// ============================================================================

module fakeram7_64x256 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [5:0]     addr_in,
  input  logic [255:0]   wd_in,
  output logic [255:0]   rd_out
);

  logic [255:0] store [64];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      store[addr_in] <= wd_in;
    end
  end

  // Read data is unknown after any cycle that is not a read, so that a
  // consumer which samples it at the wrong time shows up in simulation.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= store[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
