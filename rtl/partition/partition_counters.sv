// ----------------------------------------------------------------------------
// partition_counters.sv
// Main-domain event counters of the partition
// ----------------------------------------------------------------------------

module partition_counters (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  drop_valid,
  input  logic        expiry_valid,
  input  logic [63:0] expiry_mask,
  input  logic [2:0]  learns_applied,
  output logic [15:0] hit_drops,
  output logic [15:0] expired,
  output logic [15:0] learns
);

  // --------------------------------------------------------------------------
  // Hit drops and learns
  // --------------------------------------------------------------------------

  logic [2:0] drops_now;

  always_comb begin
    drops_now = 3'd0;
    for (int k = 0; k < 4; k++) begin
      drops_now = drops_now + {2'b00, drop_valid[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_drops <= '0;
      learns    <= '0;
    end else begin
      hit_drops <= hit_drops + {13'd0, drops_now};
      learns    <= learns + {13'd0, learns_applied};
    end
  end

  // --------------------------------------------------------------------------
  // Expired entries
  // --------------------------------------------------------------------------

  // The mask is counted over three edges, in groups of eight bits and then
  // as a sum, to keep the adder tree short
  logic       group_valid;
  logic [3:0] group_count [8];
  logic       sum_valid;
  logic [6:0] sum;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_valid <= 1'b0;
      sum_valid   <= 1'b0;
    end else begin
      group_valid <= expiry_valid;
      sum_valid   <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      logic [3:0] count;
      count = 4'd0;
      for (int b = 0; b < 8; b++) begin
        count = count + {3'd0, expiry_mask[8*g + b]};
      end
      group_count[g] <= count;
    end
  end

  always_ff @(posedge clk) begin
    sum <= 7'(group_count[0]) + 7'(group_count[1]) + 7'(group_count[2]) + 7'(group_count[3])
         + 7'(group_count[4]) + 7'(group_count[5]) + 7'(group_count[6]) + 7'(group_count[7]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expired <= '0;
    end else if (sum_valid) begin
      expired <= expired + {9'd0, sum};
    end
  end

endmodule
