// ----------------------------------------------------------------------------
// age_partition_tb.sv
// Self-checking testbench of one aging partition
// ----------------------------------------------------------------------------

module age_partition_tb;

  import partition_model_pkg::*;

  localparam int    SLOTS       = 256;
  localparam int    NEVER       = 32'h3fffffff;
  localparam int    ERROR_LIMIT = 20;
  localparam real   RING_NS     = 5.0;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string test_name;
  bit    verbose;
  int    seed;
  int    partition;
  real   period_ns;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "sweep";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
    end
    partition = seed % 8;
    verbose   = $test$plusargs("verbose");
    bitmap.verbose = verbose;
    void'($value$plusargs("partition=%d", partition));
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk        = 1'b0;
  logic clk_ring   = 1'b0;
  logic rst_n      = 1'b0;
  logic rst_ring_n = 1'b0;

  initial begin
    #0.01;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock starts at a phase taken from the seed, so that runs see
  // different alignments of the two asynchronous clocks.
  initial begin
    int phase;
    if (!$value$plusargs("seed=%d", phase)) begin
      phase = 1;
    end
    #(0.37 + ((phase % 17 + 17) % 17) * 0.13);
    forever begin
      #(RING_NS / 2.0);
      clk_ring = ~clk_ring;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [3:0]  hit_valid     = '0;
  logic [63:0] hit_index     = '0;
  logic        del_valid;
  logic [15:0] del_index;
  logic        sweep_valid   = 1'b0;
  logic [1:0]  sweep_code    = '0;
  logic [9:0]  sweep_word    = '0;
  logic        sweep_owner   = 1'b0;
  logic        bitmap_valid;
  logic [63:0] bitmap_data;
  logic        merged_valid  = 1'b0;
  logic [63:0] merged_data   = '0;
  logic        expiry_valid;
  logic [63:0] expiry_mask;
  logic        learn_valid   = 1'b0;
  logic [1:0]  learn_kind    = '0;
  logic [15:0] learn_index   = '0;
  logic        learn_credit;
  logic        delete_valid  = 1'b0;
  logic [15:0] delete_index  = '0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data  = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [8:0]  scan_in       = '0;
  logic [8:0]  scan_out;

  age_partition dut (
    .clk            (clk),
    .clk_ring       (clk_ring),
    .rst_n          (rst_n),
    .rst_ring_n     (rst_ring_n),
    .hit_valid      (hit_valid),
    .hit_index      (hit_index),
    .del_valid      (del_valid),
    .del_index      (del_index),
    .sweep_valid    (sweep_valid),
    .sweep_code     (sweep_code),
    .sweep_word     (sweep_word),
    .sweep_owner    (sweep_owner),
    .bitmap_valid   (bitmap_valid),
    .bitmap_data    (bitmap_data),
    .merged_valid   (merged_valid),
    .merged_data    (merged_data),
    .expiry_valid   (expiry_valid),
    .expiry_mask    (expiry_mask),
    .learn_valid    (learn_valid),
    .learn_kind     (learn_kind),
    .learn_index    (learn_index),
    .learn_credit   (learn_credit),
    .delete_valid   (delete_valid),
    .delete_index   (delete_index),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // An own generator keeps every run repeatable from its seed alone.
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return (limit <= 1) ? 0 : int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  // ==========================================================================
  // Errors
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Models
  // ==========================================================================

  bitmap_model bitmap = new();
  age_model    ages   = new();

  // ==========================================================================
  // Main domain state
  // ==========================================================================

  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // Reset bookkeeping, in clk edges
  int main_fall        = 0;
  int main_release     = NEVER;
  int main_ready       = NEVER;
  int start_edge       = NEVER;
  int checks_from      = NEVER;
  bit main_in_reset    = 1'b1;

  // Traffic knobs
  typedef enum int {
    HITS_OFF,
    HITS_SAFE,
    HITS_WILD,
    HITS_BURST,
    HITS_HOT,
    HITS_SCRIPT
  } hit_mode_t;

  hit_mode_t hit_mode      = HITS_OFF;
  int        hit_percent   = 30;
  int        aim_percent   = 15;
  int        burst_bank    = 0;
  int        burst_left    = 0;
  int        burst_row     = 0;
  bit        sweeps_on     = 1'b0;
  int        stall_percent = 5;
  int        reread_percent = 0;
  bit        learns_on     = 1'b0;
  int        learn_percent = 30;
  int        refresh_percent = 30;
  bit        learn_window  = 1'b0;
  bit        learn_dense   = 1'b0;
  int        delete_percent = 20;
  int        others_percent = 6;

  // Sweep plan, issue history and expectations, by drive cycle
  typedef struct {
    bit valid;
    int code;
    int word;
    int at;
  } command_t;

  command_t    plan[$];
  command_t    sweep_script[$];
  int          plan_next        = 0;
  int          next_word        = 0;
  int          last_bank_command[8];
  command_t    issued[SLOTS];
  logic        expect_del_valid[SLOTS];
  logic [15:0] expect_del_index[SLOTS];
  logic [63:0] last_bitmap;

  // Scripted hit lanes, one entry per cycle
  typedef struct {
    logic [3:0]  valid;
    logic [63:0] index;
    int          read_word;
    int          read_delay;
  } lanes_t;

  lanes_t      hit_script[$];

  // Credits and learns. A credit pulse seen in one cycle is used from the
  // next, as the top's registered credit counter does.
  int credits          = 4;
  bit credit_seen      = 1'b0;
  int learn_edges[$];
  int learns_sampled   = 0;
  int offset_count[17];

  // Counter and status histories, by clk cycle
  int expired_count    = 0;
  int history_expired [SLOTS];
  int history_learns  [SLOTS];
  int history_drops_lo[SLOTS];
  int history_drops_hi[SLOTS];
  bit history_busy    [SLOTS];
  bit history_idle    [SLOTS];
  bit history_flag    [SLOTS];
  bit history_noflag  [SLOTS];

  // Main copy of FULL_AGE, with the values that it may still hold while a
  // write, a ring reset or the resend after a main reset is in flight
  int          full_main     = 15;
  logic [15:0] full_other    = '0;
  int          full_write_end = 0;
  int          full_ring_end  = NEVER;
  int          full_main_end  = NEVER;

  // Statistics
  int hits_sent        = 0;
  int sweeps_sent      = 0;
  int rereads_sent     = 0;
  int learns_sent      = 0;
  int deletes_sent     = 0;
  int passes           = 0;
  int expiry_most      = 0;
  int last_word0       = -1;
  int pass_cycles      = 0;

  function automatic int slot(int c);
    return ((c % SLOTS) + SLOTS) % SLOTS;
  endfunction

  function automatic bit owned(int word);
    return (word % 8) == partition;
  endfunction

  // ==========================================================================
  // Main reset bookkeeping
  // ==========================================================================

  function automatic void main_reset_begin();
    main_in_reset = 1'b1;
    main_fall     = cycle;
    main_release  = NEVER;
    main_ready    = NEVER;
    start_edge    = NEVER;
    bitmap.clear();
    ages.clear();
    plan.delete();
    plan_next = cycle;
    for (int b = 0; b < 8; b++) begin
      last_bank_command[b] = -100;
    end
    credits = 4;
    credit_seen = 0;
    learn_edges.delete();
    learns_sampled = 0;
    expired_count  = 0;
    next_word      = 0;
    last_word0     = -1;
    checks_from   = main_fall + 5;
    // The main copy returns to 15 until the ring resends its value.
    full_other   |= 16'h8000;
    full_main_end = NEVER;
  endfunction

  // Edge R is the second edge that samples rst_n high.
  function automatic void main_reset_end(int start_delay);
    for (int s = 0; s < SLOTS; s++) begin
      issued[s].valid      = 0;
      expect_del_valid[s]  = 0;
    end
    main_in_reset = 1'b0;
    main_release  = cycle + 2;
    main_ready    = main_release + 129;
    start_edge    = main_ready + start_delay;
    full_main_end = main_release + 128 + 38;
  endfunction

  // ==========================================================================
  // Sweep plan
  // ==========================================================================

  function automatic void plan_cycle(int c);
    command_t command;
    command.valid = 0;
    command.code  = 0;
    command.word  = 0;
    command.at    = c;
    if (sweeps_on && c + 1 >= start_edge && !chance(stall_percent)) begin
      if (chance(reread_percent)) begin
        int word;
        word = (next_word + 8 + below(40)) % WORDS;
        if (c - last_bank_command[word % 8] >= 8) begin
          command.valid = 1;
          command.code  = 2;
          command.word  = word;
        end
      end
      if (!command.valid && c - last_bank_command[next_word % 8] >= 8) begin
        command.valid = 1;
        command.code  = 1;
        command.word  = next_word;
        next_word     = (next_word + 1) % WORDS;
      end
    end else if (!sweeps_on && sweep_script.size() > 0 && c + 1 >= start_edge) begin
      if (c >= sweep_script[0].at && c - last_bank_command[sweep_script[0].word % 8] >= 8) begin
        command.valid = 1;
        command.code  = sweep_script[0].code;
        command.word  = sweep_script[0].word;
        void'(sweep_script.pop_front());
      end
    end else if (c + 1 >= start_edge && chance(10)) begin
      int word;
      word = below(WORDS);
      if (c - last_bank_command[word % 8] >= 8) begin
        command.valid = 1;
        command.word  = word;
      end
    end
    if (command.valid) begin
      last_bank_command[command.word % 8] = c;
    end
    plan.push_back(command);
  endfunction

  // Command of the cycle at an offset from the one being driven
  function automatic command_t command_at(int offset);
    command_t none;
    none.valid = 0;
    none.code  = 0;
    none.word  = 0;
    none.at    = cycle + offset;
    if (offset <= 0) begin
      if (offset > -SLOTS + 16) begin
        return issued[slot(cycle + offset)];
      end
      return none;
    end
    if (offset <= plan.size()) begin
      return plan[offset - 1];
    end
    return none;
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================

  function automatic void check_outputs();
    command_t    read;
    command_t    swept;
    bit          want;

    if (credit_seen) begin
      credits++;
      credit_seen = 0;
    end

    if (cycle < checks_from) begin
      return;
    end

    // Bitmap return
    read = issued[slot(cycle - 3)];
    want = read.valid && !main_in_reset;
    if (bitmap_valid !== want) begin
      fail($sformatf("bitmap_valid is %b, expected %b", bitmap_valid, want));
    end else if (want) begin
      bitmap.check_read(cycle - 1, read.word, read.code, bitmap_data);
      if (bitmap.failed) begin
        fail({"bitmap_data mismatch, ", bitmap.message});
        bitmap.failed = 0;
      end
    end
    last_bitmap = bitmap_data;

    // Expiry mask
    swept = issued[slot(cycle - 7)];
    want  = swept.valid && swept.code == 1 && owned(swept.word) && !main_in_reset;
    if (expiry_valid !== want) begin
      fail($sformatf("expiry_valid is %b, expected %b", expiry_valid, want));
    end else if (want) begin
      ages.set_expiry(cycle - 6, expiry_mask);
      if (!$isunknown(expiry_mask)) begin
        expired_count += $countones(expiry_mask);
        if ($countones(expiry_mask) > expiry_most) begin
          expiry_most = $countones(expiry_mask);
        end
      end
    end

    // Delete relay
    want = expect_del_valid[slot(cycle)] && !main_in_reset;
    if (del_valid !== want) begin
      fail($sformatf("del_valid is %b, expected %b", del_valid, want));
    end else if (want && del_index !== expect_del_index[slot(cycle)]) begin
      fail($sformatf("del_index is %04h, expected %04h", del_index, expect_del_index[slot(cycle)]));
    end

    // Learn credits
    if (learn_credit === 1'b1) begin
      if (main_in_reset || cycle <= main_release + 128) begin
        fail("learn_credit high during reset or initialization");
      end else if (learn_edges.size() == 0) begin
        fail("learn_credit returned with no learn outstanding");
      end else begin
        void'(learn_edges.pop_front());
        credit_seen = 1;
      end
    end else if (learn_credit !== 1'b0) begin
      fail($sformatf("learn_credit is %b", learn_credit));
    end
    if (learn_edges.size() > 0 && learn_edges[0] + 24 < cycle) begin
      fail($sformatf("no credit within 24 cycles for the learn sampled at edge %0d", learn_edges[0]));
      void'(learn_edges.pop_front());
    end
  endfunction

  // ==========================================================================
  // Model upkeep
  // ==========================================================================

  function automatic void update_models();
    logic [15:0] full;
    bit          busy;
    bit          idle;

    bitmap.promote(cycle - 4);
    ages.process(cycle - 30);
    if (ages.failed) begin
      fail({"expiry mismatch, ", ages.message});
      ages.failed = 0;
    end

    // Main copy of FULL_AGE
    if (cycle > full_write_end && cycle > full_ring_end && cycle > full_main_end) begin
      full_other = '0;
    end
    full = 16'(1) << full_main;
    full |= full_other;
    ages.full_history[cycle % HISTORY] = full;
    ages.full_history[(cycle + 1) % HISTORY] = full;

    // Busy as held by the main domain
    busy = main_in_reset ? (cycle >= main_fall + 4) : (cycle <= main_release + 128);
    idle = !main_in_reset && cycle > main_release + 129 && cycle >= main_fall;
    history_busy[slot(cycle)] = busy;
    history_idle[slot(cycle)] = idle;

    // Counters and flags
    history_expired[slot(cycle)]  = expired_count;
    history_learns[slot(cycle)]   = learns_sampled;
    history_drops_lo[slot(cycle)] = bitmap.drops_low;
    history_drops_hi[slot(cycle)] = bitmap.drops_high;
    history_flag[slot(cycle)]     = bitmap.any_flag_set();
    history_noflag[slot(cycle)]   = !bitmap.any_flag_possible();
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic int hit_target();
    int       pick;
    command_t command;
    pick = below(100);
    if (chance(aim_percent)) begin
      command = command_at(below(4) - 1);
      if (command.valid) begin
        return command.word;
      end
    end
    if (pick < 40) begin
      command = command_at(below(13) - 4);
      if (command.valid) begin
        return command.word;
      end
    end
    if (pick < 50) begin
      return (next_word + WORDS - 1 - below(16)) % WORDS;
    end
    return (next_word + below(48)) % WORDS;
  endfunction

  function automatic void drive_hits();
    logic [3:0]  valid;
    logic [63:0] index;
    valid = '0;
    index = random64();
    case (hit_mode)
      HITS_SAFE: begin
        for (int j = 0; j < 4; j++) begin
          int word;
          if (!chance(hit_percent)) begin
            continue;
          end
          word = (j > 0 && valid[j-1] && chance(25)) ? int'(index[16*(j-1)+6 +: 10]) : hit_target();
          index[16*j +: 16] = {word[9:0], index[16*j +: 6]};
          if (j > 0 && valid[j-1] && chance(10)) begin
            index[16*j +: 16] = index[16*(j-1) +: 16];
          end
          valid[j] = 1'b1;
          if (bitmap.rows_after(word % 8, valid, index) > DEPTH_MIN) begin
            valid[j] = 1'b0;
          end
        end
      end
      HITS_WILD: begin
        for (int j = 0; j < 4; j++) begin
          valid[j] = chance(hit_percent);
        end
      end
      // Four lanes a cycle on three rows of one bank that are read soon, so
      // that a queue which fails to merge hits to a queued row overflows
      HITS_HOT: begin
        int base;
        base = next_word + 8;
        base = base + ((burst_bank - base) % 8 + 8) % 8;
        for (int j = 0; j < 4; j++) begin
          int word;
          word = (base + 8 * below(3)) % WORDS;
          index[16*j +: 16] = {word[9:0], index[16*j +: 6]};
          valid[j] = 1'b1;
          if (bitmap.rows_after(burst_bank, valid, index) > DEPTH_MIN) begin
            valid[j] = 1'b0;
          end
        end
      end
      HITS_SCRIPT: begin
        if (hit_script.size() > 0) begin
          lanes_t lanes;
          lanes = hit_script.pop_front();
          valid = lanes.valid;
          index = lanes.index;
          if (lanes.read_word >= 0) begin
            script_read(lanes.read_word, cycle + lanes.read_delay);
          end
        end
      end
      HITS_BURST: begin
        if (burst_left > 0) begin
          for (int j = 0; j < 4; j++) begin
            int word;
            burst_row = (burst_row + 1 + (chance(20) ? below(4) : 0)) % 128;
            word = burst_row * 8 + burst_bank;
            index[16*j +: 16] = {word[9:0], index[16*j +: 6]};
            valid[j] = 1'b1;
          end
          burst_left--;
        end
      end
      default: begin
      end
    endcase
    hit_valid = valid;
    hit_index = index;
    hits_sent += $countones(valid);
    if (!main_in_reset && cycle + 1 >= main_ready) begin
      bitmap.add_hits(cycle + 1, valid, index);
    end
  endfunction

  function automatic void drive_sweep(command_t command);
    sweep_valid = command.valid;
    sweep_code  = command.valid ? 2'(command.code) : 2'(below(3));
    sweep_word  = command.valid ? 10'(command.word) : 10'(random32());
    sweep_owner = command.valid ? owned(command.word) : 1'(below(2));
    if (command.code == 0) begin
      command.valid = 0;
    end
    issued[slot(cycle)] = command;
    if (!command.valid) begin
      return;
    end
    if (command.code == 1) begin
      sweeps_sent++;
      if (command.word == 0) begin
        if (last_word0 >= 0) begin
          pass_cycles = cycle - last_word0;
          passes++;
        end
        last_word0 = cycle;
      end
    end else begin
      rereads_sent++;
    end
    if (command.code == 1 && owned(command.word)) begin
      ages.add_sweep(cycle + 1, command.word / 8);
    end
  endfunction

  function automatic void drive_learn();
    int owned_word;
    int field;
    bit refresh;
    learn_valid = 1'b0;
    learn_kind  = 2'(below(2));
    learn_index = 16'(random32());
    if (!learns_on || credits == 0 || cycle + 1 < start_edge || !chance(learn_percent)) begin
      return;
    end
    owned_word = below(OWNED);
    if (learn_window) begin
      int choices[$];
      for (int d = -8; d <= 8; d++) begin
        command_t command;
        command = command_at(d);
        if (command.valid && command.code == 1 && owned(command.word)) begin
          choices.push_back(d);
        end
      end
      if (choices.size() > 0) begin
        int d;
        d = choices[below(choices.size())];
        owned_word = command_at(d).word / 8;
      end
    end else if (learn_dense) begin
      owned_word = ((next_word / 8) + 4 + below(3)) % OWNED;
    end else if (chance(50)) begin
      owned_word = ((next_word / 8) + below(6)) % OWNED;
    end
    for (int d = -8; d <= 8; d++) begin
      command_t command;
      command = command_at(d);
      if (command.valid && command.code == 1 && command.word == owned_word * 8 + partition) begin
        offset_count[d + 8]++;
      end
    end
    field = learn_dense ? (owned_word % 2) * 32 + below(32) : below(64);
    if (!learn_dense && chance(40)) begin
      for (int k = 0; k < 8; k++) begin
        int probe;
        probe = below(64);
        if (ages.ages[owned_word][probe] != 16'h0001) begin
          field = probe;
        end
      end
    end
    refresh     = chance(refresh_percent);
    learn_valid = 1'b1;
    learn_kind  = refresh ? 2'd1 : 2'd0;
    learn_index = {7'(owned_word), 3'(chance(25) ? below(8) : partition), 6'(field)};
    credits--;
    learns_sent++;
    learns_sampled++;
    learn_edges.push_back(cycle + 1);
    ages.add_learn(cycle + 1, owned_word, field, refresh);
  endfunction

  function automatic void drive_merged();
    command_t    swept;
    logic [63:0] others;
    swept        = issued[slot(cycle - 4)];
    merged_valid = 1'b0;
    merged_data  = random64();
    // Owned words in flight still get their merged word until the reset
    // reaches the registers, two edges after rst_n falls.
    if (!swept.valid || !owned(swept.word) || (main_in_reset && cycle > main_fall + 1)) begin
      return;
    end
    merged_valid = 1'b1;
    if (swept.code != 1) begin
      return;
    end
    others = '0;
    for (int i = 0; i < 64; i++) begin
      others[i] = chance(others_percent);
    end
    if (chance(3)) begin
      others = '1;
    end
    merged_data = last_bitmap | others;
    ages.set_merged(cycle - 3, merged_data);
  endfunction

  function automatic void drive_delete();
    delete_valid = 1'b0;
    delete_index = 16'(random32());
    expect_del_valid[slot(cycle + 2)] = 1'b0;
    if (cycle + 1 < start_edge || !chance(delete_percent)) begin
      return;
    end
    delete_valid = 1'b1;
    expect_del_valid[slot(cycle + 2)] = 1'b1;
    expect_del_index[slot(cycle + 2)] = delete_index;
    deletes_sent++;
  endfunction

  // ==========================================================================
  // Main clock cycle
  // ==========================================================================

  always @(negedge clk) begin
    command_t command;
    check_outputs();
    update_models();
    if (plan.size() == 0 && plan_next < cycle) begin
      plan_next = cycle;
    end
    while (plan_next <= cycle + 8) begin
      plan_cycle(plan_next);
      plan_next++;
    end
    command = plan.pop_front();
    if (command.at != cycle) begin
      fail($sformatf("sweep plan out of step, command planned for cycle %0d", command.at));
    end
    drive_sweep(command);
    drive_learn();
    drive_hits();
    drive_merged();
    drive_delete();
  end

  // ==========================================================================
  // Ring domain state
  // ==========================================================================

  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
    logic [15:0] out_header;
    logic [15:0] out_data;
    bit          answered;
    bit          done;
    bit          lost;
  } frame_t;

  typedef struct {
    bit   valid;
    bit   header;
    bit   dropped;
    int   frame;
    logic [15:0] data;
  } ring_word_t;

  int          ring_edge       = 0;
  int          ring_fall       = 0;
  int          ring_release    = NEVER;
  bit          ring_in_reset   = 1'b1;
  int          ring_full       = 15;
  frame_t      frames[$];
  int          ring_queue[$];
  int          ring_sending    = -1;
  ring_word_t  ring_sent[16];
  bit          ring_traffic    = 1'b0;
  bit          ring_gapless    = 1'b0;
  bit          ring_full_writes = 1'b0;
  bit          ring_reset_words = 1'b0;
  int          ring_reset_last  = 0;
  int          ring_percent    = 20;
  int          ring_responses  = 0;
  int          ring_errors     = 0;

  // Response of the hop 0 request whose header just left
  typedef enum int {
    ANSWER_VALUE,
    ANSWER_STATUS,
    ANSWER_COUNTER
  } answer_t;

  bit          exec_pending    = 1'b0;
  answer_t     exec_answer;
  logic [15:0] exec_data;
  int          exec_frame;

  always @(posedge clk_ring) begin
    ring_edge++;
  end

  function automatic int ring_frame(logic [15:0] header, logic [15:0] data);
    frame_t frame;
    frame.header     = header;
    frame.data       = data;
    frame.out_header = '0;
    frame.out_data   = '0;
    frame.answered   = 0;
    frame.done       = 0;
    frame.lost       = 0;
    frames.push_back(frame);
    ring_queue.push_back(frames.size() - 1);
    return frames.size() - 1;
  endfunction

  function automatic logic [15:0] request(bit write, int hop, int address);
    return {1'b0, write, 1'b0, 5'(hop), 8'(address)};
  endfunction

  // Background frames: register accesses, frames for other nodes, responses
  function automatic void ring_background();
    int pick;
    if (!ring_traffic || ring_queue.size() > 1 || !chance(ring_percent)) begin
      return;
    end
    pick = below(100);
    if (pick < 45) begin
      void'(ring_frame(request(0, 0, below(5)), 16'(random32())));
    end else if (pick < 55) begin
      if (ring_full_writes) begin
        void'(ring_frame(request(1, 0, 1), {12'(random32()), 4'(1 + below(3))}));
      end
    end else if (pick < 62) begin
      void'(ring_frame(request(below(2), 0, 2 + below(3)), 16'(random32())));
    end else if (pick < 70) begin
      void'(ring_frame(request(below(2), 0, 5 + below(251)), 16'(random32())));
    end else if (pick < 85) begin
      void'(ring_frame({1'b0, 1'(below(2)), 1'(below(2)), 5'(1 + below(31)), 8'(random32())}, 16'(random32())));
    end else begin
      void'(ring_frame({1'b1, 15'(random32())}, 16'(random32())));
    end
  endfunction

  // ==========================================================================
  // Ring execution model
  // ==========================================================================

  function automatic bit busy_all(int first, int last);
    for (int c = first; c <= last; c++) begin
      if (!history_busy[slot(c)]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit idle_all(int first, int last);
    for (int c = first; c <= last; c++) begin
      if (!history_idle[slot(c)]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // The interface gives no latency from a port event to its counter, so a
  // count may lag the event by up to 16 cycles besides the copy to the ring.
  function automatic void counter_range(int address, int first, int last, output int low, output int high);
    low  = NEVER;
    high = 0;
    for (int c = first; c <= last; c++) begin
      int lo_value;
      int hi_value;
      case (address)
        2: begin
          lo_value = history_drops_lo[slot(c - 16)];
          hi_value = history_drops_hi[slot(c)];
        end
        3: begin
          lo_value = history_expired[slot(c - 16)];
          hi_value = history_expired[slot(c)];
        end
        default: begin
          lo_value = history_learns[slot(c - 26)];
          hi_value = history_learns[slot(c)];
        end
      endcase
      low  = (lo_value < low) ? lo_value : low;
      high = (hi_value > high) ? hi_value : high;
    end
  endfunction

  // Full-age change seen by the main domain within two ring cycles
  function automatic void full_change(int value);
    if (value == full_main) begin
      return;
    end
    full_other    |= 16'(1) << full_main;
    full_main      = value;
    full_write_end = cycle + 16;
    for (int c = cycle - 6; c <= cycle + 1; c++) begin
      int index;
      index = ((c % HISTORY) + HISTORY) % HISTORY;
      ages.full_history[index] = ages.full_history[index] | (16'(1) << value);
    end
  endfunction

  // Header of a hop 0 request, executed at the edge that sampled its data
  function automatic void execute(int index, logic [15:0] out_header);
    logic [15:0] header;
    logic [15:0] data;
    int          address;
    bit          write;
    bit          refused;
    bit          busy;
    bit          idle;
    header  = frames[index].header;
    data    = frames[index].data;
    address = int'(header[7:0]);
    write   = header[14];
    refused = address > 4 || (write && address != 1) || (write && address == 1 && data == 16'h0000);
    busy    = busy_all(cycle - 26, cycle) && address != 0;
    idle    = idle_all(cycle - 26, cycle) || address == 0;
    if (out_header[15:13] !== {1'b1, write, out_header[13]} || out_header[12:0] !== {5'd0, header[7:0]}
        || $isunknown(out_header)) begin
      fail($sformatf("ring response header %04h for request %04h", out_header, header));
      exec_pending = 0;
      return;
    end
    ring_responses++;
    if (verbose) begin
      $display("ring edge %0d cycle %0d: request %04h %04h answered %04h", ring_edge, cycle, header, data, out_header);
    end
    if (refused || busy) begin
      if (!out_header[13]) begin
        fail($sformatf("ring request %04h data %04h not refused", header, data));
      end
    end else if (idle && out_header[13]) begin
      fail($sformatf("ring request %04h data %04h refused", header, data));
    end
    exec_pending  = 1;
    exec_frame    = index;
    exec_answer = ANSWER_VALUE;
    if (out_header[13]) begin
      ring_errors++;
      exec_data = 16'h0000;
      return;
    end
    case (address)
      0: exec_answer = ANSWER_STATUS;
      1: begin
        if (write) begin
          ring_full = int'(data[3:0]);
          full_change(ring_full);
        end
        exec_data = 16'(ring_full);
      end
      default: begin
        exec_answer = ANSWER_COUNTER;
      end
    endcase
  endfunction

  function automatic void check_response_data(logic [15:0] value);
    int address;
    address = int'(frames[exec_frame].header[7:0]);
    exec_pending = 0;
    if ($isunknown(value)) begin
      fail($sformatf("ring response data %04h", value));
      return;
    end
    if (exec_answer == ANSWER_VALUE) begin
      if (value !== exec_data) begin
        fail($sformatf("ring response data %04h for request %04h, expected %04h",
                       value, frames[exec_frame].header, exec_data));
      end
      return;
    end
    if (address == 0) begin
      bit busy;
      bit idle;
      bit flag;
      bit noflag;
      busy   = busy_all(cycle - 26, cycle);
      idle   = idle_all(cycle - 26, cycle);
      flag   = 1;
      noflag = 1;
      for (int c = cycle - 30; c <= cycle; c++) begin
        flag   &= history_flag[slot(c)];
        noflag &= history_noflag[slot(c)];
      end
      if (value[15:2] != 0 || (busy && !value[0]) || (idle && value[0])
          || (flag && !value[1]) || (noflag && value[1])) begin
        fail($sformatf("STATUS reads %04h (busy %b, idle %b, flag set %b, no flag %b)",
                       value, busy, idle, flag, noflag));
      end
    end else begin
      int low;
      int high;
      counter_range(address, cycle - 75, cycle, low, high);
      if (int'(value) < low || int'(value) > high) begin
        fail($sformatf("counter %0d reads %0d, expected %0d to %0d", address, value, low, high));
      end
    end
  endfunction

  // ==========================================================================
  // Ring clock cycle
  // ==========================================================================

  // Words on ring_out at this negedge were sampled on ring_in two edges ago.
  function automatic void ring_check();
    ring_word_t sent;
    logic       want;
    sent = ring_sent[(ring_edge + 14) % 16];
    if (ring_in_reset || ring_edge <= ring_fall + 4 || ring_edge <= ring_release + 1) begin
      if (ring_edge > ring_fall + 3 && ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid is %b during the ring reset", ring_out_valid));
      end
      return;
    end
    want = sent.valid && !sent.dropped;
    if (ring_out_valid !== want) begin
      fail($sformatf("ring_out_valid is %b, expected %b", ring_out_valid, want));
      exec_pending = 0;
      return;
    end
    if (!want) begin
      return;
    end
    if (sent.header) begin
      logic [15:0] header;
      header = frames[sent.frame].header;
      frames[sent.frame].out_header = ring_out_data;
      frames[sent.frame].answered   = 1;
      if (header[15] || header[12:8] != 0) begin
        logic [15:0] expected;
        expected = header[15] ? header : {header[15:13], header[12:8] - 5'd1, header[7:0]};
        if (ring_out_data !== expected) begin
          fail($sformatf("ring header %04h passed as %04h", header, ring_out_data));
        end
      end else begin
        execute(sent.frame, ring_out_data);
      end
    end else begin
      frames[sent.frame].out_data = ring_out_data;
      frames[sent.frame].done     = 1;
      if (exec_pending && exec_frame == sent.frame) begin
        check_response_data(ring_out_data);
      end else if (ring_out_data !== frames[sent.frame].data) begin
        fail($sformatf("ring data %04h passed as %04h", frames[sent.frame].data, ring_out_data));
      end
    end
  endfunction

  function automatic void ring_drive();
    ring_word_t word;
    word.valid   = 0;
    word.header  = 0;
    word.dropped = 0;
    word.frame   = -1;
    word.data    = 16'(random32());
    if (ring_sending >= 0) begin
      word.valid   = 1;
      word.frame   = ring_sending;
      word.data    = frames[ring_sending].data;
      ring_sending = -1;
    end else if (!ring_in_reset && ring_edge >= ring_release && ring_queue.size() > 0
                 && (ring_gapless || ring_edge == ring_release || chance(60))) begin
      word.valid   = 1;
      word.header  = 1;
      word.frame   = ring_queue.pop_front();
      word.data    = frames[word.frame].header;
      ring_sending = word.frame;
    end
    // Whole frames sent while the node is certainly in reset must vanish.
    if (ring_in_reset && ring_reset_words && ring_sending < 0 && ring_edge >= ring_fall + 3
        && ring_edge + 1 < ring_reset_last && chance(50)) begin
      word.valid   = 1;
      word.header  = 1;
      word.frame   = ring_frame(request(below(2), below(3), below(6)), 16'(random32()));
      void'(ring_queue.pop_back());
      word.data    = frames[word.frame].header;
      ring_sending = word.frame;
    end
    if (ring_in_reset && word.valid) begin
      word.dropped = 1;
      frames[word.frame].lost = 1;
    end
    ring_in_valid = word.valid;
    ring_in_data  = word.data;
    ring_sent[ring_edge % 16] = word;
  endfunction

  always @(negedge clk_ring) begin
    ring_check();
    ring_background();
    ring_drive();
  end

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  // Main reset, asserted and released away from the clock edges
  task automatic main_reset(int length, int start_delay);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    main_reset_begin();
    repeat (length) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    main_reset_end(start_delay);
  endtask

  task automatic ring_reset(int length);
    @(negedge clk_ring);
    #0.4;
    rst_ring_n    = 1'b0;
    ring_in_reset = 1'b1;
    ring_fall     = ring_edge;
    ring_release  = NEVER;
    ring_queue.delete();
    ring_sending  = -1;
    exec_pending  = 0;
    ring_full     = 15;
    full_other   |= 16'(1) << full_main;
    full_main     = 15;
    full_ring_end = NEVER;
    foreach (frames[i]) begin
      if (!frames[i].done) begin
        frames[i].lost = 1;
      end
    end
    ring_reset_last = ring_fall + length;
    repeat (length) @(posedge clk_ring);
    @(negedge clk_ring);
    #0.4;
    rst_ring_n    = 1'b1;
    ring_in_reset = 1'b0;
    ring_release  = ring_edge + 2;
    if (verbose) begin
      $display("ring reset from ring edge %0d, R at %0d, cycle %0d", ring_fall, ring_release, cycle);
    end
    full_ring_end = cycle + 2 + 6 * 6 + 8;
  endtask

  // One register access, waited for
  task automatic ring_access(bit write, int address, logic [15:0] data, output logic [15:0] header,
                             output logic [15:0] value);
    int index;
    index = ring_frame(request(write, 0, address), data);
    while (!frames[index].done && !frames[index].lost) begin
      @(posedge clk_ring);
    end
    header = frames[index].out_header;
    value  = frames[index].out_data;
  endtask

  task automatic set_full_age(int value);
    logic [15:0] header;
    logic [15:0] data;
    ring_access(1, 1, 16'(value), header, data);
    if (header[13] || data != 16'(value)) begin
      fail($sformatf("FULL_AGE write of %0d answered %04h %04h", value, header, data));
    end
  endtask

  task automatic wait_init();
    while (cycle < start_edge + 2) begin
      @(posedge clk);
    end
  endtask

  task automatic quiet(int count);
    sweeps_on = 0;
    learns_on = 0;
    wait_cycles(count);
  endtask

  // Counters are exact once traffic has stopped for a while
  task automatic read_counters();
    logic [15:0] header;
    logic [15:0] data;
    for (int address = 0; address <= 4; address++) begin
      ring_access(0, address, '0, header, data);
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic start(int main_length, int ring_length, int start_delay);
    fork
      main_reset(main_length, start_delay);
      ring_reset(ring_length);
    join
    wait_init();
  endtask

  task automatic traffic(int percent_of_hits);
    hit_mode    = HITS_SAFE;
    hit_percent = percent_of_hits;
    sweeps_on   = 1;
    learns_on   = 1;
  endtask

  // Waits until the request's header has left the node, which is the edge
  // that executed it
  task automatic wait_executed(int index);
    while (!frames[index].answered && !frames[index].lost) begin
      @(posedge clk);
    end
  endtask

  // FULL_AGE stays at 15, so that entries learned in the first pass count
  // down through every age before they expire sixteen passes later.
  task automatic run_sweep();
    start(6, 5, 9);
    ring_traffic   = 1;
    reread_percent = 5;
    others_percent = 2;
    learn_percent  = 60;
    traffic(30);
    wait_cycles(1200);
    learn_percent  = 10;
    stall_percent  = 1;
    wait_cycles(16600);
    quiet(200);
    read_counters();
  endtask

  task automatic run_learn_sweep();
    start(6, 5, 9);
    learn_window  = 1;
    learn_percent = 60;
    set_full_age(1);
    traffic(15);
    wait_cycles(2200);
    quiet(60);
    set_full_age(3);
    traffic(15);
    wait_cycles(3200);
    for (int d = 0; d < 17; d++) begin
      if (offset_count[d] < 8) begin
        fail($sformatf("only %0d learns %0d cycles from a sweep of their row", offset_count[d], 8 - d));
      end
    end

    // Many entries of one word expiring together
    quiet(60);
    set_full_age(1);
    learn_window  = 0;
    learn_dense   = 1;
    learn_percent = 90;
    stall_percent = 75;
    others_percent = 1;
    traffic(15);
    wait_cycles(2400);
    quiet(200);
    read_counters();
  endtask

  // Starts from banks with no queued row, so that every hot lane is one
  // that the queue must keep
  task automatic hot_rows();
    for (int round = 0; round < 16; round++) begin
      burst_bank = round % 8;
      hit_mode   = HITS_HOT;
      wait_cycles(40);
      hit_mode   = HITS_OFF;
      wait_cycles(24);
    end
  endtask

  task automatic run_reread();
    start(6, 5, 9);
    reread_percent = 30;
    stall_percent  = 10;
    traffic(0);
    hot_rows();
    aim_percent    = 50;
    traffic(50);
    set_full_age(2);
    wait_cycles(3000);
    quiet(200);
    read_counters();
  endtask

  // ==========================================================================
  // Scripted queue and flag steps
  // ==========================================================================

  function automatic lanes_t no_lanes();
    lanes_t lanes;
    lanes.valid      = '0;
    lanes.index      = random64();
    lanes.read_word  = -1;
    lanes.read_delay = 0;
    return lanes;
  endfunction

  function automatic lanes_t with_lane(lanes_t lanes, int lane, int word, int field);
    lanes.valid[lane]          = 1'b1;
    lanes.index[16*lane +: 16] = {10'(word), 6'(field)};
    return lanes;
  endfunction

  function automatic void script_read(int word, int at = 0);
    command_t command;
    command.valid = 1;
    command.code  = 1;
    command.word  = word;
    command.at    = at;
    sweep_script.push_back(command);
  endfunction

  // A word of the bank with no queued, flagged or pending bit in the model
  function automatic bit clean_word(int word);
    return !bitmap.queued[word] && !bitmap.flag_set[word] && !bitmap.flag_may[word]
           && (bitmap.must[word] | bitmap.maybe[word] | bitmap.optional[word] | bitmap.last_try[word]) == 0;
  endfunction

  function automatic int pick_word(int bank, ref int taken[$]);
    for (int tries = 0; tries < 512; tries++) begin
      int  word;
      bit  used;
      word = below(128) * 8 + bank;
      used = 0;
      foreach (taken[i]) begin
        used |= taken[i] == word;
      end
      if (!used && clean_word(word)) begin
        taken.push_back(word);
        return word;
      end
    end
    fail($sformatf("no clean word left in bank %0d", bank));
    return bank;
  endfunction

  // Plays the scripted hits and reads, then waits out the plan and the
  // returns of the last read
  task automatic run_script();
    hit_mode = HITS_SCRIPT;
    while (hit_script.size() > 0 || sweep_script.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(20);
    hit_mode = HITS_OFF;
  endtask

  // Sixteen new rows fill the target's bank, after which the target row is
  // dropped for certain at any queue depth. Its ten one-bit neighbours are
  // read and cleared first, so that a clear of the wrong flag shows as a
  // target read without all bits set. A second read finds the flag cleared.
  task automatic flag_isolation(int target);
    int     bank;
    int     taken[$];
    lanes_t lanes;
    bank = target % 8;
    taken.push_back(target);
    for (int c = 0; c < 5; c++) begin
      lanes = no_lanes();
      for (int j = 0; j < 4; j++) begin
        lanes = with_lane(lanes, j, (c == 4 && j > 0) ? target : pick_word(bank, taken), below(64));
      end
      hit_script.push_back(lanes);
    end
    run_script();
    for (int k = 0; k < 10; k++) begin
      script_read(target ^ (1 << k));
    end
    script_read(target);
    script_read(target);
    run_script();
  endtask

  // The target row is dropped for certain at the allocation edge that
  // samples its clearing read, or at the read edge itself, before the drop
  // has set its flag. The read must return all bits set, and the next read
  // must not. The first scripted cycle places the read ten or eleven
  // cycles ahead, level with the target's hit.
  task automatic drop_at_read(int target, int delay);
    int     bank;
    int     taken[$];
    lanes_t lanes;
    bank = target % 8;
    taken.push_back(target);
    lanes = no_lanes();
    lanes.read_word  = target;
    lanes.read_delay = delay;
    hit_script.push_back(lanes);
    for (int c = 1; c < 11; c++) begin
      lanes = no_lanes();
      for (int j = 0; j < 4 && c >= 6; j++) begin
        lanes = with_lane(lanes, j, (c == 10 && j > 0) ? target : pick_word(bank, taken), below(64));
      end
      hit_script.push_back(lanes);
    end
    run_script();
    script_read(target);
    run_script();
  endtask

  // A freed queue entry keeps its row. Entries 0 to 3 of each bank are
  // loaded with four rows and drained, entries below the one under test are
  // taken again, and then one lane hits the old row of that entry while
  // another lane brings a new row, which takes the entry. The old row's hit
  // must get an entry of its own or be dropped, never join the new row,
  // whose read would then show a bit that no hit set.
  task automatic stale_entry(int entry, int lane);
    int     taken[$];
    int     old_word[8];
    int     old_field[8];
    int     used[8][$];
    lanes_t lanes[24];
    for (int c = 0; c < 24; c++) begin
      lanes[c] = no_lanes();
    end
    for (int b = 0; b < 8; b++) begin
      int new_word;
      int new_field;
      int new_lane;
      for (int j = 0; j < 4; j++) begin
        int word;
        int field;
        word  = pick_word(b, taken);
        field = below(64);
        used[b].push_back(word);
        lanes[b] = with_lane(lanes[b], j, word, field);
        if (j == entry) begin
          old_word[b]  = word;
          old_field[b] = field;
        end
      end
      for (int j = 0; j < entry; j++) begin
        int word;
        word = pick_word(b, taken);
        used[b].push_back(word);
        lanes[8 + 2 * b] = with_lane(lanes[8 + 2 * b], j, word, below(64));
      end
      new_word  = pick_word(b, taken);
      new_field = (old_field[b] + 1 + below(63)) % 64;
      new_lane  = (lane + 1 + below(3)) % 4;
      used[b].push_back(new_word);
      lanes[9 + 2 * b] = with_lane(lanes[9 + 2 * b], lane, old_word[b], old_field[b]);
      lanes[9 + 2 * b] = with_lane(lanes[9 + 2 * b], new_lane, new_word, new_field);
    end
    for (int c = 0; c < 24; c++) begin
      hit_script.push_back(lanes[c]);
    end
    run_script();

    // Every row used is read back, bank by bank in turn
    for (int n = 0; n < 4 + entry + 1; n++) begin
      for (int b = 0; b < 8; b++) begin
        script_read(used[b][n]);
      end
    end
    run_script();
  endtask

  // Words 59 and 744 stay among the flag targets, since the mutation
  // check alters the clear of exactly these two flags.
  task automatic queue_scripts();
    for (int b = 0; b < 8; b++) begin
      int taken[$];
      flag_isolation(b == 3 ? 59 : (b == 0 ? 744 : pick_word(b, taken)));
    end
    for (int b = 0; b < 8; b++) begin
      int taken[$];
      drop_at_read(pick_word(b, taken), 10 + b % 2);
    end
    for (int entry = 0; entry < 4; entry++) begin
      for (int lane = 0; lane < 4; lane++) begin
        stale_entry(entry, lane);
      end
    end
  endtask

  // Bursts of four new rows a cycle flood every bank, so that nearly every
  // row is dropped once. Two passes follow: the first reads each flagged row
  // with all bits set, the second finds every flag cleared.
  task automatic run_overflow();
    start(6, 5, 9);
    queue_scripts();
    set_full_age(2);
    traffic(30);
    wait_cycles(1200);
    for (int round = 0; round < 2; round++) begin
      quiet(40);
      hit_mode = HITS_BURST;
      for (int b = 0; b < 8; b++) begin
        burst_bank = (round * 3 + b) % 8;
        burst_left = 36;
        wait_cycles(36);
      end
      hit_mode = HITS_OFF;
      wait_cycles(60);
      read_counters();
      traffic(30);
      wait_cycles(2200);
      read_counters();
    end
    hit_mode    = HITS_WILD;
    hit_percent = 60;
    wait_cycles(800);
    hit_mode    = HITS_OFF;
    wait_cycles(2200);
    hot_rows();
    hit_mode    = HITS_OFF;
    wait_cycles(200);
    quiet(200);
    read_counters();
  endtask

  task automatic run_ring();
    logic [15:0] header;
    logic [15:0] data;
    start(6, 5, 9);
    traffic(30);
    set_full_age(2);
    wait_cycles(300);

    // Register map
    read_counters();
    ring_access(1, 1, 16'h0000, header, data);
    ring_access(0, 1, 16'h0000, header, data);
    ring_access(1, 1, 16'hfff3, header, data);
    ring_access(0, 1, 16'h0000, header, data);
    for (int address = 0; address <= 6; address++) begin
      ring_access(1, address == 1 ? 7 : address, 16'h0001, header, data);
    end
    ring_access(0, 1, 16'h0000, header, data);
    ring_access(0, 8'hff, 16'h0000, header, data);
    set_full_age(2);

    // Frames for other nodes and responses, back to back
    for (int k = 0; k < 40; k++) begin
      void'(ring_frame({1'b0, 1'(below(2)), 1'(below(2)), 5'(1 + below(31)), 8'(random32())}, 16'(random32())));
      void'(ring_frame({1'b1, 15'(random32())}, 16'(random32())));
      void'(ring_frame(request(0, 0, below(5)), 16'(random32())));
    end
    ring_gapless = 1;
    wait_ring(260);
    ring_gapless = 0;

    // Counters read while they move
    ring_traffic     = 1;
    ring_full_writes = 1;
    ring_percent     = 60;
    wait_cycles(2500);
    ring_traffic = 0;
    quiet(200);
    read_counters();
  endtask

  // A configuration write precedes each lone main reset, which is asserted
  // a few cycles after the write executed so that it meets the copy to the
  // main domain at a different point each time.
  task automatic run_main_reset();
    int index;
    start(6, 5, 9);
    ring_traffic = 1;
    ring_percent = 30;
    traffic(30);
    set_full_age(2);
    wait_cycles(600);
    for (int round = 0; round < 8; round++) begin
      index = ring_frame(request(1, 0, 1), 16'(1 + below(3)));
      wait_executed(index);
      wait_cycles(round * 2);
      main_reset(round < 4 ? 4 : 4 + below(20), round % 2 == 0 ? 0 : 9);
      void'(ring_frame(request(0, 0, 1), '0));
      while (cycle < main_release + 120 + round * 2) begin
        @(posedge clk);
      end
      void'(ring_frame(request(0, 0, 0), '0));
      void'(ring_frame(request(0, 0, 1), '0));
      wait_init();
      wait_cycles(250 + below(300));
    end
    ring_traffic = 0;
    quiet(200);
    read_counters();
  endtask

  // Each lone ring reset follows a FULL_AGE write by 0 to 7 ring cycles,
  // while the main domain keeps sweeping and learning.
  task automatic run_ring_reset();
    int index;
    start(6, 5, 9);
    ring_traffic     = 1;
    ring_percent     = 40;
    ring_reset_words = 1;
    traffic(30);
    set_full_age(2);
    wait_cycles(400);
    for (int round = 0; round < 8; round++) begin
      index = ring_frame(request(1, 0, 1), 16'h0001);
      wait_executed(index);
      wait_ring(round);
      ring_reset(4 + (round % 3) * 2);
      void'(ring_frame(request(0, 0, 4), '0));
      void'(ring_frame(request(0, 0, 1), '0));
      void'(ring_frame(request(0, 0, 3), '0));
      wait_cycles(200 + below(200));
      set_full_age(1);
      wait_cycles(100 + below(100));
    end

    // Entries learned after a last ring reset must hold 15 for 15 passes.
    ring_reset(4);
    learn_dense    = 1;
    learn_percent  = 80;
    others_percent = 1;
    wait_cycles(1100);
    learns_on      = 0;
    wait_cycles(12400);
    ring_traffic = 0;
    quiet(200);
    read_counters();
  endtask

  // Both resets at their minimum length, the ring reset placed 0 to 11 clk
  // cycles after the main reset
  task automatic run_both_reset();
    start(4, 4, 0);
    ring_traffic = 1;
    ring_percent = 30;
    traffic(40);
    set_full_age(1);
    wait_cycles(300);
    for (int round = 0; round < 8; round++) begin
      int offset;
      offset = (round * 5) % 12;
      void'(ring_frame(request(1, 0, 1), 16'(1 + below(3))));
      wait_cycles(below(8));
      fork
        main_reset(4, round % 2 == 0 ? 0 : 9);
        begin
          wait_cycles(offset);
          ring_reset(4);
          void'(ring_frame(request(0, 0, 0), '0));
          void'(ring_frame(request(0, 0, 1), '0));
        end
      join
      wait_init();
      set_full_age(1 + below(2));
      wait_cycles(200 + below(200));
    end
    ring_traffic = 0;
    quiet(200);
    read_counters();
  endtask

  task automatic run_workload();
    int          first;
    logic [15:0] header;
    logic [15:0] data;
    start(6, 5, 9);
    set_full_age(3);
    ring_traffic  = 1;
    ring_percent  = 10;
    stall_percent = 0;
    learn_percent = 40;
    traffic(100);
    hit_mode      = HITS_WILD;
    first = cycle;
    wait_cycles(4200);
    $display("FIGURE cycles %0d", cycle - first);
    $display("FIGURE pass_cycles %0d", pass_cycles);
    $display("FIGURE hits_offered %0d", hits_sent);
    ring_traffic = 0;
    quiet(200);
    read_counters();
    ring_access(0, 2, '0, header, data);
    $display("FIGURE hit_drops %0d", data);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  initial begin
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h85eb_ca6b);
    for (int k = 0; k < 8; k++) begin
      void'(random32());
    end
    for (int b = 0; b < 8; b++) begin
      last_bank_command[b] = -100;
    end
    for (int s = 0; s < SLOTS; s++) begin
      issued[s].valid     = 0;
      expect_del_valid[s] = 0;
      history_busy[s]     = 0;
      history_idle[s]     = 0;
      history_flag[s]     = 0;
      history_noflag[s]   = 0;
      history_expired[s]  = 0;
      history_learns[s]   = 0;
      history_drops_lo[s] = 0;
      history_drops_hi[s] = 0;
    end
    for (int d = 0; d < 17; d++) begin
      offset_count[d] = 0;
    end
    for (int w = 0; w < 16; w++) begin
      ring_sent[w].valid = 0;
      ring_sent[w].dropped = 0;
    end
    #1;
    case (test_name)
      "sweep":      run_sweep();
      "learn_sweep": run_learn_sweep();
      "reread":     run_reread();
      "overflow":   run_overflow();
      "ring":        run_ring();
      "main_reset":  run_main_reset();
      "ring_reset":  run_ring_reset();
      "both_reset":  run_both_reset();
      "workload":   run_workload();
      default:      fail({"unknown test ", test_name});
    endcase
    quiet(40);
    $display("Run %s: %0d cycles, %0d sweeps, %0d rereads, %0d hits, %0d learns, %0d deletes, %0d passes, at most %0d expiries in a word",
             test_name, cycle, sweeps_sent, rereads_sent, hits_sent, learns_sent, deletes_sent, passes, expiry_most);
    $display("Checked: %0d bitmap words (%0d all ones, %0d with hits queued at the read, %0d with hits in ingress), %0d owned sweeps, %0d expiries, %0d open choices, %0d ring responses (%0d refused)",
             bitmap.reads_checked, bitmap.reads_with_ones, bitmap.young_seen, bitmap.ingress_seen,
             ages.sweeps_checked, ages.expiries_checked, ages.open_choices, ring_responses, ring_errors);
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL: watchdog at %0t ns", $realtime);
    $finish;
  end

endmodule
