// ============================================================================
// dpd_handshake_ack.sv : four-phase handshake, acknowledge side
// ============================================================================

module dpd_handshake_ack (
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic req_async,
  input  logic respond,
  output logic request,
  output logic ack
);

  logic req;
  logic armed;
  logic active;

  // Request synchronizer, flushed by the running clock during reset
  dpd_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (req_async),
    .q   (req)
  );

  // Requests are taken only after req has been seen low since reset, so a
  // request left high across a reset of this side is never carried out.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (!req) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      ack    <= 1'b0;
    end else if (request) begin
      active <= 1'b1;
    end else if (respond) begin
      ack    <= 1'b1;
    end else if (ack && !req) begin
      active <= 1'b0;
      ack    <= 1'b0;
    end
  end

  assign request = req & armed & ~active & enable;

endmodule
