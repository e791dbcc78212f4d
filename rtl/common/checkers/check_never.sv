// ----------------------------------------------------------------------------
// check_never.sv
// Assertion that an expression is never true
// ----------------------------------------------------------------------------

module check_never #(
  parameter string MESSAGE = "expression must never be true"
) (
  input logic clk,
  input logic reset_n,
  input logic test_expr
);

  always @(posedge clk) begin
    if (reset_n) begin
      assert (!test_expr) else $error("%m: %s", MESSAGE);
    end
  end

endmodule
