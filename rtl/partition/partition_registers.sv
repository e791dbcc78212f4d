// ----------------------------------------------------------------------------
// partition_registers.sv
// Ring-domain registers of the partition node
// ----------------------------------------------------------------------------

module partition_registers (
  input  logic        clk_ring,
  input  logic        ring_reset_n,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  // Only FULL_AGE takes write data, and its unused bits ignore writes
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] access_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        access_error,
  output logic [15:0] access_read_data,
  input  logic        busy,
  input  logic        any_flag,
  input  logic [15:0] hit_drops,
  input  logic [15:0] expired,
  input  logic [15:0] learns,
  output logic [3:0]  full_age
);

  localparam logic [7:0] ADDRESS_STATUS    = 8'h00;
  localparam logic [7:0] ADDRESS_FULL_AGE  = 8'h01;
  localparam logic [7:0] ADDRESS_HIT_DROPS = 8'h02;
  localparam logic [7:0] ADDRESS_EXPIRED   = 8'h03;
  localparam logic [7:0] ADDRESS_LEARNS    = 8'h04;

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  logic full_age_write;

  always_comb begin
    access_error     = 1'b0;
    access_read_data = '0;
    full_age_write   = 1'b0;
    case (access_address)
      ADDRESS_STATUS: begin
        access_error     = access_write;
        access_read_data = {14'd0, any_flag, busy};
      end
      ADDRESS_FULL_AGE: begin
        access_error     = busy || (access_write && (access_write_data[3:0] == 4'd0));
        full_age_write   = access_write && !access_error;
        access_read_data = {12'd0, full_age_write ? access_write_data[3:0] : full_age};
      end
      ADDRESS_HIT_DROPS: begin
        access_error     = busy || access_write;
        access_read_data = hit_drops;
      end
      ADDRESS_EXPIRED: begin
        access_error     = busy || access_write;
        access_read_data = expired;
      end
      ADDRESS_LEARNS: begin
        access_error     = busy || access_write;
        access_read_data = learns;
      end
      default: begin
        access_error = 1'b1;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // FULL_AGE
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      full_age <= 4'd15;
    end else if (access_valid && full_age_write) begin
      full_age <= access_write_data[3:0];
    end
  end

endmodule
