// ----------------------------------------------------------------------------
// notify_interface.sv
// Delete notify staging and output register
// ----------------------------------------------------------------------------

module notify_interface (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        candidate_valid,
  input  logic [15:0] candidate_index,
  input  logic        candidate_last,
  output logic        stage_room,
  output logic [1:0]  release_count,

  input  logic        accepted_valid,
  input  logic [15:0] accepted_index,

  output logic        notify_valid,
  output logic [15:0] notify_index,
  input  logic        notify_ready,
  output logic        notify_transfer,
  output logic        learn_hit
);

  // ==========================================================================
  // Staging
  // ==========================================================================

  // The delete queue hands on a delete whenever the second staging register
  // is empty, so notify_ready never reaches the queue. A delete goes straight
  // to the notify register when nothing is staged ahead of it. The last
  // flag marks the final delete of a queue entry, whose load frees the entry.
  logic        stage_valid [2];
  logic        stage_last  [2];
  logic [15:0] stage_index [2];
  logic        stage_live  [2];
  logic        load;

  assign load = !notify_valid || notify_ready;

  always_comb begin
    for (int s = 0; s < 2; s++)
      stage_live[s] = stage_valid[s] && !(accepted_valid && (stage_index[s] == accepted_index));
  end

  // Oldest first: two staged deletes, then the one arriving
  logic        item_valid [3];
  logic        item_last  [3];
  logic [15:0] item_index [3];
  logic        load_valid;
  logic        load_last;
  logic [15:0] load_index;
  logic        next_valid [2];
  logic        next_last  [2];
  logic [15:0] next_index [2];
  logic [1:0]  kept;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      item_valid[s] = stage_live[s];
      item_last[s]  = stage_last[s];
      item_index[s] = stage_index[s];
    end
    item_valid[2] = candidate_valid;
    item_last[2]  = candidate_last;
    item_index[2] = candidate_index;

    // the load takes the oldest live delete
    load_valid = 1'b0;
    load_last  = 1'b0;
    load_index = item_index[2];
    for (int i = 0; i < 3; i++) begin
      if (load && item_valid[i] && !load_valid) begin
        load_valid    = 1'b1;
        load_last     = item_last[i];
        load_index    = item_index[i];
        item_valid[i] = 1'b0;
      end
    end

    // the rest close up toward stage 0
    kept = '0;
    for (int s = 0; s < 2; s++) begin
      next_valid[s] = 1'b0;
      next_last[s]  = 1'b0;
      next_index[s] = item_index[2];
    end
    for (int i = 0; i < 3; i++) begin
      if (item_valid[i] && (kept < 2'd2)) begin
        next_valid[kept[0]] = 1'b1;
        next_last[kept[0]]  = item_last[i];
        next_index[kept[0]] = item_index[i];
        kept                = kept + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!reset_n) begin
        stage_valid[s] <= 1'b0;
        stage_last[s]  <= 1'b0;
      end else begin
        stage_valid[s] <= next_valid[s];
        stage_last[s]  <= next_last[s];
      end
      stage_index[s] <= next_index[s];
    end
  end

  assign stage_room = !stage_valid[1];

  // ==========================================================================
  // Notify register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n)
      notify_valid <= 1'b0;
    else if (load)
      notify_valid <= load_valid;
  end

  always_ff @(posedge clk) begin
    if (load_valid)
      notify_index <= load_index;
  end

  assign notify_transfer = notify_valid && notify_ready;

  // ==========================================================================
  // Entry release and cancel count
  // ==========================================================================

  logic [1:0] cancelled_last;

  always_comb begin
    cancelled_last = '0;
    for (int s = 0; s < 2; s++)
      cancelled_last = cancelled_last + 2'(stage_valid[s] && !stage_live[s] && stage_last[s]);
  end

  assign release_count = cancelled_last + 2'(load_valid && load_last);

  always_ff @(posedge clk) begin
    if (!reset_n)
      learn_hit <= 1'b0;
    else
      learn_hit <= (stage_valid[0] && !stage_live[0]) || (stage_valid[1] && !stage_live[1]);
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!reset_n)
    !$past(notify_valid && !notify_ready) || (notify_valid && (notify_index == $past(notify_index))))
    else $error("notify withdrawn or changed before its transfer");

  assert property (@(posedge clk) disable iff (!reset_n)
    !candidate_valid || stage_room)
    else $error("delete handed on while notify staging is full");

  assert property (@(posedge clk) disable iff (!reset_n)
    !(item_valid[0] && item_valid[1] && item_valid[2]))
    else $error("notify staging overflow");

endmodule
