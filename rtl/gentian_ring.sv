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
  output logic [13:0]  bist_result_select,
  output logic         bist_result_kind,
  input  logic [127:0] bist_result
);

  // ---------------------------------------------------------------------------
  // Ring reset
  // ---------------------------------------------------------------------------
  logic ring_early_rst_n;
  logic ring_logic_rst_n;

  gentian_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .test_mode   (test_mode),
    .pin_rst_n   (ring_rst_n),
    .early_rst_n (ring_early_rst_n),
    .rst_n       (ring_logic_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Ring node and register file
  // ---------------------------------------------------------------------------
  logic        register_write;
  logic [7:0]  register_address;
  logic [15:0] register_write_data;
  logic [15:0] register_read_data;

  gentian_ring_node u_node (
    .clk                 (ring_clk),
    .rst_n               (ring_logic_rst_n),
    .early_rst_n         (ring_early_rst_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data)
  );

  logic        configuration_needed;
  logic        configuration_needed_ring;
  logic        configuration_source_ready;
  logic        configuration_start;
  logic [2:0]  configuration_word;
  logic        status_load;
  logic [21:0] status_held_data;

  gentian_register_file u_register_file (
    .clk                  (ring_clk),
    .rst_n                (ring_logic_rst_n),
    .test_mode            (test_mode),
    .register_write       (register_write),
    .register_address     (register_address),
    .register_write_data  (register_write_data),
    .register_read_data   (register_read_data),
    .configuration_needed (configuration_needed_ring),
    .configuration_ready  (configuration_source_ready),
    .configuration_start  (configuration_start),
    .configuration_word   (configuration_word),
    .status_load          (status_load),
    .status_word          (status_held_data)
  );

  // ---------------------------------------------------------------------------
  // Configuration and commands, ring to core
  // ---------------------------------------------------------------------------
  logic       configuration_request;
  logic       configuration_acknowledge;
  logic [2:0] configuration_held_data;
  logic       configuration_load;

  gentian_handshake_source #(
    .WIDTH (3)
  ) u_configuration_source (
    .clk         (ring_clk),
    .rst_n       (ring_logic_rst_n),
    .test_mode   (test_mode),
    .start       (configuration_start),
    .data        (configuration_word),
    .ready       (configuration_source_ready),
    .request     (configuration_request),
    .held_data   (configuration_held_data),
    .acknowledge (configuration_acknowledge)
  );

  gentian_handshake_destination u_configuration_destination (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .request     (configuration_request),
    .load        (configuration_load),
    .acknowledge (configuration_acknowledge)
  );

  gentian_sync u_configuration_needed_sync (
    .clk (ring_clk),
    .d   (configuration_needed),
    .q   (configuration_needed_ring)
  );

  // ---------------------------------------------------------------------------
  // Status words, core to ring
  // ---------------------------------------------------------------------------
  logic        status_request;
  logic        status_acknowledge;
  logic        status_source_ready;
  logic        status_start;
  logic [21:0] status_word;

  gentian_handshake_source #(
    .WIDTH (22)
  ) u_status_source (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .start       (status_start),
    .data        (status_word),
    .ready       (status_source_ready),
    .request     (status_request),
    .held_data   (status_held_data),
    .acknowledge (status_acknowledge)
  );

  gentian_handshake_destination u_status_destination (
    .clk         (ring_clk),
    .rst_n       (ring_logic_rst_n),
    .request     (status_request),
    .load        (status_load),
    .acknowledge (status_acknowledge)
  );

  // ---------------------------------------------------------------------------
  // Core-side registers
  // ---------------------------------------------------------------------------
  gentian_ring_core u_core (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .configuration_load   (configuration_load),
    .configuration_word   (configuration_held_data),
    .status_ready         (status_source_ready),
    .status_start         (status_start),
    .status_word          (status_word),
    .configuration_needed (configuration_needed),
    .stream_enable        (stream_enable),
    .bist_start           (bist_start),
    .clear_errors         (clear_errors),
    .error_event          (error_event),
    .tile_active          (tile_active),
    .tile_done            (tile_done),
    .tile_discarded       (tile_discarded),
    .check_done           (check_done),
    .check_tile           (check_tile),
    .check_inconsistent   (check_inconsistent),
    .clear_busy           (clear_busy),
    .bist_active          (bist_active),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .bist_result_select   (bist_result_select),
    .bist_result_kind     (bist_result_kind),
    .bist_result          (bist_result)
  );

  assign configuration_ready = !configuration_needed;

endmodule
