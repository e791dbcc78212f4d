// ----------------------------------------------------------------------------
// snapshot_crossing.sv
// Counter snapshots carried into the ring clock domain
// ----------------------------------------------------------------------------

module snapshot_crossing #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] value_main,
  input  logic             clk_ring,
  input  logic             rst_ring_n,
  input  logic             scan_en,
  output logic [WIDTH-1:0] value_ring
);

  logic             request;
  logic             request_synced;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic [WIDTH-1:0] snapshot;

  // --------------------------------------------------------------------------
  // Main side
  // --------------------------------------------------------------------------

  logic capture;
  logic snapshot_clk;

  sync_cell u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  assign capture = rst_n && (request_synced != acknowledge);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  // The snapshot has no reset. It changes only together with acknowledge,
  // because the ring side may copy it at any time while the two agree.
  clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= value_main;
  end

  // --------------------------------------------------------------------------
  // Ring side
  // --------------------------------------------------------------------------

  logic copy;
  logic shadow_clk;

  sync_cell u_acknowledge_sync (
    .clk      (clk_ring),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  assign copy = acknowledge_synced == request;

  // The request starts high after a ring reset, so the first copy waits for
  // a snapshot that the main side has really taken
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      request <= 1'b1;
    end else if (copy) begin
      request <= !request;
    end
  end

  clock_gate u_shadow_gate (
    .clk       (clk_ring),
    .enable    (copy || !rst_ring_n),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_ring_n) begin
      value_ring <= '0;
    end else begin
      value_ring <= snapshot;
    end
  end

endmodule
