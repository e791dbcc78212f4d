// ----------------------------------------------------------------------------
// engine_counters.sv
// Event counters of the top in the main domain
// ----------------------------------------------------------------------------

module engine_counters (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        pass_end,
  input  logic        notify_transfer,
  input  logic [6:0]  queue_cancels,
  input  logic [1:0]  notify_cancels,
  input  logic        learn_accept,
  output logic [15:0] passes,
  output logic [15:0] deletes,
  output logic [15:0] cancels,
  output logic [15:0] learns
);

  // Events from the learn and notify ports are registered first, because
  // those ports leave little of the cycle for a 16-bit increment.
  logic pass_event;
  logic delete_event;
  logic learn_event;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_event   <= 1'b0;
      delete_event <= 1'b0;
      learn_event  <= 1'b0;
    end else begin
      pass_event   <= pass_end;
      delete_event <= notify_transfer;
      learn_event  <= learn_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      passes  <= '0;
      deletes <= '0;
      cancels <= '0;
      learns  <= '0;
    end else begin
      passes  <= passes  + 16'(pass_event);
      deletes <= deletes + 16'(delete_event);
      cancels <= cancels + 16'(queue_cancels) + 16'(notify_cancels);
      learns  <= learns  + 16'(learn_event);
    end
  end

endmodule
