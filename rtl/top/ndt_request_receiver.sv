// Receiving side of a four-phase request crossing that drops a request left over from its own reset.
module ndt_request_receiver (
  input  logic clk,
  input  logic rst_n,
  input  logic request,       // from the other clock domain
  input  logic accept_ready,
  output logic acknowledge,
  output logic take,          // request accepted, one cycle
  output logic take_stale     // request still open when this side left reset, acknowledged without effect
);

  logic request_sync;
  logic stale;

  ndt_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // HANDSHAKE
  assign take       = request_sync & !acknowledge & !stale & accept_ready;
  assign take_stale = request_sync & !acknowledge & stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      stale       <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
      stale       <= 1'b0;
    end else if (take | take_stale) begin
      acknowledge <= 1'b1;
    end
  end

endmodule
