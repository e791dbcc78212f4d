// ----------------------------------------------------------------------------
// sync_cell.sv
// Two-stage synchronizer
// ----------------------------------------------------------------------------

module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;

  // No reset on either stage, because the cell also synchronizes the resets
  always_ff @(posedge clk) begin
    first_stage <= data_in;
    data_out    <= first_stage;
  end

endmodule
