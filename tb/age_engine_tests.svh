// ----------------------------------------------------------------------------
// age_engine_tests.svh
// Test sequences of the aging engine testbench
// ----------------------------------------------------------------------------

  learn_request_t plan_learns [$];
  hit_request_t   plan_hits   [$];

  // Directed windows of notify_ready low
  int ready_low_from [$];
  int ready_low_to   [$];

  function automatic bit ready_forced_low(int edge_number);
    foreach (ready_low_from[i]) begin
      if (edge_number >= ready_low_from[i] && edge_number <= ready_low_to[i]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic plan_learn(int edge_number, bit [15:0] index, bit refresh);
    learn_request_t request;
    request.edge_number = edge_number;
    request.index       = index;
    request.refresh     = refresh;
    plan_learns.push_back(request);
  endtask

  task automatic plan_hit(int edge_number, int pipe, bit [15:0] index, int lane = -1);
    hit_request_t request;
    request.edge_number = edge_number;
    request.pipe        = pipe;
    request.lane        = lane;
    request.index       = index;
    plan_hits.push_back(request);
  endtask

  // Hand the planned stimulus to the drivers in edge order
  task automatic plan_commit();
    plan_learns.sort(x) with (x.edge_number);
    plan_hits.sort(x) with (x.edge_number);
    foreach (plan_learns[i]) begin
      learn_queue.push_back(plan_learns[i]);
    end
    foreach (plan_hits[i]) begin
      hit_queue.push_back(plan_hits[i]);
    end
    plan_learns.delete();
    plan_hits.delete();
  endtask

  function automatic bit [15:0] entry_of(int word, int bit_number);
    return 16'((word << 6) | bit_number);
  endfunction

  // Sweep index k lies in word k mod 1024 of pass k / 1024
  function automatic int sweep_edge(int sweep_number);
    return start_edge + sweep_number;
  endfunction

  task automatic expect_register(int hop, bit [7:0] address, bit [15:0] mask, bit [15:0] value, string name);
    bit [15:0] reply;
    ring_read(hop, address, reply);
    if ((reply & mask) != value) begin
      fail($sformatf("%s reads 0x%04x, expected 0x%04x under mask 0x%04x", name, reply, value, mask));
    end
  endtask

  // ==========================================================================
  // Sustained workload
  // ==========================================================================

  task automatic test_workload();
    bit [15:0] value;
    power_up();
    configure_full(1, 2);

    hit_percent      = 100;
    hit_live_percent = 1;
    learn_rate       = 3;
    refresh_percent  = 20;
    ready_mode       = 2;
    ready_percent    = 90;

    wait_edge(issue_edge(1, 0) + 64);
    ring_read(0, 8'h02, value);
    if (value != 1) begin
      fail($sformatf("PASSES %0d after the first pass", value));
    end
    ring_read(0, 8'h06, value);
    if (value != WORDS) begin
      fail($sformatf("LAST_PASS %0d after the first pass", value));
    end
    $display("FIGURE pass_cycles %0d", value);

    wait_edge(issue_edge(3, 0));
    $display("FIGURE cycles %0d", cycle - start_edge);
    drain();
    final_registers();
  endtask

  // ==========================================================================
  // Learns and hits around the sweep of their word (DR-1)
  // ==========================================================================

  task automatic test_learn_sweep();
    power_up();
    configure_full(1, 2);

    hit_percent      = 0;
    ready_mode       = 1;

    // Every partition at every offset from -12 to +12 once a pass, one word
    // every five cycles
    for (int pass_number = 1; pass_number <= 3; pass_number++) begin
      for (int i = 0; i < 200; i++) begin
        int word;
        int issue;
        int offset;
        word   = 12 + 5 * i;
        issue  = issue_edge(pass_number, word);
        offset = i / 8 - 12;
        case (pass_number)
          1: begin
            plan_learn(issue + offset - 1, entry_of(word, 6), 0);
            plan_learn(issue + offset,     entry_of(word, 5), 0);
            plan_learn(issue - 40,         entry_of(word, 7), 0);
            plan_hit(issue + offset, i % PIPES, entry_of(word, 7));
          end
          2: begin
            plan_learn(issue + offset,     entry_of(word, 5), 0);
            plan_learn(issue + offset + 1, entry_of(word, 6), 1);
            plan_hit(issue + offset, (i + 3) % PIPES, entry_of(word, 7));
            plan_hit(issue + offset, (i + 5) % PIPES, entry_of(word, 5));
          end
          default: begin
            plan_learn(issue + offset,     entry_of(word, 5), 1);
            plan_learn(issue + offset + 1, entry_of(word, 6), 0);
            plan_learn(issue + offset - 1, entry_of(word, 9), 0);
            plan_hit(issue + offset, i % PIPES, entry_of(word, 7));
          end
        endcase
      end
    end

    // Eight learns of one row per partition, beyond its four credits
    for (int p = 0; p < PIPES; p++) begin
      for (int i = 0; i < 8; i++) begin
        plan_learn(issue_edge(3, 0) + 60 + 24 * p + i, entry_of(640 + 8 * p + p, 3 * i + p), i % 3 == 2);
      end
    end

    // Learns of one row in every cycle from C-8 to C+8, beyond the credits
    for (int offset = -8; offset <= 8; offset++) begin
      plan_learn(issue_edge(1, 2) + offset, entry_of(2, 20 + offset), 0);
      plan_learn(issue_edge(2, 1020) + offset, entry_of(1020, 30 + offset), 0);
    end
    plan_commit();

    wait_edge(issue_edge(4, 0));
    drain();
    final_registers();
  endtask

  // ==========================================================================
  // Learns around the notify handshake (DR-3)
  // ==========================================================================

  task automatic test_notify_learn();
    int scenario;
    int queued_offsets [6];
    queued_offsets = '{0, 5, 19, 20, 21, 22};
    power_up();
    configure_full(1);
    hit_percent      = 25;
    hit_live_percent = 0;
    ready_mode       = 3;
    scenario         = 0;

    // Learn at each edge around the load, notify_ready low
    for (int j = -12; j <= 3; j++) begin
      notify_scenario(scenario, 0, j);
      scenario++;
    end

    // Learn at each edge around the transfer
    for (int j = -3; j <= 3; j++) begin
      notify_scenario(scenario, 1, j);
      scenario++;
    end

    // Learn of a delete waiting behind the presented one
    foreach (queued_offsets[j]) begin
      notify_scenario(scenario, 2, queued_offsets[j]);
      scenario++;
    end

    // Learn while the word is in flight
    for (int j = -3; j <= 9; j++) begin
      notify_scenario(scenario, 3, j);
      scenario++;
    end

    // Learn of a delete whose word waits in the delete queue behind another
    notify_scenario(scenario, 5, 3);
    scenario++;
    notify_scenario(scenario, 5, 5);
    scenario++;

    // Learn held in the FIFO behind a partition without credits
    notify_scenario(scenario, 4, 0);
    scenario++;
    notify_scenario(scenario, 4, 3);
    scenario++;
    plan_commit();

    wait_edge(sweep_edge(SCENARIO_BASE + SCENARIO_SLOT * scenario + 120));
    ready_low_from.delete();
    ready_low_to.delete();
    drain();
    final_registers();
  endtask

  localparam int SCENARIO_BASE = 400;
  localparam int SCENARIO_SLOT = 56;

  // One delete scenario in its own slot of the sweep
  task automatic notify_scenario(int scenario, int kind, int offset);
    int        sweep_number;
    int        word;
    int        issue;
    int        load;
    bit [15:0] first;
    bit [15:0] second;
    sweep_number = SCENARIO_BASE + SCENARIO_SLOT * scenario;
    word         = sweep_number % WORDS;
    issue        = sweep_edge(sweep_number);
    load         = issue + NOTIFY_LATENCY;
    first        = entry_of(word, 3 + scenario % 40);
    second       = entry_of(word, 50 + scenario % 10);

    plan_learn(issue - 28, first, 0);
    case (kind)
      0: begin
        ready_low_from.push_back(load - 6);
        ready_low_to.push_back(load + 19);
        plan_learn(load + offset, first, 0);
      end
      1: begin
        ready_low_from.push_back(load - 6);
        ready_low_to.push_back(load + 14);
        plan_learn(load + 15 + offset, first, 0);
      end
      2: begin
        plan_learn(issue - 27, second, 0);
        ready_low_from.push_back(load - 6);
        ready_low_to.push_back(load + 19);
        plan_learn(load + offset, second, 0);
      end
      3: begin
        plan_learn(issue + offset, first, 0);
      end
      5: begin
        bit [15:0] behind;
        behind = entry_of((word + 1) % WORDS, 44);
        for (int i = 1; i < 4; i++) begin
          plan_learn(issue - 28 + i, entry_of(word, 40 + i), 0);
        end
        plan_learn(issue - 24, behind, 0);
        ready_low_from.push_back(load - 6);
        ready_low_to.push_back(load + 19);
        plan_learn(load + offset, behind, 0);
      end
      default: begin
        int other;
        other = (word + 3) % WORDS;
        for (int i = 0; i < 8; i++) begin
          plan_learn(issue - 10 + i, entry_of(other, i), 0);
        end
        plan_learn(issue - 2 + offset, first, 0);
        ready_low_from.push_back(load - 2);
        ready_low_to.push_back(load + 4);
      end
    endcase
  endtask

  // ==========================================================================
  // Random memories at start, then sparse expiries (DR-4, DR-7)
  // ==========================================================================

  task automatic test_sparse();
    bit [15:0] value;
    power_up();
    configure_full(1);

    // No delete may appear before the first learn
    hit_percent      = 10;
    hit_live_percent = 0;
    ready_mode       = 1;

    // Two entries in every fourth word, expiring in the second pass
    for (int word = 0; word < WORDS; word += 4) begin
      int first;
      int second;
      first  = $urandom % 64;
      second = (first + 1 + $urandom % 63) % 64;
      plan_learn(issue_edge(1, word) - 300, entry_of(word, first), 0);
      plan_learn(issue_edge(1, word) - 299, entry_of(word, second), 0);
    end
    plan_commit();

    wait_edge(issue_edge(2, 0) + 64);
    ring_read(0, 8'h06, value);
    if (value != WORDS) begin
      fail($sformatf("LAST_PASS %0d with two expiries in every fourth word", value));
    end
    $display("FIGURE pass_cycles %0d", value);
    $display("sparse: %0d deletes in the second pass", transfers);
    drain();
    final_registers();
  endtask

  // ==========================================================================
  // One bank overloaded in every pipe (DR-6)
  // ==========================================================================

  task automatic test_overload();
    bit [15:0] value;
    int        overload_start;
    int        overload_end;
    power_up();
    configure_full(1);

    // Live entries in both halves of every bank, expiring in the second pass
    for (int bank = 0; bank < 8; bank++) begin
      for (int row = 0; row < 128; row += (row < 64) ? 8 : 4) begin
        int word;
        word = row * 8 + bank;
        plan_learn(issue_edge(1, word) - 200, entry_of(word, (row + bank) % 64), 0);
      end
    end
    plan_commit();

    // Pipe k floods rows 0 to 63 of bank k + 5, the other half stays clean
    hit_percent    = 0;
    ready_mode     = 1;
    overload_mask  = 8'hFF;
    overload_bank  = 5;
    overload_rows  = 64;
    overload_start = issue_edge(1, 0) - 100;
    overload_end   = issue_edge(1, 0) + 450;

    wait_edge(overload_start);
    for (int k = 0; k < PIPES; k++) begin
      model.drop_risk[k][(k + 5) % 8] = 1;
    end
    overload_on = 1;
    wait_edge(overload_start + 250);
    check_overflow_status(1);
    wait_edge(overload_end);
    overload_on = 0;
    hit_percent = 30;
    wait_cycles(40);
    for (int k = 0; k < PIPES; k++) begin
      model.drop_risk[k] = 0;
    end

    // Every flag is read and cleared within the next pass
    wait_edge(issue_edge(2, 520));
    check_overflow_status(0);
    drain();
    final_registers();
  endtask

  // HIT_DROPS and STATUS of every partition, read back to back
  task automatic check_overflow_status(bit overloaded);
    int drops  [PIPES];
    int status [PIPES];
    for (int p = 0; p < PIPES; p++) begin
      ring_post(partition_hop(p), 0, 8'h02, 0, drops[p]);
      ring_post(partition_hop(p), 0, 8'h00, 0, status[p]);
    end
    ring_wait(status[PIPES - 1]);
    for (int p = 0; p < PIPES; p++) begin
      if (overloaded && ring_reply[drops[p]] == 0) begin
        fail($sformatf("HIT_DROPS of partition %0d is 0 under overload", p));
      end
      if (ring_reply[status[p]][1] != overloaded) begin
        fail($sformatf("STATUS of partition %0d reads 0x%04x %s the overload", p, ring_reply[status[p]],
                       overloaded ? "during" : "a pass after"));
      end
    end
  endtask

  // ==========================================================================
  // Delete back-pressure and recovery of the pass length
  // ==========================================================================

  task automatic test_backpressure();
    bit [15:0] value;
    power_up();
    configure_full(1);
    hit_percent = 10;

    // Two entries in each of words 300 to 999, expiring in the second pass
    for (int i = 0; i < 1400; i++) begin
      int word;
      word = 300 + i / 2;
      plan_learn(issue_edge(0, 320) + i, entry_of(word, $urandom % 64), 0);
    end
    plan_commit();

    ready_mode = 3;
    ready_low_from.push_back(issue_edge(1, 350));
    ready_low_to.push_back(issue_edge(1, 600));
    ready_low_from.push_back(issue_edge(1, 620));
    ready_low_to.push_back(issue_edge(1, 870));

    // Deletes of two entries per word also hold the sweep to half a word a cycle
    wait_edge(issue_edge(2, 0) + 1200);
    ring_read(0, 8'h06, value);
    if (value <= WORDS) begin
      fail($sformatf("LAST_PASS %0d after a pass with delete back-pressure", value));
    end
    $display("backpressure: stalled pass took %0d cycles", value);

    wait_edge(issue_edge(3, 0) + 1200);
    ring_read(0, 8'h06, value);
    if (value != WORDS) begin
      fail($sformatf("LAST_PASS %0d after recovery", value));
    end
    ready_low_from.delete();
    ready_low_to.delete();
    drain();
    final_registers();
  endtask

  // ==========================================================================
  // Main reset alone in mid-traffic (DR-5)
  // ==========================================================================

  task automatic test_main_reset();
    power_up();
    configure_full(1);
    background_traffic();

    for (int i = 0; i < 6; i++) begin
      int        id;
      int        hop;
      int        first;
      bit [15:0] value;
      hop = partition_hop(i % PIPES);

      // Deletes pile up in the notify path before the reset
      wait_cycles(140);
      ready_mode = 0;
      wait_cycles(60);

      // Configuration write whose crossing meets the reset
      ring_post(hop, 1, 8'h01, (ring_full[i % PIPES] == 1) ? 16'd2 : 16'd1, id);
      while (ring_send.size() > 0) begin
        @(negedge clk_ring);
      end
      #((2 * hop) * ring_period_ns);
      main_reset(4, i * period_ns + 0.1 * i);

      // Hits sampled up to R+128 are ignored, so these entries still expire
      for (int k = 0; k < PIPES; k++) begin
        for (int edge_number = release_edge + 121; edge_number <= release_edge + 128; edge_number++) begin
          hit_at(edge_number, k, entry_of(96 + 9 * k, 17 + i));
        end
      end

      // Accesses during initialization are refused, STATUS shows busy
      ring_post(hop, 0, 8'h03, 0, id);
      first = id;
      ring_post(hop, 0, 8'h01, 0, id);
      ring_post(hop, 1, 8'h01, 16'd3, id);
      ring_post(0, 0, 8'h01, 0, id);
      ring_post(0, 0, 8'h00, 0, id);
      ring_post(hop, 0, 8'h00, 0, id);
      ring_wait(id);
      if (ring_reply[first] != 0 || !ring_reply_header[first][13]) begin
        fail("EXPIRED read during initialization not refused");
      end

      // Learn and hit in the first cycle after initialization
      first = start_edge;
      learn_at(first, entry_of(40, 9), 0);
      for (int k = 0; k < PIPES; k++) begin
        learn_at(first + 1 + k, entry_of(96 + 9 * k, 17 + i), 0);
      end
      hit_at(first, i % PIPES, entry_of(5, 1));
      wait_edge(first - 6);
      ring_post(0, 0, 8'h01, 0, id);
      ring_post(hop, 0, 8'h01, 0, id);
      wait_edge(first + SETTLE_CYCLES);
      background_traffic();
      learn_rate = 3;
    end
    wait_cycles(300);
    drain();
    final_registers();
  endtask

  task automatic background_traffic();
    hit_percent      = 20;
    hit_live_percent = 5;
    learn_rate       = 6;
    refresh_percent  = 20;
    ready_mode       = 2;
    ready_percent    = 80;
  endtask

  // ==========================================================================
  // Ring reset alone in mid-traffic (DR-5)
  // ==========================================================================

  task automatic test_ring_reset();
    bit [15:0] value;
    int        deletes_before;
    power_up();
    configure_full(1);
    background_traffic();

    for (int i = 0; i < 6; i++) begin
      int id;
      int first;
      wait_cycles(60);
      configure_full(1 + i % 3);
      learn_rate = 3;
      wait_cycles(150);
      if (i == 5) begin
        ring_write(0, 8'h01, 16'h0000);
      end
      deletes_before = transfers;

      // Learns pause while FULL_AGE changes under the reset
      learn_rate = 0;

      // A frame in flight when the reset starts is lost
      ring_post(8, 0, 8'h01, 0, id);
      while (ring_send.size() > 0) begin
        @(negedge clk_ring);
      end
      repeat (i % 4) @(negedge clk_ring);
      fork
        ring_reset(4, 0.7 * i);
        begin
          int lost;
          repeat (2) @(negedge clk_ring);
          ring_post(0, 0, 8'h00, 0, lost, RING_IN_RESET);
        end
      join

      // The first header sampled after the reset is served
      first = ring_release_cycle;
      ring_post(partition_hop(i % PIPES), 0, 8'h01, 0, id, first);
      ring_wait(id);
      if (ring_reply[id] != 15) begin
        fail($sformatf("FULL_AGE reads %0d in the first frame after a ring reset", ring_reply[id]));
      end
      expect_register(0, 8'h01, 16'hFFFF, 16'h0001, "CONTROL after a ring reset");
      ring_read(0, 8'h03, value);
      if (value < 16'(deletes_before)) begin
        fail($sformatf("DELETES %0d fell to below %0d after a ring reset", value, deletes_before));
      end
      ring_read(0, 8'h05, value);
    end

    // Learns in every partition while three ring resets return FULL_AGE to
    // the 15 that it already holds. The last two resets start one ring cycle
    // apart in phase, so that one of them meets each phase of the
    // configuration toggle. With no hits the entries must count down from
    // 15 and still be live at their thirteenth sweep.
    configure_full(15);
    hit_percent = 0;
    learn_rate  = 0;
    wait_cycles(100);

    // Each learn names a word at least 48 words ahead of the sweep, which
    // has issued no more words than cycles since the start.
    for (int round = 0; round < 3; round++) begin
      int word;
      word = (cycle - start_edge) % WORDS;
      for (int d = 0; d <= 80; d++) begin
        learn_at(cycle + 2 + d, entry_of((word + 48 + d) % WORDS, $urandom % 64), 0);
      end
      ring_reset(4, 0.0);
      repeat (24 + round) @(negedge clk_ring);
    end
    wait_edge(cycle + 12 * WORDS + 400);
    drain();
    final_registers();
  endtask

  // ==========================================================================
  // Both resets together
  // ==========================================================================

  task automatic test_both_resets();
    power_up();
    configure_full(1);
    background_traffic();

    for (int i = 0; i < 4; i++) begin
      int id;
      wait_cycles(250);
      ring_post(partition_hop(i), 1, 8'h01, 16'd2, id);
      repeat (i) @(negedge clk_ring);
      fork
        main_reset(4, 0.2 * i);
        begin
          #(1.3 * i);
          ring_reset(4, 0.0);
        end
      join
      wait_edge(start_edge + SETTLE_CYCLES);
      for (int p = 0; p < PIPES; p++) begin
        expect_register(partition_hop(p), 8'h01, 16'hFFFF, 16'd15, "FULL_AGE after both resets");
      end
      configure_full(1);
      background_traffic();
    end
    wait_cycles(300);
    drain();
    final_registers();
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================

  task automatic test_ring();
    bit [15:0] header;
    bit [15:0] reply;
    int        id;
    int        disabled_from;
    power_up();
    configure_full(1);
    hit_percent = 10;
    ready_mode  = 1;

    // Every address at every node, read, and written where read-only
    for (int hop = 0; hop <= 8; hop++) begin
      int last;
      last = (hop == 0) ? 7 : 5;
      for (int address = 0; address <= last; address++) begin
        ring_post(hop, 0, 8'(address), 16'($urandom), id);
        if (address != 1 && (hop % 4 == 0 || address == 0)) begin
          ring_post(hop, 1, 8'(address), 16'($urandom), id);
        end
      end
      ring_post(hop, hop % 2, 8'h80 | 8'(hop), 16'($urandom), id);
    end
    ring_wait(id);

    // Requests past the last node and responses pass unchanged
    for (int h = 0; h < 4; h++) begin
      int hops [4];
      hops = '{9, 10, 17, 31};
      ring_post_raw({1'b0, 1'b0, 1'b0, 5'(hops[h]), 8'h01}, 16'($urandom), id);
      ring_post_raw({1'b0, 1'b1, 1'b1, 5'(hops[h]), 8'h02}, 16'($urandom), id);
      ring_post_raw({1'b1, 1'b1, 1'b0, 5'(h), 8'h01}, 16'($urandom), id);
      ring_post_raw({1'b1, 1'b0, 1'b1, 5'(hops[h] - 9), 8'h55}, 16'($urandom), id);
    end
    ring_wait(id);

    // A data word that does not follow its header is refused at the node
    for (int hop = 0; hop <= 8; hop += 4) begin
      ring_post_raw({1'b0, 1'b1, 1'b0, 5'(hop), 8'h01}, 16'h0002, id, 1);
      ring_post_raw({1'b0, 1'b0, 1'b0, 5'(hop), 8'h00}, 16'h0000, id, 1);
    end
    ring_post_raw({1'b0, 1'b0, 1'b0, 5'd12, 8'h01}, 16'h1234, id, 1);
    ring_wait(id);

    // FULL_AGE values, a refused 0 and ignored upper bits
    for (int p = 0; p < PIPES; p++) begin
      ring_access(partition_hop(p), 1, 8'h01, 16'h0000, header, reply);
      if (!header[13]) begin
        fail($sformatf("write of 0 to FULL_AGE of partition %0d accepted", p));
      end
      ring_access(partition_hop(p), 1, 8'h01, 16'hFFF0 | 16'(p + 3), header, reply);
      expect_register(partition_hop(p), 8'h01, 16'hFFFF, 16'(p + 3), "FULL_AGE after a write");
      ring_write(partition_hop(p), 8'h01, 16'd1);
    end
    wait_cycles(SETTLE_CYCLES);

    // Sweep disabled: no new delete once the queue has drained
    for (int word = 0; word < 256; word++) begin
      plan_learn(cycle + 40 + word, entry_of((cycle + 400 + word - start_edge) % WORDS, word % 64), 0);
    end
    plan_commit();
    wait_cycles(120);
    ring_access(0, 1, 8'h01, 16'hFFFE, header, reply);
    if (reply != 0) begin
      fail($sformatf("CONTROL write of 0xFFFE answered 0x%04x", reply));
    end
    wait_cycles(40);
    disabled_from = notify_loads;
    wait_cycles(400);
    if (notify_loads != disabled_from) begin
      fail($sformatf("%0d deletes loaded with the sweep disabled", notify_loads - disabled_from));
    end
    ring_write(0, 8'h01, 16'h0001);
    wait_cycles(1200);
    drain();
    final_registers();
  endtask

  // ==========================================================================
  // Every pipe, lane and bank path of a hit
  // ==========================================================================

  task automatic test_hit_paths();
    power_up();
    configure_full(1);
    hit_percent = 0;
    ready_mode  = 1;

    // One entry per pipe, lane and bank, hit once before its sweep and once
    // in the cycle of its clear, so that it lives through two passes
    for (int c = 0; c < 256; c++) begin
      int        pipe;
      int        lane;
      int        bank;
      int        word;
      int        issue;
      bit [15:0] entry;
      pipe  = c % 8;
      lane  = (c / 8) % 4;
      bank  = (c / 32) % 8;
      word  = 8 * ((c % 32) * 4 + 1) + bank;
      issue = issue_edge(1, word);
      entry = entry_of(word, $urandom % 64);
      plan_learn(issue - 60, entry, 0);
      plan_hit(issue - 30, pipe, entry, lane);
      plan_hit(issue + c % 2, pipe, entry, (lane + 1) % 4);
    end

    // Four lanes of one pipe in one cycle, a pass later: four new rows of one
    // bank, four bits of one row, and one entry four times
    for (int p = 0; p < PIPES; p++) begin
      int        first;
      int        row_word;
      int        same_word;
      bit [15:0] entry;
      first = issue_edge(2, 8 * (4 * (4 * p) + 2) + (p + 3) % 8) - 40;
      for (int j = 0; j < 4; j++) begin
        int word;
        word  = 8 * (4 * (4 * p + j) + 2) + (p + 3) % 8;
        entry = entry_of(word, 10 + j);
        plan_learn(first - 40 - j, entry, 0);
        plan_hit(first, p, entry, j);
      end
      row_word = 8 * (4 * (p + 8) + 2) + (p + 5) % 8;
      for (int j = 0; j < 4; j++) begin
        entry = entry_of(row_word, 20 + 9 * j);
        plan_learn(issue_edge(2, row_word) - 80 - j, entry, 0);
        plan_hit(issue_edge(2, row_word) - 40, p, entry, j);
      end
      same_word = 8 * (4 * (p + 16) + 2) + (p + 6) % 8;
      entry     = entry_of(same_word, 63 - p);
      plan_learn(issue_edge(2, same_word) - 80, entry, 0);
      for (int j = 0; j < 4; j++) begin
        plan_hit(issue_edge(2, same_word) - 40, p, entry, j);
      end
    end

    // Four new rows of one bank in one cycle fill a queue of four exactly,
    // for every pipe and bank, so that no hit may be dropped
    for (int slot = 0; slot < 8; slot++) begin
      for (int p = 0; p < PIPES; p++) begin
        int first_row;
        first_row = $urandom % 128;
        for (int j = 0; j < 4; j++) begin
          int row;
          row = (first_row + 32 * j) % 128;
          plan_hit(issue_edge(3, 0) + 100 + 16 * slot, p, entry_of(8 * row + (p + slot) % 8, $urandom % 64), j);
        end
      end
    end

    // Every pipe and bank, a pass later: four new rows fill the queue, four
    // hits merge into those entries, and four more new rows are dropped.
    // Only the merged hits are live, and each dropped row is flagged. The
    // dropped rows hold no live entry, since a flag counts as a hit on all.
    for (int j = 0; j < 4; j++) begin
      for (int slot = 0; slot < 8; slot++) begin
        for (int p = 0; p < PIPES; p++) begin
          int bank;
          int burst;
          int merge_word;
          int drop_word;
          bank       = (p + slot) % 8;
          burst      = issue_edge(4, 0) + 16 * slot;
          merge_word = 8 * (24 + 4 * slot + j) + bank;
          drop_word  = 8 * (64 + 4 * ((4 * slot + j) / 2) + 3 * ((4 * slot + j) % 2)) + bank;
          plan_learn(issue_edge(3, 700) + 64 * j + 8 * slot + p, entry_of(merge_word, (5 + 3 * slot + j) % 60), 0);
          plan_hit(burst, p, entry_of(merge_word, 62), j);
          plan_hit(burst + 1, p, entry_of(merge_word, (5 + 3 * slot + j) % 60), j);
          plan_hit(burst + 2, p, entry_of(drop_word, 63), j);
          if (j == 0) begin
            drop_burst_edge.push_back(burst + 2);
            drop_burst_pipe.push_back(p);
          end
        end
      end
    end

    // Every bit of every bank's write port in every partition. Each bank
    // holds one word early and one in mid-pass, whose 64 entries are learned
    // in pass 5 and hit by a different pipe in each of passes 6 to 9, so a
    // hit that never reaches its bitmap lets the entry expire.
    for (int bank = 0; bank < 8; bank++) begin
      for (int half = 0; half < 2; half++) begin
        int word;
        word = 8 * ((half == 0) ? 4 : 60) + bank;
        for (int b = 0; b < 64; b++) begin
          plan_learn(issue_edge(5, 48) + 8 * (64 * half + b) + bank, entry_of(word, b), 0);
        end
        for (int pass_number = 6; pass_number <= 9; pass_number++) begin
          int pipe;
          pipe = (bank + pass_number - 6 + 4 * half) % PIPES;
          for (int b = 0; b < 64; b++) begin
            plan_hit(issue_edge(pass_number, word) - 40 + b / 4, pipe, entry_of(word, b), b % 4);
          end
        end
      end
    end
    plan_commit();

    wait_edge(issue_edge(9, 540));
    drain();
    final_registers();
  endtask
