// =============================================================================
// gentian_ring_node.sv  Ring frame forwarding and register access
// =============================================================================

module gentian_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        early_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        register_write,
  output logic [7:0]  register_address,
  output logic [15:0] register_write_data,
  input  logic [15:0] register_read_data
);

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic        in_valid;
  logic [15:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data  <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_data  <= ring_in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame position
  // ---------------------------------------------------------------------------
  // The flit after a header is its data flit only if it follows in the very
  // next cycle. A header without data is passed on alone and not executed.
  logic data_slot;
  logic header;
  logic data_flit;

  assign header    = in_valid && !data_slot;
  assign data_flit = in_valid && data_slot;

  // ---------------------------------------------------------------------------
  // Header decode
  // ---------------------------------------------------------------------------
  logic [3:0]  hop_count;
  logic [1:0]  operation;
  logic        request;
  logic        execute;
  logic [15:0] header_out;

  assign hop_count = in_data[15:12];
  assign operation = in_data[11:10];
  assign request   = !operation[1];
  assign execute   = request && (hop_count == 4'd0);

  // Write request 00 answers 11, read request 01 answers 10
  always_comb begin
    if (execute) begin
      header_out = {4'd0, 1'b1, !operation[0], 2'b00, in_data[7:0]};
    end else if (request) begin
      header_out = {hop_count - 4'd1, in_data[11:0]};
    end else begin
      header_out = in_data;
    end
  end

  logic frame_execute;
  logic frame_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_slot        <= 1'b0;
      frame_execute    <= 1'b0;
      frame_read       <= 1'b0;
      register_address <= '0;
    end else begin
      data_slot <= header;
      if (header) begin
        frame_execute    <= execute;
        frame_read       <= operation[0];
        register_address <= in_data[7:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------
  assign register_write      = data_flit && frame_execute && !frame_read;
  assign register_write_data = in_data;

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  // ring_out_valid is cleared through its D input by the early reset, so it
  // falls on a clock edge before the asynchronous reset arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= in_valid && early_rst_n;
      if (header) begin
        ring_out_data <= header_out;
      end else if (data_flit && frame_execute && frame_read) begin
        ring_out_data <= register_read_data;
      end else begin
        ring_out_data <= in_data;
      end
    end
  end

endmodule
