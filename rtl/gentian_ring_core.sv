// =============================================================================
// gentian_ring_core.sv  Core-side configuration, commands and status words
// =============================================================================

module gentian_ring_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         configuration_load,
  input  logic [2:0]   configuration_word,
  input  logic         status_ready,
  output logic         status_start,
  output logic [21:0]  status_word,
  output logic         configuration_needed,
  output logic         stream_enable,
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
  // Configuration copy and commands
  // ---------------------------------------------------------------------------
  // A command that arrives while the configuration is still needed is
  // acknowledged and dropped. This covers a command in flight across a core
  // reset, which could otherwise run twice.
  logic control_load;
  logic command_load;

  assign control_load = configuration_load && !configuration_word[2];
  assign command_load = configuration_load && configuration_word[2] && !configuration_needed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      configuration_needed <= 1'b1;
      stream_enable        <= 1'b1;
      bist_start           <= 1'b0;
      clear_errors         <= 1'b0;
    end else begin
      if (control_load) begin
        configuration_needed <= 1'b0;
        stream_enable        <= configuration_word[0];
      end
      bist_start   <= command_load && configuration_word[0];
      clear_errors <= command_load && configuration_word[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Error flags and counters
  // ---------------------------------------------------------------------------
  // An event in the same cycle as CLEAR_ERRORS is kept.
  logic [4:0]  error_flags;
  logic [15:0] error_count;
  logic [15:0] tile_count;
  logic        discard;

  assign discard = tile_done && tile_discarded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_flags <= '0;
      error_count <= '0;
      tile_count  <= '0;
    end else begin
      error_flags <= (clear_errors ? 5'd0 : error_flags) | error_event;
      if (clear_errors) begin
        error_count <= {15'd0, discard};
      end else if (discard && error_count != 16'hFFFF) begin
        error_count <= error_count + 16'd1;
      end
      if (tile_done) begin
        tile_count <= tile_count + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Consistency checks
  // ---------------------------------------------------------------------------
  logic [7:0] check_latest_tile;
  logic [3:0] check_count;
  logic       check_sticky;
  logic       check_latest;
  logic       first_bad_valid;
  logic [7:0] first_bad_tile;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_latest_tile <= '0;
      check_count       <= '0;
      check_sticky      <= 1'b0;
      check_latest      <= 1'b0;
      first_bad_valid   <= 1'b0;
      first_bad_tile    <= '0;
    end else begin
      if (check_done) begin
        check_latest_tile <= check_tile;
        check_count       <= check_count + 4'd1;
        check_latest      <= check_inconsistent;
      end
      check_sticky <= (check_sticky && !clear_errors) || (check_done && check_inconsistent);
      if (check_done && check_inconsistent && (!first_bad_valid || clear_errors)) begin
        first_bad_valid <= 1'b1;
        first_bad_tile  <= check_tile;
      end else if (clear_errors) begin
        first_bad_valid <= 1'b0;
        first_bad_tile  <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status words, round-robin
  // ---------------------------------------------------------------------------
  // BIST_DONE is sent as set only if it was already set when word 0 of the
  // same round was taken, so every BIST result word of that round is final.
  localparam logic [5:0] INDEX_LAST = 6'd34;

  logic [5:0]  index;
  logic [15:0] value;
  logic        round_bist_done;
  logic        core_ready;
  logic [15:0] status;

  assign core_ready   = !configuration_needed && !clear_busy && !bist_active;
  assign status       = {9'd0, clear_busy, |bist_fail, bist_done && round_bist_done, bist_active, tile_active, configuration_needed, core_ready};
  assign status_start = status_ready;

  logic [15:0] words [INDEX_LAST + 1];

  // BIST results arrive one word per channel, rows, diagonals and
  // anti-diagonals low and high, then the two solver stores. The collars
  // register the selection, so the word of the current index is on its
  // channel three cycles after the index moves.
  function automatic int result_channel(int m);
    return (m < 12) ? 2 * (m / 4) + m % 2 : m - 6;
  endfunction

  always_comb begin
    for (int m = 0; m < 14; m++) begin
      bist_result_select[m] = (index == 6'(6 + m)) || (index == 6'(20 + m));
    end
  end

  assign bist_result_kind = (index >= 6'd20);

  always_comb begin
    words[0] = {check_latest_tile, check_count, 2'b00, check_sticky, check_latest};
    words[1] = {first_bad_valid, 7'd0, first_bad_tile};
    words[2] = {11'd0, error_flags};
    words[3] = error_count;
    words[4] = tile_count;
    words[5] = {2'b00, bist_fail};
    for (int m = 0; m < 14; m++) begin
      words[6 + m]  = bist_result[16 * result_channel(m) +: 16];
      words[20 + m] = bist_result[16 * result_channel(m) +: 16];
    end
    words[INDEX_LAST] = status;
  end

  assign value = words[index];

  assign status_word = {index, value};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index           <= '0;
      round_bist_done <= 1'b0;
    end else if (status_start) begin
      index <= (index == INDEX_LAST) ? 6'd0 : index + 6'd1;
      if (index == 6'd0) begin
        round_bist_done <= bist_done;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // A word is taken no sooner than four edges after the one before, so the
  // BIST result chain has settled on the new index.
  logic [2:0] start_history;

  always_ff @(posedge clk) begin
    start_history <= {start_history[1:0], status_start};
    assert ($isunknown({status_start, start_history}) || !(status_start && (start_history != 3'b000)))
      else $error("status word taken before the BIST result chain settled");
  end

endmodule
