// ----------------------------------------------------------------------------
// config_crossing.sv
// Ring configuration carried into the main clock domain
// ----------------------------------------------------------------------------

module config_crossing #(
  parameter int               WIDTH       = 4,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk_ring,
  input  logic             rst_ring_n,
  input  logic [WIDTH-1:0] config_ring,
  input  logic             clk,
  input  logic             rst_n,
  output logic [WIDTH-1:0] config_main
);

  // --------------------------------------------------------------------------
  // Ring side
  // --------------------------------------------------------------------------

  logic             send_toggle;
  logic [WIDTH-1:0] send_data;

  // The configuration is sent again in every ring cycle, which covers the
  // resend after either reset. The toggle changes once per ring cycle, more
  // than five main cycles apart, so send_data is stable whenever the main
  // side loads it.
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      send_toggle <= 1'b0;
      send_data   <= RESET_VALUE;
    end else begin
      send_toggle <= !send_toggle;
      send_data   <= config_ring;
    end
  end

  // --------------------------------------------------------------------------
  // Main side
  // --------------------------------------------------------------------------

  logic toggle_synced;
  logic toggle_seen;

  sync_cell u_toggle_sync (
    .clk      (clk),
    .data_in  (send_toggle),
    .data_out (toggle_synced)
  );

  // The edge detector follows the toggle through reset, so a reset never
  // makes it load send_data while that is changing
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_synced;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_main <= RESET_VALUE;
    end else if (toggle_synced != toggle_seen) begin
      config_main <= send_data;
    end
  end

endmodule
