// ----------------------------------------------------------------------------
// age_partition.sv
// Aging partition of one pipe
// ----------------------------------------------------------------------------

module age_partition #(
  parameter int HIT_QUEUE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        clk_ring,
  input  logic        rst_n,
  input  logic        rst_ring_n,

  // Pipe edge
  input  logic [3:0]  hit_valid,
  input  logic [63:0] hit_index,
  output logic        del_valid,
  output logic [15:0] del_index,

  // Spine edge
  input  logic        sweep_valid,
  input  logic [1:0]  sweep_code,
  input  logic [9:0]  sweep_word,
  input  logic        sweep_owner,
  output logic        bitmap_valid,
  output logic [63:0] bitmap_data,
  input  logic        merged_valid,
  input  logic [63:0] merged_data,
  output logic        expiry_valid,
  output logic [63:0] expiry_mask,
  input  logic        learn_valid,
  input  logic [1:0]  learn_kind,
  input  logic [15:0] learn_index,
  output logic        learn_credit,
  input  logic        delete_valid,
  input  logic [15:0] delete_index,

  // Register ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  assign del_valid      = 1'b0;
  assign del_index      = '0;
  assign bitmap_valid   = 1'b0;
  assign bitmap_data    = '0;
  assign expiry_valid   = 1'b0;
  assign expiry_mask    = '0;
  assign learn_credit   = 1'b0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data  = '0;
  assign scan_out       = '0;

endmodule
