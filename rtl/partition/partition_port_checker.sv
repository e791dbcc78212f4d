// ----------------------------------------------------------------------------
// partition_port_checker.sv
// Assertion checkers on the partition input ports
// ----------------------------------------------------------------------------

module partition_port_checker (
  input logic        clk,
  input logic        clk_ring,
  input logic        reset_n,
  input logic        ring_reset_n,
  input logic        scan_en,
  input logic        busy,
  input logic [3:0]  hit_valid,
  input logic        sweep_valid,
  input logic [1:0]  sweep_code,
  input logic [2:0]  sweep_bank,
  input logic        sweep_owner,
  input logic        merged_valid,
  input logic        learn_valid,
  input logic [1:0]  learn_kind,
  input logic        learn_credit,
  input logic        delete_valid,
  input logic        ring_in_valid
);

  // --------------------------------------------------------------------------
  // Arming
  // --------------------------------------------------------------------------

  // Checks of the main clock start three edges after a reset is first seen,
  // because from a random power-up state the sender's own reset synchronizer
  // can still pass a stale level for two edges. Shift mode loads every
  // register behind an open clock gate, so scan_en holds them off until the
  // next reset.
  logic [1:0] arming = 2'd0;
  logic       checks_enabled;

  always @(posedge clk) begin
    if (scan_en) begin
      arming <= 2'd0;
    end else if ((!reset_n || (arming != 2'd0)) && (arming != 2'd3)) begin
      arming <= arming + 2'd1;
    end
  end

  assign checks_enabled = reset_n && (arming == 2'd3);

  // --------------------------------------------------------------------------
  // Known valids
  // --------------------------------------------------------------------------

  check_never_unknown #(
    .WIDTH   (9),
    .MESSAGE ("a valid input of the main clock is unknown")
  ) u_valid_known (
    .clk       (clk),
    .reset_n   (checks_enabled),
    .qualifier (1'b1),
    .test_expr ({hit_valid, sweep_valid, merged_valid, learn_valid, delete_valid, sweep_owner})
  );

  check_never_unknown #(
    .WIDTH   (1),
    .MESSAGE ("ring_in_valid is unknown")
  ) u_ring_valid_known (
    .clk       (clk_ring),
    .reset_n   (ring_reset_n),
    .qualifier (1'b1),
    .test_expr (ring_in_valid)
  );

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------

  check_range #(
    .WIDTH   (2),
    .MINIMUM (0),
    .MAXIMUM (2),
    .MESSAGE ("sweep_code 3 is reserved")
  ) u_sweep_code (
    .clk       (clk),
    .reset_n   (checks_enabled),
    .qualifier (sweep_valid),
    .test_expr (sweep_code)
  );

  check_range #(
    .WIDTH   (2),
    .MINIMUM (0),
    .MAXIMUM (1),
    .MESSAGE ("learn_kind 2 and 3 are not used in this revision")
  ) u_learn_kind (
    .clk       (clk),
    .reset_n   (checks_enabled),
    .qualifier (learn_valid),
    .test_expr (learn_kind)
  );

  // --------------------------------------------------------------------------
  // No transfer during initialization
  // --------------------------------------------------------------------------

  check_never #(
    .MESSAGE ("sweep, learn or merged word during reset or initialization")
  ) u_idle_while_busy (
    .clk       (clk),
    .reset_n   (checks_enabled),
    .test_expr (busy && (sweep_valid || learn_valid || merged_valid))
  );

  // --------------------------------------------------------------------------
  // Merged word timing
  // --------------------------------------------------------------------------

  logic owned_command;

  assign owned_command = sweep_valid && sweep_owner && !busy && ((sweep_code == 2'd1) || (sweep_code == 2'd2));

  check_next #(
    .CYCLES    (4),
    .EXCLUSIVE (1'b1),
    .MESSAGE   ("merged_valid must come exactly 4 cycles after an owned command")
  ) u_merged_timing (
    .clk         (clk),
    .reset_n     (checks_enabled),
    .start_event (owned_command),
    .test_expr   (merged_valid)
  );

  // --------------------------------------------------------------------------
  // Bank spacing
  // --------------------------------------------------------------------------

  logic [6:0] recent_valid;
  logic [2:0] recent_bank [7];
  logic       bank_too_soon;

  always @(posedge clk) begin
    if (!reset_n) begin
      recent_valid <= '0;
    end else begin
      recent_valid <= {recent_valid[5:0], sweep_valid && (sweep_code != 2'd0)};
    end
    recent_bank[0] <= sweep_bank;
    for (int i = 1; i < 7; i++) begin
      recent_bank[i] <= recent_bank[i-1];
    end
  end

  always_comb begin
    bank_too_soon = 1'b0;
    for (int i = 0; i < 7; i++) begin
      if (recent_valid[i] && (recent_bank[i] == sweep_bank)) begin
        bank_too_soon = 1'b1;
      end
    end
  end

  check_never #(
    .MESSAGE ("two commands for one bank less than 8 cycles apart")
  ) u_bank_spacing (
    .clk       (clk),
    .reset_n   (checks_enabled),
    .test_expr (sweep_valid && (sweep_code != 2'd0) && bank_too_soon)
  );

  // --------------------------------------------------------------------------
  // Learn credits
  // --------------------------------------------------------------------------

  logic [2:0] outstanding;

  always @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= 3'd0;
    end else begin
      outstanding <= outstanding + {2'b00, learn_valid && !learn_kind[1]} - {2'b00, learn_credit};
    end
  end

  check_never #(
    .MESSAGE ("learn sent without a credit")
  ) u_learn_credit (
    .clk       (clk),
    .reset_n   (checks_enabled),
    .test_expr (learn_valid && (outstanding >= 3'd4) && !learn_credit)
  );

endmodule
