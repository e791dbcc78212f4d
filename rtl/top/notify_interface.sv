// ----------------------------------------------------------------------------
// notify_interface.sv
// Delete notify staging and output register
// ----------------------------------------------------------------------------

module notify_interface (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        candidate_valid,
  input  logic [15:0] candidate_index,
  input  logic        candidate_last,
  output logic        stage_room,
  output logic [1:0]  release_count,

  input  logic        accepted_valid,
  input  logic [15:0] accepted_index,
  input  logic        accepting_valid,
  input  logic [15:0] accepting_index,

  output logic        notify_valid,
  output logic [15:0] notify_index,
  input  logic        notify_ready,
  output logic        notify_transfer,
  output logic [1:0]  cancel_count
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

  // One step of the staging, for a load and for a hold. The late
  // notify_ready then only selects between the two results.
  typedef struct packed {
    logic        load_valid;
    logic        load_last;
    logic [15:0] load_index;
    logic [1:0]  next_valid;
    logic [1:0]  next_last;
    logic [15:0] next_index0;
    logic [15:0] next_index1;
  } step_t;

  function automatic step_t advance(
    input logic        take,
    input logic [2:0]  valid,
    input logic [2:0]  last,
    input logic [47:0] index
  );
    step_t      result;
    logic [2:0] left;
    logic [1:0] kept;

    // Load the oldest live delete
    result = '0;
    left   = valid;
    result.load_index = index[47:32];
    for (int i = 0; i < 3; i++) begin
      if (take && left[i] && !result.load_valid) begin
        result.load_valid = 1'b1;
        result.load_last  = last[i];
        result.load_index = index[16*i +: 16];
        left[i]           = 1'b0;
      end
    end

    // Close up toward stage 0
    kept = '0;
    result.next_index0 = index[47:32];
    result.next_index1 = index[47:32];
    for (int i = 0; i < 3; i++) begin
      if (left[i]) begin
        if (kept == 2'd0) begin
          result.next_valid[0] = 1'b1;
          result.next_last[0]  = last[i];
          result.next_index0   = index[16*i +: 16];
        end else begin
          result.next_valid[1] = 1'b1;
          result.next_last[1]  = last[i];
          result.next_index1   = index[16*i +: 16];
        end
        kept = kept + 2'd1;
      end
    end
    return result;
  endfunction

  // Oldest first: two staged deletes, then the one arriving
  logic [2:0]  item_valid;
  logic [2:0]  item_last;
  logic [47:0] item_index;
  step_t       step_load;
  step_t       step_hold;
  step_t       step;

  assign item_valid = {candidate_valid, stage_live[1], stage_live[0]};
  assign item_last  = {candidate_last, stage_last[1], stage_last[0]};
  assign item_index = {candidate_index, stage_index[1], stage_index[0]};

  assign step_load = advance(1'b1, item_valid, item_last, item_index);
  assign step_hold = advance(1'b0, item_valid, item_last, item_index);
  assign step      = load ? step_load : step_hold;

  logic        load_valid;
  logic        load_last;
  logic [15:0] load_index;
  logic        next_valid [2];
  logic        next_last  [2];
  logic [15:0] next_index [2];

  // A learn accepted at this edge cancels the delete that the edge would
  // load. Its index arrives late in the cycle, so it is compared only with the
  // delete chosen for the load, and a match clears just the new notify_valid.
  // That delete leaves staging as if it had been loaded.
  logic load_cancel;

  assign load_cancel = accepting_valid && (step_load.load_index == accepting_index);

  assign load_valid    = step.load_valid;
  assign load_last     = step.load_last;
  assign load_index    = step.load_index;
  assign next_valid[0] = step.next_valid[0];
  assign next_valid[1] = step.next_valid[1];
  assign next_last[0]  = step.next_last[0];
  assign next_last[1]  = step.next_last[1];
  assign next_index[0] = step.next_index0;
  assign next_index[1] = step.next_index1;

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
      notify_valid <= load_valid && !load_cancel;
  end

  // The index register also takes a cancelled delete, behind a low
  // notify_valid, to keep the learn compare off its enable.
  always_ff @(posedge clk) begin
    if (load_valid)
      notify_index <= load_index;
  end

  assign notify_transfer = notify_valid && notify_ready;

  // ==========================================================================
  // Entry release and cancel count
  // ==========================================================================

  logic [1:0] cancelled_last;
  logic       stage_cancel;

  always_comb begin
    cancelled_last = '0;
    for (int s = 0; s < 2; s++)
      cancelled_last = cancelled_last + 2'(stage_valid[s] && !stage_live[s] && stage_last[s]);
  end

  // A delete dropped at the load edge frees its entry as a loaded one would.
  assign release_count = cancelled_last + 2'(load_valid && load_last);

  // A staged delete cancelled by the previous edge's learn and a load
  // cancelled by this edge's learn can fall on the same edge.
  assign stage_cancel = (stage_valid[0] && !stage_live[0]) || (stage_valid[1] && !stage_live[1]);

  always_ff @(posedge clk) begin
    if (!reset_n)
      cancel_count <= '0;
    else
      cancel_count <= 2'(stage_cancel) + 2'(load_valid && load_cancel);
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

  assert property (@(posedge clk) disable iff (!checks_armed || reset_n !== 1'b1)
    !$past(notify_valid && !notify_ready) || (notify_valid && (notify_index == $past(notify_index))))
    else $error("notify withdrawn or changed before its transfer");

  assert property (@(posedge clk) disable iff (!checks_armed || reset_n !== 1'b1)
    !candidate_valid || stage_room)
    else $error("delete handed on while notify staging is full");

  assert property (@(posedge clk) disable iff (!checks_armed || reset_n !== 1'b1)
    load || !(&item_valid))
    else $error("notify staging overflow");

  assert property (@(posedge clk) disable iff (!checks_armed || reset_n !== 1'b1)
    !(notify_valid && !$past(notify_valid && !notify_ready)
      && $past(accepting_valid) && (notify_index == $past(accepting_index))))
    else $error("delete of 0x%04x loaded at the edge that accepted its learn", notify_index);

endmodule
