// =============================================================================
// gentian_syndrome.sv  Syndrome bank of one family, both sets
// =============================================================================

module gentian_syndrome #(
  parameter  int FAMILY        = 0,
  localparam int ADDRESS_WIDTH = (FAMILY == 0) ? 8 : 9
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     test_mode,

  // Bank clear
  input  logic                     clear_all,
  output logic                     clear_busy,

  // Beat pipeline
  input  logic                     read_request,
  input  logic                     read_set,
  input  logic [ADDRESS_WIDTH-1:0] read_address,
  input  logic                     write_request,
  input  logic                     write_set,
  input  logic [ADDRESS_WIDTH-1:0] write_address,
  input  logic [127:0]             beat,
  input  logic                     hit,

  // Solver port
  input  logic                     solver_request,
  input  logic                     solver_write,
  input  logic                     solver_set,
  input  logic [ADDRESS_WIDTH-1:0] solver_address,
  input  logic [127:0]             solver_write_data,
  output logic [127:0]             solver_read_data,

  // Memory BIST
  input  logic [24:0]              bist_bus_low,
  input  logic [24:0]              bist_bus_high,
  input  logic [3:0]               bist_result_select,
  input  logic                     bist_result_kind,
  output logic [3:0]               bist_fail,
  output logic [31:0]              bist_result
);

  localparam int WORDS = (FAMILY == 0) ? 256 : 272;

  // ===========================================================================
  // Clear engine
  // ===========================================================================
  // Starts by itself out of reset and again on clear_all, and writes zeros to
  // every used word of both sets at once.
  logic [ADDRESS_WIDTH-1:0] clear_address;
  logic                     clear_clk;

  // The gate is also open in reset. A reset that is low from the first
  // instant gives a simulator no falling edge, and the registers behind a
  // closed gate would then never take it.
  gentian_clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (clear_all || clear_busy || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy    <= 1'b1;
      clear_address <= '0;
    end else if (clear_all) begin
      clear_busy    <= 1'b1;
      clear_address <= '0;
    end else if (clear_busy) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == ADDRESS_WIDTH'(WORDS - 1)) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Macro input registers
  // ===========================================================================
  // Macro m = 2 x set + half. Pipeline reads are loaded on even edges and
  // write-backs on odd edges, so they never meet. A read request is loaded at
  // the next edge, a write-back request two edges on through the macro's own
  // slot flag. The solver only uses the set that does not accumulate.
  logic [3:0]                    write_slot;
  logic [3:0]                    macro_request;
  logic [3:0]                    macro_write;
  logic [3:0][ADDRESS_WIDTH-1:0] macro_address;
  logic [3:0][63:0]              macro_write_data;
  logic [3:0][63:0]              macro_read_data;

  for (genvar m = 0; m < 4; m++) begin : g_port
    localparam logic SET  = m[1];
    localparam int   HALF = m % 2;

    logic        pipeline_read;
    logic        solver_access;
    logic        load_data;
    logic        data_clk;
    logic [63:0] accumulated;

    assign pipeline_read  = read_request && (read_set == SET);
    assign solver_access  = solver_request && (solver_set == SET);
    assign load_data      = clear_busy || write_slot[m] || (solver_access && solver_write);

    // Forward mux and XOR. The write data register still holds the previous
    // slot's sum, which has not reached the macro when this beat was read.
    assign accumulated = (hit ? macro_write_data[m] : macro_read_data[m]) ^ beat[HALF*64 +: 64];

    // The low and high macros of a set sit at opposite core edges, so each
    // keeps its own copy of these registers, which synthesis would merge.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_slot[m]    <= 1'b0;
        macro_request[m] <= 1'b0;
        macro_write[m]   <= 1'b0;
      end else begin
        write_slot[m]    <= write_request && (write_set == SET);
        macro_request[m] <= clear_busy || pipeline_read || write_slot[m] || solver_access;
        macro_write[m]   <= load_data;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (clear_busy) begin
        macro_address[m] <= clear_address;
      end else if (pipeline_read) begin
        macro_address[m] <= read_address;
      end else if (write_slot[m]) begin
        macro_address[m] <= write_address;
      end else begin
        macro_address[m] <= solver_address;
      end
    end

    // A port writes in about one cycle in four, so its write data clock is gated
    gentian_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load_data),
      .test_enable (test_mode),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (clear_busy) begin
        macro_write_data[m] <= '0;
      end else if (write_slot[m]) begin
        macro_write_data[m] <= accumulated;
      end else begin
        macro_write_data[m] <= solver_write_data[HALF*64 +: 64];
      end
    end
  end

  // ===========================================================================
  // Macros
  // ===========================================================================
  // The BIST result chain of each channel runs from set A to set B, and its
  // word leaves the channel from set B.
  logic [15:0] result_chain_low;
  logic [15:0] result_chain_high;

  if (FAMILY == 0) begin : g_row
    gentian_sram_256x64 u_bank_a_low (
      .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .test_mode (test_mode),
      .request (macro_request[0]), .write (macro_write[0]),
      .address (macro_address[0]), .write_data (macro_write_data[0]),
      .read_data (macro_read_data[0]), .bist_bus (bist_bus_low),
      .bist_result_select (bist_result_select[0]), .bist_result_kind (bist_result_kind),
      .bist_result_chain (16'd0), .bist_fail (bist_fail[0]),
      .bist_result (result_chain_low)
    );

    gentian_sram_256x64 u_bank_a_high (
      .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .test_mode (test_mode),
      .request (macro_request[1]), .write (macro_write[1]),
      .address (macro_address[1]), .write_data (macro_write_data[1]),
      .read_data (macro_read_data[1]), .bist_bus (bist_bus_high),
      .bist_result_select (bist_result_select[1]), .bist_result_kind (bist_result_kind),
      .bist_result_chain (16'd0), .bist_fail (bist_fail[1]),
      .bist_result (result_chain_high)
    );

    gentian_sram_256x64 u_bank_b_low (
      .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .test_mode (test_mode),
      .request (macro_request[2]), .write (macro_write[2]),
      .address (macro_address[2]), .write_data (macro_write_data[2]),
      .read_data (macro_read_data[2]), .bist_bus (bist_bus_low),
      .bist_result_select (bist_result_select[2]), .bist_result_kind (bist_result_kind),
      .bist_result_chain (result_chain_low), .bist_fail (bist_fail[2]),
      .bist_result (bist_result[15:0])
    );

    gentian_sram_256x64 u_bank_b_high (
      .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .test_mode (test_mode),
      .request (macro_request[3]), .write (macro_write[3]),
      .address (macro_address[3]), .write_data (macro_write_data[3]),
      .read_data (macro_read_data[3]), .bist_bus (bist_bus_high),
      .bist_result_select (bist_result_select[3]), .bist_result_kind (bist_result_kind),
      .bist_result_chain (result_chain_high), .bist_fail (bist_fail[3]),
      .bist_result (bist_result[31:16])
    );
  end else begin : g_diagonal
    gentian_sram_512x64 u_bank_a_low (
      .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .test_mode (test_mode),
      .request (macro_request[0]), .write (macro_write[0]),
      .address (macro_address[0]), .write_data (macro_write_data[0]),
      .read_data (macro_read_data[0]), .bist_bus (bist_bus_low),
      .bist_result_select (bist_result_select[0]), .bist_result_kind (bist_result_kind),
      .bist_result_chain (16'd0), .bist_fail (bist_fail[0]),
      .bist_result (result_chain_low)
    );

    gentian_sram_512x64 u_bank_a_high (
      .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .test_mode (test_mode),
      .request (macro_request[1]), .write (macro_write[1]),
      .address (macro_address[1]), .write_data (macro_write_data[1]),
      .read_data (macro_read_data[1]), .bist_bus (bist_bus_high),
      .bist_result_select (bist_result_select[1]), .bist_result_kind (bist_result_kind),
      .bist_result_chain (16'd0), .bist_fail (bist_fail[1]),
      .bist_result (result_chain_high)
    );

    gentian_sram_512x64 u_bank_b_low (
      .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .test_mode (test_mode),
      .request (macro_request[2]), .write (macro_write[2]),
      .address (macro_address[2]), .write_data (macro_write_data[2]),
      .read_data (macro_read_data[2]), .bist_bus (bist_bus_low),
      .bist_result_select (bist_result_select[2]), .bist_result_kind (bist_result_kind),
      .bist_result_chain (result_chain_low), .bist_fail (bist_fail[2]),
      .bist_result (bist_result[15:0])
    );

    gentian_sram_512x64 u_bank_b_high (
      .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .test_mode (test_mode),
      .request (macro_request[3]), .write (macro_write[3]),
      .address (macro_address[3]), .write_data (macro_write_data[3]),
      .read_data (macro_read_data[3]), .bist_bus (bist_bus_high),
      .bist_result_select (bist_result_select[3]), .bist_result_kind (bist_result_kind),
      .bist_result_chain (result_chain_high), .bist_fail (bist_fail[3]),
      .bist_result (bist_result[31:16])
    );
  end

  // ===========================================================================
  // Solver read data
  // ===========================================================================
  // The set of each solver request follows it to the wrapper read register,
  // three cycles on.
  logic [2:0] solver_set_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_set_delay <= '0;
    end else begin
      solver_set_delay <= {solver_set_delay[1:0], solver_set};
    end
  end

  assign solver_read_data = solver_set_delay[2] ? {macro_read_data[3], macro_read_data[2]}
                                                : {macro_read_data[1], macro_read_data[0]};

  // ===========================================================================
  // Assertions
  // ===========================================================================
  // A pipeline read request reaches its macro as a write four edges later,
  // the sixth edge after the beat was accepted.
  always_ff @(posedge clk) begin
    assert (!$past(read_request, 4) || clear_busy
            || (macro_request[{$past(read_set, 4), 1'b0}] && macro_write[{$past(read_set, 4), 1'b0}]
                && (macro_address[{$past(read_set, 4), 1'b0}] == $past(read_address, 4))))
      else $error("beat write-back not four edges after its read request");
    assert (!(solver_request && ((read_request && (solver_set == read_set))
                                 || (write_slot[0] && !solver_set)
                                 || (write_slot[2] && solver_set))))
      else $error("solver and beat pipeline on one set");
    assert (!(read_request && (write_slot[0] || write_slot[2])))
      else $error("beat read and write-back in one cycle");
  end

endmodule
