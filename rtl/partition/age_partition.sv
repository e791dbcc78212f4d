// ----------------------------------------------------------------------------
// age_partition.sv
// Aging partition of one pipe
// ----------------------------------------------------------------------------

module age_partition #(
  parameter int HIT_QUEUE_DEPTH = 4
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic main_reset_synced;
  logic ring_reset_synced;
  logic reset_n;
  logic ring_reset_n;

  sync_cell u_main_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (main_reset_synced)
  );

  sync_cell u_ring_reset_sync (
    .clk      (clk_ring),
    .data_in  (rst_ring_n),
    .data_out (ring_reset_synced)
  );

  // Shift mode holds both resets inactive
  assign reset_n      = main_reset_synced || test_mode;
  assign ring_reset_n = ring_reset_synced || test_mode;

  // --------------------------------------------------------------------------
  // Initialization
  // --------------------------------------------------------------------------

  logic       busy;
  logic [6:0] init_row;

  partition_init u_init (
    .clk         (clk),
    .reset_n     (reset_n),
    .init_active (busy),
    .init_row    (init_row)
  );

  // --------------------------------------------------------------------------
  // Sweep command
  // --------------------------------------------------------------------------

  logic       command_valid;
  logic       command_owned;
  logic       command_clear;
  logic [9:0] command_word;
  logic       read_valid;
  logic       read_clear;
  logic [9:0] read_word;

  sweep_control u_sweep_control (
    .clk           (clk),
    .reset_n       (reset_n),
    .busy          (busy),
    .sweep_valid   (sweep_valid),
    .sweep_code    (sweep_code),
    .sweep_word    (sweep_word),
    .sweep_owner   (sweep_owner),
    .command_valid (command_valid),
    .command_owned (command_owned),
    .command_clear (command_clear),
    .command_word  (command_word),
    .read_valid    (read_valid),
    .read_clear    (read_clear),
    .read_word     (read_word)
  );

  // --------------------------------------------------------------------------
  // Hit ingress
  // --------------------------------------------------------------------------

  logic [3:0]  lane_valid;
  logic [9:0]  lane_word [4];
  logic [63:0] lane_bits [4];
  logic [3:0]  lane_same_word [4];
  logic [3:0]  lane_leader;
  logic [63:0] group_bits [4];

  hit_ingress u_hit_ingress (
    .clk            (clk),
    .reset_n        (reset_n),
    .busy           (busy),
    .hit_valid      (hit_valid),
    .hit_index      (hit_index),
    .lane_valid     (lane_valid),
    .lane_word      (lane_word),
    .lane_bits      (lane_bits),
    .lane_same_word (lane_same_word),
    .lane_leader    (lane_leader),
    .group_bits     (group_bits)
  );

  // --------------------------------------------------------------------------
  // Bank queues and bitmap banks
  // --------------------------------------------------------------------------

  logic [63:0] bank_data [8];
  logic [63:0] queued_mask [8];
  logic [3:0]  bank_dropped [8];
  logic [6:0]  lane_row [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_row[k] = lane_word[k][9:3];
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [3:0]  bank_hit_valid;
    logic [3:0]  bank_leader;
    logic        bank_read;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_mask;
    logic [63:0] write_data;

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        bank_hit_valid[k] = lane_valid[k] && (lane_word[k][2:0] == 3'(b));
        bank_leader[k]    = lane_leader[k] && (lane_word[k][2:0] == 3'(b));
      end
    end

    assign bank_read = command_valid && (command_word[2:0] == 3'(b));

    bank_queue #(
      .DEPTH (HIT_QUEUE_DEPTH)
    ) u_queue (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .hit_valid     (bank_hit_valid),
      .leader        (bank_leader),
      .hit_row       (lane_row),
      .group_bits    (group_bits),
      .hit_same_row  (lane_same_word),
      .read_valid    (bank_read),
      .read_clear    (command_clear),
      .read_row      (command_word[9:3]),
      .row_mask      (queued_mask[b]),
      .init_active   (busy),
      .init_row      (init_row),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_mask    (write_mask),
      .write_data    (write_data),
      .dropped       (bank_dropped[b])
    );

    bitmap_ram u_bank (
      .clk           (clk),
      .read_enable   (bank_read),
      .read_address  (command_word[9:3]),
      .read_data     (bank_data[b]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_mask    (write_mask),
      .write_data    (write_data)
    );
  end

  // --------------------------------------------------------------------------
  // Overflow flags
  // --------------------------------------------------------------------------

  logic [3:0] drop_valid;
  logic [3:0] drops_registered;
  logic       row_flagged;
  logic       any_flag;

  // A lane hits one bank only, so its drop bits can be ORed over the banks
  always_comb begin
    drop_valid = '0;
    for (int b = 0; b < 8; b++) begin
      drop_valid = drop_valid | bank_dropped[b];
    end
  end

  overflow_flags u_overflow_flags (
    .clk              (clk),
    .reset_n          (reset_n),
    .drop_valid       (drop_valid),
    .drop_word        (lane_word),
    .command_word     (command_word),
    .read_valid       (read_valid),
    .read_clear       (read_clear),
    .read_word        (read_word),
    .row_flagged      (row_flagged),
    .drops_registered (drops_registered),
    .any_flag         (any_flag)
  );

  // --------------------------------------------------------------------------
  // Bitmap return
  // --------------------------------------------------------------------------

  bitmap_return u_bitmap_return (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .read_valid   (read_valid),
    .read_clear   (read_clear),
    .read_word    (read_word),
    .bank_data    (bank_data),
    .queued_mask  (queued_mask),
    .row_flagged  (row_flagged),
    .lane_valid   (lane_valid),
    .lane_word    (lane_word),
    .lane_bits    (lane_bits),
    .bitmap_valid (bitmap_valid),
    .bitmap_data  (bitmap_data)
  );

  // --------------------------------------------------------------------------
  // Age unit
  // --------------------------------------------------------------------------

  logic [3:0] full_age;
  logic [2:0] learns_applied;

  age_unit u_age_unit (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .busy           (busy),
    .init_active    (busy),
    .init_row       (init_row[5:0]),
    .full_age       (full_age),
    .command_owned  (command_owned),
    .command_row    (command_word[9:3]),
    .merged_valid   (merged_valid),
    .merged_data    (merged_data),
    .learn_valid    (learn_valid),
    .learn_kind     (learn_kind),
    .learn_index    (learn_index),
    .expiry_valid   (expiry_valid),
    .expiry_mask    (expiry_mask),
    .learn_credit   (learn_credit),
    .learns_applied (learns_applied)
  );

  // --------------------------------------------------------------------------
  // Delete relay
  // --------------------------------------------------------------------------

  delete_relay u_delete_relay (
    .clk          (clk),
    .reset_n      (reset_n),
    .delete_valid (delete_valid),
    .delete_index (delete_index),
    .del_valid    (del_valid),
    .del_index    (del_index)
  );

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [15:0] hit_drops;
  logic [15:0] expired;
  logic [15:0] learns;

  partition_counters u_counters (
    .clk            (clk),
    .reset_n        (reset_n),
    .drop_valid     (drops_registered),
    .expiry_valid   (expiry_valid),
    .expiry_mask    (expiry_mask),
    .learns_applied (learns_applied),
    .hit_drops      (hit_drops),
    .expired        (expired),
    .learns         (learns)
  );

  // --------------------------------------------------------------------------
  // Ring node and crossings
  // --------------------------------------------------------------------------

  logic        busy_ring;
  logic [48:0] snapshot_ring;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [15:0] access_write_data;
  logic        access_error;
  logic [15:0] access_read_data;
  logic [3:0]  full_age_ring;

  sync_cell u_busy_sync (
    .clk      (clk_ring),
    .data_in  (busy),
    .data_out (busy_ring)
  );

  snapshot_crossing #(
    .WIDTH (49)
  ) u_snapshot (
    .clk        (clk),
    .rst_n      (reset_n),
    .value_main ({any_flag, learns, expired, hit_drops}),
    .clk_ring   (clk_ring),
    .rst_ring_n (ring_reset_n),
    .scan_en    (scan_en),
    .value_ring (snapshot_ring)
  );

  config_crossing #(
    .WIDTH       (4),
    .RESET_VALUE (4'd15)
  ) u_full_age_crossing (
    .clk_ring    (clk_ring),
    .rst_ring_n  (ring_reset_n),
    .config_ring (full_age_ring),
    .clk         (clk),
    .rst_n       (reset_n),
    .config_main (full_age)
  );

  ring_node u_ring_node (
    .clk_ring          (clk_ring),
    .rst_ring_n        (ring_reset_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_error      (access_error),
    .access_read_data  (access_read_data)
  );

  partition_registers u_registers (
    .clk_ring          (clk_ring),
    .ring_reset_n      (ring_reset_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_error      (access_error),
    .access_read_data  (access_read_data),
    .busy              (busy_ring),
    .any_flag          (snapshot_ring[48]),
    .hit_drops         (snapshot_ring[15:0]),
    .expired           (snapshot_ring[31:16]),
    .learns            (snapshot_ring[47:32]),
    .full_age          (full_age_ring)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched after placement, so the RTL leaves them open
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Port checks
  // --------------------------------------------------------------------------

  partition_port_checker u_port_checker (
    .clk           (clk),
    .clk_ring      (clk_ring),
    .reset_n       (reset_n),
    .ring_reset_n  (ring_reset_n),
    .scan_en       (scan_en),
    .busy          (busy),
    .hit_valid     (hit_valid),
    .sweep_valid   (sweep_valid),
    .sweep_code    (sweep_code),
    .sweep_bank    (sweep_word[2:0]),
    .sweep_owner   (sweep_owner),
    .merged_valid  (merged_valid),
    .learn_valid   (learn_valid),
    .learn_kind    (learn_kind),
    .learn_credit  (learn_credit),
    .delete_valid  (delete_valid),
    .ring_in_valid (ring_in_valid)
  );

endmodule
