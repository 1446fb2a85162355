// =============================================================================
// gentian_reset_sync.sv  Reset synchronizer with early output
// =============================================================================

module gentian_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic pin_rst_n,
  output logic early_rst_n,
  output logic rst_n
);

  // Assertion and release are both synchronized, through a plain two-flop
  // synchronizer (stage1, stage2) and one more flop (stage3). early_rst_n
  // falls after the second edge that samples the pin low and rst_n one edge
  // later, so registered outputs are cleared through their D inputs before
  // the asynchronous reset reaches them. On release both rise after the
  // second edge that samples the pin high, so the logic takes its first clock
  // on the third edge. stage1 feeds nothing but stage2.
  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= pin_rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Test bypass
  assign early_rst_n = test_mode ? pin_rst_n : stage2;
  assign rst_n       = test_mode ? pin_rst_n : (stage2 || stage3);

endmodule
