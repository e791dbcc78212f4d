// ----------------------------------------------------------------------------
// column_node.sv
// Spine register of one partition column
// ----------------------------------------------------------------------------

module column_node (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [1:0]   bitmap_valid,
  input  logic [127:0] bitmap_data,
  output logic [63:0]  column_data
);

  logic column_clk;

  clock_gate u_gate (
    .clk      (clk),
    .enable   (|bitmap_valid),
    .scan_en  (scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_data <= bitmap_data[63:0] | bitmap_data[127:64];
  end

endmodule
