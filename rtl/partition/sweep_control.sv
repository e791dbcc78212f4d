// ----------------------------------------------------------------------------
// sweep_control.sv
// Sweep command and bank read stages
// ----------------------------------------------------------------------------

module sweep_control (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       busy,
  input  logic       sweep_valid,
  input  logic [1:0] sweep_code,
  input  logic [9:0] sweep_word,
  input  logic       sweep_owner,
  output logic       command_valid,
  output logic       command_owned,
  output logic       command_clear,
  output logic [9:0] command_word,
  output logic       read_valid,
  output logic       read_clear,
  output logic [9:0] read_word
);

  // --------------------------------------------------------------------------
  // Command register (E1)
  // --------------------------------------------------------------------------

  logic command_accepted;
  logic owner_flag;

  // Code 3, and any command during reset or initialization, is ignored
  assign command_accepted = sweep_valid && !busy && ((sweep_code == 2'd1) || (sweep_code == 2'd2));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= command_accepted;
    end
  end

  always_ff @(posedge clk) begin
    command_clear <= sweep_code[0];
    owner_flag    <= sweep_owner;
    command_word  <= sweep_word;
  end

  // Only a clearing command updates the ages
  assign command_owned = command_valid && command_clear && owner_flag;

  // --------------------------------------------------------------------------
  // Bank read register (E2)
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_clear <= command_clear;
    read_word  <= command_word;
  end

endmodule
