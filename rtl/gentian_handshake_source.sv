// =============================================================================
// gentian_handshake_source.sv  Four-phase crossing, sending side
// =============================================================================

module gentian_handshake_source #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             start,
  input  logic [WIDTH-1:0] data,
  output logic             ready,
  output logic             request,
  output logic [WIDTH-1:0] held_data,
  input  logic             acknowledge
);

  logic acknowledge_sync;

  gentian_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // A new word starts only after the previous acknowledge has fallen, and
  // never during a reset of this side, so a request dropped by a reset is
  // not followed by new data while the destination can still load it.
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign ready = running && !request && !acknowledge_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (start && ready) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Held data has no reset, so a reset never changes a word in flight
  logic held_clk;

  gentian_clock_gate u_gate (
    .clk         (clk),
    .enable      (start && ready),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= data;
  end

endmodule
