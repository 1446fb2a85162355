// =============================================================================
// gentian_handshake_destination.sv  Four-phase crossing, receiving side
// =============================================================================

module gentian_handshake_destination (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  output logic load,
  output logic acknowledge
);

  logic request_sync;

  gentian_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // The destination register loads the held data in the one cycle between
  // the synchronized request and the acknowledge. A request still up after
  // a reset of this side is loaded again, which is harmless because its
  // data has not changed.
  assign load = request_sync && !acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

endmodule
