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

  logic parity;

  assign parity = ^test_expr;

  // An X or Z bit makes the parity unknown, so neither comparison holds and
  // the assertion fails. Written this way because synthesis front ends
  // reject $isunknown even inside an assertion.
  always @(posedge clk) begin
    if (reset_n && qualifier) begin
      assert ((parity == 1'b0) || (parity == 1'b1)) else $error("%m: %s", MESSAGE);
    end
  end

endmodule
