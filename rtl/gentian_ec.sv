// =============================================================================
// gentian_ec.sv  Gentian-EC triple-parity erasure-code engine, top level
// =============================================================================

module gentian_ec #(
  parameter int OUTBUF_DEPTH = 8
) (
  // Core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Input stream
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_tag,

  // Output stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [15:0]  out_tag,

  // Register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ===========================================================================
  // Core reset
  // ===========================================================================
  logic core_early_rst_n;
  logic core_sync_rst_n;

  gentian_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .pin_rst_n   (core_rst_n),
    .early_rst_n (core_early_rst_n),
    .rst_n       (core_sync_rst_n)
  );

  // ===========================================================================
  // Interconnect
  // ===========================================================================
  // Configuration and status
  logic         stream_enable;
  logic         configuration_ready;
  logic         bist_start;
  logic [4:0]   error_event;
  logic         tile_active;
  logic         tile_done;
  logic         tile_discarded;
  logic         check_done;
  logic [7:0]   check_tile;
  logic         check_inconsistent;

  // Memory BIST and clear
  logic         bist_active;
  logic         bist_done;
  logic         clear_all;
  logic         clear_busy;
  logic         row_clear_busy;
  logic         diag_clear_busy;
  logic         anti_clear_busy;
  logic [24:0]  bist_bus_low;
  logic [24:0]  bist_bus_high;
  logic [3:0]   row_bist_fail;
  logic [3:0]   diag_bist_fail;
  logic [3:0]   anti_bist_fail;
  logic [1:0]   solver_bist_fail;
  logic [13:0]  bist_result_select;
  logic         bist_result_kind;
  logic [31:0]  row_bist_result;
  logic [31:0]  diag_bist_result;
  logic [31:0]  anti_bist_result;
  logic [31:0]  solver_bist_result;

  // Beat pipeline
  logic         index_strobe;
  logic [127:0] index_data;
  logic [2:0]   read_request;
  logic         read_set;
  logic [7:0]   read_row_address;
  logic [8:0]   read_diag_address;
  logic [8:0]   read_anti_address;
  logic [2:0]   same_address;
  logic [2:0]   write_request;
  logic         write_set;
  logic [7:0]   write_row_address;
  logic [8:0]   write_diag_address;
  logic [8:0]   write_anti_address;
  logic [127:0] row_beat;
  logic [127:0] diag_beat;
  logic [127:0] anti_beat;
  logic         row_hit;
  logic         diag_hit;
  logic         anti_hit;

  // Tile hand-over
  logic         tile_end;
  logic         tile_end_set;
  logic [7:0]   tile_end_tile;
  logic [2:0]   tile_end_mode;
  logic [19:0]  tile_end_present;
  logic         tile_end_discard;
  logic [1:0]   set_free;
  logic         solver_idle;

  // Solver ports
  logic         solver_row_request;
  logic         solver_row_write;
  logic         solver_row_set;
  logic [7:0]   solver_row_address;
  logic [127:0] solver_row_write_data;
  logic [127:0] row_solver_read_data;
  logic         solver_diag_request;
  logic         solver_diag_write;
  logic         solver_diag_set;
  logic [8:0]   solver_diag_address;
  logic [127:0] solver_diag_write_data;
  logic [127:0] diag_solver_read_data;
  logic         solver_anti_request;
  logic         solver_anti_write;
  logic         solver_anti_set;
  logic [8:0]   solver_anti_address;
  logic [127:0] solver_anti_write_data;
  logic [127:0] anti_solver_read_data;

  // Output push
  logic         solver_out_valid;
  logic [127:0] solver_out_data;
  logic [15:0]  solver_out_tag;
  logic         output_pop;

  assign clear_busy = row_clear_busy || diag_clear_busy || anti_clear_busy;

  // ===========================================================================
  // Input stage
  // ===========================================================================
  gentian_input u_input (
    .clk                 (core_clk),
    .rst_n               (core_sync_rst_n),
    .early_rst_n         (core_early_rst_n),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_data             (in_data),
    .in_tag              (in_tag),
    .configuration_ready (configuration_ready),
    .stream_enable       (stream_enable),
    .bist_active         (bist_active),
    .clear_busy          (clear_busy),
    .set_free            (set_free),
    .index_strobe        (index_strobe),
    .index_data          (index_data),
    .read_request        (read_request),
    .read_set            (read_set),
    .read_row_address    (read_row_address),
    .read_diag_address   (read_diag_address),
    .read_anti_address   (read_anti_address),
    .same_address        (same_address),
    .write_request       (write_request),
    .write_set           (write_set),
    .write_row_address   (write_row_address),
    .write_diag_address  (write_diag_address),
    .write_anti_address  (write_anti_address),
    .tile_end            (tile_end),
    .tile_end_set        (tile_end_set),
    .tile_end_tile       (tile_end_tile),
    .tile_end_mode       (tile_end_mode),
    .tile_end_present    (tile_end_present),
    .tile_end_discard    (tile_end_discard),
    .error_event         (error_event),
    .tile_active         (tile_active)
  );

  // ===========================================================================
  // Fan-out
  // ===========================================================================
  gentian_fanout u_fanout (
    .clk          (core_clk),
    .rst_n        (core_sync_rst_n),
    .index_strobe (index_strobe),
    .index_data   (index_data),
    .same_address (same_address),
    .row_beat     (row_beat),
    .diag_beat    (diag_beat),
    .anti_beat    (anti_beat),
    .row_hit      (row_hit),
    .diag_hit     (diag_hit),
    .anti_hit     (anti_hit)
  );

  // ===========================================================================
  // Syndrome units
  // ===========================================================================
  gentian_syndrome #(
    .FAMILY (0)
  ) u_syndrome_row (
    .clk                (core_clk),
    .rst_n              (core_sync_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .clear_all          (clear_all),
    .clear_busy         (row_clear_busy),
    .read_request       (read_request[0]),
    .read_set           (read_set),
    .read_address       (read_row_address),
    .write_request      (write_request[0]),
    .write_set          (write_set),
    .write_address      (write_row_address),
    .beat               (row_beat),
    .hit                (row_hit),
    .solver_request     (solver_row_request),
    .solver_write       (solver_row_write),
    .solver_set         (solver_row_set),
    .solver_address     (solver_row_address),
    .solver_write_data  (solver_row_write_data),
    .solver_read_data   (row_solver_read_data),
    .bist_bus_low       (bist_bus_low),
    .bist_bus_high      (bist_bus_high),
    .bist_result_select (bist_result_select[3:0]),
    .bist_result_kind   (bist_result_kind),
    .bist_fail          (row_bist_fail),
    .bist_result        (row_bist_result)
  );

  gentian_syndrome #(
    .FAMILY (1)
  ) u_syndrome_diag (
    .clk                (core_clk),
    .rst_n              (core_sync_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .clear_all          (clear_all),
    .clear_busy         (diag_clear_busy),
    .read_request       (read_request[1]),
    .read_set           (read_set),
    .read_address       (read_diag_address),
    .write_request      (write_request[1]),
    .write_set          (write_set),
    .write_address      (write_diag_address),
    .beat               (diag_beat),
    .hit                (diag_hit),
    .solver_request     (solver_diag_request),
    .solver_write       (solver_diag_write),
    .solver_set         (solver_diag_set),
    .solver_address     (solver_diag_address),
    .solver_write_data  (solver_diag_write_data),
    .solver_read_data   (diag_solver_read_data),
    .bist_bus_low       (bist_bus_low),
    .bist_bus_high      (bist_bus_high),
    .bist_result_select (bist_result_select[7:4]),
    .bist_result_kind   (bist_result_kind),
    .bist_fail          (diag_bist_fail),
    .bist_result        (diag_bist_result)
  );

  gentian_syndrome #(
    .FAMILY (2)
  ) u_syndrome_anti (
    .clk                (core_clk),
    .rst_n              (core_sync_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .clear_all          (clear_all),
    .clear_busy         (anti_clear_busy),
    .read_request       (read_request[2]),
    .read_set           (read_set),
    .read_address       (read_anti_address),
    .write_request      (write_request[2]),
    .write_set          (write_set),
    .write_address      (write_anti_address),
    .beat               (anti_beat),
    .hit                (anti_hit),
    .solver_request     (solver_anti_request),
    .solver_write       (solver_anti_write),
    .solver_set         (solver_anti_set),
    .solver_address     (solver_anti_address),
    .solver_write_data  (solver_anti_write_data),
    .solver_read_data   (anti_solver_read_data),
    .bist_bus_low       (bist_bus_low),
    .bist_bus_high      (bist_bus_high),
    .bist_result_select (bist_result_select[11:8]),
    .bist_result_kind   (bist_result_kind),
    .bist_fail          (anti_bist_fail),
    .bist_result        (anti_bist_result)
  );

  // ===========================================================================
  // Solver
  // ===========================================================================
  gentian_solver #(
    .OUTBUF_DEPTH (OUTBUF_DEPTH)
  ) u_solver (
    .clk                    (core_clk),
    .rst_n                  (core_sync_rst_n),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .clear_busy             (clear_busy),
    .tile_end               (tile_end),
    .tile_end_set           (tile_end_set),
    .tile_end_tile          (tile_end_tile),
    .tile_end_mode          (tile_end_mode),
    .tile_end_present       (tile_end_present),
    .tile_end_discard       (tile_end_discard),
    .set_free               (set_free),
    .solver_idle            (solver_idle),
    .solver_row_request     (solver_row_request),
    .solver_row_write       (solver_row_write),
    .solver_row_set         (solver_row_set),
    .solver_row_address     (solver_row_address),
    .solver_row_write_data  (solver_row_write_data),
    .row_solver_read_data   (row_solver_read_data),
    .solver_diag_request    (solver_diag_request),
    .solver_diag_write      (solver_diag_write),
    .solver_diag_set        (solver_diag_set),
    .solver_diag_address    (solver_diag_address),
    .solver_diag_write_data (solver_diag_write_data),
    .diag_solver_read_data  (diag_solver_read_data),
    .solver_anti_request    (solver_anti_request),
    .solver_anti_write      (solver_anti_write),
    .solver_anti_set        (solver_anti_set),
    .solver_anti_address    (solver_anti_address),
    .solver_anti_write_data (solver_anti_write_data),
    .anti_solver_read_data  (anti_solver_read_data),
    .solver_out_valid       (solver_out_valid),
    .solver_out_data        (solver_out_data),
    .solver_out_tag         (solver_out_tag),
    .output_pop             (output_pop),
    .check_done             (check_done),
    .check_tile             (check_tile),
    .check_inconsistent     (check_inconsistent),
    .tile_done              (tile_done),
    .tile_discarded         (tile_discarded),
    .bist_bus_low           (bist_bus_low),
    .bist_bus_high          (bist_bus_high),
    .bist_result_select     (bist_result_select[13:12]),
    .bist_result_kind       (bist_result_kind),
    .bist_fail              (solver_bist_fail),
    .bist_result            (solver_bist_result)
  );

  // ===========================================================================
  // Output stage
  // ===========================================================================
  gentian_output #(
    .DEPTH (OUTBUF_DEPTH)
  ) u_output (
    .clk              (core_clk),
    .rst_n            (core_sync_rst_n),
    .early_rst_n      (core_early_rst_n),
    .test_mode        (test_mode),
    .solver_out_valid (solver_out_valid),
    .solver_out_data  (solver_out_data),
    .solver_out_tag   (solver_out_tag),
    .output_pop       (output_pop),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_tag          (out_tag)
  );

  // ===========================================================================
  // Register ring
  // ===========================================================================
  gentian_ring u_ring (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .test_mode           (test_mode),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .core_clk            (core_clk),
    .core_rst_n          (core_sync_rst_n),
    .stream_enable       (stream_enable),
    .configuration_ready (configuration_ready),
    .bist_start          (bist_start),
    .clear_errors        (),
    .error_event         (error_event),
    .tile_active         (tile_active),
    .tile_done           (tile_done),
    .tile_discarded      (tile_discarded),
    .check_done          (check_done),
    .check_tile          (check_tile),
    .check_inconsistent  (check_inconsistent),
    .clear_busy          (clear_busy),
    .bist_active         (bist_active),
    .bist_done           (bist_done),
    .bist_fail           ({solver_bist_fail, anti_bist_fail, diag_bist_fail, row_bist_fail}),
    .bist_result_select  (bist_result_select),
    .bist_result_kind    (bist_result_kind),
    .bist_result         ({solver_bist_result, anti_bist_result, diag_bist_result, row_bist_result})
  );

  // ===========================================================================
  // Memory BIST
  // ===========================================================================
  gentian_mbist u_mbist (
    .clk           (core_clk),
    .rst_n         (core_sync_rst_n),
    .bist_start    (bist_start),
    .solver_idle   (solver_idle),
    .tile_active   (tile_active),
    .clear_busy    (clear_busy),
    .bist_bus_low  (bist_bus_low),
    .bist_bus_high (bist_bus_high),
    .bist_active   (bist_active),
    .bist_done     (bist_done),
    .clear_all     (clear_all)
  );

  // ===========================================================================
  // Scan
  // ===========================================================================
  // The chains are stitched after synthesis, so scan_in and scan_en have no
  // reader here and scan_out is driven low until then.
  assign scan_out = '0;

  // ===========================================================================
  // Assertions
  // ===========================================================================
  // A beat that is not held at the input for its set is read at the edge after
  // its index register, two edges after acceptance. Each syndrome unit then
  // asserts its write-back four edges after that read request, so every such
  // beat reaches its bank write six edges after it was accepted.
  always_ff @(posedge core_clk) begin
    assert (!($past(in_valid && in_ready, 2) && index_strobe)
            || (read_request != 3'b000) || error_event[1] || error_event[2])
      else $error("accepted beat reaches no bank");
  end

endmodule
