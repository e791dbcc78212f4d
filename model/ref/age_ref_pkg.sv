// ----------------------------------------------------------------------------
// age_ref_pkg.sv
// Transaction-level reference model of the aging engine
// ----------------------------------------------------------------------------

package age_ref_pkg;

  localparam int ENTRIES     = 65536;
  localparam int WORDS       = 1024;
  localparam int PARTITIONS  = 8;
  localparam int NEVER       = -1000000;
  localparam int FOREVER     = 1000000000;

  // Notify load of the first delete of a word, counted from its issue edge
  localparam int NOTIFY_LATENCY = 10;

  // Credit return bound of the partition plus the pulse and dispatch registers
  localparam int CREDIT_RETURN  = 30;

  // A word may stall only once this many words can hold delete-queue entries
  localparam int STALL_OCCUPANCY = 8;

  typedef enum int {
    HIT_NO,
    HIT_MAYBE,
    HIT_YES
  } hit_t;

  typedef struct {
    int entry;
    bit refresh;
    int accept;
    int dispatch_lo;
    int dispatch_hi;
    int previous;
    bit [15:0] full;
  } learn_record_t;

  typedef struct {
    int entry;
    int sweep;
    int lo;
    int hi;
    bit optional;
    bit was_live;
  } delete_record_t;

  function automatic int max(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class age_model;

    // A hit sampled 9 or more edges before its word's issue lands in that
    // sweep. The interface bounds no queue delay, so the bench holds every
    // bank queue to three rows, which drain well inside this window.
    int hit_window = 8;
    int trace      = -1;
    bit verbose    = 0;

    // Entry state
    bit [15:0] ageset      [ENTRIES];
    bit        hit_yes     [ENTRIES];
    bit        hit_carry   [ENTRIES];
    int        hit_edge    [ENTRIES];
    int        last_learn  [ENTRIES];

    // Word and partition state
    bit        row_maybe_now  [WORDS];
    bit        row_maybe_next [WORDS];
    bit [15:0] full_set       [PARTITIONS];
    bit [15:0] full_past      [PARTITIONS][256];
    bit [7:0]  drop_risk      [PARTITIONS];
    bit        drops_possible [PARTITIONS];

    // Sweep schedule
    bit started;
    int start_edge;
    int processed;
    int slip;
    bit gate_unknown;
    int pass_lo         [$];
    int pass_hi         [$];
    int slip_edge       [$];
    int slip_value      [$];

    // Learn ordering
    learn_record_t learns  [$];
    int            pending [$];
    int            owner_learns [PARTITIONS][$];

    // Expected deletes
    delete_record_t expected [$];
    int             last_uncertain;

    // Counters
    int accepted;
    int part_accepted [PARTITIONS];
    int expired_min   [PARTITIONS];
    int expired_max   [PARTITIONS];
    int cancel_min;
    int cancel_max;

    // Statistics
    int records_mandatory;
    int records_optional;

    // Errors for the bench to print
    string messages [$];

    function new();
      for (int p = 0; p < PARTITIONS; p++) begin
        full_set[p] = 16'h8000;
      end
      reset_main();
    endfunction

    // ------------------------------------------------------------------------
    // Reset and start
    // ------------------------------------------------------------------------

    function void reset_main();
      for (int e = 0; e < ENTRIES; e++) begin
        ageset[e]     = 16'h0001;
        hit_yes[e]    = 0;
        hit_carry[e]  = 0;
        hit_edge[e]   = NEVER;
        last_learn[e] = -1;
      end
      for (int w = 0; w < WORDS; w++) begin
        row_maybe_now[w]  = 0;
        row_maybe_next[w] = 0;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int e = 0; e < 256; e++) begin
          full_past[p][e] = full_set[p];
        end
        drop_risk[p]      = 0;
        drops_possible[p] = 0;
        part_accepted[p]  = 0;
        expired_min[p]    = 0;
        expired_max[p]    = 0;
        owner_learns[p].delete();
      end
      started        = 0;
      start_edge     = FOREVER;
      processed      = 0;
      slip           = 0;
      gate_unknown   = 0;
      last_uncertain = NEVER;
      accepted       = 0;
      cancel_min     = 0;
      cancel_max     = 0;
      learns.delete();
      pending.delete();
      expected.delete();
      pass_lo.delete();
      pass_hi.delete();
      slip_edge.delete();
      slip_value.delete();
    endfunction

    function void start(int edge_number);
      started    = 1;
      start_edge = edge_number;
    endfunction

    // ------------------------------------------------------------------------
    // Age operations on a set of possible ages
    // ------------------------------------------------------------------------

    function bit [15:0] op_learn(bit [15:0] ages, bit [15:0] full);
      return (ages == 0) ? 16'h0 : full;
    endfunction

    function bit [15:0] op_refresh(bit [15:0] ages, bit [15:0] full);
      bit [15:0] result;
      result = ages & 16'h0001;
      if ((ages & 16'hFFFE) != 0) begin
        result |= full;
      end
      return result;
    endfunction

    // A learn takes any FULL_AGE that its owner held from its acceptance
    // until the model applies it, which can be long after a stall
    function bit [15:0] op_apply(bit [15:0] ages, int index);
      return learns[index].refresh ? op_refresh(ages, learns[index].full) : op_learn(ages, learns[index].full);
    endfunction

    // FULL_AGE values of the owner over a range of edges up to now
    function bit [15:0] full_between(int owner, int lo, int hi);
      bit [15:0] values;
      values = full_set[owner];
      for (int e = (lo > hi - 255) ? lo : hi - 255; e <= hi; e++) begin
        values |= full_past[owner][((e % 256) + 256) % 256];
      end
      return values;
    endfunction

    function bit [15:0] op_sweep(bit [15:0] ages, hit_t hit, bit [15:0] full);
      bit [15:0] live_hit;
      bit [15:0] aged;
      live_hit = (ages & 16'h0001) | (((ages & 16'hFFFE) != 0) ? full : 16'h0);
      aged     = (ages & 16'h0001) | ((ages & 16'hFFFE) >> 1);
      case (hit)
        HIT_YES: return live_hit;
        HIT_NO:  return aged;
        default: return live_hit | aged;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Schedule helpers
    // ------------------------------------------------------------------------

    function int next_sweep(int word);
      int k;
      k = processed + ((word - processed) % WORDS + WORDS) % WORDS;
      return k;
    endfunction

    function int occupancy();
      int count;
      int last;
      count = 0;
      last  = -1;
      foreach (expected[i]) begin
        if (expected[i].sweep != last) begin
          count++;
          last = expected[i].sweep;
        end
      end
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus records
    // ------------------------------------------------------------------------

    function void hit(int edge_number, int pipe, int entry);
      int word;
      int lo;
      word = entry >> 6;
      if (!started) begin
        return;
      end
      lo = start_edge + next_sweep(word);
      if (drop_risk[pipe][word & 7]) begin
        row_maybe_now[word]  = 1;
        row_maybe_next[word] = 1;
        drops_possible[pipe] = 1;
      end
      if (edge_number <= lo - 1 - hit_window) begin
        hit_yes[entry] = 1;
      end else begin
        hit_edge[entry] = edge_number;
      end
      if (entry == trace) begin
        $display("trace %0d: hit 0x%04x pipe %0d, next issue %0d", edge_number, entry, pipe, lo);
      end
    endfunction

    function void learn(int edge_number, int entry, bit refresh);
      learn_record_t record;
      int owner;
      int count;
      owner              = (entry >> 6) & 7;
      record.entry       = entry;
      record.refresh     = refresh;
      record.accept      = edge_number;
      record.dispatch_lo = edge_number + 1;
      record.dispatch_hi = edge_number + 1;
      record.previous    = last_learn[entry];
      record.full        = full_set[owner];
      if (learns.size() > 0) begin
        record.dispatch_lo = max(record.dispatch_lo, learns[$].dispatch_lo + 1);
        record.dispatch_hi = max(record.dispatch_hi, learns[$].dispatch_hi + 1);
      end
      count = owner_learns[owner].size();
      if (count >= 4) begin
        record.dispatch_hi = max(record.dispatch_hi,
                                 learns[owner_learns[owner][count - 4]].dispatch_hi + CREDIT_RETURN);
      end
      learns.push_back(record);
      last_learn[entry] = learns.size() - 1;
      owner_learns[owner].push_back(learns.size() - 1);
      pending.push_back(learns.size() - 1);
      accepted++;
      if (entry == trace) begin
        $display("trace %0d: %s 0x%04x dispatch %0d..%0d", edge_number, refresh ? "refresh" : "learn",
                 entry, record.dispatch_lo, record.dispatch_hi);
      end
      part_accepted[owner]++;
    endfunction

    // learn_ready seen high after the edge: at most three commands wait in the FIFO
    function void ready_seen(int edge_number);
      int count;
      count = 0;
      for (int i = learns.size() - 1; i >= 0; i--) begin
        if (learns[i].accept > edge_number) begin
          continue;
        end
        count++;
        if (count > 3) begin
          if (learns[i].dispatch_hi <= edge_number) begin
            break;
          end
          learns[i].dispatch_hi = max(edge_number, learns[i].dispatch_lo);
        end
      end
    endfunction

    // Learn FIFO occupancy bounds after the given edge
    function void fifo_bounds(int edge_number, output int lowest, output int highest);
      lowest  = 0;
      highest = 0;
      for (int i = learns.size() - 1; i >= 0; i--) begin
        if (learns[i].accept > edge_number) begin
          continue;
        end
        if (learns[i].dispatch_hi <= edge_number && learns[i].dispatch_lo <= edge_number) begin
          break;
        end
        if (learns[i].dispatch_lo > edge_number) begin
          lowest++;
        end
        if (learns[i].dispatch_hi > edge_number) begin
          highest++;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Per edge
    // ------------------------------------------------------------------------

    function void step(int edge_number);
      int keep [$];
      if (!started) begin
        return;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        full_past[p][edge_number % 256] = full_set[p];
      end
      foreach (pending[i]) begin
        learns[pending[i]].full |= full_set[(learns[pending[i]].entry >> 6) & 7];
      end

      // Learns dispatched before their word's next sweep
      foreach (pending[i]) begin
        int index;
        int word;
        index = pending[i];
        word  = learns[index].entry >> 6;
        if (learns[index].dispatch_hi < edge_number
            && learns[index].dispatch_hi < start_edge + next_sweep(word)) begin
          ageset[learns[index].entry] = op_apply(ageset[learns[index].entry], index);
        end else begin
          keep.push_back(index);
        end
      end
      pending = keep;

      // Possible stall
      if (edge_number >= start_edge) begin
        if (gate_unknown || occupancy() >= STALL_OCCUPANCY) begin
          slip++;
          slip_edge.push_back(edge_number);
          slip_value.push_back(slip);
        end
      end

      // Words issued by this edge for certain
      while (processed <= edge_number - start_edge - slip) begin
        sweep(processed, start_edge + processed, edge_number);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Sweep of one word
    // ------------------------------------------------------------------------

    function void sweep(int index, int lo, int hi);
      int word;
      int owner;
      int folded [$];
      int keep   [$];
      bit [15:0] sweep_full;
      word  = index % WORDS;
      owner = word & 7;
      sweep_full = full_between(owner, lo, hi);

      // Pass boundary bookkeeping
      if (word == 0) begin
        pass_lo.push_back(lo);
        pass_hi.push_back(hi);
      end

      // Learns of this word still open
      foreach (pending[i]) begin
        if ((learns[pending[i]].entry >> 6) == word) begin
          folded.push_back(pending[i]);
        end else begin
          keep.push_back(pending[i]);
        end
      end
      pending = keep;

      for (int b = 0; b < 64; b++) begin
        int        entry;
        hit_t      hit;
        int        commands [$];
        int        first_split;
        int        last_split;
        bit [15:0] result;
        bit        delete_may;
        bit        delete_must;
        bit        cancel_may;
        bit        cancel_must;
        bit        expire_may;
        bit        expire_must;
        bit        was_live;

        entry = word * 64 + b;

        // Hit of this sweep
        if (hit_yes[entry]) begin
          hit = HIT_YES;
        end else if (hit_edge[entry] >= lo - hit_window || hit_carry[entry] || row_maybe_now[word]) begin
          hit = HIT_MAYBE;
        end else begin
          hit = HIT_NO;
        end
        hit_carry[entry] = (hit_edge[entry] >= lo - hit_window);
        hit_yes[entry]   = 0;

        // Commands of this entry, split into before and after the sweep
        foreach (folded[i]) begin
          if (learns[folded[i]].entry == entry) begin
            commands.push_back(folded[i]);
          end
        end
        first_split = 0;
        last_split  = commands.size();
        foreach (commands[i]) begin
          if (learns[commands[i]].dispatch_hi < lo) begin
            first_split = i + 1;
          end
        end
        for (int i = commands.size() - 1; i >= 0; i--) begin
          if (learns[commands[i]].dispatch_lo >= hi) begin
            last_split = i;
          end
        end

        result      = 0;
        delete_may  = 0;
        delete_must = 1;
        cancel_may  = 0;
        cancel_must = 1;
        expire_may  = 0;
        expire_must = 1;
        was_live    = 1;
        for (int split = first_split; split <= last_split; split++) begin
          bit [15:0] ages;
          bit        may;
          bit        must;
          bit        cancelled;
          ages = ageset[entry];
          for (int i = 0; i < split; i++) begin
            ages = op_apply(ages, commands[i]);
          end
          was_live &= !ages[0];
          may       = ages[1] && hit != HIT_YES;
          must      = ages == 16'h0002 && hit == HIT_NO;
          ages      = op_sweep(ages, hit, sweep_full);
          cancelled = 0;
          for (int i = split; i < commands.size(); i++) begin
            ages = op_apply(ages, commands[i]);
            if (!learns[commands[i]].refresh) begin
              cancelled = 1;
            end
          end
          result      |= ages;
          expire_may  |= may;
          expire_must &= must;
          delete_may  |= may && !cancelled;
          delete_must &= must && !cancelled;
          cancel_may  |= may && cancelled;
          cancel_must &= must && cancelled;
        end
        if (entry == trace) begin
          $display("trace: sweep %0d issue %0d..%0d of 0x%04x, hit %0d, %0d commands, ages %04x -> %04x, delete %0d/%0d",
                   index, lo, hi, entry, hit, commands.size(), ageset[entry], result, delete_may, delete_must);
        end
        ageset[entry] = result;

        if (expire_may) begin
          expired_max[owner]++;
        end
        if (expire_must) begin
          expired_min[owner]++;
        end
        if (cancel_may) begin
          cancel_max++;
        end
        if (cancel_must) begin
          cancel_min++;
        end
        if (delete_may) begin
          delete_record_t record;
          record.entry    = entry;
          record.sweep    = index;
          record.lo       = lo;
          record.hi       = hi;
          record.optional = !delete_must;
          record.was_live = was_live;
          expected.push_back(record);
          if (record.optional) begin
            if (verbose) begin
              $display("optional delete 0x%04x sweep %0d issue %0d..%0d hit %0d commands %0d ages %04x",
                       entry, index, lo, hi, hit, commands.size(), ageset[entry]);
            end
            records_optional++;
          end else begin
            records_mandatory++;
          end
        end
      end

      row_maybe_now[word]  = row_maybe_next[word];
      row_maybe_next[word] = 0;
      processed++;
    endfunction

    // ------------------------------------------------------------------------
    // Learn filter against one expected delete
    // ------------------------------------------------------------------------

    // Any learn of the entry accepted at or before the load edge that may be ordered after the sweep
    function bit cancel_possible(delete_record_t record, int load_edge);
      int index;
      index = last_learn[record.entry];
      while (index >= 0 && learns[index].accept >= record.lo - 4 * CREDIT_RETURN) begin
        if (!learns[index].refresh && learns[index].accept <= load_edge
            && learns[index].dispatch_hi >= record.lo) begin
          return 1;
        end
        index = learns[index].previous;
      end
      return 0;
    endfunction

    function bit cancel_certain(delete_record_t record, int load_edge);
      int index;
      index = last_learn[record.entry];
      while (index >= 0 && learns[index].accept >= record.lo - 4 * CREDIT_RETURN) begin
        if (!learns[index].refresh && learns[index].accept <= load_edge
            && learns[index].dispatch_lo >= record.hi) begin
          return 1;
        end
        index = learns[index].previous;
      end
      return 0;
    endfunction

    // An optional delete resolved at the port narrows the entry's ages, unless
    // a command has touched the entry since its sweep
    function void resolve(delete_record_t record, bit loaded);
      int index;
      if (!record.optional) begin
        return;
      end
      index = last_learn[record.entry];
      while (index >= 0 && learns[index].accept >= record.lo - 4 * CREDIT_RETURN) begin
        if (learns[index].dispatch_hi >= record.lo) begin
          return;
        end
        index = learns[index].previous;
      end
      if (loaded) begin
        ageset[record.entry] = 16'h0001;
      end else if (record.was_live && (ageset[record.entry] & 16'hFFFE) != 0) begin
        ageset[record.entry] &= 16'hFFFE;
      end
    endfunction

    // Drop one expected delete that the design did not give
    function void skip(delete_record_t record, int load_edge);
      if (!cancel_possible(record, load_edge)) begin
        resolve(record, 0);
      end
      if (cancel_certain(record, load_edge) && !record.optional) begin
        cancel_min++;
      end
      if (cancel_possible(record, load_edge)) begin
        cancel_max++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Notify register loads
    // ------------------------------------------------------------------------

    // A delete of entry loaded into the notify register at load_edge
    function bit notify_load(int load_edge, int entry);
      delete_record_t record;
      int             position;
      position = -1;
      foreach (expected[i]) begin
        if (expected[i].entry == entry) begin
          position = i;
          break;
        end
      end

      // Words issued late under a stall are swept once a delete shows them
      if (position < 0 && slip > 0) begin
        while (position < 0 && start_edge + processed <= load_edge - NOTIFY_LATENCY) begin
          sweep(processed, start_edge + processed, load_edge - NOTIFY_LATENCY);
          foreach (expected[i]) begin
            if (expected[i].entry == entry) begin
              position = i;
              break;
            end
          end
        end
      end

      if (position < 0) begin
        messages.push_back($sformatf("delete of 0x%04x loaded at edge %0d is not expected", entry, load_edge));
        return 0;
      end

      for (int i = 0; i < position; i++) begin
        record = expected.pop_front();
        if (!record.optional && !cancel_possible(record, load_edge)) begin
          messages.push_back($sformatf("delete of 0x%04x from sweep %0d (issue %0d) is missing, 0x%04x loaded at edge %0d",
                                       record.entry, record.sweep, record.lo, entry, load_edge));
        end
        skip(record, load_edge);
        last_uncertain = load_edge;
      end

      record = expected.pop_front();
      resolve(record, 1);
      if (cancel_certain(record, load_edge)) begin
        messages.push_back($sformatf("delete of 0x%04x loaded at edge %0d after a learn that cancels it",
                                     entry, load_edge));
      end
      if (load_edge < record.lo + NOTIFY_LATENCY) begin
        messages.push_back($sformatf("delete of 0x%04x loaded at edge %0d, before issue %0d + %0d",
                                     entry, load_edge, record.lo, NOTIFY_LATENCY));
      end
      return 1;
    endfunction

    // An edge at which the notify register could load but did not
    function void notify_idle(int edge_number);
      delete_record_t record;
      if (expected.size() == 0) begin
        return;
      end
      record = expected[0];
      if (edge_number < record.hi + NOTIFY_LATENCY) begin
        return;
      end
      if (record.optional || cancel_possible(record, edge_number)) begin
        // An absent delete ahead of others leaves a gap of a cycle or two
        if (edge_number >= record.hi + NOTIFY_LATENCY + 2 && edge_number >= last_uncertain + 3) begin
          void'(expected.pop_front());
          skip(record, edge_number);
          last_uncertain = edge_number;
        end
        return;
      end
      if (edge_number >= last_uncertain + 3) begin
        messages.push_back($sformatf("delete of 0x%04x from sweep %0d (issue %0d) not loaded at edge %0d",
                                     record.entry, record.sweep, record.lo, edge_number));
        void'(expected.pop_front());
        last_uncertain = edge_number;
      end
    endfunction

    // Expected deletes that no longer may appear
    function int mandatory_left(int edge_number);
      int count;
      count = 0;
      foreach (expected[i]) begin
        if (!expected[i].optional && !cancel_possible(expected[i], edge_number)) begin
          count++;
        end
      end
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // Passes
    // ------------------------------------------------------------------------

    // Possible stall edges up to the given edge
    function int slip_by(int edge_number);
      int value;
      value = 0;
      foreach (slip_edge[i]) begin
        if (slip_edge[i] <= edge_number) begin
          value = slip_value[i];
        end
      end
      return value;
    endfunction

    // Issue edge bounds of the first word of pass p
    function void pass_bounds(int pass_number, output int lo, output int hi);
      if (pass_number < pass_lo.size()) begin
        lo = pass_lo[pass_number];
        hi = pass_hi[pass_number];
      end else begin
        lo = start_edge + pass_number * WORDS;
        hi = FOREVER;
      end
    endfunction

    // PASSES as held by the main domain somewhere in [window_lo, window_hi]
    function bit passes_ok(int value, int window_lo, int window_hi);
      int lowest;
      int highest;
      int lo;
      int hi;
      if (!started) begin
        return value == 0;
      end
      lowest  = 0;
      highest = 0;
      for (int p = 1; start_edge + p * WORDS <= window_hi; p++) begin
        pass_bounds(p, lo, hi);
        if (hi <= window_lo) begin
          lowest++;
        end
        if (lo <= window_hi) begin
          highest++;
        end
      end
      return value >= lowest && value <= highest;
    endfunction

    // LAST_PASS as held by the main domain somewhere in [window_lo, window_hi]
    function bit last_pass_ok(int value, int window_lo, int window_hi);
      int lo;
      int hi;
      int previous_lo;
      int previous_hi;
      if (!started) begin
        return value == 0;
      end
      pass_bounds(1, lo, hi);
      if (value == 0) begin
        return hi > window_lo;
      end
      for (int p = 1; start_edge + p * WORDS <= window_hi; p++) begin
        int next_lo;
        int next_hi;
        pass_bounds(p, lo, hi);
        pass_bounds(p - 1, previous_lo, previous_hi);
        pass_bounds(p + 1, next_lo, next_hi);
        if (lo > window_hi || next_hi <= window_lo) begin
          continue;
        end
        if (hi < FOREVER && slip_by(hi) == slip_by(previous_lo)) begin
          if (value == WORDS) begin
            return 1;
          end
        end else if (value >= lo - previous_hi && value <= max(hi, window_hi) - previous_lo) begin
          return 1;
        end
      end
      return 0;
    endfunction

  endclass

endpackage
