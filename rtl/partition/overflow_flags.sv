// ----------------------------------------------------------------------------
// overflow_flags.sv
// Per-row overflow flags of all banks
// ----------------------------------------------------------------------------

module overflow_flags (
  input  logic        clk,
  input  logic        reset_n,

  // Drops of the allocation edge
  input  logic [3:0]  drop_valid,
  input  logic [9:0]  drop_word [4],

  // Sweep lookup (C1) and read (C2)
  input  logic [9:0]  command_word,
  input  logic        read_valid,
  input  logic        read_clear,
  input  logic [9:0]  read_word,
  output logic        row_flagged,
  output logic [3:0]  drops_registered,
  output logic        any_flag
);

  logic [1023:0] flag;

  // --------------------------------------------------------------------------
  // Pending drops
  // --------------------------------------------------------------------------

  logic [3:0] pending_valid;
  logic [9:0] pending_word [4];

  // Drops set their flags one edge late, to keep the 1,024-way decode off
  // the allocation path. The lookups below see the pending drops directly.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= 4'b0000;
    end else begin
      pending_valid <= drop_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_word <= drop_word;
  end

  assign drops_registered = pending_valid;

  // --------------------------------------------------------------------------
  // Flag update
  // --------------------------------------------------------------------------

  logic         clearing;
  logic [1023:0] flag_set;

  assign clearing = read_valid && read_clear;

  always_comb begin
    flag_set = '0;
    for (int k = 0; k < 4; k++) begin
      if (pending_valid[k]) begin
        flag_set[pending_word[k]] = 1'b1;
      end
    end
  end

  // The clear wins over a drop set at the same edge, because that drop was
  // seen by the read. A drop at the clear edge sets the flag one edge later.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flag <= '0;
    end else begin
      for (int w = 0; w < 1024; w++) begin
        if (clearing && (read_word == 10'(w))) begin
          flag[w] <= 1'b0;
        end else if (flag_set[w]) begin
          flag[w] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lookup
  // --------------------------------------------------------------------------

  logic       lookup_pending;
  logic       lookup_flag;
  logic       read_pending;
  logic       flag_at_read;

  always_comb begin
    lookup_pending = 1'b0;
    read_pending   = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (pending_valid[k] && (pending_word[k] == command_word)) begin
        lookup_pending = 1'b1;
      end
      if (pending_valid[k] && (pending_word[k] == read_word)) begin
        read_pending = 1'b1;
      end
    end
  end

  assign lookup_flag = flag[command_word] && !(clearing && (read_word == command_word));

  always_ff @(posedge clk) begin
    flag_at_read <= lookup_flag || lookup_pending;
  end

  assign row_flagged = flag_at_read || read_pending;

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      any_flag <= 1'b0;
    end else begin
      any_flag <= |flag;
    end
  end

endmodule
