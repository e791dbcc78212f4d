// ----------------------------------------------------------------------------
// delete_relay.sv
// Delete broadcast from the spine edge to the pipe edge
// ----------------------------------------------------------------------------

module delete_relay (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        delete_valid,
  input  logic [15:0] delete_index,
  output logic        del_valid,
  output logic [15:0] del_index
);

  logic        spine_valid;
  logic [15:0] spine_index;

  // Spine register and pipe register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spine_valid <= 1'b0;
      del_valid   <= 1'b0;
    end else begin
      spine_valid <= delete_valid;
      del_valid   <= spine_valid;
    end
  end

  always_ff @(posedge clk) begin
    spine_index <= delete_index;
    del_index   <= spine_index;
  end

endmodule
