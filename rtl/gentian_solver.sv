// =============================================================================
// gentian_solver.sv  Solver: bank ports, XOR datapath and column store
// =============================================================================

module gentian_solver #(
  parameter int OUTBUF_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         clear_busy,

  // Tile hand-over
  input  logic         tile_end,
  input  logic         tile_end_set,
  input  logic [7:0]   tile_end_tile,
  input  logic [2:0]   tile_end_mode,
  input  logic [19:0]  tile_end_present,
  input  logic         tile_end_discard,
  output logic [1:0]   set_free,
  output logic         solver_idle,

  // Row bank port
  output logic         solver_row_request,
  output logic         solver_row_write,
  output logic         solver_row_set,
  output logic [7:0]   solver_row_address,
  output logic [127:0] solver_row_write_data,
  input  logic [127:0] row_solver_read_data,

  // Diagonal bank port
  output logic         solver_diag_request,
  output logic         solver_diag_write,
  output logic         solver_diag_set,
  output logic [8:0]   solver_diag_address,
  output logic [127:0] solver_diag_write_data,
  input  logic [127:0] diag_solver_read_data,

  // Anti-diagonal bank port
  output logic         solver_anti_request,
  output logic         solver_anti_write,
  output logic         solver_anti_set,
  output logic [8:0]   solver_anti_address,
  output logic [127:0] solver_anti_write_data,
  input  logic [127:0] anti_solver_read_data,

  // Output push
  output logic         solver_out_valid,
  output logic [127:0] solver_out_data,
  output logic [15:0]  solver_out_tag,
  input  logic         output_pop,

  // Status
  output logic         check_done,
  output logic [7:0]   check_tile,
  output logic         check_inconsistent,
  output logic         tile_done,
  output logic         tile_discarded,

  // Memory BIST of the store
  input  logic [24:0]  bist_bus_low,
  input  logic [24:0]  bist_bus_high,
  input  logic [1:0]   bist_result_select,
  input  logic         bist_result_kind,
  output logic [1:0]   bist_fail,
  output logic [31:0]  bist_result
);

  localparam int ROW   = 0;
  localparam int DIAG  = 1;
  localparam int ANTI  = 2;
  localparam int STORE = 3;

  localparam logic [1:0] TO_ADJUSTER    = 2'd1;
  localparam logic [1:0] TO_ACCUMULATOR = 2'd2;
  localparam logic [1:0] TO_CHAIN       = 2'd3;

  // ===========================================================================
  // Sequencer
  // ===========================================================================
  logic [3:0]  issue_read;
  logic [3:0]  issue_clear;
  logic [7:0]  issue_row_address;
  logic [8:0]  issue_diag_address;
  logic [8:0]  issue_anti_address;
  logic [7:0]  issue_store_address;
  logic        access_set;
  logic [3:0]  return_x_ports;
  logic [2:0]  return_x_registers;
  logic [1:0]  return_x_destination;
  logic        return_y_enable;
  logic        return_y_row;
  logic        return_y_keep;
  logic [3:0]  return_write;
  logic [8:0]  return_write_address;
  logic        return_push;
  logic [15:0] return_push_tag;
  logic        check_mismatch;

  gentian_solver_sequencer #(
    .OUTBUF_DEPTH (OUTBUF_DEPTH)
  ) u_sequencer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .clear_busy           (clear_busy),
    .tile_end             (tile_end),
    .tile_end_set         (tile_end_set),
    .tile_end_tile        (tile_end_tile),
    .tile_end_mode        (tile_end_mode),
    .tile_end_present     (tile_end_present),
    .tile_end_discard     (tile_end_discard),
    .set_free             (set_free),
    .solver_idle          (solver_idle),
    .issue_read           (issue_read),
    .issue_clear          (issue_clear),
    .issue_row_address    (issue_row_address),
    .issue_diag_address   (issue_diag_address),
    .issue_anti_address   (issue_anti_address),
    .issue_store_address  (issue_store_address),
    .access_set           (access_set),
    .return_x_ports       (return_x_ports),
    .return_x_registers   (return_x_registers),
    .return_x_destination (return_x_destination),
    .return_y_enable      (return_y_enable),
    .return_y_row         (return_y_row),
    .return_y_keep        (return_y_keep),
    .return_write         (return_write),
    .return_write_address (return_write_address),
    .return_push          (return_push),
    .return_push_tag      (return_push_tag),
    .check_mismatch       (check_mismatch),
    .output_pop           (output_pop),
    .check_done           (check_done),
    .check_tile           (check_tile),
    .check_inconsistent   (check_inconsistent),
    .tile_done            (tile_done),
    .tile_discarded       (tile_discarded)
  );

  // ===========================================================================
  // XOR datapath
  // ===========================================================================
  logic [3:0][127:0] read_data;
  logic [127:0]      adjuster;
  logic [127:0]      accumulator;
  logic [127:0]      chain;
  logic [127:0]      x_value;
  logic [127:0]      y_value;
  logic [127:0]      store_read_data;

  assign read_data[ROW]   = row_solver_read_data;
  assign read_data[DIAG]  = diag_solver_read_data;
  assign read_data[ANTI]  = anti_solver_read_data;
  assign read_data[STORE] = store_read_data;

  always_comb begin
    x_value = ({128{return_x_registers[0]}} & adjuster)
            ^ ({128{return_x_registers[1]}} & accumulator)
            ^ ({128{return_x_registers[2]}} & chain);
    for (int m = 0; m < 4; m++) begin
      x_value = x_value ^ ({128{return_x_ports[m]}} & read_data[m]);
    end
  end

  // The second lane only sums the diagonal adjuster beside the cross sums.
  assign y_value = read_data[DIAG] ^ ({128{return_y_row}} & read_data[ROW])
                   ^ ({128{return_y_keep}} & adjuster);

  // The check pass compares each word with its expected value through the
  // x lane, so any set bit marks the tile inconsistent. The zero test is
  // split over a register stage, because the full 128-bit reduction behind
  // the XOR lane does not fit one cycle.
  logic [15:0] check_bytes;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      check_bytes[k] <= |x_value[8*k +: 8];
    end
  end

  assign check_mismatch = |check_bytes;

  // Each working register takes a result in under a tenth of the cycles
  logic adjuster_clk;
  logic accumulator_clk;
  logic chain_clk;

  gentian_clock_gate u_adjuster_gate (
    .clk         (clk),
    .enable      ((return_x_destination == TO_ADJUSTER) || return_y_enable),
    .test_enable (test_mode),
    .gated_clk   (adjuster_clk)
  );

  gentian_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (return_x_destination == TO_ACCUMULATOR),
    .test_enable (test_mode),
    .gated_clk   (accumulator_clk)
  );

  gentian_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (return_x_destination == TO_CHAIN),
    .test_enable (test_mode),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge adjuster_clk) begin
    adjuster <= (return_x_destination == TO_ADJUSTER) ? x_value : y_value;
  end

  always_ff @(posedge accumulator_clk) begin
    accumulator <= x_value;
  end

  always_ff @(posedge chain_clk) begin
    chain <= x_value;
  end

  // ===========================================================================
  // Write data and output push
  // ===========================================================================
  // One write data register serves every memory, since all writes of a cycle
  // carry the same result. It holds zero in every other cycle, which is the
  // data of the final clear.
  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    write_data <= (return_write != '0) ? x_value : '0;
  end

  assign solver_row_write_data  = write_data;
  assign solver_diag_write_data = write_data;
  assign solver_anti_write_data = write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_out_valid <= 1'b0;
    end else begin
      solver_out_valid <= return_push;
    end
  end

  logic out_clk;

  gentian_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (return_push),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    solver_out_data <= x_value;
    solver_out_tag  <= return_push_tag;
  end

  // ===========================================================================
  // Bank ports
  // ===========================================================================
  // A result write and a new request never meet on one memory. The schedule
  // keeps them apart, and the assertion below checks it.
  logic [3:0] access_request;
  logic [3:0] access_write;
  logic [7:0] store_address;

  assign access_request = issue_read | issue_clear | return_write;
  assign access_write   = issue_clear | return_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_row_request  <= 1'b0;
      solver_row_write    <= 1'b0;
      solver_diag_request <= 1'b0;
      solver_diag_write   <= 1'b0;
      solver_anti_request <= 1'b0;
      solver_anti_write   <= 1'b0;
      solver_row_set      <= 1'b0;
      solver_diag_set     <= 1'b0;
      solver_anti_set     <= 1'b0;
    end else begin
      solver_row_request  <= access_request[ROW];
      solver_row_write    <= access_write[ROW];
      solver_diag_request <= access_request[DIAG];
      solver_diag_write   <= access_write[DIAG];
      solver_anti_request <= access_request[ANTI];
      solver_anti_write   <= access_write[ANTI];
      solver_row_set      <= access_set;
      solver_diag_set     <= access_set;
      solver_anti_set     <= access_set;
    end
  end

  always_ff @(posedge clk) begin
    solver_row_address  <= return_write[ROW] ? return_write_address[7:0] : issue_row_address;
    solver_diag_address <= return_write[DIAG] ? return_write_address : issue_diag_address;
    solver_anti_address <= return_write[ANTI] ? return_write_address : issue_anti_address;
    store_address       <= return_write[STORE] ? return_write_address[7:0] : issue_store_address;
  end

  // ===========================================================================
  // Column store
  // ===========================================================================
  // Reads pass a unit register stage like the syndrome units', so their data
  // return three cycles after the request as the banks' do. Writes go to the
  // macro one cycle earlier, straight from the write data register. No pass
  // both reads and writes the store, and passes are four cycles apart, so a
  // staged read and a direct write never meet at the macro.
  logic         store_request;
  logic         store_write;
  logic         unit_read;
  logic [7:0]   unit_address;
  logic         macro_request;
  logic [7:0]   macro_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_request <= 1'b0;
      store_write   <= 1'b0;
      unit_read     <= 1'b0;
    end else begin
      store_request <= access_request[STORE];
      store_write   <= access_write[STORE];
      unit_read     <= store_request && !store_write;
    end
  end

  always_ff @(posedge clk) begin
    unit_address <= store_address;
  end

  assign macro_request = unit_read || store_write;
  assign macro_address = store_write ? store_address : unit_address;

  gentian_sram_256x64 u_store_low (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .request            (macro_request),
    .write              (store_write),
    .address            (macro_address),
    .write_data         (write_data[63:0]),
    .read_data          (store_read_data[63:0]),
    .bist_bus           (bist_bus_low),
    .bist_result_select (bist_result_select[0]),
    .bist_result_kind   (bist_result_kind),
    .bist_result_chain  (16'd0),
    .bist_fail          (bist_fail[0]),
    .bist_result        (bist_result[15:0])
  );

  gentian_sram_256x64 u_store_high (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .request            (macro_request),
    .write              (store_write),
    .address            (macro_address),
    .write_data         (write_data[127:64]),
    .read_data          (store_read_data[127:64]),
    .bist_bus           (bist_bus_high),
    .bist_result_select (bist_result_select[1]),
    .bist_result_kind   (bist_result_kind),
    .bist_result_chain  (16'd0),
    .bist_fail          (bist_fail[1]),
    .bist_result        (bist_result[31:16])
  );

  // ===========================================================================
  // Assertions
  // ===========================================================================
  // Unknown terms pass, since the registers are unknown before the first
  // edge in a four-state simulation.
  always_ff @(posedge clk) begin
    assert ($isunknown({return_write, issue_read, issue_clear})
            || (return_write & (issue_read | issue_clear)) == '0)
      else $error("result write meets a request on one memory");
    assert ($isunknown({unit_read, store_write}) || !(unit_read && store_write))
      else $error("store read and write at the macro in one cycle");
  end

endmodule
