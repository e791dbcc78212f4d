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

  assign below     = {prefix[62:0], 1'b0};
  assign lowest    = head_mask & ~below;
  assign head_any  = prefix[63];
  assign head_more = |(head_mask & below);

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

  assign candidate_valid = emit && !(head_match && (lowest_bit == accepted_bit));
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

  assign queue_empty = !entry_valid[read_pointer];

  generate
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic        write_here;
      logic        entry_clk;
      logic [9:0]  word;
      logic [63:0] mask;

      assign write_here     = queue_write && (write_pointer == 4'(i));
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
          entry_valid[i] <= (entry_valid[i] && !(queue_read && (read_pointer == 4'(i)))) || write_here;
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

  logic [63:0] read_mask;
  logic        head_load;
  logic        head_clk;

  assign read_mask = entry_mask[read_pointer] & ~(entry_match[read_pointer] ? accepted_onehot : 64'd0);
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
      head_word <= entry_word[read_pointer];
      head_mask <= read_mask;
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

  logic [4:0] stored;

  always_comb begin
    stored = 5'(head_valid);
    for (int i = 0; i < DEPTH; i++)
      stored = stored + 5'(entry_valid[i]);
  end

  assert property (@(posedge clk) disable iff (!reset_n)
    !queue_write || !entry_valid[write_pointer])
    else $error("delete queue overflow");

  assert property (@(posedge clk) disable iff (!reset_n)
    (stored <= entry_count) && (occupancy <= 5'd16))
    else $error("delete queue holds %0d entries against a count of %0d", stored, entry_count);

  assert property (@(posedge clk) disable iff (!reset_n)
    head_valid || queue_empty)
    else $error("delete queue holds entries behind an empty head");

endmodule
