// Sending side of a four-phase request crossing, with one request kept pending.
module ndt_request_sender (
  input  logic clk,
  input  logic rst_n,
  input  logic post,          // a new request, one cycle
  input  logic withdraw,      // the receiving side is in reset
  input  logic acknowledge,   // from the other clock domain
  output logic request,
  output logic active         // pending, open, or its acknowledge not yet returned low
);

  logic acknowledge_sync;
  logic pending;

  ndt_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else if (withdraw) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else if (request & acknowledge_sync) begin
      request <= 1'b0;
      if (post) begin
        pending <= 1'b1;
      end
    end else if (!request & !acknowledge_sync) begin
      // Raise the request at the edge that posts it, so that a reset right after cannot drop it unseen.
      request <= pending | post;
      pending <= 1'b0;
    end else if (post) begin
      pending <= 1'b1;
    end
  end

  assign active = pending | request | acknowledge_sync;

endmodule
