// ----------------------------------------------------------------------------
// age_unit.sv
// Age counters, sweep update and learn engine
// ----------------------------------------------------------------------------

module age_unit (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        busy,
  input  logic        init_active,
  input  logic [5:0]  init_row,
  input  logic [3:0]  full_age,

  // Owned clearing command (C1)
  input  logic        command_owned,
  input  logic [6:0]  command_row,

  // Spine ports
  input  logic        merged_valid,
  input  logic [63:0] merged_data,
  input  logic        learn_valid,
  input  logic [1:0]  learn_kind,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] learn_index,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        expiry_valid,
  output logic [63:0] expiry_mask,
  output logic        learn_credit,
  output logic [2:0]  learns_applied
);

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_WRITE
  } engine_state_t;

  // --------------------------------------------------------------------------
  // Learn input register (E1)
  // --------------------------------------------------------------------------

  logic       learn_q_valid;
  logic       learn_q_refresh;
  logic       learn_q_macro;
  logic [5:0] learn_q_row;
  logic [5:0] learn_q_field;

  // Kinds 2 and 3, and commands during reset or initialization, are ignored.
  // learn_index[8:6] names the owner, which the top has already decoded.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      learn_q_valid <= 1'b0;
    end else begin
      learn_q_valid <= learn_valid && !busy && !learn_kind[1];
    end
  end

  always_ff @(posedge clk) begin
    learn_q_refresh <= learn_kind[0];
    learn_q_macro   <= learn_index[9];
    learn_q_row     <= learn_index[15:10];
    learn_q_field   <= learn_index[5:0];
  end

  // --------------------------------------------------------------------------
  // Open sweep row (C1 to C6)
  // --------------------------------------------------------------------------

  logic       sweep_macro;
  logic [5:0] sweep_row;
  logic [6:2] stage;
  logic       open_macro_q;
  logic [5:0] open_row_q;
  logic       open_any;
  logic       open_macro;
  logic [5:0] open_row;

  assign sweep_macro = command_row[0];
  assign sweep_row   = command_row[6:1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[5:2], command_owned};
    end
  end

  always_ff @(posedge clk) begin
    if (command_owned) begin
      open_macro_q <= sweep_macro;
      open_row_q   <= sweep_row;
    end
  end

  assign open_any   = command_owned || (stage != '0);
  assign open_macro = command_owned ? sweep_macro : open_macro_q;
  assign open_row   = command_owned ? sweep_row : open_row_q;

  // --------------------------------------------------------------------------
  // Commands after the sweep (post-ops)
  // --------------------------------------------------------------------------

  logic        learn_q_open;
  logic        accumulate;
  logic        bypass;
  logic [63:0] learn_q_bits;
  logic [63:0] post_learn;
  logic [63:0] post_refresh;
  logic        post_clk;

  // A command sampled at E1 to E5 for the open row is held here, and the one
  // sampled at E6 goes straight into the write-back data
  assign learn_q_open = learn_q_valid && open_any && (learn_q_macro == open_macro) && (learn_q_row == open_row);
  assign accumulate   = learn_q_open && !stage[6];
  assign bypass       = learn_q_open && stage[6];
  assign learn_q_bits = 64'd1 << learn_q_field;

  clock_gate u_post_gate (
    .clk       (clk),
    .enable    (command_owned || accumulate),
    .scan_en   (scan_en),
    .gated_clk (post_clk)
  );

  always_ff @(posedge post_clk) begin
    if (command_owned) begin
      post_learn   <= (accumulate && !learn_q_refresh) ? learn_q_bits : '0;
      post_refresh <= (accumulate && learn_q_refresh) ? learn_q_bits : '0;
    end else begin
      post_learn   <= post_learn | (learn_q_refresh ? '0 : learn_q_bits);
      post_refresh <= post_refresh | (learn_q_refresh ? learn_q_bits : '0);
    end
  end

  // --------------------------------------------------------------------------
  // Learn queue
  // --------------------------------------------------------------------------

  logic [3:0] slot_valid;
  logic [3:0] slot_refresh;
  logic       slot_macro   [4];
  logic [5:0] slot_row     [4];
  logic [5:0] slot_field   [4];
  logic [3:0] slot_insert;
  logic [3:0] slot_leaving;

  always_comb begin
    slot_insert = '0;
    for (int i = 3; i >= 0; i--) begin
      if (!slot_valid[i]) begin
        slot_insert    = '0;
        slot_insert[i] = learn_q_valid && !learn_q_open;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~slot_leaving) | slot_insert;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (slot_insert[i]) begin
        slot_refresh[i] <= learn_q_refresh;
        slot_macro[i]   <= learn_q_macro;
        slot_row[i]     <= learn_q_row;
        slot_field[i]   <= learn_q_field;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Commands before the sweep (pre-ops)
  // --------------------------------------------------------------------------

  logic [3:0] pre_hit;
  logic [3:0] pre_valid;
  logic [3:0] pre_refresh;
  logic [5:0] pre_field   [4];

  // Every queued command of the row, including one whose read-modify-write
  // is open, is taken into the sweep at E2 and makes no access of its own
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pre_hit[i] = command_owned && slot_valid[i] && (slot_macro[i] == sweep_macro) && (slot_row[i] == sweep_row);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pre_valid <= '0;
    end else begin
      pre_valid <= pre_hit;
    end
  end

  always_ff @(posedge clk) begin
    pre_refresh <= slot_refresh;
    pre_field   <= slot_field;
  end

  // --------------------------------------------------------------------------
  // Learn engine
  // --------------------------------------------------------------------------

  engine_state_t engine_state;
  logic [1:0]    engine_slot;
  logic          engine_macro;
  logic [5:0]    engine_row;
  logic          engine_cancel;
  logic          engine_write;
  logic [3:0]    start_candidate;
  logic          engine_start;
  logic [1:0]    start_slot;
  logic          sweep_writing;

  assign sweep_writing = stage[6];
  assign engine_macro  = slot_macro[engine_slot];
  assign engine_row    = slot_row[engine_slot];
  assign engine_cancel = (engine_state != ENGINE_IDLE) && pre_hit[engine_slot];

  // At most one write per edge over both macros, so they share one data bus
  assign engine_write = (engine_state == ENGINE_WRITE) && !sweep_writing && !(command_owned && (sweep_macro == engine_macro));

  // At most one read per edge over both macros, so they share one data mux
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      start_candidate[i] = slot_valid[i] && !(sweep_writing && (open_macro_q == slot_macro[i]));
    end
  end

  // Round robin from the slot after the last one served
  always_comb begin
    engine_start = 1'b0;
    start_slot   = engine_slot;
    for (int n = 1; n <= 4; n++) begin
      if (!engine_start && start_candidate[2'(engine_slot + n)]) begin
        engine_start = 1'b1;
        start_slot   = 2'(engine_slot + n);
      end
    end
    if ((engine_state != ENGINE_IDLE) || command_owned) begin
      engine_start = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      engine_state <= ENGINE_IDLE;
      engine_slot  <= 2'd0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (engine_start) begin
            engine_state <= ENGINE_READ;
            engine_slot  <= start_slot;
          end
        end
        ENGINE_READ: begin
          engine_state <= engine_cancel ? ENGINE_IDLE : ENGINE_WRITE;
        end
        default: begin
          if (engine_cancel || engine_write) begin
            engine_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_leaving[i] = pre_hit[i] || (engine_write && (engine_slot == 2'(i)));
    end
  end

  // --------------------------------------------------------------------------
  // Age macros
  // --------------------------------------------------------------------------

  logic [255:0] read_data [2];
  logic [255:0] write_word;
  logic [255:0] engine_word;
  logic [255:0] write_bus;
  logic [1:0]   ram_enable;
  logic [1:0]   ram_write;
  logic [5:0]   ram_address [2];
  logic         read_macro_q;
  logic [255:0] read_word;

  // Initialization drives neither data source, so the bus is all zeros
  always_comb begin
    write_bus = '0;
    if (sweep_writing) begin
      write_bus = write_word;
    end
    if (engine_write) begin
      write_bus = engine_word;
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      ram_enable[m]  = 1'b0;
      ram_write[m]   = 1'b0;
      ram_address[m] = engine_row;
      if (init_active) begin
        ram_enable[m]  = 1'b1;
        ram_write[m]   = 1'b1;
        ram_address[m] = init_row;
      end else if (command_owned && (sweep_macro == 1'(m))) begin
        ram_enable[m]  = 1'b1;
        ram_address[m] = sweep_row;
      end else if (sweep_writing && (open_macro_q == 1'(m))) begin
        ram_enable[m]  = 1'b1;
        ram_write[m]   = 1'b1;
        ram_address[m] = open_row_q;
      end else if (engine_write && (engine_macro == 1'(m))) begin
        ram_enable[m]  = 1'b1;
        ram_write[m]   = 1'b1;
      end else if (engine_start && (slot_macro[start_slot] == 1'(m))) begin
        ram_enable[m]  = 1'b1;
        ram_address[m] = slot_row[start_slot];
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    age_ram u_age_ram (
      .clk          (clk),
      .enable       (ram_enable[m]),
      .write_enable (ram_write[m]),
      .address      (ram_address[m]),
      .write_data   (write_bus),
      .read_data    (read_data[m])
    );
  end

  always_ff @(posedge clk) begin
    read_macro_q <= command_owned ? sweep_macro : slot_macro[start_slot];
  end

  assign read_word = read_data[read_macro_q];

  // --------------------------------------------------------------------------
  // Engine update (read at t, write at t+2 or later)
  // --------------------------------------------------------------------------

  logic engine_clk;

  clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (engine_state == ENGINE_READ),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    for (int f = 0; f < 64; f++) begin
      if ((slot_field[engine_slot] == 6'(f)) && (!slot_refresh[engine_slot] || (read_word[4*f +: 4] != 4'd0))) begin
        engine_word[4*f +: 4] <= full_age;
      end else begin
        engine_word[4*f +: 4] <= read_word[4*f +: 4];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sweep read (C2)
  // --------------------------------------------------------------------------

  logic [255:0] age_before;
  logic [255:0] age_after_pre;
  logic         age_clk;

  always_comb begin
    for (int f = 0; f < 64; f++) begin
      logic pre_learn_bit;
      logic pre_refresh_bit;
      pre_learn_bit   = 1'b0;
      pre_refresh_bit = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (pre_valid[i] && (pre_field[i] == 6'(f))) begin
          pre_learn_bit   = pre_learn_bit || !pre_refresh[i];
          pre_refresh_bit = pre_refresh_bit || pre_refresh[i];
        end
      end
      if (pre_learn_bit || (pre_refresh_bit && (read_word[4*f +: 4] != 4'd0))) begin
        age_before[4*f +: 4] = full_age;
      end else begin
        age_before[4*f +: 4] = read_word[4*f +: 4];
      end
    end
  end

  clock_gate u_age_gate (
    .clk       (clk),
    .enable    (stage[2]),
    .scan_en   (scan_en),
    .gated_clk (age_clk)
  );

  always_ff @(posedge age_clk) begin
    age_after_pre <= age_before;
  end

  // --------------------------------------------------------------------------
  // Merged word (E5)
  // --------------------------------------------------------------------------

  logic [63:0] merged;
  logic        merged_clk;

  clock_gate u_merged_gate (
    .clk       (clk),
    .enable    (merged_valid && stage[4]),
    .scan_en   (scan_en),
    .gated_clk (merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    merged <= merged_data;
  end

  // --------------------------------------------------------------------------
  // Sweep update and write-back (C6)
  // --------------------------------------------------------------------------

  logic [63:0] expiry;

  always_comb begin
    for (int f = 0; f < 64; f++) begin
      logic [3:0] age;
      logic [3:0] stepped;
      logic       learned;
      logic       refreshed;
      age       = age_after_pre[4*f +: 4];
      learned   = post_learn[f] || (bypass && !learn_q_refresh && (learn_q_field == 6'(f)));
      refreshed = post_refresh[f] || (bypass && learn_q_refresh && (learn_q_field == 6'(f)));
      if (age == 4'd0) begin
        stepped = 4'd0;
      end else if (merged[f]) begin
        stepped = full_age;
      end else begin
        stepped = age - 4'd1;
      end
      if (learned || (refreshed && (stepped != 4'd0))) begin
        write_word[4*f +: 4] = full_age;
      end else begin
        write_word[4*f +: 4] = stepped;
      end
      expiry[f] = (age == 4'd1) && !merged[f];
    end
  end

  // --------------------------------------------------------------------------
  // Expiry output (E7)
  // --------------------------------------------------------------------------

  logic expiry_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expiry_valid <= 1'b0;
    end else begin
      expiry_valid <= stage[6];
    end
  end

  clock_gate u_expiry_gate (
    .clk       (clk),
    .enable    (stage[6]),
    .scan_en   (scan_en),
    .gated_clk (expiry_clk)
  );

  always_ff @(posedge expiry_clk) begin
    expiry_mask <= expiry;
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  logic [2:0] credits_owed;
  logic [2:0] credits_total;

  // Every command that leaves the queue, or is taken into an open sweep
  // without entering it, returns one credit. Credits freed together are
  // returned one per cycle.
  always_comb begin
    learns_applied = {2'b00, learn_q_open};
    for (int i = 0; i < 4; i++) begin
      learns_applied = learns_applied + {2'b00, slot_leaving[i]};
    end
  end

  assign credits_total = credits_owed + learns_applied;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_owed <= 3'd0;
      learn_credit <= 1'b0;
    end else begin
      credits_owed <= credits_total - {2'b00, credits_total != 3'd0};
      learn_credit <= credits_total != 3'd0;
    end
  end

endmodule
