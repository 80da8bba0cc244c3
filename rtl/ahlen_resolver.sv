// Lookup key broadcast, longest-match pick and the descriptor of every packet.
module ahlen_resolver #(
  parameter int NUM_CLASSES = 4
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       packet_start,
  input  logic                       packet_single,
  input  logic [7:0]                 packet_carried,
  input  logic                       packet_control,
  input  logic                       parse_second,
  input  logic [1:0]                 parse_class,
  input  logic [23:0]                parse_vni,
  input  logic [63:0]                parse_destination,
  input  logic                       parse_family,
  input  logic [1:0]                 parse_header_sel,
  input  logic [15:0]                parse_ip_length,
  input  logic                       parse_cfg_read,
  input  logic                       parse_cfg_error,
  input  logic [7:0]                 parse_cfg_target,
  input  logic [7:0]                 parse_cfg_index,
  output logic [23:0]                key_vni,
  output logic [63:0]                key_destination,
  output logic                       key_family,
  input  logic [5:0]                 candidate_first,
  input  logic [7*2*NUM_CLASSES-1:0] match_length,   // bank b in bits 7b+6:7b
  input  logic [8*2*NUM_CLASSES-1:0] match_sid,
  input  logic [6*2*NUM_CLASSES-1:0] match_hit,
  output logic                       desc_valid,
  output logic [2:0]                 desc_kind,
  output logic [7:0]                 desc_sid_index,
  output logic [1:0]                 desc_header_sel,
  output logic                       desc_family,
  output logic [15:0]                desc_inner_length,
  output logic [7:0]                 desc_carried,
  output logic                       desc_control,
  output logic                       desc_cfg_error,
  output logic                       desc_cfg_read,
  output logic                       desc_cfg_local,
  output logic [2:0]                 desc_cfg_target,
  output logic [7:0]                 desc_cfg_index
);

  localparam int NUM_BANKS = 2 * NUM_CLASSES;
  localparam int NUM_PAIRS = NUM_BANKS * (NUM_BANKS - 1) / 2;
  localparam logic [1:0] CLASS_NOT_VXLAN = 2'd0;
  localparam logic [1:0] CLASS_LOOKUP = 2'd1;
  localparam logic [1:0] CLASS_MALFORMED = 2'd2;
  localparam logic [2:0] KIND_NOT_VXLAN = 3'd0;
  localparam logic [2:0] KIND_MISS = 3'd1;
  localparam logic [2:0] KIND_MALFORMED = 3'd2;
  localparam logic [2:0] KIND_HIT = 3'd3;
  localparam logic [2:0] KIND_CONFIG = 3'd4;

  // Position of the pair (upper, lower), upper > lower, in the compare vector.
  function automatic int pair_index(input int upper, input int lower);
    pair_index = upper * (upper - 1) / 2 + lower;
  endfunction

  // PACKET START
  logic       start_clk;
  logic       start_valid;
  logic       start_single;
  logic [7:0] start_carried;
  logic       start_control;

  ahlen_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (packet_start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_single <= packet_single;
    start_carried <= packet_carried;
    start_control <= packet_control;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= packet_start;
    end
  end

  // PACKET TOKENS
  // Every packet enters this chain once: a one-beat packet the cycle after its
  // start, a longer one with its parse result. The descriptor leaves six edges
  // later, so descriptors keep the order of the packets.
  logic [7:2] token_valid;
  logic [7:2] token_single;
  logic [7:0] token_carried [7:2];
  logic [7:2] token_control;

  always_ff @(posedge clk) begin
    if (reset) begin
      token_valid <= '0;
    end else begin
      token_valid[2] <= parse_second || (start_valid && start_single);
      token_valid[7:3] <= token_valid[6:2];
    end
  end

  always_ff @(posedge clk) begin
    token_single[2] <= !parse_second;
    token_carried[2] <= start_carried;
    token_control[2] <= start_control;
    for (int stage = 3; stage <= 7; stage++) begin
      token_single[stage] <= token_single[stage - 1];
      token_carried[stage] <= token_carried[stage - 1];
      token_control[stage] <= token_control[stage - 1];
    end
  end

  // LOOKUP KEY AND STAGE 4
  logic       slot_stage3;
  logic       lookup_stage3;
  logic       key_clk;
  logic       stage4_clk;
  logic [1:0] slot4_class;
  logic       slot4_cfg_read;
  logic       slot4_cfg_error;
  logic       slot4_cfg_local;
  logic [2:0] slot4_cfg_target;
  logic [7:0] slot4_cfg_index;
  logic [1:0] key_header_sel;
  logic [15:0] key_inner_length;

  assign slot_stage3 = token_valid[3] && !token_single[3];
  assign lookup_stage3 = slot_stage3 && (parse_class == CLASS_LOOKUP);

  ahlen_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (lookup_stage3),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_vni <= parse_vni;
    key_destination <= parse_destination;
    key_family <= parse_family;
    key_header_sel <= parse_header_sel;
    key_inner_length <= parse_family ? parse_ip_length + 16'd40 : parse_ip_length;
  end

  ahlen_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (slot_stage3),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  // Only SID banks 0x20 to 0x23 and the source address 0x31 are local.
  always_ff @(posedge stage4_clk) begin
    slot4_class <= parse_class;
    slot4_cfg_read <= parse_cfg_read;
    slot4_cfg_error <= parse_cfg_error;
    slot4_cfg_local <= !parse_cfg_error && ((parse_cfg_target[7:2] == 6'b001000) || (parse_cfg_target == 8'h31));
    slot4_cfg_target <= (parse_cfg_target == 8'h31) ? 3'd4 : {1'b0, parse_cfg_target[1:0]};
    slot4_cfg_index <= parse_cfg_index;
  end

  // STAGE 6
  logic        slot_stage5;
  logic        stage6_clk;
  logic [1:0]  slot6_class;
  logic        slot6_family;
  logic [1:0]  slot6_header_sel;
  logic [15:0] slot6_inner_length;
  logic        slot6_cfg_read;
  logic        slot6_cfg_error;
  logic        slot6_cfg_local;
  logic [2:0]  slot6_cfg_target;
  logic [7:0]  slot6_cfg_index;

  assign slot_stage5 = token_valid[5] && !token_single[5];

  ahlen_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (slot_stage5),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    slot6_class <= slot4_class;
    slot6_family <= key_family;
    slot6_header_sel <= key_header_sel;
    slot6_inner_length <= key_inner_length;
    slot6_cfg_read <= slot4_cfg_read;
    slot6_cfg_error <= slot4_cfg_error;
    slot6_cfg_local <= slot4_cfg_local;
    slot6_cfg_target <= slot4_cfg_target;
    slot6_cfg_index <= slot4_cfg_index;
  end

  // LENGTH COMPARE
  // Every pair of banks is compared a cycle ahead of the pick.
  logic                 lookup_stage6;
  logic                 compare_clk;
  logic [NUM_PAIRS-1:0] longer;     // bank upper longer than bank lower
  logic [6:0]           bank_length [NUM_BANKS];

  assign lookup_stage6 = token_valid[6] && !token_single[6] && (slot6_class == CLASS_LOOKUP);

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_length[bank] = match_length[7*bank +: 7];
    end
  end

  ahlen_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (lookup_stage6),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    for (int upper = 1; upper < NUM_BANKS; upper++) begin
      for (int lower = 0; lower < upper; lower++) begin
        longer[pair_index(upper, lower)] <= bank_length[upper] > bank_length[lower];
      end
    end
  end

  // LONGEST MATCH
  // A bank hits when it hits for the first matching VNI candidate. It wins
  // when no other hit is longer, and ties go to the lower bank.
  logic [NUM_BANKS-1:0] bank_hit;
  logic [NUM_BANKS-1:0] bank_wins;
  logic                 any_hit;
  logic [7:0]           winner_sid;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_hit[bank] = (match_hit[6*bank +: 6] & candidate_first) != 6'd0;
    end
  end

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_wins[bank] = bank_hit[bank];
      for (int other = 0; other < NUM_BANKS; other++) begin
        if (other < bank) begin
          bank_wins[bank] = bank_wins[bank] && (!bank_hit[other] || longer[pair_index(bank, other)]);
        end
        if (other > bank) begin
          bank_wins[bank] = bank_wins[bank] && (!bank_hit[other] || !longer[pair_index(other, bank)]);
        end
      end
    end
  end

  assign any_hit = (bank_hit != '0);

  always_comb begin
    winner_sid = 8'd0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (bank_wins[bank]) begin
        winner_sid = winner_sid | match_sid[8*bank +: 8];
      end
    end
  end

  // DESCRIPTOR
  logic       descriptor_clk;
  logic [2:0] slot_kind;

  always_comb begin
    case (slot6_class)
      CLASS_NOT_VXLAN: slot_kind = KIND_NOT_VXLAN;
      CLASS_LOOKUP:    slot_kind = any_hit ? KIND_HIT : KIND_MISS;
      CLASS_MALFORMED: slot_kind = KIND_MALFORMED;
      default:         slot_kind = KIND_CONFIG;
    endcase
  end

  ahlen_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (token_valid[7]),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    desc_kind <= token_single[7] ? KIND_NOT_VXLAN : slot_kind;
    desc_sid_index <= winner_sid;
    desc_header_sel <= slot6_header_sel;
    desc_family <= slot6_family;
    desc_inner_length <= slot6_inner_length;
    desc_carried <= token_carried[7];
    desc_control <= token_control[7];
    desc_cfg_error <= slot6_cfg_error;
    desc_cfg_read <= slot6_cfg_read;
    desc_cfg_local <= slot6_cfg_local;
    desc_cfg_target <= slot6_cfg_target;
    desc_cfg_index <= slot6_cfg_index;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= token_valid[7];
    end
  end

endmodule
