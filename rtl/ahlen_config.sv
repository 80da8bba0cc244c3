// Lookup bank requests, table and class register access, and the clearing walk after reset.
module ahlen_config #(
  parameter int NUM_CLASSES = 4
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       parse_valid,
  input  logic [1:0]                 parse_class,
  input  logic                       parse_cfg_read,
  input  logic                       parse_cfg_error,
  input  logic [7:0]                 parse_cfg_target,
  input  logic [7:0]                 parse_cfg_index,
  input  logic [127:0]               parse_cfg_word,
  input  logic [7:0]                 vni_address,
  input  logic [8*NUM_CLASSES-1:0]   bucket_address,
  output logic [7*NUM_CLASSES-1:0]   ipv4_length,
  output logic [7*NUM_CLASSES-1:0]   ipv6_length,
  output logic [1:0]                 vni_request,
  output logic                       request_write,
  output logic [7:0]                 vni_request_address,
  output logic [2*NUM_CLASSES-1:0]   prefix_request,
  output logic [8*2*NUM_CLASSES-1:0] prefix_request_address,
  output logic [127:0]               write_word,
  input  logic [127:0]               vni_read_word0,
  input  logic [127:0]               vni_read_word1,
  input  logic [128*2*NUM_CLASSES-1:0] prefix_read_word,
  output logic [127:0]               cfg_word,     // loaded at edge 7, held through the descriptor push
  output logic                       walk_active,
  output logic [7:0]                 walk_address
);

  localparam int NUM_PREFIX_BANKS = 2 * NUM_CLASSES;
  localparam int NUM_BANKS = NUM_PREFIX_BANKS + 2;
  localparam logic [1:0] CLASS_LOOKUP = 2'd1;
  localparam logic [1:0] CLASS_CONFIG = 2'd3;

  // CLEARING WALK
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active <= 1'b1;
      walk_address <= 8'd0;
    end else if (walk_active) begin
      walk_active <= (walk_address != 8'd255);
      walk_address <= walk_address + 8'd1;
    end
  end

  // DECODE
  logic lookup;
  logic access;
  logic access_vni;
  logic access_prefix;
  logic access_class;
  logic access_write;
  logic [NUM_BANKS-1:0] bank_read_select;   // VNI banks 0 and 1, then the prefix banks

  assign lookup = parse_valid && (parse_class == CLASS_LOOKUP);
  assign access = parse_valid && (parse_class == CLASS_CONFIG) && !parse_cfg_error;
  assign access_vni = access && (parse_cfg_target[7:1] == 7'h00);
  assign access_prefix = access && (parse_cfg_target[7:4] == 4'h1);
  assign access_class = access && (parse_cfg_target == 8'h30);
  assign access_write = access && !parse_cfg_read;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_read_select[bank] = access_vni && parse_cfg_read && (parse_cfg_target[0] == bank[0]);
    end
    for (int bank = 0; bank < NUM_PREFIX_BANKS; bank++) begin
      bank_read_select[bank + 2] = access_prefix && parse_cfg_read && (32'(parse_cfg_target[3:0]) == bank);
    end
  end

  // BANK REQUESTS
  // The channels register these at edge 3 and the banks sample at edge 4. No
  // packet is accepted during the walk, so lookups never meet it.
  assign request_write = walk_active || access_write;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      vni_request[bank] = walk_active || lookup || (access_vni && (parse_cfg_target[0] == bank[0]));
    end
    if (lookup) begin
      vni_request_address = vni_address;
    end else if (walk_active) begin
      vni_request_address = walk_address;
    end else begin
      vni_request_address = parse_cfg_index;
    end
  end

  always_comb begin
    for (int bank = 0; bank < NUM_PREFIX_BANKS; bank++) begin
      prefix_request[bank] = walk_active || lookup || (access_prefix && (32'(parse_cfg_target[3:0]) == bank));
      if (lookup) begin
        prefix_request_address[8*bank +: 8] = bucket_address[8*(bank/2) +: 8];
      end else if (walk_active) begin
        prefix_request_address[8*bank +: 8] = walk_address;
      end else begin
        prefix_request_address[8*bank +: 8] = parse_cfg_index;
      end
    end
  end

  // CLASS REGISTERS
  // They are written and read at the hash, where lookups use them.
  logic [NUM_CLASSES-1:0] class_write;
  logic [127:0]           class_word;

  for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : class_register
    logic       class_clk;
    logic [6:0] class_ipv4;
    logic [6:0] class_ipv6;

    assign class_write[class_index] = access_class && access_write && (32'(parse_cfg_index) == class_index);

    ahlen_clock_gate u_class_gate (
      .clk         (clk),
      .enable      (class_write[class_index] || reset),
      .test_enable (scan_en),
      .gated_clk   (class_clk)
    );

    always_ff @(posedge class_clk) begin
      if (reset) begin
        class_ipv4 <= 7'((32 * class_index) / NUM_CLASSES);
        class_ipv6 <= 7'((64 * class_index) / NUM_CLASSES);
      end else begin
        class_ipv4 <= parse_cfg_word[6:0];
        class_ipv6 <= parse_cfg_word[14:8];
      end
    end

    assign ipv4_length[7*class_index +: 7] = class_ipv4;
    assign ipv6_length[7*class_index +: 7] = class_ipv6;
  end

  always_comb begin
    class_word = 128'd0;
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      if (32'(parse_cfg_index) == class_index) begin
        class_word[6:0] = ipv4_length[7*class_index +: 7];
        class_word[14:8] = ipv6_length[7*class_index +: 7];
      end
    end
  end

  // CONFIGURATION STAGES
  // A configuration packet can follow another two cycles later, so each word
  // register holds its value for two cycles: edge 3, edge 5, then edge 7.
  logic                 access_stage3;
  logic                 access_stage4;
  logic                 access_stage5;
  logic                 access_stage6;
  logic                 stage3_clk;
  logic                 stage5_clk;
  logic                 stage7_clk;
  logic [NUM_BANKS-1:0] read_select3;
  logic [NUM_BANKS-1:0] read_select5;
  logic [127:0]         word5;
  logic [127:0]         read_back;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_stage3 <= 1'b0;
      access_stage4 <= 1'b0;
      access_stage5 <= 1'b0;
      access_stage6 <= 1'b0;
    end else begin
      access_stage3 <= access;
      access_stage4 <= access_stage3;
      access_stage5 <= access_stage4;
      access_stage6 <= access_stage5;
    end
  end

  // The walk writes zeros through the same register.
  ahlen_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (access || walk_active),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    read_select3 <= bank_read_select;
    if (walk_active) begin
      write_word <= 128'd0;
    end else if (access_class && parse_cfg_read) begin
      write_word <= class_word;
    end else begin
      write_word <= parse_cfg_word;
    end
  end

  ahlen_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (access_stage4),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    read_select5 <= read_select3;
    word5 <= write_word;
  end

  // READ-BACK
  always_comb begin
    read_back = 128'd0;
    if (read_select5[0]) begin
      read_back = read_back | vni_read_word0;
    end
    if (read_select5[1]) begin
      read_back = read_back | vni_read_word1;
    end
    for (int bank = 0; bank < NUM_PREFIX_BANKS; bank++) begin
      if (read_select5[bank + 2]) begin
        read_back = read_back | prefix_read_word[128*bank +: 128];
      end
    end
  end

  ahlen_clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (access_stage6),
    .test_enable (scan_en),
    .gated_clk   (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    if (read_select5 != '0) begin
      cfg_word <= read_back;
    end else begin
      cfg_word <= word5;
    end
  end

endmodule
