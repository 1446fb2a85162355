// =============================================================================
// gentian_register_file.sv  Ring-side registers and status copies
// =============================================================================

module gentian_register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        register_write,
  input  logic [7:0]  register_address,
  input  logic [15:0] register_write_data,
  output logic [15:0] register_read_data,
  input  logic        configuration_needed,
  input  logic        configuration_ready,
  output logic        configuration_start,
  output logic [2:0]  configuration_word,
  input  logic        status_load,
  input  logic [21:0] status_word
);

  // ---------------------------------------------------------------------------
  // Addresses and status word indices
  // ---------------------------------------------------------------------------
  localparam logic [7:0]  ADDRESS_ID      = 8'h00;
  localparam logic [7:0]  ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0]  ADDRESS_COMMAND = 8'h03;
  localparam logic [7:0]  ADDRESS_STATUS  = 8'h10;
  localparam logic [15:0] IDENTIFIER      = 16'hEC03;
  localparam int          STATUS_WORDS    = 35;
  localparam logic [5:0]  INDEX_STATUS    = 6'd34;

  // ---------------------------------------------------------------------------
  // CONTROL and COMMAND
  // ---------------------------------------------------------------------------
  // A CONTROL write is sent to the core once the crossing is free. While the
  // core reports configuration_needed, CONTROL is sent again until the core
  // has it, and commands are dropped because the core would discard them.
  // Commands collect until they are sent, after any CONTROL word.
  logic       control;
  logic       control_pending;
  logic [1:0] command_pending;
  logic       control_write;
  logic       command_write;
  logic       send_control;
  logic       send_command;

  assign control_write = register_write && (register_address == ADDRESS_CONTROL);
  assign command_write = register_write && (register_address == ADDRESS_COMMAND);
  assign send_control  = configuration_ready && (control_pending || configuration_needed);
  assign send_command  = configuration_ready && !send_control && (command_pending != 2'b00);

  assign configuration_start = send_control || send_command;
  assign configuration_word  = send_control ? {1'b0, 1'b0, control} : {1'b1, command_pending};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control         <= 1'b1;
      control_pending <= 1'b0;
      command_pending <= '0;
    end else begin
      if (control_write) begin
        control <= register_write_data[0];
      end
      control_pending <= control_write || (control_pending && !send_control);
      if (configuration_needed) begin
        command_pending <= '0;
      end else begin
        command_pending <= (send_command ? 2'b00 : command_pending) | (command_write ? register_write_data[1:0] : 2'b00);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status copies
  // ---------------------------------------------------------------------------
  // Index order: 0 CHECK, 1 CHECK_FIRST_BAD, 2 ERROR_FLAGS, 3 ERROR_COUNT,
  // 4 TILE_COUNT, 5 BIST_FAIL, 6..19 BIST_SIGNATURE0..13,
  // 20..33 BIST_FAIL_ADDRESS0..13, 34 STATUS.
  // STATUS is last in every round. Its copy is taken only after word 0 has
  // arrived since the ring reset, so BIST_DONE never reads 1 beside a result
  // word older than the end of the BIST. It is one whole word of the core and
  // is kept through a core reset until the core sends STATUS again.
  logic [15:0] copies [STATUS_WORDS-1];
  logic [6:0]  status_copy;
  logic        round_started;
  logic [5:0]  index;
  logic [15:0] value;

  assign index = status_word[21:16];
  assign value = status_word[15:0];

  // Copies load only on a status word
  logic copies_clk;

  // The gate is also open in reset. A reset that is low from the first
  // instant gives a simulator no falling edge, and the registers behind a
  // closed gate would then never take it.
  gentian_clock_gate u_copies_gate (
    .clk         (clk),
    .enable      (status_load || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (copies_clk)
  );

  always_ff @(posedge copies_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STATUS_WORDS - 1; i++) begin
        copies[i] <= '0;
      end
      round_started <= 1'b0;
    end else begin
      for (int i = 0; i < STATUS_WORDS - 1; i++) begin
        if (index == 6'(i)) begin
          copies[i] <= value;
        end
      end
      if (index == 6'd0) begin
        round_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_copy <= '0;
    end else if (status_load && index == INDEX_STATUS && round_started) begin
      status_copy <= value[6:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------------
  always_comb begin
    register_read_data = '0;
    case (register_address)
      ADDRESS_ID:      register_read_data = IDENTIFIER;
      ADDRESS_CONTROL: register_read_data = {15'd0, control};
      ADDRESS_STATUS:  register_read_data = {9'd0, status_copy};
      8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16: begin
        register_read_data = copies[{3'd0, register_address[2:0]} - 6'd1];
      end
      default: begin
        if (register_address[7:4] == 4'h2 && register_address[3:0] <= 4'hD) begin
          register_read_data = copies[6 + register_address[3:0]];
        end else if (register_address[7:4] == 4'h3 && register_address[3:0] <= 4'hD) begin
          register_read_data = copies[20 + register_address[3:0]];
        end
      end
    endcase
  end

endmodule
