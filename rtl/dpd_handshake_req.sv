// ============================================================================
// dpd_handshake_req.sv : four-phase handshake, request side
// ============================================================================

module dpd_handshake_req (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic cancel,
  input  logic ack_async,
  output logic req,
  output logic done
);

  logic ack;
  logic pending;

  // Acknowledge synchronizer, flushed by the running clock during reset
  dpd_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ack_async),
    .q   (ack)
  );

  // A new request waits until the previous acknowledge has been seen low.
  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      req     <= 1'b0;
      pending <= 1'b0;
    end else if (start || pending) begin
      req     <= ~ack;
      pending <= ack;
    end else if (done) begin
      req     <= 1'b0;
    end
  end

  assign done = req & ack;

endmodule
