// ----------------------------------------------------------------------------
// check_next.sv
// Assertion that an event follows a start a fixed number of cycles later
// ----------------------------------------------------------------------------

module check_next #(
  parameter int    CYCLES    = 4,
  parameter bit    EXCLUSIVE = 1'b0,
  parameter string MESSAGE   = "expected event did not follow"
) (
  input logic clk,
  input logic reset_n,
  input logic start_event,
  input logic test_expr
);

  logic [CYCLES-1:0] pending;

  always @(posedge clk) begin
    if (!reset_n) begin
      pending <= '0;
    end else begin
      pending <= (pending << 1) | CYCLES'(start_event);
    end
  end

  // With EXCLUSIVE set the event is also allowed at no other time
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!pending[CYCLES-1] || test_expr) else $error("%m: %s", MESSAGE);
      assert (!EXCLUSIVE || pending[CYCLES-1] || !test_expr) else $error("%m: %s", MESSAGE);
    end
  end

endmodule
