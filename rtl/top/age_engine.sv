// ----------------------------------------------------------------------------
// age_engine.sv
// MAC-table aging engine of eight pipes
// ----------------------------------------------------------------------------

module age_engine (
  input  logic        clk,
  input  logic        clk_ring,
  input  logic        rst_n,
  input  logic        rst_ring_n,

  // Pipes 0 to 3, north edge
  input  logic [3:0]  pipe0_hit_valid,
  input  logic [63:0] pipe0_hit_index,
  output logic        pipe0_del_valid,
  output logic [15:0] pipe0_del_index,
  input  logic [3:0]  pipe1_hit_valid,
  input  logic [63:0] pipe1_hit_index,
  output logic        pipe1_del_valid,
  output logic [15:0] pipe1_del_index,
  input  logic [3:0]  pipe2_hit_valid,
  input  logic [63:0] pipe2_hit_index,
  output logic        pipe2_del_valid,
  output logic [15:0] pipe2_del_index,
  input  logic [3:0]  pipe3_hit_valid,
  input  logic [63:0] pipe3_hit_index,
  output logic        pipe3_del_valid,
  output logic [15:0] pipe3_del_index,

  // Pipes 4 to 7, south edge
  input  logic [3:0]  pipe4_hit_valid,
  input  logic [63:0] pipe4_hit_index,
  output logic        pipe4_del_valid,
  output logic [15:0] pipe4_del_index,
  input  logic [3:0]  pipe5_hit_valid,
  input  logic [63:0] pipe5_hit_index,
  output logic        pipe5_del_valid,
  output logic [15:0] pipe5_del_index,
  input  logic [3:0]  pipe6_hit_valid,
  input  logic [63:0] pipe6_hit_index,
  output logic        pipe6_del_valid,
  output logic [15:0] pipe6_del_index,
  input  logic [3:0]  pipe7_hit_valid,
  input  logic [63:0] pipe7_hit_index,
  output logic        pipe7_del_valid,
  output logic [15:0] pipe7_del_index,

  // Learn engine, west edge
  input  logic        learn_valid,
  output logic        learn_ready,
  input  logic        learn_refresh,
  input  logic [15:0] learn_index,
  output logic        notify_valid,
  input  logic        notify_ready,
  output logic [15:0] notify_index,

  // Register ring, west edge
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // Scan, west edge
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  localparam int ROUND_TRIP  = 8;
  localparam int INIT_CYCLES = 136;

  // ==========================================================================
  // Reset and init
  // ==========================================================================

  logic main_reset_n;
  logic ring_reset_n;
  logic busy;
  logic busy_next;

  engine_reset #(
    .INIT_CYCLES (INIT_CYCLES)
  ) u_reset (
    .clk          (clk),
    .clk_ring     (clk_ring),
    .rst_n        (rst_n),
    .rst_ring_n   (rst_ring_n),
    .test_mode    (test_mode),
    .main_reset_n (main_reset_n),
    .ring_reset_n (ring_reset_n),
    .busy         (busy),
    .busy_next    (busy_next)
  );

  // ==========================================================================
  // Pipe ports
  // ==========================================================================

  logic [3:0]  pipe_hit_valid [8];
  logic [63:0] pipe_hit_index [8];
  logic        pipe_del_valid [8];
  logic [15:0] pipe_del_index [8];

  assign pipe_hit_valid[0] = pipe0_hit_valid;
  assign pipe_hit_valid[1] = pipe1_hit_valid;
  assign pipe_hit_valid[2] = pipe2_hit_valid;
  assign pipe_hit_valid[3] = pipe3_hit_valid;
  assign pipe_hit_valid[4] = pipe4_hit_valid;
  assign pipe_hit_valid[5] = pipe5_hit_valid;
  assign pipe_hit_valid[6] = pipe6_hit_valid;
  assign pipe_hit_valid[7] = pipe7_hit_valid;

  assign pipe_hit_index[0] = pipe0_hit_index;
  assign pipe_hit_index[1] = pipe1_hit_index;
  assign pipe_hit_index[2] = pipe2_hit_index;
  assign pipe_hit_index[3] = pipe3_hit_index;
  assign pipe_hit_index[4] = pipe4_hit_index;
  assign pipe_hit_index[5] = pipe5_hit_index;
  assign pipe_hit_index[6] = pipe6_hit_index;
  assign pipe_hit_index[7] = pipe7_hit_index;

  assign pipe0_del_valid = pipe_del_valid[0];
  assign pipe1_del_valid = pipe_del_valid[1];
  assign pipe2_del_valid = pipe_del_valid[2];
  assign pipe3_del_valid = pipe_del_valid[3];
  assign pipe4_del_valid = pipe_del_valid[4];
  assign pipe5_del_valid = pipe_del_valid[5];
  assign pipe6_del_valid = pipe_del_valid[6];
  assign pipe7_del_valid = pipe_del_valid[7];

  assign pipe0_del_index = pipe_del_index[0];
  assign pipe1_del_index = pipe_del_index[1];
  assign pipe2_del_index = pipe_del_index[2];
  assign pipe3_del_index = pipe_del_index[3];
  assign pipe4_del_index = pipe_del_index[4];
  assign pipe5_del_index = pipe_del_index[5];
  assign pipe6_del_index = pipe_del_index[6];
  assign pipe7_del_index = pipe_del_index[7];

  // ==========================================================================
  // Spine signals
  // ==========================================================================

  logic         sweep_valid;
  logic [1:0]   sweep_code;
  logic [9:0]   sweep_word;
  logic [7:0]   sweep_owner;
  logic [7:0]   bitmap_valid;
  logic [511:0] bitmap_data;
  logic [255:0] column_data;
  logic [7:0]   merged_valid;
  logic [63:0]  merged_data;
  logic [7:0]   expiry_valid;
  logic [511:0] expiry_mask;
  logic [7:0]   command_valid;
  logic [1:0]   command_kind;
  logic [15:0]  command_index;
  logic [7:0]   learn_credit;
  logic         delete_valid;
  logic [15:0]  delete_index;

  // ==========================================================================
  // Partitions
  // ==========================================================================

  // Ring order is top, P0 to P3, then P7 to P4, so the ring turns at the east
  // end of the spine. Scan chains 0 to 8 run through P0 to P7 in order.
  logic        ring_link_valid [9];
  logic [15:0] ring_link_data  [9];
  logic [8:0]  scan_link       [9];

  assign scan_link[0] = scan_in[8:0];

  age_partition u_partition0 (
    .clk            (clk),
    .clk_ring       (clk_ring),
    .rst_n          (rst_n),
    .rst_ring_n     (rst_ring_n),
    .hit_valid      (pipe_hit_valid[0]),
    .hit_index      (pipe_hit_index[0]),
    .del_valid      (pipe_del_valid[0]),
    .del_index      (pipe_del_index[0]),
    .sweep_valid    (sweep_valid),
    .sweep_code     (sweep_code),
    .sweep_word     (sweep_word),
    .sweep_owner    (sweep_owner[0]),
    .bitmap_valid   (bitmap_valid[0]),
    .bitmap_data    (bitmap_data[63:0]),
    .merged_valid   (merged_valid[0]),
    .merged_data    (merged_data),
    .expiry_valid   (expiry_valid[0]),
    .expiry_mask    (expiry_mask[63:0]),
    .learn_valid    (command_valid[0]),
    .learn_kind     (command_kind),
    .learn_index    (command_index),
    .learn_credit   (learn_credit[0]),
    .delete_valid   (delete_valid),
    .delete_index   (delete_index),
    .ring_in_valid  (ring_link_valid[0]),
    .ring_in_data   (ring_link_data[0]),
    .ring_out_valid (ring_link_valid[1]),
    .ring_out_data  (ring_link_data[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_link[0]),
    .scan_out       (scan_link[1])
  );

  age_partition u_partition1 (
    .clk            (clk),
    .clk_ring       (clk_ring),
    .rst_n          (rst_n),
    .rst_ring_n     (rst_ring_n),
    .hit_valid      (pipe_hit_valid[1]),
    .hit_index      (pipe_hit_index[1]),
    .del_valid      (pipe_del_valid[1]),
    .del_index      (pipe_del_index[1]),
    .sweep_valid    (sweep_valid),
    .sweep_code     (sweep_code),
    .sweep_word     (sweep_word),
    .sweep_owner    (sweep_owner[1]),
    .bitmap_valid   (bitmap_valid[1]),
    .bitmap_data    (bitmap_data[127:64]),
    .merged_valid   (merged_valid[1]),
    .merged_data    (merged_data),
    .expiry_valid   (expiry_valid[1]),
    .expiry_mask    (expiry_mask[127:64]),
    .learn_valid    (command_valid[1]),
    .learn_kind     (command_kind),
    .learn_index    (command_index),
    .learn_credit   (learn_credit[1]),
    .delete_valid   (delete_valid),
    .delete_index   (delete_index),
    .ring_in_valid  (ring_link_valid[1]),
    .ring_in_data   (ring_link_data[1]),
    .ring_out_valid (ring_link_valid[2]),
    .ring_out_data  (ring_link_data[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_link[1]),
    .scan_out       (scan_link[2])
  );

  age_partition u_partition2 (
    .clk            (clk),
    .clk_ring       (clk_ring),
    .rst_n          (rst_n),
    .rst_ring_n     (rst_ring_n),
    .hit_valid      (pipe_hit_valid[2]),
    .hit_index      (pipe_hit_index[2]),
    .del_valid      (pipe_del_valid[2]),
    .del_index      (pipe_del_index[2]),
    .sweep_valid    (sweep_valid),
    .sweep_code     (sweep_code),
    .sweep_word     (sweep_word),
    .sweep_owner    (sweep_owner[2]),
    .bitmap_valid   (bitmap_valid[2]),
    .bitmap_data    (bitmap_data[191:128]),
    .merged_valid   (merged_valid[2]),
    .merged_data    (merged_data),
    .expiry_valid   (expiry_valid[2]),
    .expiry_mask    (expiry_mask[191:128]),
    .learn_valid    (command_valid[2]),
    .learn_kind     (command_kind),
    .learn_index    (command_index),
    .learn_credit   (learn_credit[2]),
    .delete_valid   (delete_valid),
    .delete_index   (delete_index),
    .ring_in_valid  (ring_link_valid[2]),
    .ring_in_data   (ring_link_data[2]),
    .ring_out_valid (ring_link_valid[3]),
    .ring_out_data  (ring_link_data[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_link[2]),
    .scan_out       (scan_link[3])
  );

  age_partition u_partition3 (
    .clk            (clk),
    .clk_ring       (clk_ring),
    .rst_n          (rst_n),
    .rst_ring_n     (rst_ring_n),
    .hit_valid      (pipe_hit_valid[3]),
    .hit_index      (pipe_hit_index[3]),
    .del_valid      (pipe_del_valid[3]),
    .del_index      (pipe_del_index[3]),
    .sweep_valid    (sweep_valid),
    .sweep_code     (sweep_code),
    .sweep_word     (sweep_word),
    .sweep_owner    (sweep_owner[3]),
    .bitmap_valid   (bitmap_valid[3]),
    .bitmap_data    (bitmap_data[255:192]),
    .merged_valid   (merged_valid[3]),
    .merged_data    (merged_data),
    .expiry_valid   (expiry_valid[3]),
    .expiry_mask    (expiry_mask[255:192]),
    .learn_valid    (command_valid[3]),
    .learn_kind     (command_kind),
    .learn_index    (command_index),
    .learn_credit   (learn_credit[3]),
    .delete_valid   (delete_valid),
    .delete_index   (delete_index),
    .ring_in_valid  (ring_link_valid[3]),
    .ring_in_data   (ring_link_data[3]),
    .ring_out_valid (ring_link_valid[4]),
    .ring_out_data  (ring_link_data[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_link[3]),
    .scan_out       (scan_link[4])
  );

  age_partition u_partition4 (
    .clk            (clk),
    .clk_ring       (clk_ring),
    .rst_n          (rst_n),
    .rst_ring_n     (rst_ring_n),
    .hit_valid      (pipe_hit_valid[4]),
    .hit_index      (pipe_hit_index[4]),
    .del_valid      (pipe_del_valid[4]),
    .del_index      (pipe_del_index[4]),
    .sweep_valid    (sweep_valid),
    .sweep_code     (sweep_code),
    .sweep_word     (sweep_word),
    .sweep_owner    (sweep_owner[4]),
    .bitmap_valid   (bitmap_valid[4]),
    .bitmap_data    (bitmap_data[319:256]),
    .merged_valid   (merged_valid[4]),
    .merged_data    (merged_data),
    .expiry_valid   (expiry_valid[4]),
    .expiry_mask    (expiry_mask[319:256]),
    .learn_valid    (command_valid[4]),
    .learn_kind     (command_kind),
    .learn_index    (command_index),
    .learn_credit   (learn_credit[4]),
    .delete_valid   (delete_valid),
    .delete_index   (delete_index),
    .ring_in_valid  (ring_link_valid[7]),
    .ring_in_data   (ring_link_data[7]),
    .ring_out_valid (ring_link_valid[8]),
    .ring_out_data  (ring_link_data[8]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_link[4]),
    .scan_out       (scan_link[5])
  );

  age_partition u_partition5 (
    .clk            (clk),
    .clk_ring       (clk_ring),
    .rst_n          (rst_n),
    .rst_ring_n     (rst_ring_n),
    .hit_valid      (pipe_hit_valid[5]),
    .hit_index      (pipe_hit_index[5]),
    .del_valid      (pipe_del_valid[5]),
    .del_index      (pipe_del_index[5]),
    .sweep_valid    (sweep_valid),
    .sweep_code     (sweep_code),
    .sweep_word     (sweep_word),
    .sweep_owner    (sweep_owner[5]),
    .bitmap_valid   (bitmap_valid[5]),
    .bitmap_data    (bitmap_data[383:320]),
    .merged_valid   (merged_valid[5]),
    .merged_data    (merged_data),
    .expiry_valid   (expiry_valid[5]),
    .expiry_mask    (expiry_mask[383:320]),
    .learn_valid    (command_valid[5]),
    .learn_kind     (command_kind),
    .learn_index    (command_index),
    .learn_credit   (learn_credit[5]),
    .delete_valid   (delete_valid),
    .delete_index   (delete_index),
    .ring_in_valid  (ring_link_valid[6]),
    .ring_in_data   (ring_link_data[6]),
    .ring_out_valid (ring_link_valid[7]),
    .ring_out_data  (ring_link_data[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_link[5]),
    .scan_out       (scan_link[6])
  );

  age_partition u_partition6 (
    .clk            (clk),
    .clk_ring       (clk_ring),
    .rst_n          (rst_n),
    .rst_ring_n     (rst_ring_n),
    .hit_valid      (pipe_hit_valid[6]),
    .hit_index      (pipe_hit_index[6]),
    .del_valid      (pipe_del_valid[6]),
    .del_index      (pipe_del_index[6]),
    .sweep_valid    (sweep_valid),
    .sweep_code     (sweep_code),
    .sweep_word     (sweep_word),
    .sweep_owner    (sweep_owner[6]),
    .bitmap_valid   (bitmap_valid[6]),
    .bitmap_data    (bitmap_data[447:384]),
    .merged_valid   (merged_valid[6]),
    .merged_data    (merged_data),
    .expiry_valid   (expiry_valid[6]),
    .expiry_mask    (expiry_mask[447:384]),
    .learn_valid    (command_valid[6]),
    .learn_kind     (command_kind),
    .learn_index    (command_index),
    .learn_credit   (learn_credit[6]),
    .delete_valid   (delete_valid),
    .delete_index   (delete_index),
    .ring_in_valid  (ring_link_valid[5]),
    .ring_in_data   (ring_link_data[5]),
    .ring_out_valid (ring_link_valid[6]),
    .ring_out_data  (ring_link_data[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_link[6]),
    .scan_out       (scan_link[7])
  );

  age_partition u_partition7 (
    .clk            (clk),
    .clk_ring       (clk_ring),
    .rst_n          (rst_n),
    .rst_ring_n     (rst_ring_n),
    .hit_valid      (pipe_hit_valid[7]),
    .hit_index      (pipe_hit_index[7]),
    .del_valid      (pipe_del_valid[7]),
    .del_index      (pipe_del_index[7]),
    .sweep_valid    (sweep_valid),
    .sweep_code     (sweep_code),
    .sweep_word     (sweep_word),
    .sweep_owner    (sweep_owner[7]),
    .bitmap_valid   (bitmap_valid[7]),
    .bitmap_data    (bitmap_data[511:448]),
    .merged_valid   (merged_valid[7]),
    .merged_data    (merged_data),
    .expiry_valid   (expiry_valid[7]),
    .expiry_mask    (expiry_mask[511:448]),
    .learn_valid    (command_valid[7]),
    .learn_kind     (command_kind),
    .learn_index    (command_index),
    .learn_credit   (learn_credit[7]),
    .delete_valid   (delete_valid),
    .delete_index   (delete_index),
    .ring_in_valid  (ring_link_valid[4]),
    .ring_in_data   (ring_link_data[4]),
    .ring_out_valid (ring_link_valid[5]),
    .ring_out_data  (ring_link_data[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_link[7]),
    .scan_out       (scan_link[8])
  );

  assign ring_out_valid = ring_link_valid[8];
  assign ring_out_data  = ring_link_data[8];

  // The top's own flops join chains 0 to 8 after the partitions and form
  // chain 9 when the chains are stitched after placement.
  assign scan_out = {scan_in[9], scan_link[8]};

  // ==========================================================================
  // Column nodes and merge
  // ==========================================================================

  generate
    for (genvar c = 0; c < 4; c++) begin : g_column
      column_node u_column (
        .clk          (clk),
        .scan_en      (scan_en),
        .bitmap_valid ({bitmap_valid[c+4], bitmap_valid[c]}),
        .bitmap_data  ({bitmap_data[64*(c+4) +: 64], bitmap_data[64*c +: 64]}),
        .column_data  (column_data[64*c +: 64])
      );
    end
  endgenerate

  sweep_merge u_merge (
    .clk          (clk),
    .reset_n      (main_reset_n),
    .sweep_valid  (sweep_valid),
    .sweep_bank   (sweep_word[2:0]),
    .column_data  (column_data),
    .merged_valid (merged_valid),
    .merged_data  (merged_data)
  );

  // ==========================================================================
  // Learn port and sequencer
  // ==========================================================================

  logic        sweep_enable;
  logic        learn_accept;
  logic        learn_dispatch;
  logic        head_valid;
  logic        head_refresh;
  logic [15:0] head_index;
  logic [3:0]  fifo_learn;
  logic [63:0] fifo_index;
  logic [4:0]  queue_occupancy;
  logic        pass_end;
  logic [15:0] last_pass;

  learn_fifo u_learn_fifo (
    .clk           (clk),
    .reset_n       (main_reset_n),
    .scan_en       (scan_en),
    .busy_next     (busy_next),
    .learn_valid   (learn_valid),
    .learn_refresh (learn_refresh),
    .learn_index   (learn_index),
    .learn_ready   (learn_ready),
    .learn_accept  (learn_accept),
    .pop           (learn_dispatch),
    .head_valid    (head_valid),
    .head_refresh  (head_refresh),
    .head_index    (head_index),
    .entry_learn   (fifo_learn),
    .entry_index   (fifo_index)
  );

  sweep_sequencer #(
    .ROUND_TRIP (ROUND_TRIP)
  ) u_sequencer (
    .clk                (clk),
    .reset_n            (main_reset_n),
    .scan_en            (scan_en),
    .busy               (busy),
    .sweep_enable       (sweep_enable),
    .queue_occupancy    (queue_occupancy),
    .expiry_arrival     (|expiry_valid),
    .learn_pending      (head_valid),
    .learn_head_refresh (head_refresh),
    .learn_head_index   (head_index),
    .learn_dispatch     (learn_dispatch),
    .learn_credit       (learn_credit),
    .sweep_valid        (sweep_valid),
    .sweep_code         (sweep_code),
    .sweep_word         (sweep_word),
    .sweep_owner        (sweep_owner),
    .learn_valid        (command_valid),
    .learn_kind         (command_kind),
    .learn_index        (command_index),
    .pass_end           (pass_end),
    .last_pass          (last_pass)
  );

  // ==========================================================================
  // Learn filter, delete queue and notify
  // ==========================================================================

  logic        accepting_valid;
  logic        accepted_valid;
  logic [15:0] accepted_index;
  logic [9:0]  expiry_word;
  logic [63:0] cancel_mask;
  logic        stage_room;
  logic [1:0]  release_count;
  logic        candidate_valid;
  logic [15:0] candidate_index;
  logic        candidate_last;
  logic [6:0]  queue_cancels;
  logic        notify_transfer;
  logic [1:0]  notify_cancels;

  learn_filter #(
    .HISTORY (ROUND_TRIP)
  ) u_learn_filter (
    .clk             (clk),
    .reset_n         (main_reset_n),
    .scan_en         (scan_en),
    .learn_accept    (learn_accept),
    .learn_refresh   (learn_refresh),
    .learn_index     (learn_index),
    .accepting_valid (accepting_valid),
    .accepted_valid  (accepted_valid),
    .accepted_index  (accepted_index),
    .fifo_learn      (fifo_learn),
    .fifo_index      (fifo_index),
    .command_learn   ((|command_valid) && (command_kind == 2'd0)),
    .command_index   (command_index),
    .expiry_word     (expiry_word),
    .cancel_mask     (cancel_mask)
  );

  delete_queue u_delete_queue (
    .clk             (clk),
    .reset_n         (main_reset_n),
    .scan_en         (scan_en),
    .expiry_valid    (expiry_valid),
    .expiry_mask     (expiry_mask),
    .expiry_word     (expiry_word),
    .cancel_mask     (cancel_mask),
    .accepted_valid  (accepted_valid),
    .accepted_index  (accepted_index),
    .stage_room      (stage_room),
    .release_count   (release_count),
    .candidate_valid (candidate_valid),
    .candidate_index (candidate_index),
    .candidate_last  (candidate_last),
    .occupancy       (queue_occupancy),
    .cancel_count    (queue_cancels)
  );

  notify_interface u_notify (
    .clk             (clk),
    .reset_n         (main_reset_n),
    .scan_en         (scan_en),
    .candidate_valid (candidate_valid),
    .candidate_index (candidate_index),
    .candidate_last  (candidate_last),
    .stage_room      (stage_room),
    .release_count   (release_count),
    .accepted_valid  (accepted_valid),
    .accepted_index  (accepted_index),
    .accepting_valid (accepting_valid),
    .accepting_index (learn_index),
    .notify_valid    (notify_valid),
    .notify_index    (notify_index),
    .notify_ready    (notify_ready),
    .notify_transfer (notify_transfer),
    .cancel_count    (notify_cancels)
  );

  delete_broadcast u_broadcast (
    .clk             (clk),
    .reset_n         (main_reset_n),
    .notify_transfer (notify_transfer),
    .notify_index    (notify_index),
    .delete_valid    (delete_valid),
    .delete_index    (delete_index)
  );

  // ==========================================================================
  // Counters and ring node
  // ==========================================================================

  logic [15:0] passes;
  logic [15:0] deletes;
  logic [15:0] cancels;
  logic [15:0] learns;

  engine_counters u_counters (
    .clk             (clk),
    .reset_n         (main_reset_n),
    .pass_end        (pass_end),
    .notify_transfer (notify_transfer),
    .queue_cancels   (queue_cancels),
    .notify_cancels  (notify_cancels),
    .learn_accept    (learn_accept),
    .passes          (passes),
    .deletes         (deletes),
    .cancels         (cancels),
    .learns          (learns)
  );

  engine_ring_node u_ring_node (
    .clk_ring       (clk_ring),
    .ring_reset_n   (ring_reset_n),
    .clk            (clk),
    .main_reset_n   (main_reset_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_link_valid[0]),
    .ring_out_data  (ring_link_data[0]),
    .busy           (busy),
    .passes         (passes),
    .deletes        (deletes),
    .cancels        (cancels),
    .learns         (learns),
    .last_pass      (last_pass),
    .sweep_enable   (sweep_enable)
  );

endmodule
