// =============================================================================
// gentian_mbist.sv  March C- controller for both SRAM groups
// =============================================================================

module gentian_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_start,
  input  logic        solver_idle,
  input  logic        tile_active,
  input  logic        clear_busy,
  output logic [24:0] bist_bus_low,
  output logic [24:0] bist_bus_high,
  output logic        bist_active,
  output logic        bist_done,
  output logic        clear_all
);

  // ---------------------------------------------------------------------------
  // Sequencer states and counts
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ARM,
    STATE_GROUP_START,
    STATE_RUN,
    STATE_DRAIN,
    STATE_CLEAR_START,
    STATE_CLEAR_WAIT
  } state_t;

  // Input stage hold-off: in_ready falls within two cycles of bist_active and a
  // beat accepted before that shows as tile_active, so the block is checked
  // for idle over this many cycles before the first macro access.
  localparam logic [2:0] ARM_CYCLES   = 3'd7;
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  state_t     state;
  logic [2:0] count;
  logic       busy_seen;
  logic       group;
  logic [2:0] element;
  logic [8:0] address;
  logic       phase;
  logic       block_idle;

  assign block_idle = solver_idle && !tile_active && !clear_busy;

  // ---------------------------------------------------------------------------
  // March C- operation
  // ---------------------------------------------------------------------------
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0). For a read the data field carries the
  // expected background.
  logic       two_operations;
  logic       descending;
  logic       operation_write;
  logic       operation_data;
  logic       element_last_address;
  logic       march_last;

  assign two_operations       = (element != 3'd0) && (element != 3'd5);
  assign descending           = (element == 3'd3) || (element == 3'd4);
  assign operation_write      = (element == 3'd0) || (two_operations && phase);
  assign operation_data       = two_operations && (phase ^ !element[0]);
  assign element_last_address = descending ? (address == 9'd0) : (address == 9'd511);
  assign march_last           = (element == 3'd5) && element_last_address;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      count       <= '0;
      busy_seen   <= 1'b0;
      group       <= 1'b0;
      element     <= '0;
      address     <= '0;
      phase       <= 1'b0;
      bist_active <= 1'b0;
      bist_done   <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          // A start while a tile is in the block is dropped at once, so the
          // stream keeps its slots
          if (bist_start && block_idle) begin
            state       <= STATE_ARM;
            count       <= '0;
            busy_seen   <= 1'b0;
            bist_active <= 1'b1;
          end
        end

        STATE_ARM: begin
          count     <= count + 3'd1;
          busy_seen <= busy_seen || !block_idle;
          if (count == ARM_CYCLES - 3'd1) begin
            if (busy_seen || !block_idle) begin
              state       <= STATE_IDLE;
              bist_active <= 1'b0;
            end else begin
              state     <= STATE_GROUP_START;
              group     <= 1'b0;
              bist_done <= 1'b0;
            end
          end
        end

        STATE_GROUP_START: begin
          state   <= STATE_RUN;
          element <= '0;
          address <= '0;
          phase   <= 1'b0;
        end

        STATE_RUN: begin
          if (two_operations && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (march_last) begin
              state <= STATE_DRAIN;
              count <= '0;
            end else if (element_last_address) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
            end else if (descending) begin
              address <= address - 9'd1;
            end else begin
              address <= address + 9'd1;
            end
          end
        end

        STATE_DRAIN: begin
          count <= count + 3'd1;
          if (count == DRAIN_CYCLES - 3'd1) begin
            if (group) begin
              state <= STATE_CLEAR_START;
            end else begin
              state <= STATE_GROUP_START;
              group <= 1'b1;
            end
          end
        end

        // clear_busy must rise in the cycle after clear_all, so it is first
        // looked at two cycles after the pulse.
        STATE_CLEAR_START: begin
          state <= STATE_CLEAR_WAIT;
          count <= '0;
        end

        STATE_CLEAR_WAIT: begin
          if (count != 3'd1) begin
            count <= count + 3'd1;
          end else if (!clear_busy) begin
            state       <= STATE_IDLE;
            bist_active <= 1'b0;
            bist_done   <= 1'b1;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Broadcast bus registers
  // ---------------------------------------------------------------------------
  // Check fields trail the access fields by two cycles: one for the collar
  // register ahead of the macro and one for the wrapper read register.
  logic [1:0] enable_q;
  logic       clear_q;
  logic [1:0] access_q;
  logic       write_q;
  logic [8:0] address_q;
  logic       data_q;
  logic [1:0] check_stage;
  logic       expected_stage;
  logic [8:0] check_address_stage;
  logic [1:0] check_q;
  logic       expected_q;
  logic [8:0] check_address_q;
  logic       running;

  assign running = (state == STATE_RUN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q            <= '0;
      clear_q             <= 1'b0;
      access_q            <= '0;
      write_q             <= 1'b0;
      address_q           <= '0;
      data_q              <= 1'b0;
      check_stage         <= '0;
      expected_stage      <= 1'b0;
      check_address_stage <= '0;
      check_q             <= '0;
      expected_q          <= 1'b0;
      check_address_q     <= '0;
      clear_all           <= 1'b0;
    end else begin
      enable_q[0]         <= (state == STATE_GROUP_START || running || state == STATE_DRAIN) && !group;
      enable_q[1]         <= (state == STATE_GROUP_START || running || state == STATE_DRAIN) && group;
      clear_q             <= (state == STATE_GROUP_START) && !group;
      access_q[0]         <= running && !group;
      access_q[1]         <= running && group;
      write_q             <= operation_write;
      address_q           <= address;
      data_q              <= operation_data;
      check_stage         <= access_q & {2{!write_q}};
      expected_stage      <= data_q;
      check_address_stage <= address_q;
      check_q             <= check_stage;
      expected_q          <= expected_stage;
      check_address_q     <= check_address_stage;
      clear_all           <= (state == STATE_CLEAR_START);
    end
  end

  // ---------------------------------------------------------------------------
  // Bus layout
  // ---------------------------------------------------------------------------
  // [0] enable, [1] clear, [2] access, [3] write, [12:4] address,
  // [13] data, [14] check, [15] expected, [24:16] check address
  assign bist_bus_low  = {check_address_q, expected_q, check_q[0], data_q, address_q, write_q, access_q[0], clear_q, enable_q[0]};
  assign bist_bus_high = {check_address_q, expected_q, check_q[1], data_q, address_q, write_q, access_q[1], clear_q, enable_q[1]};

endmodule
