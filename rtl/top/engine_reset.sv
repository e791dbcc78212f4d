// ----------------------------------------------------------------------------
// engine_reset.sv
// Reset synchronizers and initialization wait of the top
// ----------------------------------------------------------------------------

module engine_reset #(
  parameter int INIT_CYCLES = 136
) (
  input  logic clk,
  input  logic clk_ring,
  input  logic rst_n,
  input  logic rst_ring_n,
  input  logic test_mode,
  output logic main_reset_n,
  output logic ring_reset_n,
  output logic busy,
  output logic busy_next
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic main_synced;
  logic ring_synced;

  sync_cell u_main_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (main_synced)
  );

  sync_cell u_ring_sync (
    .clk      (clk_ring),
    .data_in  (rst_ring_n),
    .data_out (ring_synced)
  );

  // Shift mode holds both resets off so that the chains shift undisturbed
  assign main_reset_n = main_synced || test_mode;
  assign ring_reset_n = ring_synced || test_mode;

  // ==========================================================================
  // Initialization wait
  // ==========================================================================

  // The partitions clear their macros in the 128 cycles after the same
  // release, which leaves eight cycles of margin for synchronizer skew.
  logic [7:0] init_count;

  assign busy_next = busy && (init_count != 8'(INIT_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!main_reset_n) begin
      init_count <= '0;
      busy       <= 1'b1;
    end else if (busy) begin
      init_count <= init_count + 8'd1;
      busy       <= busy_next;
    end
  end

endmodule
