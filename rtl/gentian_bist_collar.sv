// =============================================================================
// gentian_bist_collar.sv  March C- collar beside one SRAM macro
// =============================================================================

module gentian_bist_collar #(
  parameter int ADDRESS_WIDTH = 9
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [24:0]              bist_bus,
  input  logic [63:0]              read_data,
  input  logic                     result_select,
  input  logic                     result_kind,
  input  logic [15:0]              result_chain,
  output logic                     macro_enable,
  output logic                     macro_access,
  output logic                     macro_write,
  output logic                     macro_read,
  output logic [ADDRESS_WIDTH-1:0] macro_address,
  output logic                     macro_data,
  output logic                     fail,
  output logic [15:0]              result
);

  // ---------------------------------------------------------------------------
  // Broadcast bus fields
  // ---------------------------------------------------------------------------
  localparam int BUS_ENABLE        = 0;
  localparam int BUS_CLEAR         = 1;
  localparam int BUS_ACCESS        = 2;
  localparam int BUS_WRITE         = 3;
  localparam int BUS_ADDRESS       = 4;
  localparam int BUS_DATA          = 13;
  localparam int BUS_CHECK         = 14;
  localparam int BUS_EXPECTED      = 15;
  localparam int BUS_CHECK_ADDRESS = 16;

  logic       bus_enable;
  logic       bus_clear;
  logic       bus_access;
  logic       bus_write;
  logic [8:0] bus_address;
  logic       bus_data;
  logic       bus_check;
  logic       bus_expected;
  logic [8:0] bus_check_address;
  logic       in_range;
  logic       check_in_range;

  assign bus_enable        = bist_bus[BUS_ENABLE];
  assign bus_clear         = bist_bus[BUS_CLEAR];
  assign bus_access        = bist_bus[BUS_ACCESS];
  assign bus_write         = bist_bus[BUS_WRITE];
  assign bus_address       = bist_bus[BUS_ADDRESS +: 9];
  assign bus_data          = bist_bus[BUS_DATA];
  assign bus_check         = bist_bus[BUS_CHECK];
  assign bus_expected      = bist_bus[BUS_EXPECTED];
  assign bus_check_address = bist_bus[BUS_CHECK_ADDRESS +: 9];

  // A 256-word macro takes part only in the lower half of the address range
  assign in_range       = (ADDRESS_WIDTH == 9) || !bus_address[8];
  assign check_in_range = (ADDRESS_WIDTH == 9) || !bus_check_address[8];

  // ---------------------------------------------------------------------------
  // Local bus register
  // ---------------------------------------------------------------------------
  // The bus is registered once more beside the macro, so the macro pins see
  // only local flops.
  logic                           enable_q;
  logic                           clear_q;
  logic                           access_q;
  logic                           write_q;
  logic                           read_q;
  logic [ADDRESS_WIDTH-1:0]       address_q;
  logic                           data_q;
  logic                           check_q;
  logic                           expected_q;
  logic [8:0]                     check_address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q        <= 1'b0;
      clear_q         <= 1'b0;
      access_q        <= 1'b0;
      write_q         <= 1'b0;
      read_q          <= 1'b0;
      address_q       <= '0;
      data_q          <= 1'b0;
      check_q         <= 1'b0;
      expected_q      <= 1'b0;
      check_address_q <= '0;
    end else begin
      enable_q        <= bus_enable;
      clear_q         <= bus_clear;
      access_q        <= bus_access && in_range;
      write_q         <= bus_write;
      read_q          <= bus_access && !bus_write && in_range;
      address_q       <= bus_address[ADDRESS_WIDTH-1:0];
      data_q          <= bus_data;
      check_q         <= bus_check && check_in_range;
      expected_q      <= bus_expected;
      check_address_q <= bus_check_address;
    end
  end

  // These flops are on the scan chains, so the macro select is gated after
  // them to keep the macro deselected while the chains shift.
  assign macro_enable  = enable_q;
  assign macro_access  = access_q && !scan_en;
  assign macro_write   = write_q;
  assign macro_read    = read_q;
  assign macro_address = address_q;
  assign macro_data    = data_q;

  // ---------------------------------------------------------------------------
  // Compare and compaction
  // ---------------------------------------------------------------------------
  logic        mismatch;
  logic [8:0]  fail_address;
  logic [15:0] signature;
  logic [15:0] fold;
  logic [15:0] signature_next;

  assign mismatch = |(read_data ^ {64{expected_q}});

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      fold[n] = read_data[n] ^ read_data[16 + n] ^ read_data[32 + n] ^ read_data[48 + n];
    end
  end

  // MISR after "UART with BIST", section 3.3.2, feedback polynomial 0x100B
  assign signature_next = {signature[14:0], 1'b0} ^ (signature[15] ? 16'h100B : 16'h0000) ^ fold;

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  // The results change only on a clear or a check. Their clock also runs
  // while the collar is enabled, so that memory BIST sees plain registers.
  logic result_clk;

  // The gate is also open in reset. A reset that is low from the first
  // instant gives a simulator no falling edge, and the registers behind a
  // closed gate would then never take it.
  gentian_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (enable_q || clear_q || check_q || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail         <= 1'b0;
      fail_address <= '0;
      signature    <= '0;
    end else if (clear_q) begin
      fail         <= 1'b0;
      fail_address <= '0;
      signature    <= '0;
    end else if (check_q) begin
      signature <= signature_next;
      if (mismatch && !fail) begin
        fail         <= 1'b1;
        fail_address <= check_address_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result chain
  // ---------------------------------------------------------------------------
  // The collars of a channel pass one result word to the core's logic, so that
  // only 16 result wires leave each channel. The selected collar puts its own
  // word on the chain and the others pass on the word of the collar before.
  // The word follows the selection three cycles late, and the status word is
  // taken at least four edges apart, as gentian_ring_core asserts.
  logic select_q;
  logic kind_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= 1'b0;
      kind_q   <= 1'b0;
      result   <= '0;
    end else begin
      select_q <= result_select;
      kind_q   <= result_kind;
      if (!select_q) begin
        result <= result_chain;
      end else if (kind_q) begin
        result <= {fail, 6'd0, fail_address};
      end else begin
        result <= signature;
      end
    end
  end

endmodule
