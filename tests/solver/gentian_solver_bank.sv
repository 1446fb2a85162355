// =============================================================================
// gentian_solver_bank.sv  Behavioural syndrome bank at the solver port
// =============================================================================

module gentian_solver_bank #(
  parameter int ADDRESS_WIDTH = 9
) (
  input  logic                     clk,
  input  logic                     request,
  input  logic                     write,
  input  logic                     set,
  input  logic [ADDRESS_WIDTH-1:0] address,
  input  logic [127:0]             write_data,
  output logic [127:0]             read_data
);

  logic [127:0]             memory [2][1 << ADDRESS_WIDTH];
  logic                     unit_request;
  logic                     unit_write;
  logic                     unit_set;
  logic [ADDRESS_WIDTH-1:0] unit_address;
  logic [127:0]             unit_data;
  logic [127:0]             macro_data;

  // Unit register, macro edge, read register
  always_ff @(posedge clk) begin
    unit_request <= request;
    unit_write   <= write;
    unit_set     <= set;
    unit_address <= address;
    unit_data    <= write_data;
    if (unit_request) begin
      if (unit_write) begin
        memory[unit_set][unit_address] <= unit_data;
      end else begin
        macro_data <= memory[unit_set][unit_address];
      end
    end
    read_data <= macro_data;
  end

endmodule
