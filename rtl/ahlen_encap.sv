// SID list read, local configuration accesses and the new Ethernet, IPv6 and SRH header.
module ahlen_encap (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         walk_active,
  input  logic [7:0]   walk_address,

  input  logic         head_valid,
  input  logic [2:0]   head_kind,
  input  logic [7:0]   head_index,
  input  logic [1:0]   head_header_sel,
  input  logic         head_family,
  input  logic [15:0]  head_inner_length,
  input  logic [7:0]   head_carried,
  input  logic         head_cfg_error,
  input  logic         head_cfg_read,
  input  logic         head_cfg_local,
  input  logic [2:0]   head_cfg_target,
  input  logic [127:0] head_cfg_word,
  output logic         head_pop,

  output logic         context_valid,
  output logic         context_hit,
  output logic         context_lead,     // the first output beat is all header
  output logic [5:0]   context_shift,    // byte rotation of the body
  output logic [15:0]  context_user,
  output logic [511:0] context_header0,  // first header beat, rotated back by the fine shift
  output logic [399:0] context_header1,  // second header beat, bytes 2 to 51 only
  output logic [5:0]   context_start0,   // header bytes of the first beat, start to end - 1
  output logic [6:0]   context_end0,
  output logic [5:0]   context_start1,
  output logic [6:0]   context_end1,
  input  logic         context_done
);

  localparam logic [2:0] KIND_NOT_VXLAN = 3'd0;
  localparam logic [2:0] KIND_MISS      = 3'd1;
  localparam logic [2:0] KIND_MALFORMED = 3'd2;
  localparam logic [2:0] KIND_HIT       = 3'd3;
  localparam logic [2:0] KIND_CONFIG    = 3'd4;

  // PIPELINE CONTROL
  logic fetch_valid;
  logic capture_valid;
  logic fetch_free;
  logic capture_load;
  logic capture_free;
  logic context_load;
  logic context_free;

  assign context_free = !context_valid || context_done;
  assign context_load = capture_valid && context_free;
  assign capture_free = !capture_valid || context_load;
  assign capture_load = fetch_valid && capture_free;
  assign fetch_free = !fetch_valid || capture_load;
  assign head_pop = head_valid && fetch_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      capture_valid <= 1'b0;
      context_valid <= 1'b0;
    end else begin
      fetch_valid <= head_pop || (fetch_valid && !capture_load);
      capture_valid <= capture_load || (capture_valid && !context_load);
      context_valid <= context_load || (context_valid && !context_done);
    end
  end

  // SID BANKS
  // Local configuration accesses to the banks happen here, where hits read
  // their lists, so that they keep stream order. The banks give read data
  // only in the cycle after a read, so a fetch that waits for the capture
  // stage reads its words again.
  logic         head_hit;
  logic         head_config;
  logic         head_bank_access;
  logic         fetch_hold;
  logic [3:0]   fetch_reread;
  logic [7:0]   fetch_index;
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [7:0]   bank_address;
  logic [127:0] bank_write_data;
  logic [127:0] bank_read_data [4];

  assign head_hit = head_kind == KIND_HIT;
  assign head_config = head_kind == KIND_CONFIG;
  assign head_bank_access = head_config && head_cfg_local && !head_cfg_error && !head_cfg_target[2];
  assign fetch_hold = fetch_valid && !capture_load;
  assign bank_address = walk_active ? walk_address : fetch_hold ? fetch_index : head_index;
  assign bank_write_data = walk_active ? '0 : head_cfg_word;

  for (genvar k = 0; k < 4; k++) begin : g_bank_control
    logic bank_target;

    assign bank_target = head_bank_access && head_cfg_target[1:0] == k;
    assign bank_enable[k] = walk_active || (head_pop && (head_hit || bank_target)) || (fetch_hold && fetch_reread[k]);
    assign bank_write[k] = walk_active || (head_pop && bank_target && !head_cfg_read);
  end

  ahlen_sram_256x128 u_sid_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[0])
  );

  ahlen_sram_256x128 u_sid_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[1])
  );

  ahlen_sram_256x128 u_sid_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[2])
  );

  ahlen_sram_256x128 u_sid_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[3])
  );

  // FETCH STAGE
  logic [2:0]   fetch_kind;
  logic [1:0]   fetch_header_sel;
  logic         fetch_family;
  logic [15:0]  fetch_inner_length;
  logic [7:0]   fetch_carried;
  logic         fetch_cfg_error;
  logic         fetch_cfg_read;
  logic         fetch_cfg_local;
  logic [2:0]   fetch_cfg_target;
  logic [127:0] fetch_word;
  logic         fetch_clk;
  logic         fetch_word_clk;

  ahlen_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (head_pop),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_kind <= head_kind;
    fetch_header_sel <= head_header_sel;
    fetch_family <= head_family;
    fetch_inner_length <= head_inner_length;
    fetch_carried <= head_carried;
    fetch_cfg_error <= head_cfg_error;
    fetch_cfg_read <= head_cfg_read;
    fetch_cfg_local <= head_cfg_local;
    fetch_cfg_target <= head_cfg_target;
    fetch_index <= head_index;
  end

  ahlen_clock_gate u_fetch_word_gate (
    .clk         (clk),
    .enable      (head_pop && head_config),
    .test_enable (scan_en),
    .gated_clk   (fetch_word_clk)
  );

  always_ff @(posedge fetch_word_clk) begin
    fetch_word <= head_cfg_word;
  end

  // CAPTURE STAGE
  // Bank 0's capture register holds the configuration word of a
  // configuration packet, read from a bank or passed on from the queue.
  logic         fetch_hit;
  logic         fetch_config;
  logic         fetch_bank_read;
  logic         fetch_source_access;
  logic [127:0] capture_word_next;
  logic [2:0]   capture_kind;
  logic [1:0]   capture_header_sel;
  logic         capture_family;
  logic [15:0]  capture_inner_length;
  logic [7:0]   capture_carried;
  logic         capture_cfg_error;
  logic         capture_cfg_read;
  logic         capture_source_access;
  logic [127:0] capture_sid0;
  logic [127:0] capture_sid1;
  logic [127:0] capture_sid2;
  logic [95:0]  capture_macs;
  logic [1:0]   capture_count;
  logic         capture_clk;
  logic         capture_word_clk;
  logic         capture_list_clk;

  assign fetch_hit = fetch_kind == KIND_HIT;
  assign fetch_config = fetch_kind == KIND_CONFIG;
  assign fetch_bank_read = fetch_cfg_local && !fetch_cfg_error && !fetch_cfg_target[2] && fetch_cfg_read;
  assign fetch_source_access = fetch_config && fetch_cfg_local && !fetch_cfg_error && fetch_cfg_target[2];

  for (genvar k = 0; k < 4; k++) begin : g_fetch_reread
    assign fetch_reread[k] = fetch_hit || (fetch_config && fetch_bank_read && fetch_cfg_target[1:0] == k);
  end

  assign capture_word_next = fetch_hit ? bank_read_data[0]
                           : fetch_bank_read ? bank_read_data[fetch_cfg_target[1:0]]
                           : fetch_word;

  ahlen_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_kind <= fetch_kind;
    capture_header_sel <= fetch_header_sel;
    capture_family <= fetch_family;
    capture_inner_length <= fetch_inner_length;
    capture_carried <= fetch_carried;
    capture_cfg_error <= fetch_cfg_error;
    capture_cfg_read <= fetch_cfg_read;
    capture_source_access <= fetch_source_access;
  end

  ahlen_clock_gate u_capture_word_gate (
    .clk         (clk),
    .enable      (capture_load && (fetch_hit || fetch_config)),
    .test_enable (scan_en),
    .gated_clk   (capture_word_clk)
  );

  always_ff @(posedge capture_word_clk) begin
    capture_sid0 <= capture_word_next;
  end

  ahlen_clock_gate u_capture_list_gate (
    .clk         (clk),
    .enable      (capture_load && fetch_hit),
    .test_enable (scan_en),
    .gated_clk   (capture_list_clk)
  );

  always_ff @(posedge capture_list_clk) begin
    capture_sid1 <= bank_read_data[1];
    capture_sid2 <= bank_read_data[2];
    capture_macs <= bank_read_data[3][127:32];
    capture_count <= bank_read_data[3][1:0];
  end

  // SOURCE ADDRESS REGISTER
  // Written and read where hits read it into their header, so that every
  // access keeps stream order.
  logic         capture_hit;
  logic         capture_config;
  logic         source_write;
  logic         source_read;
  logic         source_enable;
  logic         source_clk;
  logic [127:0] source_address;

  assign capture_hit = capture_kind == KIND_HIT;
  assign capture_config = capture_kind == KIND_CONFIG;
  assign source_write = context_load && capture_source_access && !capture_cfg_read;
  assign source_read = capture_source_access && capture_cfg_read;
  assign source_enable = source_write || reset;

  ahlen_clock_gate u_source_gate (
    .clk         (clk),
    .enable      (source_enable),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk) begin
    if (reset) begin
      source_address <= '0;
    end else begin
      source_address <= capture_sid0;
    end
  end

  // HEADER FIELDS
  logic        two_sids;
  logic        three_sids;
  logic        one_sid;
  logic [7:0]  inner_protocol;
  logic [15:0] payload_length;
  logic [7:0]  last_entry;
  logic [7:0]  header [110];

  assign two_sids = capture_count == 2'd2;
  assign three_sids = capture_count == 2'd3;
  assign one_sid = !capture_count[1];
  assign inner_protocol = capture_family ? 8'd41 : 8'd4;
  assign payload_length = capture_inner_length + (three_sids ? 16'd56 : two_sids ? 16'd40 : 16'd0);
  assign last_entry = three_sids ? 8'd2 : 8'd1;

  // Byte k of a word is bits 127-8k down to 120-8k.
  always_comb begin
    for (int k = 0; k < 12; k++) begin
      header[k] = capture_macs[95-8*k -: 8];
    end
    header[12] = 8'h86;
    header[13] = 8'hdd;
    header[14] = 8'h60;
    header[15] = 8'h00;
    header[16] = 8'h00;
    header[17] = 8'h00;
    header[18] = payload_length[15:8];
    header[19] = payload_length[7:0];
    header[20] = one_sid ? inner_protocol : 8'd43;
    header[21] = 8'd64;
    for (int k = 0; k < 16; k++) begin
      header[22+k] = source_address[127-8*k -: 8];
      header[38+k] = capture_sid0[127-8*k -: 8];
    end
    header[54] = inner_protocol;
    header[55] = three_sids ? 8'd6 : 8'd4;
    header[56] = 8'd4;
    header[57] = last_entry;
    header[58] = last_entry;
    header[59] = 8'h00;
    header[60] = 8'h00;
    header[61] = 8'h00;
    for (int k = 0; k < 16; k++) begin
      header[62+k] = three_sids ? capture_sid2[127-8*k -: 8] : capture_sid1[127-8*k -: 8];
      header[78+k] = three_sids ? capture_sid1[127-8*k -: 8] : capture_sid0[127-8*k -: 8];
      header[94+k] = capture_sid0[127-8*k -: 8];
    end
  end

  // ROTATED HEADER BEATS
  // H - Hn is 2 modulo 8 without an inner or outer tag and 6 with one, so the
  // header is built already rotated back by that fine shift and the rotator
  // lays it over the body between its coarse and fine stages.
  logic         fine_six;
  logic [127:0] read_word;
  logic [511:0] header0_next;
  logic [399:0] header1_next;

  assign fine_six = capture_header_sel[0];
  assign read_word = source_read ? source_address : capture_sid0;

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      header0_next[8*p +: 8] = fine_six ? header[(p+58)%64] : header[(p+62)%64];
    end
    for (int k = 0; k < 16; k++) begin
      if (!capture_hit) begin
        header0_next[8*(18+k) +: 8] = read_word[127-8*k -: 8];
      end
    end
    for (int p = 2; p < 6; p++) begin
      header1_next[8*(p-2) +: 8] = header[62+p];
    end
    for (int p = 6; p < 48; p++) begin
      header1_next[8*(p-2) +: 8] = fine_six ? header[58+p] : header[62+p];
    end
    for (int p = 48; p < 52; p++) begin
      header1_next[8*(p-2) +: 8] = header[58+p];
    end
  end

  // PACKET CONTEXT
  logic [5:0]  fine_shift;
  logic [5:0]  hit_shift;
  logic        config_read;
  logic [15:0] user_next;
  logic [5:0]  start0_next;
  logic [6:0]  end0_next;
  logic [5:0]  start1_next;
  logic [6:0]  end1_next;
  logic        context_clk;

  assign fine_shift = fine_six ? 6'd6 : 6'd2;
  assign hit_shift = {2'b00, capture_header_sel, 2'b00} + (one_sid ? 6'd10 : two_sids ? 6'd34 : 6'd18);
  assign config_read = capture_config && capture_cfg_read && !capture_cfg_error;
  assign user_next = {capture_carried, 1'b0, 1'b1, capture_config && capture_cfg_error, capture_config,
                      capture_kind == KIND_MALFORMED, capture_kind == KIND_NOT_VXLAN,
                      capture_kind == KIND_MISS, capture_hit};
  assign start0_next = capture_hit && one_sid ? fine_shift : config_read ? 6'd18 : 6'd0;
  assign end0_next = capture_hit ? (one_sid ? {1'b0, fine_shift} + 7'd54 : 7'd64) : config_read ? 7'd34 : 7'd0;
  assign start1_next = capture_hit && !one_sid ? fine_shift : 6'd0;
  assign end1_next = capture_hit && !one_sid ? {1'b0, fine_shift} + (three_sids ? 7'd46 : 7'd30) : 7'd0;

  ahlen_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (context_load),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    context_hit <= capture_hit;
    context_lead <= capture_hit && !one_sid;
    context_shift <= capture_hit ? hit_shift : 6'd0;
    context_user <= user_next;
    context_header0 <= header0_next;
    context_header1 <= header1_next;
    context_start0 <= start0_next;
    context_end0 <= end0_next;
    context_start1 <= start1_next;
    context_end1 <= end1_next;
  end

endmodule
