// =============================================================================
// gentian_clock_gate_cell.sv  Model of the kit's clock gate for Verilator
// =============================================================================

// The kit's own model is built from a primitive that Verilator does not read
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable;

endmodule
