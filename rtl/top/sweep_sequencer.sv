// ----------------------------------------------------------------------------
// sweep_sequencer.sv
// Sweep word issue and learn command merge
// ----------------------------------------------------------------------------

module sweep_sequencer #(
  parameter int ROUND_TRIP = 8
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        busy,
  input  logic        sweep_enable,

  input  logic [4:0]  queue_occupancy,
  input  logic        expiry_arrival,

  input  logic        learn_pending,
  input  logic        learn_head_refresh,
  input  logic [15:0] learn_head_index,
  output logic        learn_dispatch,
  input  logic [7:0]  learn_credit,

  output logic        sweep_valid,
  output logic [1:0]  sweep_code,
  output logic [9:0]  sweep_word,
  output logic [7:0]  sweep_owner,
  output logic [7:0]  learn_valid,
  output logic [1:0]  learn_kind,
  output logic [15:0] learn_index,

  output logic        pass_end,
  output logic [15:0] last_pass
);

  localparam logic [2:0] FULL_CREDIT = 3'd4;

  // ==========================================================================
  // Word issue
  // ==========================================================================

  logic [9:0] next_word;
  logic [4:0] in_flight;
  logic [5:0] reserved;
  logic       issue;

  // A word issues only while the delete queue could still take the masks of
  // every word in flight and of this one.
  assign next_word = sweep_word + 10'd1;
  assign reserved  = {1'b0, in_flight} + {1'b0, queue_occupancy};
  assign issue     = !busy && sweep_enable && (reserved < 6'd16);

  // The word register doubles as the word counter, so it resets to the last
  // word and the first issue after init wraps it to word 0.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_valid <= 1'b0;
      sweep_word  <= 10'd1023;
    end else begin
      sweep_valid <= issue;
      if (issue)
        sweep_word <= next_word;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!reset_n)
        sweep_owner[p] <= 1'b0;
      else
        sweep_owner[p] <= issue && (next_word[2:0] == 3'(p));
    end
  end

  assign sweep_code = {1'b0, sweep_valid};

  // Words in flight
  always_ff @(posedge clk) begin
    if (!reset_n)
      in_flight <= '0;
    else if (issue && !expiry_arrival)
      in_flight <= in_flight + 5'd1;
    else if (!issue && expiry_arrival)
      in_flight <= in_flight - 5'd1;
  end

  // ==========================================================================
  // Learn command merge
  // ==========================================================================

  logic [7:0][2:0] credit;
  logic [2:0]      head_owner;
  logic            learn_refresh;

  assign head_owner     = learn_head_index[8:6];
  assign learn_dispatch = learn_pending && (credit[head_owner] != 3'd0);

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!reset_n)
        credit[p] <= FULL_CREDIT;
      else
        credit[p] <= credit[p] + 3'(learn_credit[p]) - 3'(learn_dispatch && (head_owner == 3'(p)));
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!reset_n)
        learn_valid[p] <= 1'b0;
      else
        learn_valid[p] <= learn_dispatch && (head_owner == 3'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (learn_dispatch) begin
      learn_refresh <= learn_head_refresh;
      learn_index   <= learn_head_index;
    end
  end

  assign learn_kind = {1'b0, learn_refresh};

  // ==========================================================================
  // Pass length
  // ==========================================================================

  logic        pass_start;
  logic        pass_seen;
  logic [15:0] pass_timer;
  logic        timer_full;

  assign pass_start = issue && (next_word == 10'd0);
  assign pass_end   = pass_start && pass_seen;
  assign timer_full = (pass_timer == 16'hFFFF);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_seen  <= 1'b0;
      pass_timer <= '0;
      last_pass  <= '0;
    end else if (pass_start) begin
      pass_seen  <= 1'b1;
      pass_timer <= '0;
      if (pass_seen)
        last_pass <= timer_full ? pass_timer : pass_timer + 16'd1;
    end else if (!timer_full) begin
      pass_timer <= pass_timer + 16'd1;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Checks start once a reset has been seen, because a random power-up state
  // can hold reset_n high before the synchronizer has passed the pin's level.
  // Shift mode loads every register behind an open clock gate, so scan_en
  // holds the checks off until the next reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (!reset_n || scan_en)
      checks_armed <= !scan_en;

  // Every issued word returns its expiry mask a fixed number of edges later,
  // which the learn filter's history depth relies on.
  assert property (@(posedge clk) disable iff (!checks_armed || busy !== 1'b0)
    expiry_arrival == $past(issue, ROUND_TRIP))
    else $error("expiry mask not returned %0d edges after its word", ROUND_TRIP);

  assert property (@(posedge clk) disable iff (!checks_armed || reset_n !== 1'b1)
    in_flight <= 5'd12)
    else $error("sweep round trip above 12 edges");

  generate
    for (genvar p = 0; p < 8; p++) begin : g_credit_check
      assert property (@(posedge clk) disable iff (!checks_armed || reset_n !== 1'b1)
        credit[p] <= FULL_CREDIT)
        else $error("partition %0d returned more credits than it was given", p);

      assert property (@(posedge clk) disable iff (!checks_armed || reset_n !== 1'b1)
        !learn_valid[p] || ($past(credit[p]) != 3'd0))
        else $error("learn command to partition %0d without a credit", p);
    end
  endgenerate

endmodule
