// =============================================================================
// gentian_solver_tb.sv  Unit testbench of u_solver against the reference model
// =============================================================================

module gentian_solver_tb #(
  parameter bit REAL_BANKS = 1'b0
);

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = !clk;

  // ===========================================================================
  // Unit under test
  // ===========================================================================
  logic         tile_end         = 1'b0;
  logic         tile_end_set     = 1'b0;
  logic [7:0]   tile_end_tile    = '0;
  logic [2:0]   tile_end_mode    = '0;
  logic [19:0]  tile_end_present = '0;
  logic         tile_end_discard = 1'b0;
  logic [1:0]   set_free;
  logic         solver_idle;
  logic         clear_busy;
  logic         row_request;
  logic         row_write;
  logic         row_set;
  logic [7:0]   row_address;
  logic [127:0] row_write_data;
  logic [127:0] row_read_data;
  logic         diag_request;
  logic         diag_write;
  logic         diag_set;
  logic [8:0]   diag_address;
  logic [127:0] diag_write_data;
  logic [127:0] diag_read_data;
  logic         anti_request;
  logic         anti_write;
  logic         anti_set;
  logic [8:0]   anti_address;
  logic [127:0] anti_write_data;
  logic [127:0] anti_read_data;
  logic         push_valid;
  logic [127:0] push_data;
  logic [15:0]  push_tag;
  logic         output_pop;
  logic         check_done;
  logic [7:0]   check_tile;
  logic         check_inconsistent;
  logic         tile_done;
  logic         tile_discarded;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [127:0] out_data;
  logic [15:0]  out_tag;

  gentian_solver #(
    .OUTBUF_DEPTH (8)
  ) u_solver (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .test_mode              (1'b0),
    .clear_busy             (clear_busy),
    .tile_end               (tile_end),
    .tile_end_set           (tile_end_set),
    .tile_end_tile          (tile_end_tile),
    .tile_end_mode          (tile_end_mode),
    .tile_end_present       (tile_end_present),
    .tile_end_discard       (tile_end_discard),
    .set_free               (set_free),
    .solver_idle            (solver_idle),
    .solver_row_request     (row_request),
    .solver_row_write       (row_write),
    .solver_row_set         (row_set),
    .solver_row_address     (row_address),
    .solver_row_write_data  (row_write_data),
    .row_solver_read_data   (row_read_data),
    .solver_diag_request    (diag_request),
    .solver_diag_write      (diag_write),
    .solver_diag_set        (diag_set),
    .solver_diag_address    (diag_address),
    .solver_diag_write_data (diag_write_data),
    .diag_solver_read_data  (diag_read_data),
    .solver_anti_request    (anti_request),
    .solver_anti_write      (anti_write),
    .solver_anti_set        (anti_set),
    .solver_anti_address    (anti_address),
    .solver_anti_write_data (anti_write_data),
    .anti_solver_read_data  (anti_read_data),
    .solver_out_valid       (push_valid),
    .solver_out_data        (push_data),
    .solver_out_tag         (push_tag),
    .output_pop             (output_pop),
    .check_done             (check_done),
    .check_tile             (check_tile),
    .check_inconsistent     (check_inconsistent),
    .tile_done              (tile_done),
    .tile_discarded         (tile_discarded),
    .bist_bus_low           (25'd0),
    .bist_bus_high          (25'd0),
    .bist_result_select     (2'd0),
    .bist_result_kind       (1'b0),
    .bist_fail              (),
    .bist_result            ()
  );

  gentian_output #(
    .DEPTH (8)
  ) u_output (
    .clk              (clk),
    .rst_n            (rst_n),
    .early_rst_n      (rst_n),
    .test_mode        (1'b0),
    .solver_out_valid (push_valid),
    .solver_out_data  (push_data),
    .solver_out_tag   (push_tag),
    .output_pop       (output_pop),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_tag          (out_tag)
  );

  // ===========================================================================
  // Case words and bank commands
  // ===========================================================================
  // Each bank variant below serves two commands: load the case words into a
  // set (1), and count the used words of a set that are not zero (2).
  logic [127:0] case_row  [256];
  logic [127:0] case_diag [512];
  logic [127:0] case_anti [512];
  int           bank_command = 0;
  logic         bank_set     = 1'b0;
  int           bank_dirty   = 0;

  task automatic load_set(input logic set_bit);
    bank_set     = set_bit;
    bank_command = 1;
    wait (bank_command == 0);
  endtask

  task automatic count_dirty(input logic set_bit, output int dirty);
    bank_set     = set_bit;
    bank_command = 2;
    wait (bank_command == 0);
    dirty = bank_dirty;
  endtask

  // ===========================================================================
  // Banks
  // ===========================================================================
  if (REAL_BANKS) begin : g_banks
    // The syndrome units themselves; the bench takes their solver ports to
    // load a set and to read it back after the final clear.
    logic         bench_active  = 1'b0;
    logic         bench_request = 1'b0;
    logic         bench_write   = 1'b0;
    logic         bench_set     = 1'b0;
    logic [8:0]   bench_address = '0;
    logic [2:0]   unit_clear_busy;

    assign clear_busy = |unit_clear_busy;

    gentian_syndrome #(
      .FAMILY (0)
    ) u_row (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (1'b0),
      .test_mode         (1'b0),
      .clear_all         (1'b0),
      .clear_busy        (unit_clear_busy[0]),
      .read_request      (1'b0),
      .read_set          (1'b0),
      .read_address      (8'd0),
      .write_request     (1'b0),
      .write_set         (1'b0),
      .write_address     (8'd0),
      .beat              (128'd0),
      .hit               (1'b0),
      .solver_request    (bench_active ? (bench_request && !bench_address[8]) : row_request),
      .solver_write      (bench_active ? bench_write : row_write),
      .solver_set        (bench_active ? bench_set : row_set),
      .solver_address    (bench_active ? bench_address[7:0] : row_address),
      .solver_write_data (bench_active ? case_row[bench_address[7:0]] : row_write_data),
      .solver_read_data  (row_read_data),
      .bist_bus_low      (25'd0),
      .bist_bus_high     (25'd0),
      .bist_result_select (4'd0),
      .bist_result_kind   (1'b0),
      .bist_fail          (),
      .bist_result        ()
    );

    gentian_syndrome #(
      .FAMILY (1)
    ) u_diag (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (1'b0),
      .test_mode         (1'b0),
      .clear_all         (1'b0),
      .clear_busy        (unit_clear_busy[1]),
      .read_request      (1'b0),
      .read_set          (1'b0),
      .read_address      (9'd0),
      .write_request     (1'b0),
      .write_set         (1'b0),
      .write_address     (9'd0),
      .beat              (128'd0),
      .hit               (1'b0),
      .solver_request    (bench_active ? bench_request : diag_request),
      .solver_write      (bench_active ? bench_write : diag_write),
      .solver_set        (bench_active ? bench_set : diag_set),
      .solver_address    (bench_active ? bench_address : diag_address),
      .solver_write_data (bench_active ? case_diag[bench_address] : diag_write_data),
      .solver_read_data  (diag_read_data),
      .bist_bus_low      (25'd0),
      .bist_bus_high     (25'd0),
      .bist_result_select (4'd0),
      .bist_result_kind   (1'b0),
      .bist_fail          (),
      .bist_result        ()
    );

    gentian_syndrome #(
      .FAMILY (2)
    ) u_anti (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (1'b0),
      .test_mode         (1'b0),
      .clear_all         (1'b0),
      .clear_busy        (unit_clear_busy[2]),
      .read_request      (1'b0),
      .read_set          (1'b0),
      .read_address      (9'd0),
      .write_request     (1'b0),
      .write_set         (1'b0),
      .write_address     (9'd0),
      .beat              (128'd0),
      .hit               (1'b0),
      .solver_request    (bench_active ? bench_request : anti_request),
      .solver_write      (bench_active ? bench_write : anti_write),
      .solver_set        (bench_active ? bench_set : anti_set),
      .solver_address    (bench_active ? bench_address : anti_address),
      .solver_write_data (bench_active ? case_anti[bench_address] : anti_write_data),
      .solver_read_data  (anti_read_data),
      .bist_bus_low      (25'd0),
      .bist_bus_high     (25'd0),
      .bist_result_select (4'd0),
      .bist_result_kind   (1'b0),
      .bist_fail          (),
      .bist_result        ()
    );

    initial begin
      forever begin
        wait (bank_command != 0);
        if (bank_command == 1) begin
          port_load(bank_set);
        end else begin
          port_count(bank_set, bank_dirty);
        end
        bank_command = 0;
      end
    end

    task automatic port_load(input logic set_bit);
      @(negedge clk);
      bench_active = 1'b1;
      for (int w = 0; w < 512; w++) begin
        bench_request = 1'b1;
        bench_write   = 1'b1;
        bench_set     = set_bit;
        bench_address = 9'(w);
        @(negedge clk);
      end
      bench_request = 1'b0;
      bench_write   = 1'b0;
      repeat (4) @(negedge clk);
      bench_active = 1'b0;
    endtask

    task automatic port_count(input logic set_bit, output int dirty);
      dirty = 0;
      @(negedge clk);
      bench_active = 1'b1;
      for (int w = 0; w < 275; w++) begin
        bench_request = (w < 272);
        bench_write   = 1'b0;
        bench_set     = set_bit;
        bench_address = 9'(w);
        @(negedge clk);
        if (w >= 3) begin
          if ((w < 259 && row_read_data != '0) || diag_read_data != '0
              || anti_read_data != '0) begin
            dirty++;
          end
        end
      end
      bench_request = 1'b0;
      bench_active  = 1'b0;
    endtask
  end else begin : g_banks
    logic clear_hold = 1'b1;

    assign clear_busy = clear_hold;

    gentian_solver_bank #(
      .ADDRESS_WIDTH (8)
    ) u_row (
      .clk        (clk),
      .request    (row_request),
      .write      (row_write),
      .set        (row_set),
      .address    (row_address),
      .write_data (row_write_data),
      .read_data  (row_read_data)
    );

    gentian_solver_bank #(
      .ADDRESS_WIDTH (9)
    ) u_diag (
      .clk        (clk),
      .request    (diag_request),
      .write      (diag_write),
      .set        (diag_set),
      .address    (diag_address),
      .write_data (diag_write_data),
      .read_data  (diag_read_data)
    );

    gentian_solver_bank #(
      .ADDRESS_WIDTH (9)
    ) u_anti (
      .clk        (clk),
      .request    (anti_request),
      .write      (anti_write),
      .set        (anti_set),
      .address    (anti_address),
      .write_data (anti_write_data),
      .read_data  (anti_read_data)
    );

    initial begin
      repeat (30) @(posedge clk);
      clear_hold = 1'b0;
    end

    // The last clear write reaches the macro two edges after set_free rises,
    // and a beat of the next tile can not write the set that early, so the
    // bench waits before it writes the set directly.
    initial begin
      forever begin
        wait (bank_command != 0);
        if (bank_command == 1) begin
          direct_load(bank_set);
        end else begin
          direct_count(bank_set, bank_dirty);
        end
        bank_command = 0;
      end
    end

    task automatic direct_load(input logic set_bit);
      repeat (3) @(posedge clk);
      for (int w = 0; w < 512; w++) begin
        if (w < 256) begin
          g_banks.u_row.memory[set_bit][w] = case_row[w];
        end
        g_banks.u_diag.memory[set_bit][w] = case_diag[w];
        g_banks.u_anti.memory[set_bit][w] = case_anti[w];
      end
    endtask

    task automatic direct_count(input logic set_bit, output int dirty);
      dirty = 0;
      for (int w = 0; w < 272; w++) begin
        if ((w < 256 && g_banks.u_row.memory[set_bit][w] != '0)
            || g_banks.u_diag.memory[set_bit][w] != '0
            || g_banks.u_anti.memory[set_bit][w] != '0) begin
          dirty++;
        end
      end
    endtask
  end

  // ===========================================================================
  // Expected results
  // ===========================================================================
  // Four slots, since at most one tile is returned, one solved and one
  // pending at a time.
  logic [127:0] expected_data [4][768];
  logic [15:0]  expected_tag  [4][768];
  int           expected_count [4];
  int           received [4];
  int           case_index [4];
  int           model_push [4];
  int           model_finish [4];
  int           push_cycle [4];
  logic         expected_check [4];
  logic         expected_inconsistent [4];
  logic         expected_discard [4];
  logic [7:0]   expected_tile [4];
  logic         case_set [4];
  logic [2:0]   case_mode [4];
  logic [19:0]  case_present [4];
  logic         case_discard [4];

  string directory;
  int    cycle    = 0;
  int    failures = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    if (failures < 20) begin
      $display("FAIL %s", message);
    end
    failures++;
  endtask

  task automatic read_case(input int index, input int slot);
    int           handle;
    int           field [9];
    logic [127:0] word;
    logic [15:0]  tag;

    handle = $fopen($sformatf("%s/case_%04d.txt", directory, index), "r");
    if (handle == 0) begin
      $display("FAIL cannot open %s/case_%04d.txt", directory, index);
      $finish;
    end
    if ($fscanf(handle, "%d %d %d %d %d %d %d %d %d\n", field[0], field[1], field[2], field[3],
                field[4], field[5], field[6], field[7], field[8]) != 9) begin
      $display("FAIL unreadable header in case %0d", index);
      $finish;
    end
    for (int w = 0; w < 256; w++) begin
      void'($fscanf(handle, "%h\n", word));
      case_row[w] = word;
    end
    for (int w = 0; w < 512; w++) begin
      void'($fscanf(handle, "%h\n", word));
      case_diag[w] = word;
    end
    for (int w = 0; w < 512; w++) begin
      void'($fscanf(handle, "%h\n", word));
      case_anti[w] = word;
    end
    for (int k = 0; k < field[8]; k++) begin
      if ($fscanf(handle, "%h %h\n", tag, word) != 2) begin
        $display("FAIL unreadable beat %0d in case %0d", k, index);
        $finish;
      end
      expected_tag[slot][k]  = tag;
      expected_data[slot][k] = word;
    end
    $fclose(handle);

    case_set[slot]              = field[0][0];
    expected_tile[slot]         = 8'(field[1]);
    case_mode[slot]             = 3'(field[2]);
    case_present[slot]          = 20'(field[3]);
    case_discard[slot]          = field[4][0];
    expected_inconsistent[slot] = field[5][0];
    model_push[slot]            = field[6];
    model_finish[slot]          = field[7];
    expected_count[slot]        = field[8];
    expected_discard[slot]      = field[4][0] || (field[2] != 0 && field[2] < 4);
    expected_check[slot]        = (field[2] == 4) && (field[3] == 20'hFFFFF) && !field[4][0];
    received[slot]              = 0;
    case_index[slot]            = index;
    push_cycle[slot]            = -1;
  endtask

  task automatic end_tile(input int slot, input logic set_bit);
    @(negedge clk);
    tile_end         = 1'b1;
    tile_end_set     = set_bit;
    tile_end_tile    = expected_tile[slot];
    tile_end_mode    = case_mode[slot];
    tile_end_present = case_present[slot];
    tile_end_discard = case_discard[slot];
    @(negedge clk);
    tile_end = 1'b0;
  endtask

  // ===========================================================================
  // Monitors
  // ===========================================================================
  int order [$];
  int check_events [$];
  int done_count    = 0;
  int pending_count = 0;
  int pressure      = 0;
  int active        = 0;

  always @(posedge clk) begin
    while (order.size() > 0 && received[order[0]] >= expected_count[order[0]]) begin
      void'(order.pop_front());
    end
    if (order.size() > 0) begin
      active = order[0];
    end
    if (rst_n && out_valid && out_ready) begin
      if (order.size() == 0) begin
        fail("beat with no tile expecting one");
      end else if (out_tag !== expected_tag[active][received[active]]
                   || out_data !== expected_data[active][received[active]]) begin
        fail($sformatf("case %0d beat %0d: %h %h, expected %h %h", case_index[active],
                       received[active], out_tag, out_data, expected_tag[active][received[active]],
                       expected_data[active][received[active]]));
      end
      received[active]++;
    end
    if (rst_n && push_valid) begin
      push_cycle[active] = cycle;
    end
    if (rst_n && tile_done) begin
      done_count++;
    end
    if (rst_n && tile_end && !solver_idle) begin
      pending_count++;
    end
    if (rst_n && check_done) begin
      check_events.push_back({check_tile, check_inconsistent});
    end
    if (pressure != 0) begin
      out_ready <= ($urandom_range(0, 99) >= pressure);
    end
  end

  // ===========================================================================
  // Runs
  // ===========================================================================
  int first_case;
  int last_case;
  int overlap;
  int expected_checks [$];
  int worst_finish = 0;
  int worst_push   = 0;
  int worst_case   = -1;

  // One tile at a time: cycle figures are compared with the model
  task automatic run_single(input int index);
    logic set_bit;
    int   start;
    int   dirty;
    int   done_before;
    int   last_push;
    int   finish;

    read_case(index, 0);
    set_bit = case_set[0];
    if (set_free[set_bit] !== 1'b1) begin
      fail($sformatf("case %0d: set %0d not free", index, set_bit));
    end
    load_set(set_bit);
    order.push_back(0);
    done_before = done_count;
    check_events.delete();
    end_tile(0, set_bit);
    start = cycle - 1;
    while (set_free[set_bit] !== 1'b1) begin
      @(posedge clk);
      if (tile_done && tile_discarded !== expected_discard[0]) begin
        fail($sformatf("case %0d: tile_discarded %b", index, tile_discarded));
      end
      if (cycle - start > 20000) begin
        fail($sformatf("case %0d: the solver does not finish", index));
        $finish;
      end
    end
    finish = cycle - start;
    while (received[0] < expected_count[0] && cycle - start < 30000) begin
      @(posedge clk);
    end
    repeat (12) @(posedge clk);

    if (done_count != done_before + 1) begin
      fail($sformatf("case %0d: %0d tile_done pulses", index, done_count - done_before));
    end
    if (check_events.size() != int'(expected_check[0])) begin
      fail($sformatf("case %0d: %0d check_done pulses", index, check_events.size()));
    end else if (expected_check[0] && check_events[0] != {expected_tile[0],
                                                          expected_inconsistent[0]}) begin
      fail($sformatf("case %0d: check result %h", index, check_events[0]));
    end
    if (received[0] != expected_count[0]) begin
      fail($sformatf("case %0d: %0d beats, expected %0d", index, received[0], expected_count[0]));
    end
    count_dirty(set_bit, dirty);
    if (dirty != 0) begin
      fail($sformatf("case %0d: %0d used words not cleared", index, dirty));
    end
    if (pressure == 0) begin
      last_push = (push_cycle[0] < 0) ? 0 : push_cycle[0] - start;
      if (last_push != model_push[0] || finish != model_finish[0]) begin
        fail($sformatf("case %0d: last push %0d, set free %0d, model %0d and %0d", index,
                       last_push, finish, model_push[0], model_finish[0]));
      end
      if (finish > worst_finish) begin
        worst_finish = finish;
        worst_push   = last_push;
        worst_case   = index;
      end
    end
  endtask

  // Back to back: each tile ends as soon as its set is free, so the next
  // descriptor waits in the solver while the current tile is solved.
  task automatic run_overlap();
    int tiles;
    int slot;
    logic set_bit;

    tiles = 0;
    for (int index = first_case; index <= last_case; index++) begin
      slot    = tiles % 4;
      set_bit = tiles[0];
      while (set_free[set_bit] !== 1'b1 || order.size() > 2) begin
        @(posedge clk);
      end
      read_case(index, slot);
      load_set(set_bit);
      if (expected_check[slot]) begin
        expected_checks.push_back({expected_tile[slot], expected_inconsistent[slot]});
      end
      order.push_back(slot);
      end_tile(slot, set_bit);
      tiles++;
    end
    while (set_free !== 2'b11 || order.size() > 0) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (done_count != tiles) begin
      fail($sformatf("%0d tile_done pulses for %0d tiles", done_count, tiles));
    end
    if (check_events != expected_checks) begin
      fail("check results differ from the model");
    end
    $display("back-to-back tiles %0d, tile ends while busy %0d, checks %0d", tiles,
             pending_count, check_events.size());
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "cases";
    end
    if (!$value$plusargs("first=%d", first_case)) begin
      first_case = 0;
    end
    if (!$value$plusargs("last=%d", last_case)) begin
      last_case = -1;
    end
    void'($value$plusargs("pressure=%d", pressure));
    if (!$value$plusargs("overlap=%d", overlap)) begin
      overlap = 0;
    end
    if (last_case < first_case) begin
      $display("FAIL no cases given");
      $finish;
    end
    if (REAL_BANKS && overlap != 0) begin
      $display("FAIL the bench loads real banks through the solver port, so it can not overlap");
      $finish;
    end

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    while (clear_busy !== 1'b0) begin
      @(posedge clk);
    end
    @(posedge clk);

    if (overlap != 0) begin
      run_overlap();
    end else begin
      for (int index = first_case; index <= last_case; index++) begin
        run_single(index);
      end
      if (pressure == 0) begin
        $display("cases %0d, worst set free %0d cycles after tile_end (last push %0d), case %0d",
                 last_case - first_case + 1, worst_finish, worst_push, worst_case);
      end else begin
        $display("cases %0d with out_ready low %0d%% of cycles", last_case - first_case + 1,
                 pressure);
      end
    end
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d", failures);
    end
    $finish;
  end

endmodule
