// ----------------------------------------------------------------------------
// check_range.sv
// Assertion that a qualified value lies in a range
// ----------------------------------------------------------------------------

module check_range #(
  parameter int    WIDTH   = 2,
  parameter int    MINIMUM = 0,
  parameter int    MAXIMUM = 1,
  parameter string MESSAGE = "value out of range"
) (
  input logic             clk,
  input logic             reset_n,
  input logic             qualifier,
  input logic [WIDTH-1:0] test_expr
);

  always @(posedge clk) begin
    if (reset_n && qualifier) begin
      assert ((int'(test_expr) >= MINIMUM) && (int'(test_expr) <= MAXIMUM)) else $error("%m: %s", MESSAGE);
    end
  end

endmodule
