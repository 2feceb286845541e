// Core side of a ring command: one toggle for each write, and a four-phase request for its status.
module texel_cache_handshake (
  input  logic clk,
  input  logic rst_n,
  input  logic ready,
  input  logic ring_active,
  input  logic toggle,
  input  logic request,
  output logic apply,
  input  logic done,
  output logic acknowledge
);

  logic toggle_sync;
  logic toggle_seen;
  logic request_sync;
  logic written;
  logic needed;

  texel_sync u_toggle_sync (
    .clk (clk),
    .d   (toggle),
    .q   (toggle_sync)
  );

  texel_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // WRITES
  // The toggle is followed through a core reset, so a write seen before the reset ends is dropped with it.
  // The ring node returns its toggle to zero only while its reset is seen here, so that change is no write.
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
  end

  assign written = ring_active && toggle_sync != toggle_seen;

  // The command is held while acknowledging, so the snapshot stays still while the ring node copies it.
  assign apply = needed && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n || !ring_active) begin
      needed <= 1'b0;
    end else if (written) begin
      needed <= 1'b1;
    end else if (done) begin
      needed <= 1'b0;
    end
  end

  // STATUS
  // The ring node raises its request after the toggles that the request asks about, so an acknowledge
  // with nothing needed means every one of them has been served since its write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end else if (ready && !needed && !written) begin
      acknowledge <= 1'b1;
    end
  end

endmodule
