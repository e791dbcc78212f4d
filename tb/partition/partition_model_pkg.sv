// ----------------------------------------------------------------------------
// partition_model_pkg.sv
// Reference model of one aging partition
// ----------------------------------------------------------------------------

package partition_model_pkg;

  localparam int WORDS     = 1024;
  localparam int OWNED     = 128;
  localparam int DEPTH_MIN = 4;
  localparam int DEPTH_MAX = 12;
  localparam int HISTORY   = 1024;

  // Fate of a hit row group at its allocation edge
  typedef enum int {
    HIT_KEPT,
    HIT_MAY_DROP,
    HIT_DROPPED
  } hit_fate_t;

  typedef struct {
    int          at_edge;
    int          word;
    logic [63:0] mask;
    int          lanes;
    hit_fate_t   fate;
    bit          used;
  } hit_t;

  typedef enum int {
    OP_SWEEP,
    OP_LEARN,
    OP_REFRESH
  } op_kind_t;

  typedef struct {
    op_kind_t    kind;
    int          at_edge;
    int          owned;
    int          field;
    logic [63:0] merged;
    logic [63:0] expiry;
    bit          has_merged;
    bit          has_expiry;
  } op_t;

  // ==========================================================================
  // Bitmap banks, queues and overflow flags
  // ==========================================================================

  // Drains are not scheduled by the specification, so a hit that is older
  // than the read edge may or may not be seen by that read. Each row keeps
  // the bits that must appear, those that may appear once, and those that
  // may appear without being required.
  class bitmap_model;

    logic [63:0] must     [WORDS];
    logic [63:0] maybe    [WORDS];
    logic [63:0] repeated [WORDS];
    logic [63:0] optional [WORDS];
    logic [63:0] last_try [WORDS];
    bit          flag_set [WORDS];
    bit          flag_may [WORDS];
    int          last_edge[WORDS];
    bit          queued   [WORDS];
    int          queued_rows[8];
    int          fill_low [8][DEPTH_MAX + 1];
    int          fill_edge[8];
    hit_t        pending[$];

    int          drops_low;
    int          drops_high;
    int          flags_set;
    int          flags_may;
    int          reads_checked;
    int          reads_with_ones;
    int          young_seen;
    int          ingress_seen;
    bit          failed;
    bit          verbose;
    string       message;

    function new();
      reads_checked   = 0;
      reads_with_ones = 0;
      young_seen      = 0;
      ingress_seen    = 0;
      verbose         = 0;
      clear();
    endfunction

    function void clear();
      for (int w = 0; w < WORDS; w++) begin
        must[w]      = '0;
        maybe[w]     = '0;
        repeated[w]  = '0;
        optional[w]  = '0;
        last_try[w]  = '0;
        flag_set[w]  = 0;
        flag_may[w]  = 0;
        last_edge[w] = -100;
        queued[w]    = 0;
      end
      for (int b = 0; b < 8; b++) begin
        queued_rows[b] = 0;
        fill_edge[b]   = 0;
        for (int d = 0; d <= DEPTH_MAX; d++) begin
          fill_low[b][d] = 0;
        end
      end
      pending.delete();
      failed     = 0;
      drops_low  = 0;
      drops_high = 0;
      flags_set  = 0;
      flags_may  = 0;
    endfunction

    // Rows of one bank that could hold a queue entry after this cycle
    function int rows_after(int bank, logic [3:0] valid, logic [63:0] index);
      int count;
      int seen[4];
      int fresh;
      count = queued_rows[bank];
      fresh = 0;
      for (int j = 0; j < 4; j++) begin
        int word;
        bit dup;
        word = int'(index[16*j+6 +: 10]);
        if (!valid[j] || word[2:0] != bank[2:0] || queued[word]) begin
          continue;
        end
        dup = 0;
        for (int k = 0; k < fresh; k++) begin
          if (seen[k] == word) begin
            dup = 1;
          end
        end
        if (!dup) begin
          seen[fresh] = word;
          fresh++;
        end
      end
      return count + fresh;
    endfunction

    // Hits sampled at the ingress edge, in lane order
    function void add_hits(int at_edge, logic [3:0] valid, logic [63:0] index);
      bit done[4];
      for (int j = 0; j < 4; j++) begin
        done[j] = !valid[j];
      end
      for (int b = 0; b < 8; b++) begin
        int gap;
        gap = at_edge + 1 - fill_edge[b];
        for (int d = DEPTH_MIN; d <= DEPTH_MAX; d++) begin
          fill_low[b][d] = (fill_low[b][d] > gap) ? fill_low[b][d] - gap : 0;
        end
        fill_edge[b] = at_edge + 1;
      end
      for (int j = 0; j < 4; j++) begin
        hit_t        hit;
        int          word;
        int          bank;
        bit          safe;
        bit          drop_all;
        if (done[j]) begin
          continue;
        end
        word      = int'(index[16*j+6 +: 10]);
        bank      = word % 8;
        hit.at_edge  = at_edge;
        hit.word  = word;
        hit.mask  = '0;
        hit.lanes = 0;
        hit.used  = 0;
        for (int k = j; k < 4; k++) begin
          if (!done[k] && int'(index[16*k+6 +: 10]) == word) begin
            hit.mask[index[16*k +: 6]] = 1'b1;
            hit.lanes++;
            done[k] = 1;
          end
        end
        safe = rows_after(bank, valid, index) <= DEPTH_MIN;
        drop_all = !queued[word];
        for (int d = DEPTH_MIN; d <= DEPTH_MAX; d++) begin
          if (queued[word]) begin
            continue;
          end
          if (fill_low[bank][d] < d) begin
            fill_low[bank][d]++;
            drop_all = 0;
          end
        end
        if (safe) begin
          hit.fate = HIT_KEPT;
        end else if (drop_all) begin
          hit.fate = HIT_DROPPED;
        end else begin
          hit.fate = HIT_MAY_DROP;
        end
        if (hit.fate == HIT_DROPPED) begin
          drops_low  += hit.lanes;
          drops_high += hit.lanes;
        end else if (hit.fate == HIT_MAY_DROP) begin
          drops_high += hit.lanes;
        end
        if (hit.fate != HIT_DROPPED && !queued[word]) begin
          queued[word] = 1;
          queued_rows[bank]++;
        end
        last_edge[word] = at_edge;
        pending.push_back(hit);
      end
    endfunction

    function void mark_flag(int word, bit certain);
      if (certain && !flag_set[word]) begin
        flag_set[word] = 1;
        flags_set++;
      end
      if (!flag_may[word]) begin
        flag_may[word] = 1;
        flags_may++;
      end
    endfunction

    function void drop_flag(int word);
      if (flag_set[word]) begin
        flags_set--;
      end
      if (flag_may[word]) begin
        flags_may--;
      end
      flag_set[word] = 0;
      flag_may[word] = 0;
    endfunction

    // Hits old enough to have been written by now join their row
    function void promote(int frontier);
      while (pending.size() > 0 && pending[0].at_edge <= frontier) begin
        hit_t        hit;
        logic [63:0] busy;
        hit = pending.pop_front();
        if (hit.used) begin
          continue;
        end
        busy = must[hit.word] | maybe[hit.word] | optional[hit.word] | last_try[hit.word];
        case (hit.fate)
          HIT_KEPT: begin
            repeated[hit.word] |= hit.mask & busy;
            maybe[hit.word]    |= hit.mask;
          end
          HIT_MAY_DROP: begin
            repeated[hit.word] |= hit.mask & busy;
            optional[hit.word] |= hit.mask;
            mark_flag(hit.word, 0);
          end
          default: begin
            mark_flag(hit.word, 1);
          end
        endcase
      end
    endfunction

    function bit any_flag_set();
      return flags_set > 0;
    endfunction

    function bit any_flag_possible();
      if (flags_may > 0) begin
        return 1;
      end
      foreach (pending[i]) begin
        if (pending[i].fate != HIT_KEPT && !pending[i].used) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Bitmap word read at edge t (E2) and returned at t+1 (E3); failed is
    // set when the word is not one that the specification allows
    function void check_read(int t, int word, int code, logic [63:0] data);
      logic [63:0] young_keep;
      logic [63:0] young_opt;
      logic [63:0] ingress_keep;
      logic [63:0] ingress_opt;
      logic [63:0] low;
      logic [63:0] high;
      bit          flag_in;
      bit          flag_may_in;
      bit          normal_ok;
      bit          ones;
      bit          ok;

      promote(t - 3);
      young_keep   = '0;
      young_opt    = '0;
      ingress_keep = '0;
      ingress_opt  = '0;
      flag_in      = flag_set[word];
      flag_may_in  = flag_may[word] | flag_set[word];
      foreach (pending[i]) begin
        if (pending[i].word != word || pending[i].used) begin
          continue;
        end
        if (pending[i].at_edge == t - 2 || pending[i].at_edge == t - 1) begin
          case (pending[i].fate)
            HIT_KEPT:     young_keep |= pending[i].mask;
            HIT_MAY_DROP: begin
              young_opt   |= pending[i].mask;
              flag_may_in = 1;
            end
            default: begin
              flag_in     = 1;
              flag_may_in = 1;
            end
          endcase
        end else if (pending[i].at_edge == t) begin
          if (pending[i].fate == HIT_MAY_DROP) begin
            ingress_opt |= pending[i].mask;
          end else begin
            ingress_keep |= pending[i].mask;
          end
        end
      end
      young_seen   += (young_keep != 0) ? 1 : 0;
      ingress_seen += (ingress_keep != 0) ? 1 : 0;

      if (code == 1) begin
        low  = must[word];
        high = must[word] | maybe[word] | optional[word] | last_try[word];
      end else begin
        low  = must[word] | maybe[word] | young_keep | ingress_keep;
        high = low | optional[word] | last_try[word] | young_opt | ingress_opt;
      end
      ones      = data === '1;
      normal_ok = !$isunknown(data) && ((low & ~data) == 0) && ((data & ~high) == 0);
      if (flag_in) begin
        ok = ones;
      end else if (flag_may_in) begin
        ok = ones || normal_ok;
      end else begin
        ok = normal_ok;
      end
      reads_checked++;
      if (ones) begin
        reads_with_ones++;
        if (verbose) begin
          $display("word %0d code %0d read at edge %0d returned all ones, flag %b, flag possible %b",
                   word, code, t, flag_in, flag_may_in);
        end
      end
      if (!ok) begin
        failed = 1;
        $sformat(message, "word %0d code %0d read at edge %0d: got %016h, needs %016h, allows %016h%s",
                 word, code, t, data, low, high,
                 flag_in ? ", overflow flag set" : (flag_may_in ? ", overflow flag possible" : ""));
      end

      // Clear write at E3
      if (code == 1) begin
        if (ones && flag_may_in) begin
          last_try[word] = maybe[word] | optional[word] | young_opt;
          must[word]     = young_keep;
        end else begin
          last_try[word] = (optional[word] & ~data) | (repeated[word] & data) | young_opt;
          must[word]     = (maybe[word] & ~data) | young_keep;
        end
        maybe[word]    = '0;
        repeated[word] = '0;
        optional[word] = '0;
        drop_flag(word);
        foreach (pending[i]) begin
          if (pending[i].word == word && pending[i].at_edge <= t - 1) begin
            pending[i].used = 1;
          end
        end
        if (queued[word] && last_edge[word] <= t - 1) begin
          queued[word] = 0;
          queued_rows[word % 8]--;
        end
      end
    endfunction

  endclass

  // ==========================================================================
  // Ages of the owned words
  // ==========================================================================

  // Each field holds the set of ages that it can have, one bit per value, so
  // that a FULL_AGE change in flight leaves both outcomes open until an
  // expiry shows which one the partition took.
  class age_model;

    logic [15:0] ages[OWNED][64];
    logic [15:0] full_history[HISTORY];
    op_t         ops[$];
    int          sweeps_checked;
    int          expiries_checked;
    int          open_choices;
    bit          failed;
    string       message;

    function new();
      sweeps_checked   = 0;
      expiries_checked = 0;
      open_choices     = 0;
      clear();
      for (int c = 0; c < HISTORY; c++) begin
        full_history[c] = 16'h8000;
      end
    endfunction

    function void clear();
      for (int o = 0; o < OWNED; o++) begin
        for (int i = 0; i < 64; i++) begin
          ages[o][i] = 16'h0001;
        end
      end
      ops.delete();
      failed = 0;
    endfunction

    function void add_sweep(int at_edge, int owned);
      op_t op;
      op.kind       = OP_SWEEP;
      op.at_edge       = at_edge;
      op.owned      = owned;
      op.field      = 0;
      op.merged     = '0;
      op.expiry     = 'x;
      op.has_merged = 0;
      op.has_expiry = 0;
      ops.push_back(op);
    endfunction

    function void add_learn(int at_edge, int owned, int field, bit refresh);
      op_t op;
      op.kind       = refresh ? OP_REFRESH : OP_LEARN;
      op.at_edge       = at_edge;
      op.owned      = owned;
      op.field      = field;
      op.merged     = '0;
      op.expiry     = '0;
      op.has_merged = 1;
      op.has_expiry = 1;
      ops.push_back(op);
    endfunction

    function void set_merged(int at_edge, logic [63:0] merged);
      foreach (ops[i]) begin
        if (ops[i].kind == OP_SWEEP && ops[i].at_edge == at_edge) begin
          ops[i].merged     = merged;
          ops[i].has_merged = 1;
        end
      end
    endfunction

    function void set_expiry(int at_edge, logic [63:0] expiry);
      foreach (ops[i]) begin
        if (ops[i].kind == OP_SWEEP && ops[i].at_edge == at_edge) begin
          ops[i].expiry     = expiry;
          ops[i].has_expiry = 1;
        end
      end
    endfunction

    function logic [15:0] full_at(int first, int last);
      logic [15:0] values;
      values = '0;
      for (int c = first; c <= last; c++) begin
        values |= full_history[((c % HISTORY) + HISTORY) % HISTORY];
      end
      return values;
    endfunction

    function logic [15:0] after_sweep(logic [15:0] now, bit hit, logic [15:0] full);
      logic [15:0] next;
      next = '0;
      for (int v = 0; v < 16; v++) begin
        if (!now[v]) begin
          continue;
        end
        if (v == 0) begin
          next[0] = 1'b1;
        end else if (hit) begin
          next |= full;
        end else begin
          next[v - 1] = 1'b1;
        end
      end
      return next;
    endfunction

    // One sweep of an owned word against the expiry mask that it returned
    function void sweep(op_t op, logic [15:0] full);
      sweeps_checked++;
      for (int i = 0; i < 64; i++) begin
        logic [15:0] now;
        logic        hit;
        logic        seen;
        bit          can_one;
        bit          can_zero;
        now      = ages[op.owned][i];
        hit      = op.merged[i];
        seen     = op.expiry[i];
        can_one  = now[1] && !hit;
        can_zero = hit ? (now != 0) : ((now & 16'hfffd) != 0);
        if (can_one && can_zero) begin
          open_choices++;
        end
        if ($isunknown(seen) || $isunknown(hit) || !op.has_expiry || !op.has_merged
            || (seen && !can_one) || (!seen && !can_zero)) begin
          if (!failed) begin
            $sformat(message, "owned word %0d sampled at edge %0d: expiry bit %0d is %b, ages possible %04h, merged %b",
                     op.owned, op.at_edge, i, seen, now, hit);
          end
          failed = 1;
        end else if (!hit) begin
          now = seen ? (now & 16'h0002) : (now & 16'hfffd);
        end
        if (seen && can_one) begin
          expiries_checked++;
        end
        ages[op.owned][i] = after_sweep(now, hit, full);
      end
    endfunction

    // Apply every operation sampled at or before the given edge; failed is
    // set on the first mismatch with a recorded expiry mask
    function void process(int last);
      while (ops.size() > 0 && ops[0].at_edge <= last) begin
        op_t         op;
        logic [15:0] full;
        logic [15:0] now;
        op   = ops.pop_front();
        full = full_at(op.at_edge - 2, op.at_edge + 24);
        now  = ages[op.owned][op.field];
        case (op.kind)
          OP_LEARN:   ages[op.owned][op.field] = full;
          OP_REFRESH: ages[op.owned][op.field] = (now[0] ? 16'h0001 : 16'h0000) | ((now & 16'hfffe) != 0 ? full : 16'h0000);
          default:    sweep(op, full);
        endcase
      end
    endfunction

  endclass

endpackage
