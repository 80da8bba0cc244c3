// Descriptor queue and configuration word queue in front of the encapsulator.
module ahlen_result_queue #(
  parameter int DESC_DEPTH = 32,
  parameter int CFG_DEPTH  = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         desc_valid,
  input  logic [2:0]   desc_kind,
  input  logic [7:0]   desc_sid_index,
  input  logic [1:0]   desc_header_sel,
  input  logic         desc_family,
  input  logic [15:0]  desc_inner_length,
  input  logic [7:0]   desc_carried,
  input  logic         desc_control,
  input  logic         desc_cfg_error,
  input  logic         desc_cfg_read,
  input  logic         desc_cfg_local,
  input  logic [2:0]   desc_cfg_target,
  input  logic [7:0]   desc_cfg_index,
  input  logic [127:0] desc_cfg_word,

  output logic         head_valid,
  output logic [2:0]   head_kind,
  output logic [7:0]   head_index,         // SID list for a hit, word address for a configuration access
  output logic [1:0]   head_header_sel,
  output logic         head_family,
  output logic [15:0]  head_inner_length,
  output logic [7:0]   head_carried,
  output logic         head_cfg_error,
  output logic         head_cfg_read,
  output logic         head_cfg_local,
  output logic [2:0]   head_cfg_target,
  output logic [127:0] head_cfg_word,
  input  logic         head_pop,

  output logic         desc_pop,
  output logic         desc_pop_control
);

  localparam logic [2:0] KIND_CONFIG = 3'd4;
  localparam int DESC_BITS   = $clog2(DESC_DEPTH);
  localparam int CFG_BITS    = $clog2(CFG_DEPTH);
  localparam int ENTRY_WIDTH = 39;

  // ENTRY PACKING
  // A hit needs the length fields and a configuration packet the access
  // fields, never both, so the two share one detail field of the entry.
  logic                   desc_is_config;
  logic [18:0]            desc_detail;
  logic [7:0]             desc_index;
  logic [ENTRY_WIDTH-1:0] desc_entry;

  assign desc_is_config = desc_kind == KIND_CONFIG;
  assign desc_index = desc_is_config ? desc_cfg_index : desc_sid_index;
  assign desc_detail = desc_is_config ? {13'd0, desc_cfg_error, desc_cfg_read, desc_cfg_local, desc_cfg_target}
                                      : {desc_header_sel, desc_family, desc_inner_length};
  assign desc_entry = {desc_kind, desc_index, desc_carried, desc_control, desc_detail};

  // POINTERS
  // The empty flag is a flop of its own because it selects the bypass on the
  // path to the SID bank address pins.
  logic [DESC_BITS:0] write_pointer;
  logic [DESC_BITS:0] read_pointer;
  logic [DESC_BITS:0] write_pointer_next;
  logic [DESC_BITS:0] read_pointer_next;
  logic [CFG_BITS:0]  word_write_pointer;
  logic [CFG_BITS:0]  word_read_pointer;
  logic               empty;
  logic               push;
  logic               pop_stored;
  logic               word_push;
  logic               word_pop;

  assign push = desc_valid && !(empty && head_pop);
  assign pop_stored = head_pop && !empty;
  assign word_push = push && desc_is_config;
  assign word_pop = pop_stored && head_kind == KIND_CONFIG;
  assign write_pointer_next = write_pointer + {{DESC_BITS{1'b0}}, push};
  assign read_pointer_next = read_pointer + {{DESC_BITS{1'b0}}, pop_stored};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      empty <= 1'b1;
      word_write_pointer <= '0;
      word_read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      empty <= write_pointer_next == read_pointer_next;
      if (word_push) begin
        word_write_pointer <= word_write_pointer + 1'b1;
      end
      if (word_pop) begin
        word_read_pointer <= word_read_pointer + 1'b1;
      end
    end
  end

  // DESCRIPTOR STORAGE
  logic [ENTRY_WIDTH-1:0] entries [DESC_DEPTH];

  for (genvar e = 0; e < DESC_DEPTH; e++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = push && write_pointer[DESC_BITS-1:0] == e;

    ahlen_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [ENTRY_WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= desc_entry;
    end

    assign entries[e] = stored;
  end

  // WORD STORAGE
  logic [127:0] words [CFG_DEPTH];

  for (genvar w = 0; w < CFG_DEPTH; w++) begin : g_word
    logic word_enable;
    logic word_clk;

    assign word_enable = word_push && word_write_pointer[CFG_BITS-1:0] == w;

    ahlen_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    logic [127:0] stored;

    always_ff @(posedge word_clk) begin
      stored <= desc_cfg_word;
    end

    assign words[w] = stored;
  end

  // HEAD
  // An empty queue hands the incoming descriptor straight to the head, so
  // that its SID read starts in the cycle after the lookup registers it.
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic [18:0]            head_detail;
  logic                   head_control;

  assign head_valid = desc_valid || !empty;
  assign head_entry = empty ? desc_entry : entries[read_pointer[DESC_BITS-1:0]];
  assign head_cfg_word = empty ? desc_cfg_word : words[word_read_pointer[CFG_BITS-1:0]];
  assign {head_kind, head_index, head_carried, head_control, head_detail} = head_entry;
  assign {head_header_sel, head_family, head_inner_length} = head_detail;
  assign head_cfg_error = head_detail[5];
  assign head_cfg_read = head_detail[4];
  assign head_cfg_local = head_detail[3];
  assign head_cfg_target = head_detail[2:0];

  // CREDIT RETURNS
  // Registered so that the ingress credit counters see a flop, one cycle
  // late, which only makes the counters cautious.
  always_ff @(posedge clk) begin
    if (reset) begin
      desc_pop <= 1'b0;
      desc_pop_control <= 1'b0;
    end else begin
      desc_pop <= head_pop;
      desc_pop_control <= head_pop && head_control;
    end
  end

endmodule
