// ----------------------------------------------------------------------------
// age_engine_fourstate_tb.sv
// Unknown control outputs after reset and init
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

package fourstate_pkg;

  int   macros_seen;
  int   macros_unknown_at_start;
  int   macros_cleared;
  event check_start;
  event check_end;

endpackage

// ----------------------------------------------------------------------------
// Macro contents, bound into both SRAM models
// ----------------------------------------------------------------------------

module macro_contents #(
  parameter int WORDS = 128,
  parameter int WIDTH = 64
) (
  input logic [WIDTH-1:0] memory [WORDS]
);

  import fourstate_pkg::*;

  // Every bit must start unknown, or a model that starts at 0 would hide
  // reads of rows that initialization missed.
  always @(check_start) begin
    automatic bit all_unknown = 1'b1;
    for (int word = 0; word < WORDS; word++)
      for (int bit_index = 0; bit_index < WIDTH; bit_index++)
        if (memory[word][bit_index] !== 1'bx)
          all_unknown = 1'b0;
    macros_seen++;
    if (all_unknown)
      macros_unknown_at_start++;
    else
      $display("macro %m holds known bits at power-up");
  end

  // Without hits or learns every word stays at its cleared value
  always @(check_end) begin
    automatic int dirty = 0;
    for (int word = 0; word < WORDS; word++)
      if (memory[word] !== '0)
        dirty++;
    if (dirty == 0)
      macros_cleared++;
    else
      $display("macro %m has %0d words that are not 0 after init", dirty);
  end

endmodule

bind fakeregfile_128x64 macro_contents #(.WORDS(128), .WIDTH(64))  u_contents (.memory(memory));
bind fakeram7_64x256    macro_contents #(.WORDS(64),  .WIDTH(256)) u_contents (.memory(memory));

// ----------------------------------------------------------------------------
// Bench
// ----------------------------------------------------------------------------

module age_engine_fourstate_tb;

  import fourstate_pkg::*;

  localparam int  PIPES        = 8;
  localparam int  MACROS       = 8 * 10;
  localparam real CLK_HALF     = 0.444;
  localparam real RING_HALF    = 2.5;
  localparam int  RESET_CYCLES = 4;
  localparam int  INIT_CYCLES  = 136;
  localparam int  READY_MARGIN = 16;
  localparam int  WATCH_CYCLES = 2200;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [3:0]  hit_valid [PIPES];
  logic [63:0] hit_index [PIPES];
  logic        del_valid [PIPES];
  logic [15:0] del_index [PIPES];
  logic        learn_valid = 1'b0;
  logic        learn_ready;
  logic        learn_refresh = 1'b0;
  logic [15:0] learn_index = '0;
  logic        notify_valid;
  logic        notify_ready = 1'b1;
  logic [15:0] notify_index;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;

  initial
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      hit_valid[pipe] = '0;
      hit_index[pipe] = '0;
    end

  `define PIPE_PORTS(k) \
    .pipe``k``_hit_valid (hit_valid[k]), \
    .pipe``k``_hit_index (hit_index[k]), \
    .pipe``k``_del_valid (del_valid[k]), \
    .pipe``k``_del_index (del_index[k]),

  age_engine dut (
    .clk            (clk),
    .clk_ring       (clk_ring),
    .rst_n          (rst_n),
    .rst_ring_n     (rst_ring_n),
    `PIPE_PORTS(0)
    `PIPE_PORTS(1)
    `PIPE_PORTS(2)
    `PIPE_PORTS(3)
    `PIPE_PORTS(4)
    `PIPE_PORTS(5)
    `PIPE_PORTS(6)
    `PIPE_PORTS(7)
    .learn_valid    (learn_valid),
    .learn_ready    (learn_ready),
    .learn_refresh  (learn_refresh),
    .learn_index    (learn_index),
    .notify_valid   (notify_valid),
    .notify_ready   (notify_ready),
    .notify_index   (notify_index),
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
  // Clocks and resets
  // ==========================================================================

  always #(CLK_HALF)  clk      = !clk;
  always #(RING_HALF) clk_ring = !clk_ring;

  // Both resets are low from power-up for their minimum lengths and rise
  // between edges of their own clock.
  initial begin
    #(2 * CLK_HALF * RESET_CYCLES);
    rst_n = 1'b1;
  end

  initial begin
    #(2 * RING_HALF * RESET_CYCLES);
    rst_ring_n = 1'b1;
  end

  // ==========================================================================
  // Control signals under watch
  // ==========================================================================

  // Top outputs, each partition's control outputs, and the control inputs
  // that the top drives into each partition
  localparam int WATCHED = 2 + PIPES + 1 + 8 * 10;

  logic [WATCHED-1:0] watched;
  string              watched_name [WATCHED];

  `define PARTITION_CONTROL(k) \
    assign watched[11 + 10*k + 0] = dut.u_partition``k``.del_valid; \
    assign watched[11 + 10*k + 1] = dut.u_partition``k``.bitmap_valid; \
    assign watched[11 + 10*k + 2] = dut.u_partition``k``.expiry_valid; \
    assign watched[11 + 10*k + 3] = dut.u_partition``k``.learn_credit; \
    assign watched[11 + 10*k + 4] = dut.u_partition``k``.ring_out_valid; \
    assign watched[11 + 10*k + 5] = dut.u_partition``k``.sweep_valid; \
    assign watched[11 + 10*k + 6] = dut.u_partition``k``.sweep_owner; \
    assign watched[11 + 10*k + 7] = dut.u_partition``k``.merged_valid; \
    assign watched[11 + 10*k + 8] = dut.u_partition``k``.learn_valid; \
    assign watched[11 + 10*k + 9] = dut.u_partition``k``.delete_valid;

  assign watched[0]  = learn_ready;
  assign watched[1]  = notify_valid;
  assign watched[10] = ring_out_valid;
  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    assign watched[2 + pipe] = del_valid[pipe];
  end
  `PARTITION_CONTROL(0)
  `PARTITION_CONTROL(1)
  `PARTITION_CONTROL(2)
  `PARTITION_CONTROL(3)
  `PARTITION_CONTROL(4)
  `PARTITION_CONTROL(5)
  `PARTITION_CONTROL(6)
  `PARTITION_CONTROL(7)

  initial begin
    static string partition_ports [10] = '{"del_valid", "bitmap_valid", "expiry_valid",
                                           "learn_credit", "ring_out_valid", "sweep_valid",
                                           "sweep_owner", "merged_valid", "learn_valid",
                                           "delete_valid"};
    watched_name[0]  = "learn_ready";
    watched_name[1]  = "notify_valid";
    watched_name[10] = "ring_out_valid";
    for (int pipe = 0; pipe < PIPES; pipe++)
      watched_name[2 + pipe] = $sformatf("pipe%0d_del_valid", pipe);
    for (int partition = 0; partition < 8; partition++)
      for (int port = 0; port < 10; port++)
        watched_name[11 + 10*partition + port] = $sformatf("u_partition%0d.%s", partition, partition_ports[port]);
  end

  // Data that a high valid qualifies
  logic qualified_unknown;

  always_comb begin
    qualified_unknown = (notify_valid === 1'b1 && $isunknown(notify_index))
                     || (ring_out_valid === 1'b1 && $isunknown(ring_out_data));
    for (int pipe = 0; pipe < PIPES; pipe++)
      if (del_valid[pipe] === 1'b1 && $isunknown(del_index[pipe]))
        qualified_unknown = 1'b1;
  end

  `define PARTITION_DATA(k) \
    (dut.u_partition``k``.bitmap_valid === 1'b1 && $isunknown(dut.u_partition``k``.bitmap_data)) || \
    (dut.u_partition``k``.expiry_valid === 1'b1 && $isunknown(dut.u_partition``k``.expiry_mask))

  wire partition_data_unknown = `PARTITION_DATA(0) || `PARTITION_DATA(1) || `PARTITION_DATA(2)
                             || `PARTITION_DATA(3) || `PARTITION_DATA(4) || `PARTITION_DATA(5)
                             || `PARTITION_DATA(6) || `PARTITION_DATA(7);

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;
  int first_known = -1;
  int sweeps_seen = 0;

  task automatic report_unknown(int cycle);
    for (int index = 0; index < WATCHED; index++)
      if ($isunknown(watched[index]) && errors < 20)
        $display("FAIL cycle %0d: %s is %b", cycle, watched_name[index], watched[index]);
  endtask

  initial begin
    #(CLK_HALF / 4);
    -> check_start;

    // Release, synchronizer and the top's init wait
    for (int cycle = 0; cycle < RESET_CYCLES + INIT_CYCLES + READY_MARGIN; cycle++) begin
      @(negedge clk);
      if (first_known < 0 && !$isunknown(watched))
        first_known = cycle;
    end

    if (learn_ready !== 1'b1) begin
      $display("FAIL learn_ready is %b %0d cycles after power-up", learn_ready,
               RESET_CYCLES + INIT_CYCLES + READY_MARGIN);
      errors++;
    end

    // Two full passes of the sweep with every input idle
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(watched)) begin
        report_unknown(cycle);
        errors++;
      end
      if (qualified_unknown || partition_data_unknown) begin
        if (errors < 20)
          $display("FAIL cycle %0d: data under a high valid is unknown", cycle);
        errors++;
      end
      if (dut.u_partition0.bitmap_valid === 1'b1)
        sweeps_seen++;
    end

    -> check_end;
    #1;

    if (macros_seen != MACROS || macros_unknown_at_start != MACROS) begin
      $display("FAIL %0d of %0d macro models started unknown", macros_unknown_at_start, MACROS);
      errors++;
    end
    if (macros_cleared != MACROS) begin
      $display("FAIL %0d of %0d macros were cleared", macros_cleared, MACROS);
      errors++;
    end
    if (sweeps_seen < 1024) begin
      $display("FAIL partition 0 returned %0d bitmaps, fewer than a pass", sweeps_seen);
      errors++;
    end

    $display("fourstate: control known from cycle %0d, %0d signals watched for %0d cycles, %0d bitmaps from partition 0",
             first_known, WATCHED, WATCH_CYCLES, sweeps_seen);
    $display("fourstate: %0d macros started unknown, %0d cleared", macros_unknown_at_start, macros_cleared);
    if (errors == 0)
      $display("PASS fourstate");
    else
      $error("FAIL fourstate: %0d errors", errors);
    $finish;
  end

endmodule
