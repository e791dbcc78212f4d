// ----------------------------------------------------------------------------
// age_engine_tb.sv
// Self-checking testbench of the aging engine top
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module age_engine_tb;

  import age_ref_pkg::*;

  localparam int  PIPES           = 8;
  localparam int  INIT_CYCLES     = 136;
  localparam int  RING_LATENCY    = 18;
  localparam int  HISTORY         = 4096;
  localparam int  SETTLE_CYCLES   = 48;
  localparam int  WATCHDOG_CYCLES = 40000;
  localparam int  ERROR_LIMIT     = 10;
  localparam real NEVER_NS        = 1.0e12;
  localparam int  RING_IN_RESET   = -2;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic        clk;
  logic        clk_ring;
  logic        rst_n;
  logic        rst_ring_n;
  logic [3:0]  hit_valid [PIPES];
  logic [63:0] hit_index [PIPES];
  logic        del_valid [PIPES];
  logic [15:0] del_index [PIPES];
  logic        learn_valid;
  logic        learn_ready;
  logic        learn_refresh;
  logic [15:0] learn_index;
  logic        notify_valid;
  logic        notify_ready;
  logic [15:0] notify_index;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        scan_en;
  logic        test_mode;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  age_engine dut (
    .clk              (clk),
    .clk_ring         (clk_ring),
    .rst_n            (rst_n),
    .rst_ring_n       (rst_ring_n),
    .pipe0_hit_valid  (hit_valid[0]),
    .pipe0_hit_index  (hit_index[0]),
    .pipe0_del_valid  (del_valid[0]),
    .pipe0_del_index  (del_index[0]),
    .pipe1_hit_valid  (hit_valid[1]),
    .pipe1_hit_index  (hit_index[1]),
    .pipe1_del_valid  (del_valid[1]),
    .pipe1_del_index  (del_index[1]),
    .pipe2_hit_valid  (hit_valid[2]),
    .pipe2_hit_index  (hit_index[2]),
    .pipe2_del_valid  (del_valid[2]),
    .pipe2_del_index  (del_index[2]),
    .pipe3_hit_valid  (hit_valid[3]),
    .pipe3_hit_index  (hit_index[3]),
    .pipe3_del_valid  (del_valid[3]),
    .pipe3_del_index  (del_index[3]),
    .pipe4_hit_valid  (hit_valid[4]),
    .pipe4_hit_index  (hit_index[4]),
    .pipe4_del_valid  (del_valid[4]),
    .pipe4_del_index  (del_index[4]),
    .pipe5_hit_valid  (hit_valid[5]),
    .pipe5_hit_index  (hit_index[5]),
    .pipe5_del_valid  (del_valid[5]),
    .pipe5_del_index  (del_index[5]),
    .pipe6_hit_valid  (hit_valid[6]),
    .pipe6_hit_index  (hit_index[6]),
    .pipe6_del_valid  (del_valid[6]),
    .pipe6_del_index  (del_index[6]),
    .pipe7_hit_valid  (hit_valid[7]),
    .pipe7_hit_index  (hit_index[7]),
    .pipe7_del_valid  (del_valid[7]),
    .pipe7_del_index  (del_index[7]),
    .learn_valid      (learn_valid),
    .learn_ready      (learn_ready),
    .learn_refresh    (learn_refresh),
    .learn_index      (learn_index),
    .notify_valid     (notify_valid),
    .notify_ready     (notify_ready),
    .notify_index     (notify_index),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  age_model model;
  string    test_name;
  int       seed;
  int       errors;
  real      period_ns;
  real      ring_period_ns;
  bit       finished;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text);
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("%0d deletes expected, %0d of them optional, %0d loaded, %0d learns",
             model.records_mandatory + model.records_optional, model.records_optional, notify_loads, model.accepted);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    end
    $finish;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  int  cycle;
  int  ring_cycle;
  real edge_ns [HISTORY];

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8888;
    end
    #(0.3);
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    clk_ring       = 0;
    ring_period_ns = 5.0;
    #(1.1);
    forever begin
      #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
    end
  end

  always @(posedge clk) begin
    cycle                          <= cycle + 1;
    edge_ns[(cycle + 1) % HISTORY] <= $realtime;
  end

  always @(posedge clk_ring) begin
    ring_cycle <= ring_cycle + 1;
  end

  // Last main edge at or before a time
  function automatic int edge_at(real time_ns);
    int edge_number;
    edge_number = cycle;
    while (edge_number > 0 && edge_number > cycle - HISTORY + 2 && edge_ns[edge_number % HISTORY] > time_ns) begin
      edge_number--;
    end
    return edge_number;
  endfunction

  // ==========================================================================
  // Reset state
  // ==========================================================================

  bit  main_low;
  int  main_assert_edge;
  int  release_edge;
  int  start_edge;
  bit  started;
  real main_assert_ns;
  real busy_certain_end_ns;
  real busy_possible_end_ns;

  bit  ring_low;
  int  ring_assert_cycle;
  int  ring_release_cycle;
  real ring_assert_ns;
  real ring_release_ns;

  // Main domain reset window, in which outputs may still show old traffic
  function automatic bit main_reset_settling(int edge_number);
    return edge_number >= main_assert_edge && edge_number <= main_assert_edge + 4;
  endfunction

  function automatic bit busy_certain(real time_ns);
    return time_ns >= main_assert_ns + 3 * period_ns + 4 * ring_period_ns
           && time_ns < busy_certain_end_ns;
  endfunction

  function automatic bit busy_possible(real time_ns);
    if (time_ns >= main_assert_ns && time_ns < busy_possible_end_ns) begin
      return 1;
    end
    return time_ns >= ring_assert_ns && time_ns < ring_release_ns + 4 * ring_period_ns;
  endfunction

  // ==========================================================================
  // Configuration as held in both domains
  // ==========================================================================

  bit [3:0]  ring_full     [PIPES];
  bit        ring_control;
  bit [3:0]  main_full     [PIPES];
  bit [15:0] full_extra    [PIPES];
  int        full_settle   [PIPES];
  bit        main_control;
  bit        control_extra;
  int        control_settle;

  function automatic void update_configuration();
    for (int p = 0; p < PIPES; p++) begin
      if (cycle >= full_settle[p]) begin
        full_extra[p] = 0;
      end
      model.full_set[p] = (16'h1 << main_full[p]) | full_extra[p];
    end
    if (cycle >= control_settle) begin
      control_extra = 0;
    end
    model.gate_unknown = !main_control || control_extra;
  endfunction

  // ==========================================================================
  // Stimulus controls
  // ==========================================================================

  typedef struct {
    int        edge_number;
    bit [15:0] index;
    bit        refresh;
  } learn_request_t;

  typedef struct {
    int        edge_number;
    int        pipe;
    int        lane;
    bit [15:0] index;
  } hit_request_t;

  learn_request_t learn_queue [$];
  hit_request_t   hit_queue   [$];

  // Random hits
  int hit_percent;
  int hit_live_percent;
  int hit_pipe_mask;

  // Random hits are held below the bank queues' drain rate so that only the
  // overload test drops hits. A bucket per pipe and bank fills by one per hit
  // and leaks 5/8 per cycle, so a queue holds at most three rows.
  localparam real BUCKET_LEAK = 0.625;
  localparam real BUCKET_CAP  = 3.0;
  real bucket [PIPES][8];

  // Overload of one bank in each pipe of the mask, bank (pipe + overload_bank) mod 8
  bit overload_on;
  int overload_mask;
  int overload_bank;
  int overload_rows;
  int overload_count;

  // Random learns
  int learn_rate;
  int refresh_percent;

  // Notify ready pattern: 0 low, 1 high, 2 random, 3 high outside directed windows
  int ready_mode;
  int ready_percent;

  // Recently learned entries
  bit [15:0] live      [1024];
  int        live_count;

  function automatic bit [15:0] live_entry();
    if (live_count == 0) begin
      return 16'($urandom);
    end
    return live[$urandom % ((live_count < 1024) ? live_count : 1024)];
  endfunction

  // ==========================================================================
  // Main domain monitor and driver
  // ==========================================================================

  bit        notify_seen;
  bit [15:0] notify_seen_index;
  bit        ready_driven;
  int        transfers;
  int        notify_loads;
  int        pipe_edge  [$];
  bit [15:0] pipe_index [$];

  // Counter history for ring reads
  int history_deletes [HISTORY];
  int history_learns  [HISTORY];
  int history_expired_min [HISTORY][PIPES];
  int history_expired_max [HISTORY][PIPES];

  always @(negedge clk) begin
    if (!finished && model != null) begin
      main_step();
    end
  end

  function automatic void main_step();
    int edge_number;
    int next_edge;
    edge_number = cycle;
    next_edge   = cycle + 1;

    update_configuration();
    check_learn_ready(edge_number);
    check_notify(edge_number);
    check_pipes(edge_number);

    model.step(next_edge);
    while (model.messages.size() > 0) begin
      fail(model.messages.pop_front());
    end

    drive_hits(next_edge);
    drive_learn(next_edge);
    drive_ready(next_edge);

    history_deletes[edge_number % HISTORY] = transfers;
    history_learns[edge_number % HISTORY]  = model.accepted;
    for (int p = 0; p < PIPES; p++) begin
      history_expired_min[edge_number % HISTORY][p] = model.expired_min[p];
      history_expired_max[edge_number % HISTORY][p] = model.expired_max[p];
    end

    if (edge_number > WATCHDOG_CYCLES) begin
      fail("watchdog: run did not end");
      finish_run();
    end
  endfunction

  // --------------------------------------------------------------------------
  // learn_ready
  // --------------------------------------------------------------------------

  function automatic void check_learn_ready(int edge_number);
    int lowest;
    int highest;
    if (edge_number <= 2 || main_reset_settling(edge_number)) begin
      return;
    end
    if (learn_ready === 1'bx || learn_ready === 1'bz) begin
      fail("learn_ready is unknown");
      return;
    end
    if (main_low || edge_number < start_edge - 1) begin
      if (learn_ready) begin
        fail($sformatf("learn_ready high during reset or initialization (start edge %0d)", start_edge));
      end
      return;
    end
    if (edge_number == start_edge - 1) begin
      if (!learn_ready) begin
        fail($sformatf("learn_ready not high at edge %0d, %0d edges after reset release", edge_number, INIT_CYCLES));
      end
      return;
    end
    if (learn_ready) begin
      model.ready_seen(edge_number);
    end
    model.fifo_bounds(edge_number, lowest, highest);
    if (highest < 4 && !learn_ready) begin
      fail($sformatf("learn_ready low with at most %0d commands in the learn FIFO", highest));
    end
    if (lowest >= 4 && learn_ready) begin
      fail("learn_ready high with the learn FIFO full");
    end
  endfunction

  // --------------------------------------------------------------------------
  // Notify port
  // --------------------------------------------------------------------------

  function automatic void check_notify(int edge_number);
    bit transfer;
    bit can_load;
    bit settling;
    settling = main_reset_settling(edge_number);
    transfer = notify_seen && ready_driven;
    can_load = !notify_seen || transfer;

    if (transfer) begin
      transfers++;
      pipe_edge.push_back(edge_number + 2);
      pipe_index.push_back(notify_seen_index);
    end

    if (notify_valid === 1'bx && edge_number > 2 && !settling) begin
      fail("notify_valid is unknown");
    end else if (main_low || settling || edge_number < start_edge) begin
      if (notify_valid && !settling && edge_number > 2) begin
        fail("notify_valid high during reset or initialization");
      end
    end else if (notify_seen && !transfer) begin
      if (!notify_valid || notify_index !== notify_seen_index) begin
        fail($sformatf("notify withdrawn or changed before transfer (0x%04x to %0d/0x%04x)",
                       notify_seen_index, notify_valid, notify_index));
      end
    end else if (notify_valid) begin
      notify_loads++;
      void'(model.notify_load(edge_number, notify_index));
    end else if (can_load) begin
      model.notify_idle(edge_number);
    end

    notify_seen       = (notify_valid === 1'b1) && !main_low;
    notify_seen_index = notify_index;
  endfunction

  function automatic void drive_ready(int next_edge);
    bit ready;
    case (ready_mode)
      0:       ready = 0;
      1:       ready = 1;
      2:       ready = ($urandom % 100) < ready_percent;
      default: ready = !ready_forced_low(next_edge);
    endcase
    notify_ready = ready;
    ready_driven = ready;
  endfunction

  // --------------------------------------------------------------------------
  // Deletes at the pipes
  // --------------------------------------------------------------------------

  function automatic void check_pipes(int edge_number);
    bit        expect_valid;
    bit [15:0] expect_index;
    bit        settling;
    expect_valid = 0;
    expect_index = 0;
    while (pipe_edge.size() > 0 && pipe_edge[0] < edge_number) begin
      void'(pipe_edge.pop_front());
      void'(pipe_index.pop_front());
    end
    if (pipe_edge.size() > 0 && pipe_edge[0] == edge_number) begin
      expect_valid = 1;
      expect_index = pipe_index[0];
    end
    if (edge_number <= 2) begin
      return;
    end
    settling = edge_number >= main_assert_edge && edge_number <= main_assert_edge + 6;
    for (int k = 0; k < PIPES; k++) begin
      if (settling) begin
        continue;
      end
      if (del_valid[k] === expect_valid) begin
        if (expect_valid && del_index[k] !== expect_index) begin
          fail($sformatf("pipe%0d_del_index 0x%04x, transferred 0x%04x", k, del_index[k], expect_index));
        end
      end else begin
        fail($sformatf("pipe%0d_del_valid %0b, expected %0b (index 0x%04x)", k, del_valid[k], expect_valid, expect_index));
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Hits
  // --------------------------------------------------------------------------

  function automatic void drive_hits(int next_edge);
    bit        record;
    record = started && next_edge >= release_edge + 129 && !main_low;
    for (int k = 0; k < PIPES; k++) begin
      bit [3:0]  valid;
      bit [63:0] index;
      valid = 0;
      index = {$urandom, $urandom};
      for (int b = 0; b < 8; b++) begin
        bucket[k][b] = (bucket[k][b] > BUCKET_LEAK) ? bucket[k][b] - BUCKET_LEAK : 0.0;
      end
      for (int j = 0; j < 4; j++) begin
        if (((hit_pipe_mask >> k) & 1) && ($urandom % 100) < hit_percent) begin
          for (int attempt = 0; attempt < 4 && !valid[j]; attempt++) begin
            bit [15:0] candidate;
            candidate = (($urandom % 100) < hit_live_percent) ? live_entry() : 16'($urandom);
            if (bucket[k][candidate[8:6]] + 1.0 <= BUCKET_CAP) begin
              bucket[k][candidate[8:6]] += 1.0;
              valid[j]            = 1;
              index[16 * j +: 16] = candidate;
            end
          end
        end
      end
      if (overload_on && ((overload_mask >> k) & 1)) begin
        int bank;
        bank  = (k + overload_bank) % 8;
        valid = 4'hF;
        for (int j = 0; j < 4; j++) begin
          int row;
          row                 = (4 * overload_count + j) % overload_rows;
          index[16 * j +: 16] = {row[6:0], bank[2:0], 6'($urandom)};
        end
      end
      hit_valid[k] = valid;
      hit_index[k] = index;
    end
    overload_count++;

    // Directed hits replace lanes from lane 3 down
    while (hit_queue.size() > 0 && hit_queue[0].edge_number <= next_edge) begin
      hit_request_t request;
      int           lane;
      request = hit_queue.pop_front();
      if (request.edge_number < next_edge) begin
        continue;
      end
      lane = 3;
      while (lane > 0 && hit_valid[request.pipe][lane] && hit_index[request.pipe][16 * lane +: 16] != request.index) begin
        lane--;
      end
      if (request.lane >= 0) begin
        lane = request.lane;
      end
      if (!hit_valid[request.pipe][lane]) begin
        bucket[request.pipe][request.index[8:6]] += 1.0;
      end
      hit_valid[request.pipe][lane]           = 1;
      hit_index[request.pipe][16 * lane +: 16] = request.index;
    end

    if (record) begin
      for (int k = 0; k < PIPES; k++) begin
        for (int j = 0; j < 4; j++) begin
          if (hit_valid[k][j]) begin
            model.hit(next_edge, k, hit_index[k][16 * j +: 16]);
          end
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Learns
  // --------------------------------------------------------------------------

  bit        learn_offered;
  bit [15:0] learn_offered_index;
  bit        learn_offered_refresh;

  function automatic void drive_learn(int next_edge);
    bit        offer;
    bit [15:0] index;
    bit        refresh;
    offer   = 0;
    index   = 16'($urandom);
    refresh = 1'($urandom);

    if (learn_queue.size() > 0 && learn_queue[0].edge_number <= next_edge) begin
      offer   = 1;
      index   = learn_queue[0].index;
      refresh = learn_queue[0].refresh;
    end else if (learn_rate > 0 && started && !main_low && ($urandom % learn_rate) == 0) begin
      learn_request_t request;
      request.edge_number = next_edge;
      request.refresh     = ($urandom % 100) < refresh_percent;
      request.index       = request.refresh ? live_entry() : 16'($urandom);
      learn_queue.push_back(request);
      offer   = 1;
      index   = request.index;
      refresh = request.refresh;
    end

    learn_valid   = offer;
    learn_index   = index;
    learn_refresh = refresh;

    if (offer && learn_ready === 1'b1 && !main_low && started && next_edge >= start_edge) begin
      void'(learn_queue.pop_front());
      model.learn(next_edge, index, refresh);
      if (!refresh) begin
        live[live_count % 1024] = index;
        live_count++;
      end
    end
  endfunction

  // ==========================================================================
  // Ring
  // ==========================================================================

  typedef struct {
    int        id;
    bit [15:0] header;
    bit [15:0] data;
    int        send_cycle;
    real       send_ns;
    int        send_at;
    bit        gap;
  } frame_t;

  frame_t    ring_send     [$];
  frame_t    ring_flight   [$];
  int        ring_next_id;
  bit        ring_done     [int];
  bit [15:0] ring_reply    [int];
  bit [15:0] ring_reply_header [int];

  // Words driven, by ring cycle
  bit        sent_valid  [64];
  bit        sent_header [64];
  int        sent_frame  [64];

  // Expected data word of the frame now leaving
  bit        out_data_due;
  bit [15:0] out_data_expected;
  bit        out_data_any;
  bit        out_data_counter;
  frame_t    out_frame;

  always @(negedge clk_ring) begin
    if (!finished && model != null) begin
      ring_step();
    end
  end

  function automatic void ring_step();
    int  slot;
    int  source;
    bit  quiet;
    slot   = ring_cycle % 64;
    source = (ring_cycle - RING_LATENCY + 64) % 64;

    // Output side
    quiet = ring_low || (ring_cycle >= ring_assert_cycle && ring_cycle <= ring_assert_cycle + 3) || ring_cycle < 8;
    if (!quiet) begin
      if (ring_out_valid !== sent_valid[source]) begin
        fail($sformatf("ring_out_valid %0b, expected %0b", ring_out_valid, sent_valid[source]));
        out_data_due = 0;
      end else if (sent_valid[source] && sent_header[source]) begin
        ring_header_out(sent_frame[source]);
      end else if (sent_valid[source]) begin
        ring_data_out();
      end
    end else if (ring_low && ring_out_valid === 1'b1 && ring_cycle > ring_assert_cycle + 3) begin
      fail("ring_out_valid high during ring reset");
    end

    // Input side
    sent_valid[slot]  = 0;
    sent_header[slot] = 0;
    if (ring_send.size() > 0 && ring_send[0].send_cycle < 0 && ring_may_start(ring_send[0].send_at)) begin
      ring_send[0].send_cycle = ring_cycle;
      ring_send[0].send_ns  = $realtime;
      ring_in_valid         = 1;
      ring_in_data          = ring_send[0].header;
      sent_valid[slot]      = !ring_words_dropped();
      sent_header[slot]     = 1;
      sent_frame[slot]      = ring_send[0].id;
      if (sent_valid[slot]) begin
        ring_flight.push_back(ring_send[0]);
      end
    end else if (ring_send.size() > 0 && ring_send[0].send_cycle >= 0 && ring_send[0].gap
                 && ring_cycle == ring_send[0].send_cycle + 1) begin
      ring_in_valid = 0;
      ring_in_data  = ring_send[0].data;
    end else if (ring_send.size() > 0 && ring_send[0].send_cycle >= 0) begin
      frame_t frame;
      frame            = ring_send.pop_front();
      ring_in_valid    = 1;
      ring_in_data     = frame.data;
      sent_valid[slot] = !ring_words_dropped();
      sent_frame[slot] = frame.id;
      if (!sent_valid[slot]) begin
        ring_done[frame.id]     = 1;
        ring_reply[frame.id]    = 16'hDEAD;
        ring_reply_header[frame.id] = 16'hDEAD;
      end
    end else begin
      ring_in_valid = 0;
      ring_in_data  = 16'($urandom);
    end
  endfunction

  // Frames marked for the reset test go only while the ring is in reset
  function automatic bit ring_may_start(int send_at);
    if (send_at == RING_IN_RESET) begin
      return ring_low;
    end
    return !ring_low && ring_cycle >= ring_release_cycle && ring_cycle >= send_at;
  endfunction

  // A word driven now is sampled at the next ring edge
  function automatic bit ring_words_dropped();
    return ring_low || ring_cycle + 1 <= ring_release_cycle;
  endfunction

  // --------------------------------------------------------------------------
  // Frame leaving the ring
  // --------------------------------------------------------------------------

  function automatic void ring_header_out(int id);
    frame_t    frame;
    bit [4:0]  hop;
    bit [7:0]  address;
    bit        write;
    bit [15:0] expect_header;
    bit        error_may;
    bit        error_must;
    bit [15:0] value;
    bit        value_any;
    real       exec_lo;
    real       exec_hi;
    int        found;

    found = -1;
    foreach (ring_flight[i]) begin
      if (ring_flight[i].id == id) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail("ring frame left the ring twice");
      return;
    end
    frame = ring_flight[found];
    ring_flight.delete(found);

    hop     = frame.header[12:8];
    address = frame.header[7:0];
    write   = frame.header[14];

    out_data_due     = 1;
    out_data_any     = 0;
    out_data_counter = 0;
    out_frame        = frame;

    // Responses and requests beyond the last node pass through
    if (frame.header[15] || hop >= 9) begin
      expect_header = frame.header;
      if (!frame.header[15]) begin
        expect_header[12:8] = hop - 9;
      end
      out_data_expected = frame.data;
      compare_header(frame, expect_header);
      return;
    end

    exec_lo = frame.send_ns + (2 * hop) * ring_period_ns - ring_period_ns;
    exec_hi = frame.send_ns + (2 * hop + 2) * ring_period_ns;
    error_must = 0;
    error_may  = 0;
    value      = 0;
    value_any  = 0;

    if (hop == 0) begin
      top_register(write, address, frame.data, exec_lo, exec_hi, error_may, error_must, value, value_any);
    end else begin
      partition_register(node_partition(hop), write, address, frame.data, exec_lo, exec_hi,
                         error_may, error_must, value, value_any);
    end
    if (frame.gap) begin
      error_may        = 1;
      error_must       = 1;
      out_data_counter = 0;
    end

    expect_header = {1'b1, write, 1'b0, 5'd0, address};
    if (ring_out_data[13] && !error_may) begin
      fail($sformatf("ring error response to header 0x%04x", frame.header));
    end
    if (!ring_out_data[13] && error_must) begin
      fail($sformatf("ring access with header 0x%04x not refused", frame.header));
    end
    expect_header[13] = ring_out_data[13];
    compare_header(frame, expect_header);

    if (ring_out_data[13]) begin
      out_data_expected = 0;
      out_data_any      = 0;
      out_data_counter  = 0;
    end else begin
      out_data_expected = value;
      out_data_any      = value_any;
      ring_apply(hop, write, address, frame.data);
    end
    if (write && address == 8'h01 && !frame.gap) begin
      ring_settle(hop);
    end
  endfunction

  function automatic void compare_header(frame_t frame, bit [15:0] expected);
    if (ring_out_data !== expected) begin
      fail($sformatf("ring header 0x%04x for request 0x%04x, expected 0x%04x", ring_out_data, frame.header, expected));
    end
    ring_reply_header[frame.id] = ring_out_data;
  endfunction

  function automatic void ring_data_out();
    if (!out_data_due) begin
      return;
    end
    out_data_due = 0;
    if (!out_data_any && ring_out_data !== out_data_expected) begin
      fail($sformatf("ring data 0x%04x for request 0x%04x/0x%04x, expected 0x%04x",
                     ring_out_data, out_frame.header, out_frame.data, out_data_expected));
    end
    if (out_data_counter) begin
      check_counter(out_frame, ring_out_data);
    end
    ring_done[out_frame.id]  = 1;
    ring_reply[out_frame.id] = ring_out_data;
  endfunction

  function automatic int node_partition(int hop);
    return (hop <= 4) ? hop - 1 : 12 - hop;
  endfunction

  // --------------------------------------------------------------------------
  // Register model of the nodes
  // --------------------------------------------------------------------------

  function automatic void top_register(bit write, bit [7:0] address, bit [15:0] data, real exec_lo, real exec_hi,
                                       output bit error_may, output bit error_must,
                                       output bit [15:0] value, output bit value_any);
    bit busy_must;
    bit busy_may;
    busy_must  = busy_certain(exec_lo) && busy_certain(exec_hi);
    busy_may   = busy_possible(exec_lo) || busy_possible(exec_hi);
    error_may  = 0;
    error_must = 0;
    value      = 0;
    value_any  = 0;
    case (address)
      8'h00: begin
        error_must = write;
        error_may  = write;
        value      = busy_must ? 16'h1 : 16'h0;
        value_any  = busy_may && !busy_must;
      end
      8'h01: begin
        error_must = busy_must;
        error_may  = busy_may;
        value      = write ? {15'd0, data[0]} : {15'd0, ring_control};
      end
      8'h02, 8'h03, 8'h04, 8'h05, 8'h06: begin
        error_must       = write || busy_must;
        error_may        = write || busy_may;
        value_any        = 1;
        out_data_counter = !write;
      end
      default: begin
        error_must = 1;
        error_may  = 1;
      end
    endcase
  endfunction

  function automatic void partition_register(int p, bit write, bit [7:0] address, bit [15:0] data,
                                             real exec_lo, real exec_hi,
                                             output bit error_may, output bit error_must,
                                             output bit [15:0] value, output bit value_any);
    bit busy_must;
    bit busy_may;
    busy_must  = busy_certain(exec_lo) && busy_certain(exec_hi);
    busy_may   = busy_possible(exec_lo) || busy_possible(exec_hi);
    error_may  = 0;
    error_must = 0;
    value      = 0;
    value_any  = 0;
    case (address)
      8'h00: begin
        error_must = write;
        error_may  = write;
        value      = busy_must ? 16'h1 : 16'h0;
        value_any  = busy_may && !busy_must;
        if (model.drops_possible[p]) begin
          value_any = 1;
        end
      end
      8'h01: begin
        error_must = busy_must || (write && data[3:0] == 0);
        error_may  = busy_may || (write && data[3:0] == 0);
        value      = write ? {12'd0, data[3:0]} : {12'd0, ring_full[p]};
      end
      8'h02, 8'h03, 8'h04: begin
        error_must       = write || busy_must;
        error_may        = write || busy_may;
        value_any        = 1;
        out_data_counter = !write;
      end
      default: begin
        error_must = 1;
        error_may  = 1;
      end
    endcase
  endfunction

  // Effect of an access that was served without error
  function automatic void ring_apply(int hop, bit write, bit [7:0] address, bit [15:0] data);
    int p;
    if (!write) begin
      return;
    end
    if (hop == 0 && address == 8'h01) begin
      control_extra  = control_extra || (main_control != data[0]);
      ring_control   = data[0];
      main_control   = data[0];
    end
    if (hop != 0 && address == 8'h01) begin
      p              = node_partition(hop);
      full_extra[p] |= 16'h1 << main_full[p];
      ring_full[p]   = data[3:0];
      main_full[p]   = data[3:0];
    end
  endfunction

  // A configuration write has been answered, so the main domain settles soon
  function automatic void ring_settle(int hop);
    if (main_low || cycle < start_edge) begin
      return;
    end
    if (hop == 0) begin
      control_settle = cycle + SETTLE_CYCLES;
    end else begin
      full_settle[node_partition(hop)] = cycle + SETTLE_CYCLES;
    end
  endfunction

  // Main-domain effect of a write, from the moment it is sent
  function automatic void ring_write_sent(int hop, bit [7:0] address, bit [15:0] data);
    if (hop == 0 && address == 8'h01) begin
      control_extra  = 1;
      control_settle = 1 << 30;
    end
    if (hop >= 1 && hop <= 8 && address == 8'h01 && data[3:0] != 0) begin
      int p;
      p              = node_partition(hop);
      full_extra[p] |= 16'h1 << data[3:0];
      full_settle[p] = 1 << 30;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Counter reads
  // --------------------------------------------------------------------------

  function automatic void check_counter(frame_t frame, bit [15:0] value);
    int  hop;
    int  address;
    int  window_lo;
    int  window_hi;
    real exec_ns;
    int  lowest;
    int  highest;
    if (main_low || cycle < start_edge) begin
      return;
    end
    hop       = frame.header[12:8];
    address   = frame.header[7:0];
    exec_ns   = frame.send_ns + (2 * hop + 1) * ring_period_ns;
    window_lo = edge_at(exec_ns - 13 * ring_period_ns) - 2;
    window_hi = edge_at(exec_ns + 2 * ring_period_ns) + 1;
    if (window_lo < main_assert_edge + 4 && window_hi > main_assert_edge) begin
      window_lo = main_assert_edge;
    end
    lowest  = 1 << 30;
    highest = 0;

    if (hop == 0) begin
      case (address)
        2: begin
          if (!model.passes_ok(value, window_lo, window_hi)) begin
            fail($sformatf("PASSES %0d outside the passes of edges %0d to %0d", value, window_lo, window_hi));
          end
          return;
        end
        3: history_range(0, window_lo, window_hi, lowest, highest);
        4: begin
          if (counter_quiet && (value < model.cancel_min || value > model.cancel_max)) begin
            fail($sformatf("CANCELS %0d outside %0d to %0d", value, model.cancel_min, model.cancel_max));
          end
          return;
        end
        5: history_range(1, window_lo, window_hi, lowest, highest);
        6: begin
          if (!model.last_pass_ok(value, window_lo, window_hi)) begin
            fail($sformatf("LAST_PASS %0d not a pass length near edges %0d to %0d", value, window_lo, window_hi));
          end
          return;
        end
        default: return;
      endcase
    end else begin
      int p;
      p = node_partition(hop);
      case (address)
        2: begin
          if (model.drops_possible[p]) begin
            return;
          end
          lowest  = planned_drops(p, window_lo - 4);
          highest = planned_drops(p, window_hi);
        end
        3: begin
          if (model.slip > 0) begin
            return;
          end
          for (int e = window_lo - 12; e <= window_hi; e++) begin
            if (e >= 0 && e > cycle - HISTORY + 2 && e <= cycle) begin
              lowest  = (history_expired_min[e % HISTORY][p] < lowest) ? history_expired_min[e % HISTORY][p] : lowest;
              highest = (history_expired_max[e % HISTORY][p] > highest) ? history_expired_max[e % HISTORY][p] : highest;
            end
          end
        end
        4: begin
          lowest  = partition_learns(p, window_lo, 1);
          highest = partition_learns(p, window_hi, 0);
        end
        default: return;
      endcase
    end
    if ((value < lowest || value > highest) && lowest <= highest) begin
      fail($sformatf("counter 0x%02x of hop %0d reads %0d, expected %0d to %0d (edges %0d to %0d)",
                     address, hop, value, lowest, highest, window_lo, window_hi));
    end
  endfunction

  bit counter_quiet;

  // Bursts that drop one hit in every lane, by their drop sampling edge
  int drop_burst_edge [$];
  int drop_burst_pipe [$];

  function automatic int planned_drops(int p, int edge_number);
    int count;
    count = 0;
    foreach (drop_burst_edge[i]) begin
      if (drop_burst_pipe[i] == p && drop_burst_edge[i] <= edge_number) begin
        count += 4;
      end
    end
    return count;
  endfunction

  function automatic void history_range(bit learns, int window_lo, int window_hi,
                                        inout int lowest, inout int highest);
    for (int e = window_lo; e <= window_hi; e++) begin
      if (e >= 0 && e > cycle - HISTORY + 2 && e <= cycle) begin
        int count;
        count   = learns ? history_learns[e % HISTORY] : history_deletes[e % HISTORY];
        lowest  = (count < lowest) ? count : lowest;
        highest = (count > highest) ? count : highest;
      end
    end
  endfunction

  // Learns that left partition p's queue by the edge: for certain, or possibly
  function automatic int partition_learns(int p, int edge_number, bit certain);
    int count;
    count = 0;
    foreach (model.owner_learns[p][i]) begin
      int index;
      index = model.owner_learns[p][i];
      if (certain ? (model.learns[index].dispatch_hi + 26 <= edge_number)
                  : (model.learns[index].dispatch_lo + 2 <= edge_number)) begin
        count++;
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Ring access tasks
  // ==========================================================================

  task automatic ring_post(int hop, bit write, bit [7:0] address, bit [15:0] data, output int id,
                           input int send_at = 0);
    frame_t frame;
    frame.id       = ring_next_id++;
    frame.header   = {1'b0, write, 1'b0, 5'(hop), address};
    frame.data     = data;
    frame.send_cycle = -1;
    frame.send_ns  = 0.0;
    frame.send_at  = send_at;
    frame.gap      = 0;
    ring_done[frame.id] = 0;
    if (write) begin
      ring_write_sent(hop, address, data);
    end
    ring_send.push_back(frame);
    id = frame.id;
  endtask

  task automatic ring_post_raw(bit [15:0] header, bit [15:0] data, output int id, input bit gap = 0);
    frame_t frame;
    frame.id       = ring_next_id++;
    frame.header   = header;
    frame.data     = data;
    frame.send_cycle = -1;
    frame.send_ns  = 0.0;
    frame.send_at  = 0;
    frame.gap      = gap;
    ring_done[frame.id] = 0;
    ring_send.push_back(frame);
    id = frame.id;
  endtask

  task automatic ring_wait(int id);
    int limit;
    limit = 400;
    while (!ring_done[id] && limit > 0) begin
      @(negedge clk_ring);
      limit--;
    end
    if (!ring_done[id]) begin
      fail($sformatf("ring frame %0d got no answer", id));
    end
  endtask

  task automatic ring_access(int hop, bit write, bit [7:0] address, bit [15:0] data,
                             output bit [15:0] header, output bit [15:0] reply);
    int id;
    ring_post(hop, write, address, data, id);
    ring_wait(id);
    header = ring_reply_header.exists(id) ? ring_reply_header[id] : 16'hDEAD;
    reply  = ring_reply.exists(id) ? ring_reply[id] : 16'hDEAD;
  endtask

  task automatic ring_read(int hop, bit [7:0] address, output bit [15:0] reply);
    bit [15:0] header;
    ring_access(hop, 0, address, 0, header, reply);
  endtask

  task automatic ring_write(int hop, bit [7:0] address, bit [15:0] data);
    bit [15:0] header;
    bit [15:0] reply;
    ring_access(hop, 1, address, data, header, reply);
  endtask

  // Partition p sits at this hop
  function automatic int partition_hop(int p);
    return (p <= 3) ? p + 1 : 12 - p;
  endfunction

  // FULL_AGE of every partition, then wait until the main domain uses it
  task automatic configure_full(int value, int value_high = 0);
    int ids [PIPES];
    for (int p = 0; p < PIPES; p++) begin
      ring_post(partition_hop(p), 1, 8'h01, 16'((p >= 4 && value_high != 0) ? value_high : value), ids[p]);
    end
    for (int p = 0; p < PIPES; p++) begin
      ring_wait(ids[p]);
    end
    wait_cycles(SETTLE_CYCLES + 2);
  endtask

  // ==========================================================================
  // Reset tasks
  // ==========================================================================

  // Assert rst_n now for the given number of clk cycles, release mid-cycle
  task automatic main_reset(int low_cycles, real phase_ns);
    #(phase_ns);
    rst_n               = 0;
    main_low            = 1;
    main_assert_edge    = cycle;
    main_assert_ns      = $realtime;
    busy_certain_end_ns  = NEVER_NS;
    busy_possible_end_ns = NEVER_NS;
    started             = 0;
    start_edge          = 1 << 30;
    learn_queue.delete();
    hit_queue.delete();
    learn_rate          = 0;

    // Outputs may still show traffic until the synchronized reset acts
    repeat (4) @(negedge clk);
    model.reset_main();
    transfers = 0;
    for (int p = 0; p < PIPES; p++) begin
      full_extra[p] |= 16'h1 << 15;
      full_settle[p] = 1 << 30;
    end
    control_extra  = control_extra || !main_control;
    control_settle = 1 << 30;

    repeat (low_cycles - 4) @(posedge clk);
    #(period_ns / 4.0);
    rst_n    = 1;
    main_low = 0;
    release_edge = cycle + 2;
    start_main();
  endtask

  // The main domain holds the configuration again three ring cycles after R,
  // long before the first word
  task automatic start_main();
    start_edge          = release_edge + INIT_CYCLES + 1;
    busy_certain_end_ns = $realtime + (release_edge - cycle + 128 - 1) * period_ns;
    busy_possible_end_ns = $realtime + (release_edge - cycle + INIT_CYCLES + 1) * period_ns + 4 * ring_period_ns;
    started             = 1;
    model.start(start_edge);
    for (int p = 0; p < PIPES; p++) begin
      if (full_settle[p] == 1 << 30) begin
        full_settle[p] = release_edge + SETTLE_CYCLES;
      end
    end
    if (control_settle == 1 << 30) begin
      control_settle = release_edge + SETTLE_CYCLES;
    end
  endtask

  task automatic ring_reset(int low_cycles, real phase_ns);
    #(phase_ns);
    rst_ring_n      = 0;
    ring_low        = 1;
    ring_assert_cycle = ring_cycle;
    ring_assert_ns  = $realtime;
    ring_release_cycle = 1 << 30;
    ring_release_ns  = NEVER_NS;
    ring_flight.delete();
    out_data_due = 0;
    for (int s = 0; s < 64; s++) begin
      sent_valid[s] = 0;
    end
    foreach (ring_done[id]) begin
      if (!ring_done[id]) begin
        ring_done[id]     = 1;
        ring_reply[id]    = 16'hDEAD;
        ring_reply_header[id] = 16'hDEAD;
      end
    end
    ring_control = 1;
    for (int p = 0; p < PIPES; p++) begin
      if (ring_full[p] != 15) begin
        full_extra[p] |= 16'h1 << main_full[p];
        full_settle[p] = 1 << 30;
      end
      ring_full[p] = 15;
      main_full[p] = 15;
    end
    if (!main_control) begin
      control_extra  = 1;
      control_settle = 1 << 30;
    end
    main_control = 1;

    repeat (low_cycles) @(posedge clk_ring);
    #(ring_period_ns / 4.0);
    rst_ring_n       = 1;
    ring_low         = 0;
    ring_release_cycle = ring_cycle + 2;
    ring_release_ns  = $realtime + 2 * ring_period_ns;
    for (int p = 0; p < PIPES; p++) begin
      if (full_settle[p] == 1 << 30 && !main_low) begin
        full_settle[p] = cycle + SETTLE_CYCLES + 12;
      end
    end
    if (control_settle == 1 << 30 && !main_low) begin
      control_settle = cycle + SETTLE_CYCLES + 12;
    end
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_edge(int edge_number);
    while (cycle < edge_number) begin
      @(negedge clk);
    end
  endtask

  // Issue edge of word w in pass p, when the sweep never stalls
  function automatic int issue_edge(int pass_number, int word);
    return start_edge + pass_number * WORDS + word;
  endfunction

  task automatic learn_at(int edge_number, bit [15:0] index, bit refresh);
    learn_request_t request;
    request.edge_number = edge_number;
    request.index       = index;
    request.refresh     = refresh;
    learn_queue.push_back(request);
  endtask

  task automatic hit_at(int edge_number, int pipe, bit [15:0] index);
    hit_request_t request;
    request.edge_number = edge_number;
    request.pipe        = pipe;
    request.lane        = -1;
    request.index       = index;
    hit_queue.push_back(request);
  endtask

  // Both resets from power-up, then wait for the engine to run
  task automatic power_up();
    rst_n        = 0;
    rst_ring_n   = 0;
    main_low     = 1;
    ring_low     = 1;
    main_assert_edge = 0;
    main_assert_ns   = 0.0;
    ring_assert_cycle  = 0;
    ring_assert_ns   = 0.0;
    repeat (5) @(posedge clk_ring);
    #(ring_period_ns / 4.0);
    rst_ring_n       = 1;
    ring_low         = 0;
    ring_release_cycle = ring_cycle + 2;
    ring_release_ns  = $realtime + 2 * ring_period_ns;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n        = 1;
    main_low     = 0;
    release_edge = cycle + 2;
    start_main();
    wait_edge(start_edge + 8 * 6);
  endtask

  // Stop stimulus once every planned learn is in
  task automatic drain();
    int limit;
    hit_percent = 0;
    overload_on = 0;
    ready_mode  = 1;
    limit       = 0;
    while (learn_queue.size() > 0 && limit < 2000) begin
      @(negedge clk);
      limit++;
    end
    learn_rate = 0;
    wait_cycles(40);
  endtask

  // Every register once the sweep is stopped and the deletes are out
  task automatic final_registers();
    int        ids [PIPES][5];
    int        top [7];
    int        quiet;
    int        expired_sum;
    bit [15:0] value;

    learn_rate  = 0;
    hit_percent = 0;
    ready_mode  = 1;
    ring_write(0, 8'h01, 16'h0000);
    quiet = 0;
    while (quiet < 60) begin
      @(negedge clk);
      quiet = notify_valid ? 0 : quiet + 1;
    end
    if (model.mandatory_left(cycle) > 0 && model.slip == 0) begin
      fail($sformatf("%0d expected deletes never came out", model.mandatory_left(cycle)));
    end

    counter_quiet = 1;
    for (int a = 0; a < 7; a++) begin
      ring_post(0, 0, 8'(a), 0, top[a]);
    end
    for (int p = 0; p < PIPES; p++) begin
      for (int a = 0; a < 5; a++) begin
        ring_post(partition_hop(p), 0, 8'(a), 0, ids[p][a]);
      end
    end
    ring_wait(ids[PIPES - 1][4]);
    counter_quiet = 0;

    if (ring_reply[top[3]] != 16'(transfers)) begin
      fail($sformatf("DELETES %0d, notify transfers %0d", ring_reply[top[3]], transfers));
    end
    if (ring_reply[top[5]] != 16'(model.accepted)) begin
      fail($sformatf("LEARNS %0d, accepted %0d", ring_reply[top[5]], model.accepted));
    end
    if (ring_reply[top[1]] != 0) begin
      fail($sformatf("CONTROL %0d after disabling the sweep", ring_reply[top[1]]));
    end
    expired_sum = 0;
    for (int p = 0; p < PIPES; p++) begin
      expired_sum += ring_reply[ids[p][3]];
      if (ring_reply[ids[p][4]] != 16'(model.part_accepted[p])) begin
        fail($sformatf("LEARNS of partition %0d is %0d, sent %0d", p, ring_reply[ids[p][4]], model.part_accepted[p]));
      end
    end
    if (16'(expired_sum) != 16'(ring_reply[top[3]] + ring_reply[top[4]])) begin
      fail($sformatf("EXPIRED sum %0d, DELETES %0d plus CANCELS %0d",
                     expired_sum, ring_reply[top[3]], ring_reply[top[4]]));
    end
  endtask

  task automatic pass_figure();
    bit [15:0] value;
    ring_read(0, 8'h06, value);
    $display("FIGURE pass_cycles %0d", value);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  `include "age_engine_tests.svh"

  // ==========================================================================
  // Start
  // ==========================================================================

  initial begin
    errors        = 0;
    finished      = 0;
    cycle           = 0;
    ring_cycle      = 0;
    rst_n         = 0;
    rst_ring_n    = 0;
    learn_valid   = 0;
    learn_refresh = 0;
    learn_index   = 0;
    notify_ready  = 0;
    ring_in_valid = 0;
    ring_in_data  = 0;
    scan_en       = 0;
    test_mode     = 0;
    scan_in       = 0;
    for (int k = 0; k < PIPES; k++) begin
      hit_valid[k] = 0;
      hit_index[k] = 0;
      for (int b = 0; b < 8; b++) begin
        bucket[k][b] = 0.0;
      end
    end
    for (int s = 0; s < 64; s++) begin
      sent_valid[s]  = 0;
      sent_header[s] = 0;
      sent_frame[s]  = 0;
    end
    for (int e = 0; e < HISTORY; e++) begin
      edge_ns[e]      = 0.0;
      history_deletes[e] = 0;
      history_learns[e]  = 0;
      for (int p = 0; p < PIPES; p++) begin
        history_expired_min[e][p] = 0;
        history_expired_max[e][p] = 0;
      end
    end
    for (int p = 0; p < PIPES; p++) begin
      ring_full[p]   = 15;
      main_full[p]   = 15;
      full_extra[p]  = 0;
      full_settle[p] = 0;
    end
    ring_control      = 1;
    main_control      = 1;
    control_extra     = 0;
    control_settle    = 0;
    main_low          = 1;
    ring_low          = 1;
    started           = 0;
    start_edge        = 1 << 30;
    release_edge      = 1 << 30;
    main_assert_edge  = 0;
    ring_assert_cycle   = 0;
    ring_release_cycle  = 1 << 30;
    main_assert_ns    = 0.0;
    ring_assert_ns    = 0.0;
    ring_release_ns   = NEVER_NS;
    busy_certain_end_ns  = NEVER_NS;
    busy_possible_end_ns = NEVER_NS;
    notify_seen       = 0;
    notify_seen_index = 0;
    ready_driven      = 0;
    transfers         = 0;
    notify_loads      = 0;
    hit_percent       = 0;
    hit_live_percent  = 0;
    hit_pipe_mask     = 8'hFF;
    overload_on       = 0;
    overload_mask     = 0;
    overload_bank     = 0;
    overload_rows     = 64;
    overload_count    = 0;
    learn_rate        = 0;
    refresh_percent   = 0;
    ready_mode        = 1;
    ready_percent     = 100;
    live_count        = 0;
    ring_next_id      = 0;
    out_data_due      = 0;
    out_data_any      = 0;
    out_data_counter  = 0;
    counter_quiet     = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    model = new();
    model.verbose = $test$plusargs("verbose");
    if ($value$plusargs("trace=%h", model.trace)) begin
      $display("tracing entry 0x%04x", model.trace);
    end

    case (test_name)
      "workload":     test_workload();
      "learn_sweep":  test_learn_sweep();
      "notify_learn": test_notify_learn();
      "sparse":       test_sparse();
      "overload":     test_overload();
      "backpressure": test_backpressure();
      "main_reset":   test_main_reset();
      "ring_reset":   test_ring_reset();
      "both_resets":  test_both_resets();
      "ring":         test_ring();
      "hit_paths":    test_hit_paths();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
