// ----------------------------------------------------------------------------
// partition_init.sv
// Memory clearing after a main reset
// ----------------------------------------------------------------------------

module partition_init (
  input  logic       clk,
  input  logic       reset_n,
  output logic       init_active,
  output logic [6:0] init_row
);

  // Row 0 is written at the first edge after the reset and row 127 at the
  // 128th, which ends the initialization
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_active <= 1'b1;
      init_row    <= 7'd0;
    end else if (init_active) begin
      init_row <= init_row + 7'd1;
      if (init_row == 7'd127) begin
        init_active <= 1'b0;
      end
    end
  end

endmodule
