// Core side of a four-phase request from the ring domain.
module texel_cache_handshake (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  output logic apply,
  input  logic done,
  output logic acknowledge,
  output logic armed
);

  logic request_sync;

  texel_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // The core arms only once it has seen the request low, and a request still raised from before a core reset
  // is acknowledged without being applied.
  assign apply = armed && request_sync && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end

      if (!request_sync) begin
        acknowledge <= 1'b0;
      end else if (!armed || done) begin
        acknowledge <= 1'b1;
      end
    end
  end

endmodule
