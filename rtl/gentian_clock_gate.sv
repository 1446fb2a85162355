// =============================================================================
// gentian_clock_gate.sv  Latch-based clock gate (sg13g2_slgcp_1)
// =============================================================================

module gentian_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  input  logic scan_en,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_mode || scan_en)
  );

endmodule
