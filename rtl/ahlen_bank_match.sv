// Channel logic of one prefix bucket bank, from address flops to the hit vector.
module ahlen_bank_match (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         request,          // access at the next edge but one
  input  logic         request_write,
  input  logic [7:0]   request_address,
  output logic         bank_enable,
  output logic         bank_write,
  output logic [7:0]   bank_address,
  input  logic [127:0] bank_read_data,
  input  logic [63:0]  destination,
  input  logic         family,
  input  logic [71:0]  candidate_vrf,    // candidate k in bits 12k+11:12k
  output logic [127:0] read_word,
  output logic [6:0]   match_length,
  output logic [7:0]   match_sid,
  output logic [5:0]   match_hit
);

  // ADDRESS AND CONTROL
  logic address_clk;

  ahlen_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    bank_write <= request_write;
    bank_address <= request_address;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= 1'b0;
    end else begin
      bank_enable <= request;
    end
  end

  // READ CAPTURE
  // The macro samples the address at the edge after bank_enable, and its
  // read data is captured one edge later.
  logic read_pending;
  logic capture_clk;
  logic captured;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= bank_enable && !bank_write;
    end
  end

  ahlen_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_word <= bank_read_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      captured <= 1'b0;
    end else begin
      captured <= read_pending;
    end
  end

  // WORD FIELDS
  logic [63:0] stored_prefix;
  logic [6:0]  stored_length;
  logic        stored_family;
  logic [11:0] stored_vrf;
  logic [7:0]  stored_sid;
  logic        stored_valid;

  assign stored_prefix = read_word[127:64];
  assign stored_length = read_word[63:57];
  assign stored_family = read_word[56];
  assign stored_vrf = read_word[55:44];
  assign stored_sid = read_word[43:36];
  assign stored_valid = read_word[35];

  // PREFIX COMPARE
  // Bit i takes part when it lies within the stored length, and for IPv4
  // only the upper 32 bits can, which caps an IPv4 length at 32.
  logic [63:0] compared_bits;
  logic [63:0] prefix_difference;
  logic        prefix_equal;
  logic        local_hit;
  logic [6:0]  length_limit;
  logic [6:0]  effective_length;

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      compared_bits[bit_index] = (7'(63 - bit_index) < stored_length) && (family || bit_index >= 32);
    end
  end

  assign prefix_difference = (stored_prefix ^ destination) & compared_bits;
  assign prefix_equal = (prefix_difference == 64'd0);
  assign local_hit = stored_valid && (stored_family == family) && prefix_equal;
  assign length_limit = family ? 7'd64 : 7'd32;
  assign effective_length = (stored_length > length_limit) ? length_limit : stored_length;

  // BANK-LOCAL RESULT
  logic compare_clk;
  logic compared;
  logic local_hit_q;

  ahlen_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (captured),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    local_hit_q <= local_hit;
    match_length <= effective_length;
    match_sid <= stored_sid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      compared <= 1'b0;
    end else begin
      compared <= captured;
    end
  end

  // VRF COMPARE PER CANDIDATE
  logic [5:0] candidate_hit;
  logic       hit_clk;

  always_comb begin
    for (int candidate = 0; candidate < 6; candidate++) begin
      candidate_hit[candidate] = local_hit_q && (stored_vrf == candidate_vrf[12*candidate +: 12]);
    end
  end

  ahlen_clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (compared),
    .test_enable (scan_en),
    .gated_clk   (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    match_hit <= candidate_hit;
  end

endmodule
