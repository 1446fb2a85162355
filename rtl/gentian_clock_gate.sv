// =============================================================================
// gentian_clock_gate.sv  Latch-based clock gate with test enable
// =============================================================================

module gentian_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit's cell is instantiated rather than modelled with always_latch,
  // because a simulator may then give the gated flops the latch's new value
  // at the clock edge.
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
