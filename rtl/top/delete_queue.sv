// ----------------------------------------------------------------------------
// delete_queue.sv
// Expiry masks waiting to become deletes
// ----------------------------------------------------------------------------

module delete_queue (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic [7:0]   expiry_valid,
  input  logic [511:0] expiry_mask,
  output logic [9:0]   expiry_word,
  input  logic [63:0]  cancel_mask,

  input  logic         accepted_valid,
  input  logic [15:0]  accepted_index,

  input  logic         stage_room,
  input  logic [1:0]   release_count,
  output logic         candidate_valid,
  output logic [15:0]  candidate_index,
  output logic         candidate_last,

  output logic [4:0]   occupancy,
  output logic [6:0]   cancel_count
);

  // One head register and 15 storage entries make the 16 entries that the
  // sequencer reserves.
  localparam int DEPTH = 15;

  logic [9:0]  accepted_word;
  logic [5:0]  accepted_bit;
  logic [63:0] accepted_onehot;

  assign accepted_word   = accepted_index[15:6];
  assign accepted_bit    = accepted_index[5:0];
  assign accepted_onehot = 64'd1 << accepted_bit;

  // ==========================================================================
  // Arrival stage
  // ==========================================================================

  logic        expiry_taken;
  logic [63:0] returned_mask;
  logic [63:0] arrival_mask;
  logic [63:0] filtered_mask;
  logic        push;

  always_comb begin
    returned_mask = '0;
    for (int p = 0; p < 8; p++) begin
      if (expiry_valid[p])
        returned_mask = returned_mask | expiry_mask[64*p +: 64];
    end
  end

  // The word number counts arrivals, since every issued word returns a mask
  // and they return in issue order.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expiry_taken <= 1'b0;
      expiry_word  <= 10'd1023;
    end else begin
      expiry_taken <= |expiry_valid;
      if (|expiry_valid)
        expiry_word <= expiry_word + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    arrival_mask <= returned_mask;
  end

  assign filtered_mask = arrival_mask & ~cancel_mask;
  assign push          = expiry_taken && (|filtered_mask);

  // ==========================================================================
  // Head entry
  // ==========================================================================

  logic        head_valid;
  logic [9:0]  head_word;
  logic [63:0] head_mask;
  logic [63:0] prefix;
  logic [63:0] below;
  logic [63:0] lowest;
  logic [5:0]  lowest_bit;
  logic        head_any;
  logic        head_more;
  logic        head_match;
  logic        emit;
  logic        head_free;
  logic        head_take;
  logic        queue_empty;
  logic        queue_read;
  logic        queue_write;

  // Prefix OR in six levels rather than a 64-deep chain
  always_comb begin
    prefix = head_mask;
    for (int step = 1; step < 64; step = step * 2)
      prefix = prefix | (prefix << step);
  end

  assign below  = {prefix[62:0], 1'b0};
  assign lowest = head_mask & ~below;

  // Any and more-than-one come from a pairwise tree that runs beside the
  // prefix rather than after it, since the queue's control waits on them.
  logic [63:0] tree_any;
  logic [63:0] tree_more;

  always_comb begin
    tree_any  = head_mask;
    tree_more = '0;
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        tree_more[i] = tree_more[2*i] || tree_more[2*i+1] || (tree_any[2*i] && tree_any[2*i+1]);
        tree_any[i]  = tree_any[2*i] || tree_any[2*i+1];
      end
    end
  end

  assign head_any  = tree_any[0];
  assign head_more = tree_more[0];

  always_comb begin
    lowest_bit = '0;
    for (int i = 0; i < 64; i++) begin
      if (lowest[i])
        lowest_bit = lowest_bit | 6'(i);
    end
  end

  assign head_match      = accepted_valid && head_valid && (head_word == accepted_word);
  assign emit            = head_valid && head_any && stage_room;
  assign head_free       = head_valid && !head_more && (stage_room || !head_any);
  assign head_take       = !head_valid || head_free;
  assign queue_read      = head_take && !queue_empty;
  assign queue_write     = push && !(head_take && queue_empty);

  // The accepted learn cancels the candidate when its bit is set and no
  // lower bit is, which needs no encoded index.
  logic [63:0] below_accepted;
  logic        accepted_lowest;

  always_comb begin
    for (int i = 0; i < 64; i++)
      below_accepted[i] = (6'(i) < accepted_bit);
  end

  assign accepted_lowest = head_mask[accepted_bit] && !(|(head_mask & below_accepted));
  assign candidate_valid = emit && !(head_match && accepted_lowest);
  assign candidate_index = {head_word, lowest_bit};
  assign candidate_last  = !head_more;

  // ==========================================================================
  // Storage entries
  // ==========================================================================

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_match;
  logic [DEPTH-1:0] entry_hit;
  logic [9:0]       entry_word [DEPTH];
  logic [63:0]      entry_mask [DEPTH];
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_select[i] = (write_pointer == 4'(i));
      read_select[i]  = (read_pointer == 4'(i));
    end
  end

  assign queue_empty = !(|(entry_valid & read_select));

  generate
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic        write_here;
      logic        entry_clk;
      logic [9:0]  word;
      logic [63:0] mask;

      assign write_here     = queue_write && write_select[i];
      assign entry_match[i] = accepted_valid && entry_valid[i] && (word == accepted_word);
      assign entry_hit[i]   = entry_match[i] && mask[accepted_bit];

      clock_gate u_gate (
        .clk      (clk),
        .enable   (write_here || entry_match[i]),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (write_here) begin
          word <= expiry_word;
          mask <= filtered_mask;
        end else begin
          mask <= mask & ~accepted_onehot;
        end
      end

      assign entry_word[i] = word;
      assign entry_mask[i] = mask;

      always_ff @(posedge clk) begin
        if (!reset_n)
          entry_valid[i] <= 1'b0;
        else
          entry_valid[i] <= (entry_valid[i] && !(queue_read && read_select[i])) || write_here;
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (queue_write)
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      if (queue_read)
        read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
    end
  end

  // ==========================================================================
  // Head update
  // ==========================================================================

  logic [9:0]  read_word;
  logic [63:0] read_mask;
  logic        read_match;
  logic        head_load;
  logic        head_clk;

  always_comb begin
    read_word  = '0;
    read_mask  = '0;
    read_match = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_select[i]) begin
        read_word  = read_word | entry_word[i];
        read_mask  = read_mask | entry_mask[i];
        read_match = read_match | entry_match[i];
      end
    end
  end

  assign head_load = head_take && (!queue_empty || push);

  always_ff @(posedge clk) begin
    if (!reset_n)
      head_valid <= 1'b0;
    else if (head_take)
      head_valid <= !queue_empty || push;
  end

  clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load || emit || head_match),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load && !queue_empty) begin
      head_word <= read_word;
      head_mask <= read_mask & ~(read_match ? accepted_onehot : 64'd0);
    end else if (head_load) begin
      head_word <= expiry_word;
      head_mask <= filtered_mask;
    end else begin
      head_mask <= head_mask & ~(emit ? lowest : 64'd0) & ~(head_match ? accepted_onehot : 64'd0);
    end
  end

  // ==========================================================================
  // Occupancy and cancel count
  // ==========================================================================

  logic [63:0] cancelled_mask;
  logic        learn_hit;
  logic [6:0]  cancelled_bits;
  logic [4:0]  entry_count;
  logic        head_discard;
  logic        arrival_nonzero;

  // An entry counts from the edge that registers its mask until its last
  // delete is loaded into the notify register, or until nothing is left of
  // it. The arriving mask counts while it is still unfiltered.
  assign head_discard    = head_free && !candidate_valid;
  assign arrival_nonzero = expiry_taken && (|arrival_mask);
  assign occupancy       = entry_count + 5'(arrival_nonzero);

  always_ff @(posedge clk) begin
    if (!reset_n)
      entry_count <= '0;
    else
      entry_count <= entry_count + 5'(push) - 5'(head_discard) - 5'(release_count);
  end

  // The count is pipelined over two edges, because the popcount follows the
  // learn filter's compare tree.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cancelled_mask <= '0;
      learn_hit      <= 1'b0;
    end else begin
      cancelled_mask <= expiry_taken ? (arrival_mask & cancel_mask) : 64'd0;
      learn_hit      <= (head_match && head_mask[accepted_bit]) || (|entry_hit);
    end
  end

  always_comb begin
    cancelled_bits = '0;
    for (int i = 0; i < 64; i++)
      cancelled_bits = cancelled_bits + 7'(cancelled_mask[i]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      cancel_count <= '0;
    else
      cancel_count <= cancelled_bits + 7'(learn_hit);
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

  logic [4:0] stored;

  always_comb begin
    stored = 5'(head_valid);
    for (int i = 0; i < DEPTH; i++)
      stored = stored + 5'(entry_valid[i]);
  end

  assert property (@(posedge clk) disable iff (!checks_armed || reset_n !== 1'b1)
    !queue_write || !(|(entry_valid & write_select)))
    else $error("delete queue overflow");

  assert property (@(posedge clk) disable iff (!checks_armed || reset_n !== 1'b1)
    (stored <= entry_count) && (occupancy <= 5'd16))
    else $error("delete queue holds %0d entries against a count of %0d", stored, entry_count);

  assert property (@(posedge clk) disable iff (!checks_armed || reset_n !== 1'b1)
    head_valid || queue_empty)
    else $error("delete queue holds entries behind an empty head");

endmodule
