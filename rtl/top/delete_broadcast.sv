// ----------------------------------------------------------------------------
// delete_broadcast.sv
// Delete broadcast register toward the eight partitions
// ----------------------------------------------------------------------------

module delete_broadcast (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        notify_transfer,
  input  logic [15:0] notify_index,
  output logic        delete_valid,
  output logic [15:0] delete_index
);

  always_ff @(posedge clk) begin
    if (!reset_n)
      delete_valid <= 1'b0;
    else
      delete_valid <= notify_transfer;
  end

  always_ff @(posedge clk) begin
    if (notify_transfer)
      delete_index <= notify_index;
  end

endmodule
