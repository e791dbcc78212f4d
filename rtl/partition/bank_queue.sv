// ----------------------------------------------------------------------------
// bank_queue.sv
// Hit queue and write port of one bitmap bank
// ----------------------------------------------------------------------------

module bank_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // Hits of this bank
  input  logic [3:0]  hit_valid,
  input  logic [3:0]  leader,
  input  logic [6:0]  hit_row [4],
  input  logic [63:0] group_bits [4],
  input  logic [3:0]  hit_same_row [4],

  // Sweep read and clear
  input  logic        read_valid,
  input  logic        read_clear,
  input  logic [6:0]  read_row,
  output logic [63:0] row_mask,

  // Initialization
  input  logic        init_active,
  input  logic [6:0]  init_row,

  // Bank write port
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_mask,
  output logic [63:0] write_data,

  output logic [3:0]  dropped
);

  // Free-entry counts reach 12 at the largest depth
  localparam int COUNT_WIDTH = 4;

  logic [DEPTH-1:0] entry_valid;
  logic [6:0]       entry_row  [DEPTH];
  logic [63:0]      entry_mask [DEPTH];

  // --------------------------------------------------------------------------
  // Matching and allocation
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0]       group_match [4];
  logic [3:0]             new_row;
  logic [1:0]             new_row_rank [4];
  logic [COUNT_WIDTH-1:0] free_below [DEPTH];
  logic [DEPTH-1:0]       allocate [4];
  logic [3:0]             served;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < DEPTH; i++) begin
        group_match[k][i] = leader[k] && entry_valid[i] && (entry_row[i] == hit_row[k]);
      end
      new_row[k] = leader[k] && !(|group_match[k]);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      new_row_rank[k] = 2'd0;
      for (int j = 0; j < k; j++) begin
        new_row_rank[k] = new_row_rank[k] + {1'b0, new_row[j]};
      end
    end
  end

  // The n-th new row of the cycle takes the n-th free entry. Free entries
  // are ranked from the registers alone, so the ranking stays off the path
  // through the row compares.
  logic [DEPTH-1:0]       free_nth [4];
  logic [COUNT_WIDTH-1:0] free_count;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      free_below[i] = '0;
      for (int j = 0; j < i; j++) begin
        free_below[i] = free_below[i] + {{(COUNT_WIDTH-1){1'b0}}, !entry_valid[j]};
      end
    end
    free_count = free_below[DEPTH-1] + {{(COUNT_WIDTH-1){1'b0}}, !entry_valid[DEPTH-1]};
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < DEPTH; i++) begin
        free_nth[n][i] = !entry_valid[i] && (free_below[i] == COUNT_WIDTH'(n));
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      allocate[k] = new_row[k] ? free_nth[new_row_rank[k]] : '0;
      served[k]   = leader[k] && ((|group_match[k]) || (COUNT_WIDTH'(new_row_rank[k]) < free_count));
    end
  end

  // A lane is dropped when its group neither matched nor got an entry
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      dropped[j] = hit_valid[j];
      for (int k = 0; k <= j; k++) begin
        if (served[k] && hit_same_row[k][j]) begin
          dropped[j] = 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Swept row register (E2)
  // --------------------------------------------------------------------------

  logic       swept_valid;
  logic       clear_valid;
  logic       swept_clk;
  logic [6:0] swept_row;

  // Each bank keeps its own copy of the swept row, loaded with its read
  // address, so the row compare starts beside the entries, not at the spine
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      swept_valid <= 1'b0;
    end else begin
      swept_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    clear_valid <= read_valid && read_clear;
  end

  clock_gate u_swept_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (swept_clk)
  );

  always_ff @(posedge swept_clk) begin
    swept_row <= read_row;
  end

  // --------------------------------------------------------------------------
  // Drain selection
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0] drain_select;

  // No drain in the two cycles around a sweep read of this bank, nor during
  // the initialization. Pausing the whole bank while it is read keeps the
  // row compare off the path to the write pins, and keeping the read-back
  // cycle free lets the drain and the swept row share one multiplexer.
  always_comb begin
    drain_select = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (entry_valid[i]) begin
        drain_select = '0;
        drain_select[i] = !read_valid && !swept_valid && !init_active;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Swept row and drain data
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0] swept_match;
  logic [DEPTH-1:0] entry_select;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      swept_match[i] = entry_valid[i] && (entry_row[i] == swept_row);
    end
    entry_select = swept_valid ? swept_match : drain_select;
  end

  always_comb begin
    row_mask = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_select[i]) begin
        row_mask = row_mask | entry_mask[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry update
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0] entry_leaving;
  logic [DEPTH-1:0] entry_keep;
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_allocated;
  logic [63:0]      new_bits [DEPTH];
  logic [6:0]       allocate_row [DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_leaving[i]   = drain_select[i] || (clear_valid && swept_match[i]);
      entry_keep[i]      = entry_valid[i] && !entry_leaving[i];
      entry_load[i]      = 1'b0;
      entry_allocated[i] = 1'b0;
      new_bits[i]        = '0;
      allocate_row[i]    = '0;
      for (int k = 0; k < 4; k++) begin
        if (group_match[k][i] || allocate[k][i]) begin
          entry_load[i] = 1'b1;
          new_bits[i]   = new_bits[i] | group_bits[k];
        end
        if (allocate[k][i]) begin
          entry_allocated[i] = 1'b1;
          allocate_row[i]    = allocate_row[i] | hit_row[k];
        end
      end
    end
  end

  // A hit that meets its entry at the edge where the entry is written or
  // cleared keeps the entry, holding only the new bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_keep | entry_load;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [6:0]  row;
    logic [63:0] mask;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_allocated[i]) begin
        row <= allocate_row[i];
      end
      mask <= (entry_keep[i] ? mask : '0) | new_bits[i];
    end

    assign entry_row[i]  = row;
    assign entry_mask[i] = mask;
  end

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------

  logic [6:0] drain_row;

  always_comb begin
    drain_row = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (drain_select[i]) begin
        drain_row = drain_row | entry_row[i];
      end
    end
  end

  always_comb begin
    if (init_active) begin
      write_enable  = 1'b1;
      write_address = init_row;
      write_mask    = '1;
      write_data    = '0;
    end else if (clear_valid) begin
      write_enable  = 1'b1;
      write_address = swept_row;
      write_mask    = '1;
      write_data    = row_mask;
    end else begin
      write_enable  = |drain_select;
      write_address = drain_row;
      write_mask    = row_mask;
      write_data    = '1;
    end
  end

endmodule
