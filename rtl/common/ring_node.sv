// ----------------------------------------------------------------------------
// ring_node.sv
// Register ring frame handling for one node
// ----------------------------------------------------------------------------

module ring_node (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [15:0] access_write_data,
  input  logic        access_error,
  input  logic [15:0] access_read_data
);

  // --------------------------------------------------------------------------
  // Input word register
  // --------------------------------------------------------------------------

  logic        word_valid;
  logic        word_is_header;
  logic [15:0] word_data;

  // A valid word right after a header is its data word, and any gap restarts
  // the framing, so a broken frame cannot shift every frame after it
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      word_valid     <= 1'b0;
      word_is_header <= 1'b0;
    end else begin
      word_valid     <= ring_in_valid;
      word_is_header <= ring_in_valid && !(word_valid && word_is_header);
    end
  end

  always_ff @(posedge clk_ring) begin
    word_data <= ring_in_data;
  end

  // --------------------------------------------------------------------------
  // Header hold register
  // --------------------------------------------------------------------------

  logic        hold_valid;
  logic        hold_is_header;
  logic [15:0] hold_data;

  logic        header_response;
  logic        header_write;
  logic [4:0]  header_hop;
  logic [7:0]  header_address;
  logic        request_here;
  logic        data_follows;

  assign header_response = hold_data[15];
  assign header_write    = hold_data[14];
  assign header_hop      = hold_data[12:8];
  assign header_address  = hold_data[7:0];

  assign request_here = hold_valid && hold_is_header && !header_response && (header_hop == 5'd0);
  assign data_follows = word_valid && !word_is_header;

  // Access
  assign access_valid      = request_here && data_follows;
  assign access_write      = header_write;
  assign access_address    = header_address;
  assign access_write_data = word_data;

  // The executed data word is replaced by the register value after the access
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      hold_valid     <= 1'b0;
      hold_is_header <= 1'b0;
    end else begin
      hold_valid     <= word_valid;
      hold_is_header <= word_is_header;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (access_valid) begin
      hold_data <= access_read_data;
    end else begin
      hold_data <= word_data;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic [15:0] header_out;
  logic        response_error;

  // A request for this node that arrives without its data word is answered
  // with an error and executes nothing
  assign response_error = access_valid ? access_error : 1'b1;

  always_comb begin
    if (header_response) begin
      header_out = hold_data;
    end else if (header_hop != 5'd0) begin
      header_out = {hold_data[15:13], header_hop - 5'd1, header_address};
    end else begin
      header_out = {1'b1, header_write, response_error, 5'd0, header_address};
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= hold_valid;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (hold_is_header) begin
      ring_out_data <= header_out;
    end else begin
      ring_out_data <= hold_data;
    end
  end

endmodule
