// ----------------------------------------------------------------------------
// check_never_unknown.sv
// Assertion that a qualified signal carries no X or Z
// ----------------------------------------------------------------------------

module check_never_unknown #(
  parameter int    WIDTH   = 1,
  parameter string MESSAGE = "signal must not be unknown"
) (
  input logic             clk,
  input logic             reset_n,
  input logic             qualifier,
  input logic [WIDTH-1:0] test_expr
);

  always @(posedge clk) begin
    if (reset_n && qualifier) begin
      assert (!$isunknown(test_expr)) else $error("%m: %s", MESSAGE);
    end
  end

endmodule
