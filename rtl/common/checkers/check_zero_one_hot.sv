// ----------------------------------------------------------------------------
// check_zero_one_hot.sv
// Assertion that at most one bit is set
// ----------------------------------------------------------------------------

module check_zero_one_hot #(
  parameter int    WIDTH   = 2,
  parameter string MESSAGE = "more than one bit set"
) (
  input logic             clk,
  input logic             reset_n,
  input logic [WIDTH-1:0] test_expr
);

  always @(posedge clk) begin
    if (reset_n) begin
      assert ((test_expr & (test_expr - 1'b1)) == '0) else $error("%m: %s", MESSAGE);
    end
  end

endmodule
