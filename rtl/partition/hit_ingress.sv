// ----------------------------------------------------------------------------
// hit_ingress.sv
// Hit lane register and decode
// ----------------------------------------------------------------------------

module hit_ingress (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        busy,
  input  logic [3:0]  hit_valid,
  input  logic [63:0] hit_index,
  output logic [3:0]  lane_valid,
  output logic [9:0]  lane_word [4],
  output logic [63:0] lane_bits [4],
  output logic [3:0]  lane_same_word [4],
  output logic [3:0]  lane_leader,
  output logic [63:0] group_bits [4]
);

  // --------------------------------------------------------------------------
  // Ingress register (H)
  // --------------------------------------------------------------------------

  logic [15:0] lane_index [4];

  // Hits are ignored until the initialization ends
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= 4'b0000;
    end else begin
      lane_valid <= busy ? 4'b0000 : hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      lane_index[k] <= hit_index[16*k +: 16];
    end
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_word[k] = lane_index[k][15:6];
      lane_bits[k] = 64'd1 << lane_index[k][5:0];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        lane_same_word[k][j] = lane_index[k][15:6] == lane_index[j][15:6];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row groups
  // --------------------------------------------------------------------------

  // Lanes that hit one word form a group, led by the lowest of them. A group
  // lies in one bank, so its bits are formed once for all bank queues.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_leader[k] = lane_valid[k];
      for (int j = 0; j < k; j++) begin
        if (lane_valid[j] && lane_same_word[j][k]) begin
          lane_leader[k] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      group_bits[k] = '0;
      for (int j = k; j < 4; j++) begin
        if (lane_valid[j] && lane_same_word[k][j]) begin
          group_bits[k] = group_bits[k] | lane_bits[j];
        end
      end
    end
  end

endmodule
