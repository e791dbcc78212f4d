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
  // Word register
  // --------------------------------------------------------------------------

  logic        expect_data;
  logic        word_valid;
  logic        word_is_header;
  logic [15:0] word_data;

  // Valid words alternate between header and data from the ring reset on
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      expect_data    <= 1'b0;
      word_valid     <= 1'b0;
      word_is_header <= 1'b0;
    end else begin
      if (ring_in_valid) begin
        expect_data <= !expect_data;
      end
      word_valid     <= ring_in_valid;
      word_is_header <= ring_in_valid && !expect_data;
    end
  end

  // --------------------------------------------------------------------------
  // Access
  // --------------------------------------------------------------------------

  logic        header_response;
  logic        header_write;
  logic        header_error;
  logic [4:0]  header_hop;
  logic [7:0]  header_address;
  logic        request_here;
  logic [15:0] response_data;

  assign header_response = word_data[15];
  assign header_write    = word_data[14];
  assign header_error    = word_data[13];
  assign header_hop      = word_data[12:8];
  assign header_address  = word_data[7:0];

  assign request_here = word_valid && word_is_header && !header_response && (header_hop == 5'd0);

  // The access executes at the edge that samples the data word, which is
  // taken straight from the ring input so that the node adds one cycle only
  assign access_valid      = request_here && ring_in_valid;
  assign access_write      = header_write;
  assign access_address    = header_address;
  assign access_write_data = ring_in_data;

  assign response_data = access_error ? 16'h0000 : access_read_data;

  // A request here whose data word is late has already been answered with
  // an error, so that data word leaves as 0 when it comes
  logic late_data;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      late_data <= 1'b0;
    end else if (request_here && !ring_in_valid) begin
      late_data <= 1'b1;
    end else if (ring_in_valid) begin
      late_data <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (access_valid) begin
      word_data <= response_data;
    end else if (late_data) begin
      word_data <= 16'h0000;
    end else begin
      word_data <= ring_in_data;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic [15:0] header_out;
  logic        response_error;

  // A request for this node without a data word in the next cycle is
  // answered with an error and executes nothing
  assign response_error = !access_valid || access_error;

  always_comb begin
    if (header_response) begin
      header_out = word_data;
    end else if (header_hop != 5'd0) begin
      header_out = {header_response, header_write, header_error, header_hop - 5'd1, header_address};
    end else begin
      header_out = {1'b1, header_write, response_error, 5'd0, header_address};
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= word_valid;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (word_is_header) begin
      ring_out_data <= header_out;
    end else begin
      ring_out_data <= word_data;
    end
  end

endmodule
