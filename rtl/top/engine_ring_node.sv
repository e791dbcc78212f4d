// ----------------------------------------------------------------------------
// engine_ring_node.sv
// Register ring node of the top
// ----------------------------------------------------------------------------

module engine_ring_node (
  input  logic        clk_ring,
  input  logic        ring_reset_n,
  input  logic        clk,
  input  logic        main_reset_n,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        busy,
  input  logic [15:0] passes,
  input  logic [15:0] deletes,
  input  logic [15:0] cancels,
  input  logic [15:0] learns,
  input  logic [15:0] last_pass,
  output logic        sweep_enable
);

  localparam logic [7:0] ADDRESS_STATUS    = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL   = 8'h01;
  localparam logic [7:0] ADDRESS_PASSES    = 8'h02;
  localparam logic [7:0] ADDRESS_DELETES   = 8'h03;
  localparam logic [7:0] ADDRESS_CANCELS   = 8'h04;
  localparam logic [7:0] ADDRESS_LEARNS    = 8'h05;
  localparam logic [7:0] ADDRESS_LAST_PASS = 8'h06;

  // ==========================================================================
  // Frame handling
  // ==========================================================================

  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  // CONTROL is the only writable register and holds one bit
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] access_write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        access_error;
  logic [15:0] access_read_data;

  ring_node u_frame (
    .clk_ring          (clk_ring),
    .rst_ring_n        (ring_reset_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_error      (access_error),
    .access_read_data  (access_read_data)
  );

  // ==========================================================================
  // Crossings
  // ==========================================================================

  logic        busy_ring;
  logic        enable_ring;
  logic [15:0] passes_ring;
  logic [15:0] deletes_ring;
  logic [15:0] cancels_ring;
  logic [15:0] learns_ring;
  logic [15:0] last_pass_ring;

  sync_cell u_busy_sync (
    .clk      (clk_ring),
    .data_in  (busy),
    .data_out (busy_ring)
  );

  config_crossing #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_control_crossing (
    .clk_ring    (clk_ring),
    .rst_ring_n  (ring_reset_n),
    .config_ring (enable_ring),
    .clk         (clk),
    .rst_n       (main_reset_n),
    .config_main (sweep_enable)
  );

  snapshot_crossing #(
    .WIDTH (80)
  ) u_counter_crossing (
    .clk        (clk),
    .rst_n      (main_reset_n),
    .value_main ({last_pass, learns, cancels, deletes, passes}),
    .clk_ring   (clk_ring),
    .rst_ring_n (ring_reset_n),
    .scan_en    (scan_en),
    .value_ring ({last_pass_ring, learns_ring, cancels_ring, deletes_ring, passes_ring})
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [15:0] counter_value;
  logic        counter_address;

  always_comb begin
    counter_address = 1'b1;
    counter_value   = '0;
    case (access_address)
      ADDRESS_PASSES:    counter_value = passes_ring;
      ADDRESS_DELETES:   counter_value = deletes_ring;
      ADDRESS_CANCELS:   counter_value = cancels_ring;
      ADDRESS_LEARNS:    counter_value = learns_ring;
      ADDRESS_LAST_PASS: counter_value = last_pass_ring;
      default:           counter_address = 1'b0;
    endcase
  end

  // A failed access returns 0 in its data word
  always_comb begin
    access_error     = 1'b0;
    access_read_data = '0;
    if (access_address == ADDRESS_STATUS) begin
      access_error     = access_write;
      access_read_data = {15'd0, busy_ring && !access_write};
    end else if (access_address == ADDRESS_CONTROL) begin
      access_error     = busy_ring;
      access_read_data = {15'd0, !busy_ring && (access_write ? access_write_data[0] : enable_ring)};
    end else if (counter_address) begin
      access_error     = busy_ring || access_write;
      access_read_data = (busy_ring || access_write) ? 16'd0 : counter_value;
    end else begin
      access_error     = 1'b1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n)
      enable_ring <= 1'b1;
    else if (access_valid && access_write && (access_address == ADDRESS_CONTROL) && !busy_ring)
      enable_ring <= access_write_data[0];
  end

endmodule
