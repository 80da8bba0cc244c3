// Channel logic of the two VNI map banks, from address flops to the first matching candidate.
module ahlen_vni_match (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [1:0]   request,          // per bank, access at the next edge but one
  input  logic         request_write,
  input  logic [7:0]   request_address,
  output logic [1:0]   bank_enable,
  output logic         bank_write,
  output logic [7:0]   bank_address,     // shared by both banks
  input  logic [127:0] bank0_read_data,
  input  logic [127:0] bank1_read_data,
  input  logic [23:0]  vni,
  output logic [127:0] read_word0,
  output logic [127:0] read_word1,
  output logic [71:0]  candidate_vrf,    // candidate k in bits 12k+11:12k
  output logic [5:0]   candidate_first   // one-hot, zero when no candidate matches
);

  // ADDRESS AND CONTROL
  logic address_clk;

  ahlen_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (|request),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    bank_write <= request_write;
    bank_address <= request_address;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= 2'b00;
    end else begin
      bank_enable <= request;
    end
  end

  // READ CAPTURE
  // The banks sample the address at the edge after bank_enable, and their
  // read data is captured one edge later.
  logic [1:0] read_pending;
  logic       capture0_clk;
  logic       capture1_clk;
  logic       captured;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 2'b00;
    end else begin
      read_pending <= bank_enable & {2{!bank_write}};
    end
  end

  ahlen_clock_gate u_capture0_gate (
    .clk         (clk),
    .enable      (read_pending[0]),
    .test_enable (scan_en),
    .gated_clk   (capture0_clk)
  );

  ahlen_clock_gate u_capture1_gate (
    .clk         (clk),
    .enable      (read_pending[1]),
    .test_enable (scan_en),
    .gated_clk   (capture1_clk)
  );

  always_ff @(posedge capture0_clk) begin
    read_word0 <= bank0_read_data;
  end

  always_ff @(posedge capture1_clk) begin
    read_word1 <= bank1_read_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      captured <= 1'b0;
    end else begin
      captured <= |read_pending;
    end
  end

  // CANDIDATE MATCH
  // Candidates 0 to 2 are bank 0 entries 0 to 2, candidates 3 to 5 those of bank 1.
  logic [36:0] candidate_entry [6];
  logic [5:0]  candidate_match;
  logic [5:0]  leading_match;
  logic        earlier_match;

  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      candidate_entry[entry] = read_word0[37*entry +: 37];
      candidate_entry[entry + 3] = read_word1[37*entry +: 37];
    end
  end

  always_comb begin
    for (int candidate = 0; candidate < 6; candidate++) begin
      candidate_match[candidate] = candidate_entry[candidate][36] && (candidate_entry[candidate][35:12] == vni);
      candidate_vrf[12*candidate +: 12] = candidate_entry[candidate][11:0];
    end
  end

  always_comb begin
    earlier_match = 1'b0;
    for (int candidate = 0; candidate < 6; candidate++) begin
      leading_match[candidate] = candidate_match[candidate] && !earlier_match;
      earlier_match = earlier_match || candidate_match[candidate];
    end
  end

  // FIRST MATCH
  logic first_clk;

  ahlen_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (captured),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    candidate_first <= leading_match;
  end

endmodule
