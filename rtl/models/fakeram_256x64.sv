// ============================================================================
// fakeram_256x64.sv : simulation model of the 256 x 64 SRAM macro
// ============================================================================

module fakeram_256x64 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [63:0]    wd_in,
  output logic [63:0]    rd_out
);

  logic [63:0] store [256];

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
