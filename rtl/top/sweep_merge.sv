// ----------------------------------------------------------------------------
// sweep_merge.sv
// OR of the column words toward the owner
// ----------------------------------------------------------------------------

module sweep_merge (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         sweep_valid,
  input  logic [2:0]   sweep_bank,
  input  logic [255:0] column_data,
  output logic [7:0]   merged_valid,
  output logic [63:0]  merged_data
);

  // ==========================================================================
  // Owner tracking
  // ==========================================================================

  // The owner of the word issued at E0 gets merged_valid during C4
  logic       track_valid [3];
  logic [2:0] track_bank  [3];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      track_valid[0] <= 1'b0;
      track_valid[1] <= 1'b0;
      track_valid[2] <= 1'b0;
    end else begin
      track_valid[0] <= sweep_valid;
      track_valid[1] <= track_valid[0];
      track_valid[2] <= track_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    track_bank[0] <= sweep_bank;
    track_bank[1] <= track_bank[0];
    track_bank[2] <= track_bank[1];
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!reset_n)
        merged_valid[p] <= 1'b0;
      else
        merged_valid[p] <= track_valid[2] && (track_bank[2] == 3'(p));
    end
  end

  // ==========================================================================
  // Merged word
  // ==========================================================================

  assign merged_data = column_data[63:0] | column_data[127:64] | column_data[191:128] | column_data[255:192];

endmodule
