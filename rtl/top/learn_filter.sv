// ----------------------------------------------------------------------------
// learn_filter.sv
// Cancels deletes of entries learned after their sweep
// ----------------------------------------------------------------------------

module learn_filter #(
  parameter int HISTORY = 8
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        learn_accept,
  input  logic        learn_refresh,
  input  logic [15:0] learn_index,
  output logic        accepting_valid,
  output logic        accepted_valid,
  output logic [15:0] accepted_index,

  input  logic [3:0]  fifo_learn,
  input  logic [63:0] fifo_index,
  input  logic        command_learn,
  input  logic [15:0] command_index,

  input  logic [9:0]  expiry_word,
  output logic [63:0] cancel_mask
);

  // ==========================================================================
  // Accepted learn
  // ==========================================================================

  // Deletes already past the arrival stage are cleared by this register one
  // edge after the learn is accepted. The delete that the accepting edge
  // itself loads into the notify register is caught by the notify interface,
  // which compares it with the unregistered learn.
  assign accepting_valid = learn_accept && !learn_refresh;

  always_ff @(posedge clk) begin
    if (!reset_n)
      accepted_valid <= 1'b0;
    else
      accepted_valid <= accepting_valid;
  end

  always_ff @(posedge clk) begin
    if (learn_accept)
      accepted_index <= learn_index;
  end

  // ==========================================================================
  // Dispatch history
  // ==========================================================================

  // Learns dispatched from the issue edge of the arriving word onwards are
  // ordered after it. The command register holds the newest of them, and
  // this history holds the HISTORY learns dispatched before that one.
  logic        history_learn [HISTORY];
  logic [15:0] history_index [HISTORY];

  always_ff @(posedge clk) begin
    for (int k = 0; k < HISTORY; k++) begin
      if (!reset_n)
        history_learn[k] <= 1'b0;
      else if (k == 0)
        history_learn[k] <= command_learn;
      else
        history_learn[k] <= history_learn[k-1];
    end
  end

  // The indexes shift only while a learn is on its way through
  logic history_busy;
  logic history_clk;

  always_comb begin
    history_busy = command_learn;
    for (int k = 0; k < HISTORY - 1; k++)
      history_busy = history_busy || history_learn[k];
  end

  clock_gate u_history_gate (
    .clk      (clk),
    .enable   (history_busy),
    .scan_en  (scan_en),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    for (int k = 0; k < HISTORY; k++) begin
      if (k == 0)
        history_index[k] <= command_index;
      else
        history_index[k] <= history_index[k-1];
    end
  end

  // ==========================================================================
  // Cancel mask
  // ==========================================================================

  localparam int SOURCES = 4 + 1 + HISTORY;

  logic        source_learn [SOURCES];
  logic [15:0] source_index [SOURCES];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      source_learn[k] = fifo_learn[k];
      source_index[k] = fifo_index[16*k +: 16];
    end
    source_learn[4] = command_learn;
    source_index[4] = command_index;
    for (int k = 0; k < HISTORY; k++) begin
      source_learn[5+k] = history_learn[k];
      source_index[5+k] = history_index[k];
    end
  end

  always_comb begin
    cancel_mask = '0;
    for (int k = 0; k < SOURCES; k++) begin
      if (source_learn[k] && (source_index[k][15:6] == expiry_word))
        cancel_mask[source_index[k][5:0]] = 1'b1;
    end
  end

endmodule
