// =============================================================================
// gentian_solver_sequencer.sv  Solver tile control, pass schedule and returns
// =============================================================================

module gentian_solver_sequencer #(
  parameter int OUTBUF_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear_busy,

  // Tile hand-over
  input  logic        tile_end,
  input  logic        tile_end_set,
  input  logic [7:0]  tile_end_tile,
  input  logic [2:0]  tile_end_mode,
  input  logic [19:0] tile_end_present,
  input  logic        tile_end_discard,
  output logic [1:0]  set_free,
  output logic        solver_idle,

  // Requests for the next cycle (row, diagonal, anti-diagonal, store)
  output logic [3:0]  issue_read,
  output logic [3:0]  issue_clear,
  output logic [7:0]  issue_row_address,
  output logic [8:0]  issue_diag_address,
  output logic [8:0]  issue_anti_address,
  output logic [7:0]  issue_store_address,
  output logic        access_set,

  // Control of the data returning in this cycle
  output logic [3:0]  return_x_ports,
  output logic [2:0]  return_x_registers,
  output logic [1:0]  return_x_destination,
  output logic        return_y_enable,
  output logic        return_y_row,
  output logic        return_y_keep,
  output logic [3:0]  return_write,
  output logic [8:0]  return_write_address,
  output logic        return_push,
  output logic [15:0] return_push_tag,
  input  logic        check_mismatch,

  // Output credits
  input  logic        output_pop,

  // Status
  output logic        check_done,
  output logic [7:0]  check_tile,
  output logic        check_inconsistent,
  output logic        tile_done,
  output logic        tile_discarded
);

  // ===========================================================================
  // Encodings
  // ===========================================================================
  // Memory index in every 4-bit mask
  localparam int ROW   = 0;
  localparam int DIAG  = 1;
  localparam int ANTI  = 2;
  localparam int STORE = 3;

  // Register masks are {chain, accumulator, adjuster}
  localparam logic [1:0] TO_NONE        = 2'd0;
  localparam logic [1:0] TO_ADJUSTER    = 2'd1;
  localparam logic [1:0] TO_ACCUMULATOR = 2'd2;
  localparam logic [1:0] TO_CHAIN       = 2'd3;

  localparam logic [3:0] PASS_CHECK  = 4'd0;
  localparam logic [3:0] PASS_SUM    = 4'd1;
  localparam logic [3:0] PASS_LINE   = 4'd2;
  localparam logic [3:0] PASS_CROSS  = 4'd3;
  localparam logic [3:0] PASS_RECUR  = 4'd4;
  localparam logic [3:0] PASS_ZIGZAG = 4'd5;
  localparam logic [3:0] PASS_RCHAIN = 4'd6;
  localparam logic [3:0] PASS_TPASS  = 4'd7;
  localparam logic [3:0] PASS_FIX    = 4'd8;

  localparam logic [1:0] STATE_IDLE   = 2'd0;
  localparam logic [1:0] STATE_SETUP  = 2'd1;
  localparam logic [1:0] STATE_RUN    = 2'd2;
  localparam logic [1:0] STATE_OUTPUT = 2'd3;

  localparam logic [8:0] SPARE = 9'd272;

  function automatic logic [4:0] add17(input logic [4:0] a, input logic [4:0] b);
    logic [5:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 6'd17) ? 5'(sum - 6'd17) : sum[4:0];
  endfunction

  function automatic logic [4:0] negate17(input logic [4:0] a);
    return (a == 5'd0) ? 5'd0 : 5'(5'd17 - a);
  endfunction

  function automatic logic [4:0] lowest(input logic [19:0] mask);
    logic [4:0] index;
    index = 5'd0;
    for (int k = 19; k >= 0; k--) begin
      if (mask[k]) begin
        index = 5'(k);
      end
    end
    return index;
  endfunction

  // ===========================================================================
  // Pending descriptor
  // ===========================================================================
  logic        pending_valid;
  logic        pending_set;
  logic [7:0]  pending_tile;
  logic [2:0]  pending_mode;
  logic [19:0] pending_present;
  logic        pending_discard;
  logic        take;

  logic [1:0]  state;

  assign take = (state == STATE_IDLE) && pending_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (tile_end) begin
      pending_valid <= 1'b1;
    end else if (take) begin
      pending_valid <= 1'b0;
    end
  end

  // The descriptor, tile context and setup registers change only while a
  // tile is handed over or set up, a few tens of cycles per tile, so they
  // share one gated clock. Each keeps its own enable behind it.
  logic setup_clk;

  // The gate is also open in reset. A reset that is low from the first
  // instant gives a simulator no falling edge, and the registers behind a
  // closed gate would then never take it.
  gentian_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      ((state == STATE_SETUP) || take || tile_end || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    if (tile_end) begin
      pending_set     <= tile_end_set;
      pending_tile    <= tile_end_tile;
      pending_mode    <= tile_end_mode;
      pending_present <= tile_end_present;
      pending_discard <= tile_end_discard;
    end
  end

  // ===========================================================================
  // Tile context
  // ===========================================================================
  logic        tile_set;
  logic [7:0]  tile_number;
  logic [2:0]  tile_mode;
  logic [16:0] tile_present;
  logic        tile_discard;

  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_set     <= 1'b0;
      tile_number  <= '0;
      tile_mode    <= '0;
      tile_present <= '0;
      tile_discard <= 1'b0;
    end else if (take) begin
      tile_set     <= pending_set;
      tile_number  <= pending_tile;
      tile_mode    <= pending_mode;
      tile_present <= pending_present[16:0];
      tile_discard <= pending_discard;
    end
  end

  assign access_set = tile_set;

  // ===========================================================================
  // Setup
  // ===========================================================================
  // Setup steps: 0 to 3 find the erased columns, 4 and 5 derive the index
  // constants, 5 to 21 search the cross count n, 22 fixes the passes and the
  // output columns.
  logic [4:0]       setup_count;
  logic [19:0]      remaining;
  logic [2:0][4:0]  erased;
  logic [2:0]       found;
  logic [1:0]       data_lost;
  logic             lost_p;
  logic             lost_q;
  logic             lost_r;
  logic             check_tile_class;
  logic             discard_class;

  logic [4:0] r;
  logic [4:0] t;
  logic [4:0] u;
  logic [4:0] v;
  logic [4:0] d;
  logic [4:0] n;
  logic [4:0] negative_r;
  logic [4:0] negative_s;
  logic [4:0] negative_t;
  logic [4:0] negative_d;
  logic [4:0] r_plus_t;
  logic [4:0] cross_start;
  logic [4:0] cross_anti_offset;
  logic [4:0] negative_u;
  logic [4:0] twice_u;
  logic [4:0] twice_d;
  logic [4:0] twice_n;
  logic [4:0] recur_row_start;
  logic [4:0] d_plus_t;
  logic [4:0] search_total;
  logic       search_found;

  logic       setup_find;
  logic       setup_derive;
  logic       setup_offsets;
  logic       setup_search;
  logic       setup_last;
  logic [4:0] next_erased;

  assign setup_find    = (state == STATE_SETUP) && (setup_count <= 5'd3);
  assign setup_derive  = (state == STATE_SETUP) && (setup_count == 5'd4);
  assign setup_offsets = (state == STATE_SETUP) && (setup_count == 5'd5);
  assign setup_search  = (state == STATE_SETUP) && (setup_count >= 5'd5) && (setup_count <= 5'd21);
  assign setup_last    = (state == STATE_SETUP) && (setup_count == 5'd22);
  assign next_erased   = lowest(remaining);

  // Erased columns, lowest first
  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      found     <= '0;
      erased    <= '0;
    end else if (take) begin
      remaining <= (pending_mode == 3'b000) ? 20'hE0000 : ~pending_present;
      found     <= '0;
    end else if (setup_find && (remaining != '0) && (setup_count != 5'd3)) begin
      erased[setup_count[1:0]] <= next_erased;
      found[setup_count[1:0]]  <= 1'b1;
      remaining                <= remaining & ~(20'd1 << next_erased);
    end
  end

  // Class and index constants
  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_lost        <= '0;
      lost_p           <= 1'b0;
      lost_q           <= 1'b0;
      lost_r           <= 1'b0;
      check_tile_class <= 1'b0;
      discard_class    <= 1'b0;
      r                <= '0;
      t                <= '0;
      u                <= '0;
      v                <= '0;
      d                <= '0;
      negative_r       <= '0;
      negative_s       <= '0;
      negative_t       <= '0;
      r_plus_t         <= '0;
    end else if (setup_derive) begin
      data_lost <= 2'((found[0] && erased[0] < 5'd17) + (found[1] && erased[1] < 5'd17)
                      + (found[2] && erased[2] < 5'd17));
      lost_p    <= (found[0] && erased[0] == 5'd17) || (found[1] && erased[1] == 5'd17)
                   || (found[2] && erased[2] == 5'd17);
      lost_q    <= (found[0] && erased[0] == 5'd18) || (found[1] && erased[1] == 5'd18)
                   || (found[2] && erased[2] == 5'd18);
      lost_r    <= (found[0] && erased[0] == 5'd19) || (found[1] && erased[1] == 5'd19)
                   || (found[2] && erased[2] == 5'd19);
      check_tile_class <= tile_mode[2] && (found == 3'b000);

      // A tile whose erased columns disagree with its mode is discarded even
      // if the input stage did not flag it, so the solver never runs an
      // undefined class.
      discard_class <= tile_discard || (tile_mode != 3'b000 && !tile_mode[2])
                       || (remaining != '0)
                       || (tile_mode[2] && (2'(found[0] + found[1] + found[2]) != tile_mode[1:0]))
                       || (tile_mode == 3'b000 && tile_present[16:0] != 17'h1FFFF);
      r <= erased[0];
      t <= (found[2] && erased[2] < 5'd17) ? erased[2] : erased[1];
      u <= 5'(erased[1] - erased[0]);
      v <= 5'(erased[2] - erased[1]);
      d <= ((found[2] && erased[2] < 5'd17) ? erased[2] : erased[1]) - erased[0];
      negative_r <= negate17(erased[0]);
      negative_s <= negate17(erased[1]);
      negative_t <= negate17((found[2] && erased[2] < 5'd17) ? erased[2] : erased[1]);
      r_plus_t   <= add17(erased[0], (found[2] && erased[2] < 5'd17) ? erased[2] : erased[1]);
    end
  end

  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_start       <= '0;
      cross_anti_offset <= '0;
      negative_u        <= '0;
      negative_d        <= '0;
      twice_u           <= '0;
      twice_d           <= '0;
      recur_row_start   <= '0;
      d_plus_t          <= '0;
    end else if (setup_offsets) begin
      cross_start       <= (u == 5'd0) ? 5'd16 : 5'(u - 5'd1);
      cross_anti_offset <= add17(r_plus_t, negative_s);
      negative_u        <= negate17(u);
      negative_d        <= negate17(d);
      twice_u           <= add17(u, u);
      twice_d           <= add17(d, d);
      recur_row_start   <= add17(add17(u, u), 5'd16);
      d_plus_t          <= add17(d, t);
    end
  end

  // Cross count n with n * v = u (mod 17)
  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_total <= '0;
      search_found <= 1'b0;
      n            <= '0;
      twice_n      <= '0;
    end else if (setup_derive) begin
      search_total <= '0;
      search_found <= 1'b0;
    end else if (setup_search) begin
      if (!search_found && (search_total == u)) begin
        n            <= 5'(setup_count - 5'd5);
        search_found <= 1'b1;
      end
      search_total <= add17(search_total, v);
    end else if (setup_last) begin
      twice_n <= add17(n, n);
    end
  end

  // ===========================================================================
  // Pass list and output columns
  // ===========================================================================
  logic [2:0][3:0] pass_code;
  logic       [2:0] pass_anti;
  logic       [1:0] pass_count;
  logic       [2:0] sum_families;
  logic [2:0][4:0]  out_number;
  logic [2:0][3:0]  out_sources;
  logic       [1:0] out_count;
  logic [2:0][1:0]  clear_after;

  logic [2:0][3:0] plan_code;
  logic       [2:0] plan_anti;
  logic       [1:0] plan_count;
  logic       [2:0] plan_sum;
  logic [2:0][3:0]  plan_sources;
  logic [2:0][1:0]  plan_clear;
  logic [3:0]       column_sources;

  function automatic logic [3:0] home(input logic [4:0] column, input logic [1:0] lost,
                                      input logic lost_row, input logic [4:0] first,
                                      input logic [4:0] middle);
    logic [3:0] mask;
    mask = '0;
    if (column == 5'd17) begin
      mask[ROW] = 1'b1;
      mask[STORE] = (lost != 2'd0);
      mask[DIAG] = (lost == 2'd2);
    end else if (column == 5'd18) begin
      mask[DIAG] = 1'b1;
    end else if (column == 5'd19) begin
      mask[ANTI] = 1'b1;
    end else if (lost == 2'd3) begin
      mask[ROW]   = (column == first);
      mask[STORE] = (column == middle);
      mask[ANTI]  = (column != first) && (column != middle);
    end else if (lost == 2'd2) begin
      mask[ROW]   = !lost_row && (column == first);
      mask[STORE] = (lost_row == (column == first));
      mask[DIAG]  = lost_row && (column != first);
    end else begin
      mask[ROW]   = !lost_row;
      mask[STORE] = lost_row;
    end
    return mask;
  endfunction

  always_comb begin
    plan_code  = {PASS_FIX, PASS_FIX, PASS_FIX};
    plan_anti  = '0;
    plan_count = 2'd0;
    plan_sum   = 3'b000;
    if (check_tile_class) begin
      plan_code[0] = PASS_CHECK;
      plan_count   = 2'd1;
    end else if (data_lost == 2'd3) begin
      plan_code  = {PASS_ZIGZAG, PASS_RECUR, PASS_CROSS};
      plan_count = 2'd3;
    end else if (data_lost == 2'd2 && !lost_p && !lost_q) begin
      plan_code  = {PASS_FIX, PASS_ZIGZAG, PASS_SUM};
      plan_anti  = 3'b100;
      plan_sum   = 3'b011;
      plan_count = lost_r ? 2'd3 : 2'd2;
    end else if (data_lost == 2'd2 && !lost_p) begin
      plan_code  = {PASS_FIX, PASS_ZIGZAG, PASS_SUM};
      plan_anti  = 3'b010;
      plan_sum   = 3'b101;
      plan_count = 2'd3;
    end else if (data_lost == 2'd2) begin
      plan_code  = {PASS_TPASS, PASS_RCHAIN, PASS_SUM};
      plan_sum   = 3'b110;
      plan_count = 2'd3;
    end else if (data_lost == 2'd1 && lost_p) begin
      plan_code[0] = PASS_LINE;
      plan_anti[0] = lost_q;
      plan_anti[1] = !lost_q;
      plan_count   = (lost_q || lost_r) ? 2'd2 : 2'd1;
    end else begin
      plan_anti  = {1'b0, lost_r && lost_q, lost_r && !lost_q};
      plan_count = 2'(lost_q + lost_r);
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      plan_sources[k] = home(erased[k], data_lost, lost_p, erased[0], erased[1]);
    end
    for (int m = 0; m < 3; m++) begin
      plan_clear[m] = 2'd0;
      for (int k = 0; k < 3; k++) begin
        column_sources = plan_sources[k];
        if (found[k] && column_sources[m] && !discard_class && !check_tile_class) begin
          plan_clear[m] = 2'(k + 1);
        end
      end
    end
  end

  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_code    <= {PASS_FIX, PASS_FIX, PASS_FIX};
      pass_anti    <= '0;
      pass_count   <= '0;
      sum_families <= '0;
      out_number   <= '0;
      out_sources  <= '0;
      out_count    <= '0;
      clear_after  <= '0;
    end else if (setup_last) begin
      pass_code    <= plan_code;
      pass_anti    <= plan_anti;
      pass_count   <= discard_class ? 2'd0 : plan_count;
      sum_families <= plan_sum;
      out_number   <= erased;
      out_sources  <= plan_sources;
      out_count    <= (discard_class || check_tile_class) ? 2'd0
                      : 2'(found[0] + found[1] + found[2]);
      clear_after  <= plan_clear;
    end
  end

  // ===========================================================================
  // Run state
  // ===========================================================================
  logic [1:0]       out_column;
  logic [7:0]       out_word;
  logic [3:0]       credit;
  logic [2:0][8:0]  clear_count;
  logic [2:0]       clear_go;
  logic [2:0]       clear_done;
  logic             out_go;
  logic             out_last;
  logic             pipe_busy;
  logic             output_finished;
  logic             output_state;

  logic [3:0] beat;
  logic [1:0] pass_index;
  logic [4:0] step;
  logic [1:0] slot;
  logic [2:0] drain;
  logic [4:0] position;
  logic [4:0] row_position;
  logic       running;

  logic [3:0] pass;
  logic       anti;
  logic [1:0] final_slot;
  logic       last_slot;
  logic [4:0] last_step;
  logic       drains;
  logic       pass_end;
  logic       beat_end;
  logic       run_end;
  logic [1:0] next_pass_index;
  logic [3:0] next_pass;
  logic       next_anti;
  logic [4:0] start_position;
  logic [4:0] stride;
  logic       peel;
  logic       run_end_seen;

  assign pass      = pass_code[pass_index];
  assign anti      = pass_anti[pass_index];
  assign peel      = (data_lost == 2'd3);
  assign final_slot = (pass == PASS_CHECK) ? 2'd2
                      : ((pass == PASS_CROSS) || (pass == PASS_ZIGZAG) || (pass == PASS_TPASS)
                         || (pass == PASS_FIX)) ? 2'd1 : 2'd0;
  assign last_step = ((pass == PASS_RECUR) || (pass == PASS_ZIGZAG) || (pass == PASS_RCHAIN))
                     ? 5'd15 : 5'd16;
  assign drains    = (pass != PASS_CHECK) && (pass != PASS_SUM);
  assign running   = (state == STATE_RUN) && (drain == 3'd0);
  assign last_slot = (slot == final_slot);
  assign pass_end  = running && last_slot && (step == last_step);
  assign beat_end  = pass_end && (pass_index == 2'(pass_count - 2'd1));
  assign run_end   = beat_end && (beat == 4'd15);

  assign next_pass_index = beat_end ? 2'd0 : 2'(pass_index + 2'd1);
  assign next_pass       = pass_code[next_pass_index];
  assign next_anti       = pass_anti[next_pass_index];

  // Stride of the position register in the current pass
  always_comb begin
    case (pass)
      PASS_CROSS:  stride = v;
      PASS_RECUR:  stride = twice_n;
      PASS_ZIGZAG: stride = anti ? d : negative_d;
      PASS_RCHAIN: stride = twice_d;
      PASS_TPASS:  stride = negative_t;
      default:     stride = 5'd0;
    endcase
  end

  // Start position of a pass, loaded at the end of the pass before it
  function automatic logic [4:0] start_of(input logic [3:0] code, input logic family_anti);
    case (code)
      PASS_CROSS:  return cross_start;
      PASS_ZIGZAG: return family_anti ? add17(d, 5'd16) : add17(negative_d, 5'd16);
      PASS_RCHAIN: return 5'd16;
      PASS_TPASS:  return 5'(5'd16 - t);
      default:     return 5'd0;
    endcase
  endfunction

  assign start_position = setup_last ? start_of(plan_code[0], plan_anti[0])
                                     : start_of(next_pass, next_anti);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      setup_count  <= '0;
      beat         <= '0;
      pass_index   <= '0;
      step         <= '0;
      slot         <= 2'd0;
      drain        <= '0;
      position     <= '0;
      row_position <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (take) begin
            state       <= STATE_SETUP;
            setup_count <= '0;
          end
        end
        STATE_SETUP: begin
          setup_count <= setup_count + 5'd1;
          if (setup_last) begin
            beat         <= '0;
            pass_index   <= '0;
            step         <= '0;
            slot         <= 2'd0;
            drain        <= '0;
            position     <= start_position;
            row_position <= recur_row_start;
            state        <= (discard_class || plan_count == 2'd0) ? STATE_OUTPUT : STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (drain != 3'd0) begin
            drain <= drain - 3'd1;
            if (drain == 3'd1 && run_end_seen) begin
              state <= STATE_OUTPUT;
            end
          end else if (!last_slot) begin
            slot <= slot + 2'd1;
          end else begin
            slot <= 2'd0;
            if (step == last_step) begin
              step         <= '0;
              pass_index   <= next_pass_index;
              position     <= start_position;
              row_position <= recur_row_start;
              if (beat_end) begin
                beat <= beat + 4'd1;
              end
              if (drains) begin
                drain <= 3'd4;
              end else if (run_end) begin
                state <= STATE_OUTPUT;
              end
            end else begin
              step         <= step + 5'd1;
              position     <= add17(position, stride);
              row_position <= add17(row_position, twice_u);
            end
          end
        end
        STATE_OUTPUT: begin
          if (output_finished) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_end_seen <= 1'b0;
    end else if (state != STATE_RUN) begin
      run_end_seen <= 1'b0;
    end else if (run_end) begin
      run_end_seen <= 1'b1;
    end
  end

  // ===========================================================================
  // Issue
  // ===========================================================================
  logic [3:0] run_read;
  logic [3:0][4:0] run_element;
  logic [8:0] run_diag_spare;
  logic [8:0] run_anti_spare;
  logic       run_diag_use_spare;
  logic       run_anti_use_spare;

  logic [3:0] tag_x_ports;
  logic [2:0] tag_x_registers;
  logic [1:0] tag_x_destination;
  logic       tag_y_enable;
  logic       tag_y_row;
  logic       tag_y_keep;
  logic [3:0] tag_write;
  logic [8:0] tag_write_address;
  logic       tag_check;

  logic [4:0] element;
  logic [4:0] row_first;
  logic [4:0] row_second;
  logic [4:0] other;
  logic [5:0] other_sum;
  logic       wrap;
  logic [4:0] zigzag_diagonal;
  logic [4:0] line_zero;
  logic [4:0] line_element;
  logic [4:0] chain_row;

  assign element         = (step == 5'd0) ? 5'd16 : 5'(step - 5'd1);
  assign other_sum       = {1'b0, position} + {1'b0, n};
  assign wrap            = (other_sum >= 6'd17);
  assign other           = wrap ? 5'(other_sum - 6'd17) : other_sum[4:0];
  assign zigzag_diagonal = add17(position, anti ? r : negative_r);
  assign line_zero       = anti ? add17(r, 5'd16) : 5'(5'd16 - r);
  assign line_element    = add17(element, anti ? r : negative_r);
  assign chain_row       = add17(position, twice_d);
  assign row_first       = add17(element, anti ? negative_r : r);
  assign row_second      = add17(element, anti ? negative_t : t);

  always_comb begin
    run_read           = '0;
    run_element        = '0;
    run_diag_use_spare = 1'b0;
    run_anti_use_spare = 1'b0;
    run_diag_spare     = SPARE;
    run_anti_spare     = SPARE;
    tag_x_ports        = '0;
    tag_x_registers    = '0;
    tag_x_destination  = TO_NONE;
    tag_y_enable       = 1'b0;
    tag_y_row          = 1'b0;
    tag_y_keep         = 1'b0;
    tag_write          = '0;
    tag_write_address  = '0;
    tag_check          = 1'b0;

    case (pass)
      // Zero-erasure check, one family per slot
      PASS_CHECK: begin
        run_element = {4{element}};
        if (step == 5'd0) begin
          run_read[DIAG]    = (slot == 2'd0);
          run_read[ANTI]    = (slot == 2'd1);
          tag_x_ports       = run_read;
          tag_x_destination = (slot == 2'd0) ? TO_ACCUMULATOR
                              : (slot == 2'd1) ? TO_CHAIN : TO_NONE;
        end else begin
          run_read[ROW]   = (slot == 2'd0);
          run_read[DIAG]  = (slot == 2'd1);
          run_read[ANTI]  = (slot == 2'd2);
          tag_x_ports     = run_read;
          tag_x_registers = {slot == 2'd2, slot == 2'd1, 1'b0};
          tag_check       = 1'b1;
        end
      end

      // Adjuster sums
      PASS_SUM: begin
        run_element       = {4{step}};
        run_read          = {1'b0, sum_families[2:1], sum_families[0] && (step != 5'd16)};
        tag_x_ports       = run_read;
        tag_x_registers   = {2'b00, step != 5'd0};
        tag_x_destination = TO_ADJUSTER;
      end

      // One lost data column by one diagonal family
      PASS_LINE: begin
        run_element[DIAG] = (step == 5'd0) ? line_zero : line_element;
        run_element[ANTI] = (step == 5'd0) ? line_zero : line_element;
        run_read[DIAG]    = !anti;
        run_read[ANTI]    = anti;
        tag_x_ports       = run_read;
        if (step == 5'd0) begin
          tag_x_destination = TO_ADJUSTER;
        end else begin
          tag_x_registers   = 3'b001;
          tag_write[STORE]  = 1'b1;
          tag_write_address = {1'b0, element[3:0], beat};
        end
      end

      // Cross prefix sums of the middle column
      PASS_CROSS: begin
        if (slot == 2'd0) begin
          run_element[DIAG] = add17(position, negative_s);
          run_element[ANTI] = add17(position, cross_anti_offset);
          run_element[ROW]  = add17(position, negative_u);
          run_read          = {2'b01, 1'b1, run_element[ROW] != 5'd16};
          tag_x_ports       = run_read;
          tag_x_registers   = {1'b0, step != 5'd0, 1'b0};
          tag_x_destination = TO_ACCUMULATOR;
          tag_y_enable      = 1'b1;
          tag_y_row         = run_read[ROW];
          tag_y_keep        = (step != 5'd0);
        end else begin
          run_element[ROW]  = add17(position, v);
          run_read[ROW]     = (run_element[ROW] != 5'd16);
          tag_x_ports       = run_read;
          tag_x_registers   = 3'b010;
          tag_x_destination = TO_ACCUMULATOR;
          tag_write         = (step != 5'd16) ? 4'b0110 : 4'b0000;
          tag_write_address = SPARE + 9'(step) + 9'd1;
        end
      end

      // Middle column recurrence
      PASS_RECUR: begin
        run_read[DIAG]     = (position != 5'd0);
        run_read[ANTI]     = (other != 5'd0);
        run_diag_use_spare = 1'b1;
        run_anti_use_spare = 1'b1;
        run_diag_spare     = SPARE + 9'(position);
        run_anti_spare     = SPARE + 9'(other);
        tag_x_ports        = run_read;
        tag_x_registers    = {step != 5'd0, n[0] ^ wrap, 1'b0};
        tag_x_destination  = TO_CHAIN;
        tag_write[STORE]   = 1'b1;
        tag_write_address  = {1'b0, row_position[3:0], beat};
      end

      // Row and diagonal zig-zag, with the middle column when it is known
      PASS_ZIGZAG: begin
        if (slot == 2'd0) begin
          run_element[DIAG]  = zigzag_diagonal;
          run_element[ANTI]  = zigzag_diagonal;
          run_element[STORE] = add17(position, u);
          run_read[DIAG]     = !anti;
          run_read[ANTI]     = anti;
          run_read[STORE]    = peel && (run_element[STORE] != 5'd16);
          tag_x_ports        = run_read;
          tag_x_registers    = {step != 5'd0, 1'b0, 1'b1};
          tag_x_destination  = TO_ACCUMULATOR;
          tag_write[ROW]     = 1'b1;
        end else begin
          run_element[ROW]   = position;
          run_element[STORE] = position;
          run_read[ROW]      = 1'b1;
          run_read[STORE]    = peel;
          tag_x_ports        = run_read;
          tag_x_registers    = 3'b010;
          tag_x_destination  = TO_CHAIN;
          tag_write[ANTI]    = peel;
          tag_write[STORE]   = !peel;
        end
        tag_write_address = {1'b0, position[3:0], beat};
      end

      // Lost row parity: chain of the first lost data column
      PASS_RCHAIN: begin
        run_element[DIAG] = add17(position, negative_r);
        run_element[ANTI] = add17(position, d_plus_t);
        run_read          = 4'b0110;
        tag_x_ports       = run_read;
        tag_x_registers   = {1'b0, step != 5'd0, 1'b1};
        tag_x_destination = TO_ACCUMULATOR;
        tag_write[STORE]  = 1'b1;
        tag_write_address = {chain_row, beat};
      end

      // Lost row parity: second column in place of its diagonal words. The
      // stride of -t makes every write land on the diagonal word read one step
      // earlier, so no word is overwritten before it is read.
      PASS_TPASS: begin
        if (slot == 2'd0) begin
          run_element[DIAG] = position;
          run_read[DIAG]    = 1'b1;
          tag_x_ports       = 4'b0010;
          tag_x_destination = TO_ACCUMULATOR;
        end else begin
          run_element[STORE] = add17(position, r);
          run_read[STORE]    = (run_element[STORE] != 5'd16);
          tag_x_ports        = run_read;
          if (step == 5'd0) begin
            tag_x_registers   = 3'b010;
            tag_x_destination = TO_ADJUSTER;
          end else begin
            tag_x_registers   = 3'b011;
            tag_write[DIAG]   = 1'b1;
            tag_write_address = {add17(position, t), beat};
          end
        end
      end

      // Lost diagonal parity, in place of its family's words
      PASS_FIX: begin
        if (slot == 2'd0) begin
          run_element[DIAG]  = element;
          run_element[ANTI]  = element;
          run_element[ROW]   = row_first;
          run_element[STORE] = row_first;
          run_read[DIAG]     = !anti;
          run_read[ANTI]     = anti;
          run_read[ROW]      = (data_lost != 2'd0) && !lost_p && (row_first != 5'd16);
          run_read[STORE]    = (data_lost == 2'd1) && lost_p && (row_first != 5'd16);
          tag_x_ports        = run_read;
          tag_x_registers    = {2'b00, step != 5'd0};
          tag_x_destination  = TO_ACCUMULATOR;
        end else begin
          run_element[STORE] = row_second;
          run_read[STORE]    = (data_lost == 2'd2) && (row_second != 5'd16);
          tag_x_ports        = run_read;
          tag_x_registers    = 3'b010;
          if (step == 5'd0) begin
            tag_x_destination = TO_ADJUSTER;
          end else begin
            tag_write[DIAG]   = !anti;
            tag_write[ANTI]   = anti;
            tag_write_address = {element, beat};
          end
        end
      end

      default: begin
      end
    endcase
  end

  // ===========================================================================
  // Output columns and final clear
  // ===========================================================================
  assign output_state = (state == STATE_OUTPUT);
  assign out_go       = output_state && (out_column != out_count) && (credit != 4'd0);
  assign out_last     = (out_word == 8'd255) && (out_column == 2'(out_count - 2'd1));

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      clear_done[m] = (clear_count[m] == ((m == ROW) ? 9'd256 : 9'd272));
      clear_go[m]   = output_state && (out_column >= clear_after[m]) && !clear_done[m];
    end
  end

  assign output_finished = output_state && (out_column == out_count) && (&clear_done)
                           && !pipe_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_column  <= '0;
      out_word    <= '0;
      clear_count <= '0;
    end else if (state != STATE_OUTPUT) begin
      out_column  <= '0;
      out_word    <= '0;
      clear_count <= '0;
    end else begin
      if (out_go) begin
        out_word <= out_word + 8'd1;
        if (out_word == 8'd255) begin
          out_column <= out_column + 2'd1;
        end
      end
      for (int m = 0; m < 3; m++) begin
        if (clear_go[m]) begin
          clear_count[m] <= clear_count[m] + 9'd1;
        end
      end
    end
  end

  // Credits for the output buffer. A credit comes back eight cycles after its
  // read is issued, so the return runs at one beat per cycle only with an
  // OUTBUF_DEPTH of 8 or more.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 4'(OUTBUF_DEPTH);
    end else begin
      credit <= credit - 4'(out_go) + 4'(output_pop);
    end
  end

  // ===========================================================================
  // Requests
  // ===========================================================================
  always_comb begin
    issue_read  = '0;
    issue_clear = '0;
    if (running) begin
      issue_read = run_read;
    end else if (out_go) begin
      issue_read = out_sources[out_column];
    end
    if (output_state) begin
      issue_clear = {1'b0, clear_go};
    end
  end

  always_comb begin
    if (output_state) begin
      issue_row_address   = clear_go[ROW] ? clear_count[ROW][7:0] : out_word;
      issue_diag_address  = clear_go[DIAG] ? clear_count[DIAG] : {1'b0, out_word};
      issue_anti_address  = clear_go[ANTI] ? clear_count[ANTI] : {1'b0, out_word};
      issue_store_address = out_word;
    end else begin
      issue_row_address   = {run_element[ROW][3:0], beat};
      issue_diag_address  = run_diag_use_spare ? run_diag_spare : {run_element[DIAG], beat};
      issue_anti_address  = run_anti_use_spare ? run_anti_spare : {run_element[ANTI], beat};
      issue_store_address = {run_element[STORE][3:0], beat};
    end
  end

  // ===========================================================================
  // Return pipeline
  // ===========================================================================
  // Read data come back three cycles after the request, so the return control
  // passes four registers: request cycle, unit register, macro, read register.
  localparam int CONTROL_WIDTH = 4 + 3 + 2 + 3 + 4 + 1 + 1 + 1;

  logic [3:0][CONTROL_WIDTH-1:0] control_pipe;
  logic [3:0][8:0]               address_pipe;
  logic [3:0][4:0]               column_pipe;
  logic [CONTROL_WIDTH-1:0]      control_next;
  logic                          return_push_last;
  logic                          return_check;

  always_comb begin
    control_next = '0;
    if (running) begin
      control_next = {tag_x_ports, tag_x_registers, tag_x_destination,
                      tag_y_enable, tag_y_row, tag_y_keep,
                      tag_write, 1'b0, 1'b0, tag_check};
    end else if (out_go) begin
      control_next = {out_sources[out_column], 3'b000, TO_NONE,
                      3'b000,
                      4'b0000, 1'b1, out_last, 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_pipe <= '0;
    end else begin
      control_pipe <= {control_pipe[2:0], control_next};
    end
  end

  always_ff @(posedge clk) begin
    address_pipe <= {address_pipe[2:0], tag_write_address};
    column_pipe  <= {column_pipe[2:0], out_number[out_column]};
  end

  assign {return_x_ports, return_x_registers, return_x_destination,
          return_y_enable, return_y_row, return_y_keep,
          return_write, return_push, return_push_last, return_check} = control_pipe[3];
  assign return_write_address = address_pipe[3];
  assign return_push_tag      = {tile_number, tile_mode, column_pipe[3]};
  assign pipe_busy            = (control_pipe[2:0] != '0) || (control_next != '0);

  // ===========================================================================
  // Status
  // ===========================================================================
  // check_mismatch arrives one cycle after its check word
  logic inconsistent;
  logic check_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pending <= 1'b0;
    end else begin
      check_pending <= return_check;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inconsistent <= 1'b0;
    end else if (take) begin
      inconsistent <= 1'b0;
    end else if (check_pending && check_mismatch) begin
      inconsistent <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_done         <= 1'b0;
      check_tile         <= '0;
      check_inconsistent <= 1'b0;
      tile_done          <= 1'b0;
      tile_discarded     <= 1'b0;
    end else begin
      check_done     <= output_finished && check_tile_class && !discard_class;
      tile_done      <= (return_push && return_push_last)
                        || (output_finished && (out_count == 2'd0));
      tile_discarded <= output_finished && discard_class;
      if (output_finished && check_tile_class && !discard_class) begin
        check_tile         <= tile_number;
        check_inconsistent <= inconsistent;
      end
    end
  end

  // Set release
  logic [1:0] free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free <= 2'b11;
    end else begin
      if (output_finished) begin
        free[tile_set] <= 1'b1;
      end
      if (tile_end) begin
        free[tile_end_set] <= 1'b0;
      end
    end
  end

  assign set_free    = free & {2{!clear_busy}};
  assign solver_idle = (state == STATE_IDLE) && !pending_valid;

  // ===========================================================================
  // Assertions
  // ===========================================================================
  // Unknown terms pass, since the registers are unknown before the first
  // edge in a four-state simulation.
  always_ff @(posedge clk) begin
    assert ($isunknown({tile_end, pending_valid}) || !(tile_end && pending_valid))
      else $error("tile end while a descriptor is pending");
    assert ($isunknown({running, out_go}) || !(running && out_go))
      else $error("pass and output issue in one cycle");
  end

endmodule
