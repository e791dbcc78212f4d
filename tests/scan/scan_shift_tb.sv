// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift through every scan chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// ----------------------------------------------------------------------------
// One chain
// ----------------------------------------------------------------------------

// Drives a random pattern into scan_in between rising edges and reads
// scan_out at the same points. Every scan flop has only QN, so a chain of odd
// length returns the pattern inverted. The output must stay unknown until
// the first bit has passed every flop, and then follow the pattern.
module scan_chain_check #(
  parameter int CHAIN   = 0,
  parameter int PATTERN = 256
) (
  input  logic clk,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output int   errors
);

  int length;
  bit invert;
  bit pattern [PATTERN];
  int early;
  int wrong;
  int first_wrong;

  initial begin
    done   = 1'b0;
    errors = 0;
    early  = 0;
    wrong  = 0;
    first_wrong = -1;
    for (int index = 0; index < PATTERN; index++)
      pattern[index] = $urandom;
    scan_in = pattern[0];

    if (!$value$plusargs($sformatf("chain%0d=%%d", CHAIN), length) || length < 1) begin
      $display("FAIL chain %0d: no length given", CHAIN);
      errors = 1;
      done   = 1'b1;
    end else begin
      invert = length % 2;

      // Bit k is taken at rising edge k + 1 and leaves the chain after edge
      // k + length.
      for (int edges = 1; edges < length + PATTERN; edges++) begin
        @(negedge clk);
        if (edges < length) begin
          if (scan_out !== 1'bx)
            early++;
        end else if (scan_out !== (pattern[edges - length] ^ invert)) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = edges - length;
        end
        scan_in = (edges < PATTERN) ? pattern[edges] : 1'b0;
      end

      errors = early + wrong;
      if (errors == 0)
        $display("chain %0d: %0d flops, %0d bits out after exactly %0d shifts%s", CHAIN, length,
                 PATTERN, length, invert ? ", inverted" : "");
      else
        $display("FAIL chain %0d: %0d flops, %0d known bits before shift %0d, %0d of %0d bits wrong from bit %0d",
                 CHAIN, length, early, length, wrong, PATTERN, first_wrong);
      done = 1'b1;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Shift-mode stimulus shared by both levels
// ----------------------------------------------------------------------------

// Both clocks run at the shift period of 10 ns. Every other input is held
// at 0 and both resets are off, which test_mode enforces inside anyway.
`define SCAN_SHIFT_BENCH(CHAINS) \
  localparam real HALF = 5.0; \
  logic clk = 1'b0; \
  always #(HALF) clk = !clk; \
  logic [CHAINS-1:0] scan_in; \
  logic [CHAINS-1:0] scan_out; \
  logic [CHAINS-1:0] done; \
  int                errors [CHAINS]; \
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain \
    scan_chain_check #(.CHAIN(chain)) u_check ( \
      .clk      (clk), \
      .scan_in  (scan_in[chain]), \
      .scan_out (scan_out[chain]), \
      .done     (done[chain]), \
      .errors   (errors[chain]) \
    ); \
  end \
  initial begin \
    int total; \
    wait (&done); \
    total = 0; \
    for (int chain = 0; chain < CHAINS; chain++) \
      total += errors[chain]; \
    if (total == 0) \
      $display("PASS scan shift: %0d chains", CHAINS); \
    else \
      $error("FAIL scan shift: %0d errors", total); \
    $finish; \
  end

// ----------------------------------------------------------------------------
// Partition
// ----------------------------------------------------------------------------

module scan_partition_tb;

  `SCAN_SHIFT_BENCH(9)

  age_partition dut (
    .clk            (clk),
    .clk_ring       (clk),
    .rst_n          (1'b1),
    .rst_ring_n     (1'b1),
    .hit_valid      (4'b0),
    .hit_index      (64'b0),
    .del_valid      (),
    .del_index      (),
    .sweep_valid    (1'b0),
    .sweep_code     (2'b0),
    .sweep_word     (10'b0),
    .sweep_owner    (1'b0),
    .bitmap_valid   (),
    .bitmap_data    (),
    .merged_valid   (1'b0),
    .merged_data    (64'b0),
    .expiry_valid   (),
    .expiry_mask    (),
    .learn_valid    (1'b0),
    .learn_kind     (2'b0),
    .learn_index    (16'b0),
    .learn_credit   (),
    .delete_valid   (1'b0),
    .delete_index   (16'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'b0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule

// ----------------------------------------------------------------------------
// Top
// ----------------------------------------------------------------------------

module scan_engine_tb;

  `SCAN_SHIFT_BENCH(10)

  `define PIPE_TIES(k) \
    .pipe``k``_hit_valid (4'b0), \
    .pipe``k``_hit_index (64'b0), \
    .pipe``k``_del_valid (), \
    .pipe``k``_del_index (),

  age_engine dut (
    .clk            (clk),
    .clk_ring       (clk),
    .rst_n          (1'b1),
    .rst_ring_n     (1'b1),
    `PIPE_TIES(0)
    `PIPE_TIES(1)
    `PIPE_TIES(2)
    `PIPE_TIES(3)
    `PIPE_TIES(4)
    `PIPE_TIES(5)
    `PIPE_TIES(6)
    `PIPE_TIES(7)
    .learn_valid    (1'b0),
    .learn_ready    (),
    .learn_refresh  (1'b0),
    .learn_index    (16'b0),
    .notify_valid   (),
    .notify_ready   (1'b0),
    .notify_index   (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'b0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
