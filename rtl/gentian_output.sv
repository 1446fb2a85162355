// =============================================================================
// gentian_output.sv  Output buffer and output register
// =============================================================================

module gentian_output #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         early_rst_n,
  input  logic         test_mode,

  // Solver push
  input  logic         solver_out_valid,
  input  logic [127:0] solver_out_data,
  input  logic [15:0]  solver_out_tag,
  output logic         output_pop,

  // Output stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [15:0]  out_tag
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // ===========================================================================
  // Buffer
  // ===========================================================================
  // One-hot pointers, so that a push enables one entry through a single gate
  // and the read side is a plain AND-OR.
  logic [DEPTH-1:0][143:0] entry;
  logic [DEPTH-1:0]        write_select;
  logic [DEPTH-1:0]        read_select;
  logic [COUNT_WIDTH-1:0]  fill;
  logic                    empty;
  logic                    load;
  logic                    pop;
  logic [143:0]            head;

  assign empty = (fill == '0);

  // out_ready reaches only these two terms, so that one beat can leave in
  // every cycle within the port's input budget.
  assign load = !out_valid || out_ready;
  assign pop  = load && !empty;

  // An entry takes one beat in every DEPTH pushes, so its clock is gated
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;

    gentian_clock_gate u_gate (
      .clk         (clk),
      .enable      (solver_out_valid && write_select[k]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[k] <= {solver_out_tag, solver_out_data};
    end
  end

  always_comb begin
    head = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head = head | ({144{read_select[k]}} & entry[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      fill         <= '0;
    end else begin
      if (solver_out_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      fill <= fill + COUNT_WIDTH'(solver_out_valid) - COUNT_WIDTH'(pop);
    end
  end

  // ===========================================================================
  // Output register
  // ===========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= early_rst_n && (load ? !empty : out_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {out_tag, out_data} <= head;
    end
  end

  // Credit return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_pop <= 1'b0;
    end else begin
      output_pop <= pop;
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================
  always_ff @(posedge clk) begin
    assert (!solver_out_valid || (fill != COUNT_WIDTH'(DEPTH)) || pop)
      else $error("push into a full output buffer");
  end

endmodule
