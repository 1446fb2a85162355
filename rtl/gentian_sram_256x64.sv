// =============================================================================
// gentian_sram_256x64.sv  256x64 SRAM macro with read register and collar
// =============================================================================

module gentian_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic [24:0] bist_bus,
  input  logic        bist_result_select,
  input  logic        bist_result_kind,
  input  logic [15:0] bist_result_chain,
  output logic        bist_fail,
  output logic [15:0] bist_result
);

  logic [63:0] macro_read_data;
  logic        bist_enable;
  logic        bist_access;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_address;
  logic        bist_data;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------
  // The macro stays deselected while scan chains shift, because its input
  // registers toggle freely then.
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (request && !scan_en),
    .A_WEN       (write),
    .A_REN       (!write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_access),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({64{bist_data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // ---------------------------------------------------------------------------
  // Read register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

  // ---------------------------------------------------------------------------
  // BIST collar
  // ---------------------------------------------------------------------------
  gentian_bist_collar #(
    .ADDRESS_WIDTH (8)
  ) u_collar (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .bist_bus      (bist_bus),
    .read_data     (read_data),
    .result_select (bist_result_select),
    .result_kind   (bist_result_kind),
    .result_chain  (bist_result_chain),
    .macro_enable  (bist_enable),
    .macro_access  (bist_access),
    .macro_write   (bist_write),
    .macro_read    (bist_read),
    .macro_address (bist_address),
    .macro_data    (bist_data),
    .fail          (bist_fail),
    .result        (bist_result)
  );

endmodule
