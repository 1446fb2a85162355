// =============================================================================
// gentian_fanout.sv  Beat fan-out registers to the syndrome units
// =============================================================================

module gentian_fanout (
  input  logic         clk,
  input  logic         rst_n,

  // Index stage
  input  logic         index_strobe,
  input  logic [127:0] index_data,
  input  logic [2:0]   same_address,

  // Syndrome units
  output logic [127:0] row_beat,
  output logic [127:0] diag_beat,
  output logic [127:0] anti_beat,
  output logic         row_hit,
  output logic         diag_hit,
  output logic         anti_hit
);

  // ===========================================================================
  // Stage 1, centre
  // ===========================================================================
  logic         stage1_strobe;
  logic [127:0] stage1_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_strobe <= 1'b0;
    end else begin
      stage1_strobe <= index_strobe;
    end
  end

  always_ff @(posedge clk) begin
    if (index_strobe) begin
      stage1_data <= index_data;
    end
  end

  // ===========================================================================
  // Stage 2, one copy per unit
  // ===========================================================================
  // Each copy is placed at the mouth of its unit's channels. It holds the beat
  // for the whole slot, through the cycle in which the unit forms its write
  // data, together with the beat's same-address flag. The copies are marked
  // keep, because synthesis would otherwise merge the identical registers.
  (* keep *)
  always_ff @(posedge clk) begin
    if (stage1_strobe) begin
      row_beat <= stage1_data;
      row_hit  <= same_address[0];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (stage1_strobe) begin
      diag_beat <= stage1_data;
      diag_hit  <= same_address[1];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (stage1_strobe) begin
      anti_beat <= stage1_data;
      anti_hit  <= same_address[2];
    end
  end

endmodule
