// ----------------------------------------------------------------------------
// learn_fifo.sv
// Learn and refresh input FIFO at the west edge
// ----------------------------------------------------------------------------

module learn_fifo (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        busy_next,

  input  logic        learn_valid,
  input  logic        learn_refresh,
  input  logic [15:0] learn_index,
  output logic        learn_ready,
  output logic        learn_accept,

  input  logic        pop,
  output logic        head_valid,
  output logic        head_refresh,
  output logic [15:0] head_index,

  output logic [3:0]  entry_learn,
  output logic [63:0] entry_index
);

  // ==========================================================================
  // Pointers and occupancy
  // ==========================================================================

  logic [3:0] entry_valid;
  logic [3:0] valid_next;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;

  assign learn_accept = learn_valid && learn_ready;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      valid_next[i] = (entry_valid[i] && !(pop && (read_pointer == 2'(i))))
                   || (learn_accept && (write_pointer == 2'(i)));
    end
  end

  // Ready is a register, so it falls as the last free entry is written.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid   <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      learn_ready   <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      learn_ready <= !busy_next && !(&valid_next);
      if (learn_accept)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [3:0]  entry_refresh;
  logic [15:0] entry_data [4];

  generate
    for (genvar i = 0; i < 4; i++) begin : g_entry
      logic entry_clk;

      clock_gate u_gate (
        .clk      (clk),
        .enable   (learn_accept && (write_pointer == 2'(i))),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
      );

      logic        refresh;
      logic [15:0] index;

      always_ff @(posedge entry_clk) begin
        refresh <= learn_refresh;
        index   <= learn_index;
      end

      assign entry_refresh[i]        = refresh;
      assign entry_data[i]           = index;
      assign entry_learn[i]          = entry_valid[i] && !refresh;
      assign entry_index[16*i +: 16] = index;
    end
  endgenerate

  assign head_valid   = entry_valid[read_pointer];
  assign head_refresh = entry_refresh[read_pointer];
  assign head_index   = entry_data[read_pointer];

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

  assert property (@(posedge clk) disable iff (!checks_armed || reset_n !== 1'b1)
    !pop || head_valid)
    else $error("learn FIFO popped while empty");

  assert property (@(posedge clk) disable iff (!checks_armed || reset_n !== 1'b1)
    !learn_accept || !entry_valid[write_pointer])
    else $error("learn FIFO written while full");

endmodule
