// =============================================================================
// gentian_ring.sv  Register ring node, register file and crossings
// =============================================================================

module gentian_ring (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         stream_enable,
  output logic         configuration_ready,
  output logic         bist_start,
  output logic         clear_errors,

  input  logic [4:0]   error_event,
  input  logic         tile_active,
  input  logic         tile_done,
  input  logic         tile_discarded,
  input  logic         check_done,
  input  logic [7:0]   check_tile,
  input  logic         check_inconsistent,
  input  logic         clear_busy,
  input  logic         bist_active,
  input  logic         bist_done,
  input  logic [13:0]  bist_fail,
  input  logic [125:0] bist_fail_address,
  input  logic [223:0] bist_signature
);

  assign ring_out_valid      = 1'b0;
  assign ring_out_data       = '0;
  assign stream_enable       = 1'b1;
  assign configuration_ready = 1'b0;
  assign bist_start          = 1'b0;
  assign clear_errors        = 1'b0;

endmodule
