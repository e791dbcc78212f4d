// ----------------------------------------------------------------------------
// bitmap_return.sv
// Bitmap word selection and spine output register
// ----------------------------------------------------------------------------

module bitmap_return (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        read_valid,
  input  logic        read_clear,
  input  logic [9:0]  read_word,
  input  logic [63:0] bank_data [8],
  input  logic [63:0] queued_mask [8],
  input  logic        row_flagged,
  input  logic [3:0]  lane_valid,
  input  logic [9:0]  lane_word [4],
  input  logic [63:0] lane_bits [4],
  output logic        bitmap_valid,
  output logic [63:0] bitmap_data
);

  // --------------------------------------------------------------------------
  // Word selection
  // --------------------------------------------------------------------------

  logic [2:0]  bank;
  logic [63:0] stored;
  logic [63:0] queued;
  logic [63:0] arriving;
  logic [63:0] word;

  assign bank = read_word[2:0];

  always_comb begin
    stored = bank_data[bank];
    queued = queued_mask[bank];
  end

  always_comb begin
    arriving = '0;
    for (int k = 0; k < 4; k++) begin
      if (lane_valid[k] && (lane_word[k] == read_word)) begin
        arriving = arriving | lane_bits[k];
      end
    end
  end

  // A read without clear also shows hits still queued or in the ingress
  // register, since they have not reached the bank yet
  always_comb begin
    word = stored | {64{row_flagged}};
    if (!read_clear) begin
      word = word | queued | arriving;
    end
  end

  // --------------------------------------------------------------------------
  // Output register (E3)
  // --------------------------------------------------------------------------

  logic output_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bitmap_valid <= 1'b0;
    end else begin
      bitmap_valid <= read_valid;
    end
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    bitmap_data <= word;
  end

endmodule
