// =============================================================================
// gentian_sync.sv  Two-flop level synchronizer
// =============================================================================

module gentian_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The stages have no reset, so that after a reset of the own domain they
  // show the source level at once. Every source is a reset flop, so the
  // stages are defined two edges into any reset. Bits of a vector are
  // independent levels.
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
