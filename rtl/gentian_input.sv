// =============================================================================
// gentian_input.sv  Input stage, beat counters and syndrome addresses
// =============================================================================

module gentian_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         early_rst_n,

  // Input stream
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_tag,

  // Accept enables
  input  logic         configuration_ready,
  input  logic         stream_enable,
  input  logic         bist_active,
  input  logic         clear_busy,
  input  logic [1:0]   set_free,

  // Index stage, read side of the bank pipeline
  output logic         index_strobe,
  output logic [127:0] index_data,
  output logic [2:0]   read_request,
  output logic         read_set,
  output logic [7:0]   read_row_address,
  output logic [8:0]   read_diag_address,
  output logic [8:0]   read_anti_address,
  output logic [2:0]   same_address,

  // Write-back side of the bank pipeline
  output logic [2:0]   write_request,
  output logic         write_set,
  output logic [7:0]   write_row_address,
  output logic [8:0]   write_diag_address,
  output logic [8:0]   write_anti_address,

  // Tile descriptor
  output logic         tile_end,
  output logic         tile_end_set,
  output logic [7:0]   tile_end_tile,
  output logic [2:0]   tile_end_mode,
  output logic [19:0]  tile_end_present,
  output logic         tile_end_discard,

  // Status
  output logic [4:0]   error_event,
  output logic         tile_active
);

  localparam int COLUMNS = 20;

  // ===========================================================================
  // Slot phase
  // ===========================================================================
  // Beats are taken at accept edges and move to the index register at the
  // process edges between them. The phase runs free from reset, so every bank
  // reads on one edge parity and writes on the other.
  logic process_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      process_cycle <= 1'b0;
    end else begin
      process_cycle <= !process_cycle;
    end
  end

  // ===========================================================================
  // Input register
  // ===========================================================================
  logic         head_valid;
  logic [127:0] head_data;
  logic [15:0]  head_tag;
  logic         accept;
  logic         consume;

  assign accept = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (accept) begin
      head_valid <= 1'b1;
    end else if (consume) begin
      head_valid <= 1'b0;
    end
  end

  // The wide register loads on in_ready alone, so that in_valid reaches only
  // the valid flop within the port's input budget. in_ready is high only
  // while the register is free.
  always_ff @(posedge clk) begin
    if (in_ready) begin
      head_data <= in_data;
      head_tag  <= in_tag;
    end
  end

  // ===========================================================================
  // Tile state
  // ===========================================================================
  logic                    tile_open;
  logic                    accumulate_set;
  logic [7:0]              first_tile;
  logic [2:0]              first_mode;
  logic [12:0]             remaining;
  logic                    tile_faulty;
  logic                    tile_dropped;
  logic                    ending;
  logic                    ending_cut;
  logic [COLUMNS-1:0][8:0] column_count;
  logic [1:0]              set_claimed;

  // Head fields
  logic [4:0] column;
  logic [2:0] mode;
  logic [7:0] tile;
  logic       mode_reserved;
  logic       starting;
  logic       mismatch;
  logic       set_usable;
  logic       hold;
  logic       process_head;
  logic       cut;
  logic       last;

  assign column        = head_tag[4:0];
  assign mode          = head_tag[7:5];
  assign tile          = head_tag[15:8];
  assign mode_reserved = !mode[2] && (mode[1:0] != 2'b00);
  assign starting      = !tile_open;
  assign mismatch      = tile_open && ({tile, mode} != {first_tile, first_mode});

  // A set that has just ended stays claimed until the solver has lowered its
  // set_free, so a fast second tile end never sees a stale free flag.
  assign set_usable = set_free[accumulate_set] && !set_claimed[accumulate_set];

  // A differing beat first ends the open tile and waits; it is taken again at
  // a later process edge as the first beat of the next tile. A beat taken at
  // the edge of a BIST start is not held, because it shows as tile_active and
  // so stops that start.
  assign hold         = mismatch || (starting && (clear_busy || !set_usable));
  assign process_head = head_valid && process_cycle;
  assign consume      = process_head && !hold;
  assign cut          = process_head && mismatch;
  assign last         = consume && tile_open && (remaining == 13'd0);

  // ===========================================================================
  // Column lookup and checks
  // ===========================================================================
  logic       column_valid;
  logic [8:0] count;
  logic       column_error;
  logic       overflow_error;
  logic       drop;
  logic       row_add;
  logic       diag_add;
  logic       anti_add;

  assign column_valid = (column < 5'd20);
  assign count        = column_valid ? column_count[column] : 9'd0;

  // A reserved mode is checked like encode, so parity columns are dropped
  assign column_error   = !column_valid || (!mode[2] && (column >= 5'd17));
  assign overflow_error = !column_error && count[8];
  assign drop           = column_error || overflow_error;

  // Parity columns add only to their own family
  assign row_add  = !drop && (column <= 5'd17);
  assign diag_add = !drop && ((column <= 5'd16) || (column == 5'd18));
  assign anti_add = !drop && ((column <= 5'd16) || (column == 5'd19));

  // ===========================================================================
  // Syndrome addresses
  // ===========================================================================
  // Diagonal k = (i - j) mod 17 is formed as i + (17 - j), anti-diagonal
  // k = (i + j) mod 17 as i + j, each less 17 when the sum reaches 17. Q and R
  // use offset zero so that they land on word i of their own family.
  logic [3:0] row_index;
  logic [3:0] beat_index;
  logic [4:0] diag_offset;
  logic [4:0] anti_offset;
  logic [5:0] diag_sum;
  logic [5:0] anti_sum;
  logic [4:0] diag_index;
  logic [4:0] anti_index;

  assign row_index   = count[7:4];
  assign beat_index  = count[3:0];
  assign diag_offset = (column == 5'd18) ? 5'd0 : 5'd17 - column;
  assign anti_offset = (column == 5'd19) ? 5'd0 : column;
  assign diag_sum    = {2'b00, row_index} + {1'b0, diag_offset};
  assign anti_sum    = {2'b00, row_index} + {1'b0, anti_offset};
  assign diag_index  = (diag_sum >= 6'd17) ? 5'(diag_sum - 6'd17) : diag_sum[4:0];
  assign anti_index  = (anti_sum >= 6'd17) ? 5'(anti_sum - 6'd17) : anti_sum[4:0];

  // ===========================================================================
  // Tile length
  // ===========================================================================
  // The count holds the beats still to come less one, so that the last beat
  // of the tile finds it at zero. The first beat loads 256 x N - 2, with
  // N = 17 for encode and reserved modes and 20 - e for decode.
  logic [12:0] tile_length;

  assign tile_length = mode[2] ? {5'd19 - {3'b000, mode[1:0]}, 8'hFE} : {5'd16, 8'hFE};

  // ===========================================================================
  // Tile and counter update
  // ===========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_open      <= 1'b0;
      accumulate_set <= 1'b0;
      first_tile     <= '0;
      first_mode     <= '0;
      remaining      <= '0;
      tile_faulty    <= 1'b0;
      tile_dropped   <= 1'b0;
      ending         <= 1'b0;
      ending_cut     <= 1'b0;
      column_count   <= '0;
    end else begin
      ending <= 1'b0;

      // Process edge
      if (consume) begin
        if (starting) begin
          tile_open    <= 1'b1;
          first_tile   <= tile;
          first_mode   <= mode;
          remaining    <= tile_length;
          tile_faulty  <= mode_reserved || drop;
          tile_dropped <= drop;
        end else begin
          remaining    <= remaining - 13'd1;
          tile_faulty  <= tile_faulty || drop;
          tile_dropped <= tile_dropped || drop;
        end
        if (!drop) begin
          column_count[column] <= count + 9'd1;
        end
      end

      if (last || cut) begin
        tile_open      <= 1'b0;
        accumulate_set <= !accumulate_set;
        ending         <= 1'b1;
        ending_cut     <= cut;
      end

      // End evaluation edge
      if (ending) begin
        column_count <= '0;
      end
    end
  end

  // ===========================================================================
  // Tile end
  // ===========================================================================
  // Evaluated in the cycle after the last beat's counter update. A column with
  // a count other than 0 or 256 is partial. Dropped beats count toward the tile
  // end, so a tile that dropped any beat always ends with a partial column or
  // a wrong number of absent ones, and is flagged here as well.
  logic [COLUMNS-1:0] present;
  logic [COLUMNS-1:0] partial;
  logic               incomplete;

  for (genvar j = 0; j < COLUMNS; j++) begin : g_column
    assign present[j] = column_count[j][8];
    assign partial[j] = |column_count[j][7:0];
  end

  assign incomplete = !ending_cut && ((|partial) || tile_dropped);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_end         <= 1'b0;
      tile_end_set     <= 1'b0;
      tile_end_tile    <= '0;
      tile_end_mode    <= '0;
      tile_end_present <= '0;
      tile_end_discard <= 1'b0;
    end else begin
      tile_end <= ending;
      if (ending) begin
        tile_end_set     <= !accumulate_set;
        tile_end_tile    <= first_tile;
        tile_end_mode    <= first_mode;
        tile_end_present <= present;
        tile_end_discard <= tile_faulty || ending_cut || incomplete;
      end
    end
  end

  // Set claim
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_claimed <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (tile_end && (tile_end_set == s[0])) begin
          set_claimed[s] <= 1'b1;
        end else if (!set_free[s]) begin
          set_claimed[s] <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Error events
  // ===========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_event <= '0;
    end else begin
      error_event[0] <= consume && starting && mode_reserved;
      error_event[1] <= consume && column_error;
      error_event[2] <= consume && overflow_error;
      error_event[3] <= cut;
      error_event[4] <= ending && incomplete;
    end
  end

  // ===========================================================================
  // Index register
  // ===========================================================================
  logic index_valid;
  logic index_row_add;
  logic index_diag_add;
  logic index_anti_add;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_valid    <= 1'b0;
      index_strobe   <= 1'b0;
      read_request   <= '0;
      index_row_add  <= 1'b0;
      index_diag_add <= 1'b0;
      index_anti_add <= 1'b0;
    end else begin
      index_strobe <= consume;
      read_request <= {3{consume}} & {anti_add, diag_add, row_add};
      if (process_cycle) begin
        index_valid    <= consume;
        index_row_add  <= consume && row_add;
        index_diag_add <= consume && diag_add;
        index_anti_add <= consume && anti_add;
      end
    end
  end

  // Loaded at every process edge with a beat at the head, held or not, so the
  // wide enable comes from two flops. A held beat's copy is never used, because
  // the requests and the fan-out follow consume.
  always_ff @(posedge clk) begin
    if (process_head) begin
      index_data        <= head_data;
      read_set          <= accumulate_set;
      read_row_address  <= count[7:0];
      read_diag_address <= {diag_index, beat_index};
      read_anti_address <= {anti_index, beat_index};
    end
  end

  // ===========================================================================
  // Previous slot register
  // ===========================================================================
  // Holds the beat of the previous slot for the same-address compare, then,
  // one slot later, the same beat for its write-back.
  logic       previous_valid;
  logic       previous_row_add;
  logic       previous_diag_add;
  logic       previous_anti_add;
  logic       previous_set;
  logic [7:0] previous_row_address;
  logic [8:0] previous_diag_address;
  logic [8:0] previous_anti_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid    <= 1'b0;
      previous_row_add  <= 1'b0;
      previous_diag_add <= 1'b0;
      previous_anti_add <= 1'b0;
    end else if (process_cycle) begin
      previous_valid    <= index_valid;
      previous_row_add  <= index_row_add;
      previous_diag_add <= index_diag_add;
      previous_anti_add <= index_anti_add;
    end
  end

  always_ff @(posedge clk) begin
    if (process_cycle) begin
      previous_set          <= read_set;
      previous_row_address  <= read_row_address;
      previous_diag_address <= read_diag_address;
      previous_anti_address <= read_anti_address;
    end
  end

  // ===========================================================================
  // Same-address flags
  // ===========================================================================
  // One flag per family, raised only when both beats add to that family, so a
  // P beat never forwards into a Q beat on the diagonal bank.
  logic same_set;

  assign same_set = index_valid && previous_valid && (read_set == previous_set);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      same_address <= '0;
    end else if (!process_cycle) begin
      same_address[0] <= same_set && index_row_add && previous_row_add
                         && (read_row_address == previous_row_address);
      same_address[1] <= same_set && index_diag_add && previous_diag_add
                         && (read_diag_address == previous_diag_address);
      same_address[2] <= same_set && index_anti_add && previous_anti_add
                         && (read_anti_address == previous_anti_address);
    end
  end

  // ===========================================================================
  // Write-back request
  // ===========================================================================
  // Raised in the cycle before the write slot, so that each macro registers its
  // own slot flag beside its pins. The set and address follow one cycle later
  // from the previous slot register.
  logic index_strobe_delay;
  logic index_strobe_delay2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_strobe_delay  <= 1'b0;
      index_strobe_delay2 <= 1'b0;
      write_request       <= '0;
    end else begin
      index_strobe_delay  <= index_strobe;
      index_strobe_delay2 <= index_strobe_delay;
      write_request       <= {3{index_strobe_delay}} & {index_anti_add, index_diag_add, index_row_add};
    end
  end

  assign write_set          = previous_set;
  assign write_row_address  = previous_row_address;
  assign write_diag_address = previous_diag_address;
  assign write_anti_address = previous_anti_address;

  // ===========================================================================
  // Input ready
  // ===========================================================================
  // Decided in the process cycle for the accept cycle that follows. The input
  // register must be free after this edge, and a beat that would open a tile
  // needs a usable set, so that no beat but a differing one ever waits.
  logic head_free_next;
  logic tile_open_next;
  logic set_next;
  logic start_allowed;
  logic ready_next;

  assign head_free_next = !head_valid || consume;
  assign tile_open_next = consume ? !last : tile_open;
  assign set_next       = last ? !accumulate_set : accumulate_set;
  assign start_allowed  = tile_open_next || (set_free[set_next] && !set_claimed[set_next]);

  assign ready_next = process_cycle && head_free_next && start_allowed
                      && configuration_ready && stream_enable && !bist_active && !clear_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= early_rst_n && ready_next;
    end
  end

  // ===========================================================================
  // Activity
  // ===========================================================================
  // High from the edge after a beat is taken until its tile has been handed
  // to the solver and its last write has landed, so a BIST start sees no gap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_active <= 1'b0;
    end else begin
      tile_active <= tile_open || head_valid || ending || tile_end || index_strobe
                     || index_strobe_delay || index_strobe_delay2 || (|write_request);
    end
  end

endmodule
