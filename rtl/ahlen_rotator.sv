// Byte rotator that replaces the removed headers by the new header and realigns the body.
module ahlen_rotator (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         context_valid,
  input  logic         context_hit,
  input  logic         context_lead,
  input  logic [5:0]   context_shift,
  input  logic [15:0]  context_user,
  input  logic [511:0] context_header0,
  input  logic [399:0] context_header1,
  input  logic [5:0]   context_start0,
  input  logic [6:0]   context_end0,
  input  logic [5:0]   context_start1,
  input  logic [6:0]   context_end1,
  output logic         context_done,

  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic [6:0]   beat_bytes,
  input  logic         beat_last,
  output logic         beat_take,

  input  logic         advance,          // registered ready of the egress
  output logic         out_valid,
  output logic [511:0] out_data,
  output logic [6:0]   out_bytes,
  output logic         out_last,
  output logic [15:0]  out_user
);

  // WINDOW
  // The oldest beat waits in the slot, the next in the spare, and the newest
  // is the delay FIFO's output register. An encapsulated output beat takes
  // its first 64 - shift bytes from the slot and the rest from the next beat.
  // The first output beat of a packet that grows is all header and consumes
  // nothing, and the spare takes the beat that arrives meanwhile, so that the
  // window is never short of a beat when a last output beat takes two.
  logic         slot_valid;
  logic [511:0] slot_data;
  logic [6:0]   slot_bytes;
  logic         slot_last;
  logic         spare_valid;
  logic [511:0] spare_data;
  logic [6:0]   spare_bytes;
  logic         spare_last;
  logic         next_valid;
  logic [511:0] next_data;
  logic [6:0]   next_bytes;
  logic         next_last;
  logic [1:0]   beat_count;        // output beats of the packet so far, up to 2
  logic         lead_beat;
  logic         join_beats;
  logic         window_ready;
  logic         fire;
  logic         next_short;
  logic         end_beat;
  logic         slot_used;
  logic         next_used;
  logic         beat_used;
  logic         slot_keep;
  logic         spare_keep;
  logic         move;
  logic         slot_load;
  logic         spare_load;
  logic         slot_clk;
  logic         spare_clk;

  assign next_valid = spare_valid || beat_valid;
  assign next_data = spare_valid ? spare_data : beat_data;
  assign next_bytes = spare_valid ? spare_bytes : beat_bytes;
  assign next_last = spare_valid ? spare_last : beat_last;

  assign lead_beat = context_hit && context_lead && beat_count == 2'd0;
  assign join_beats = context_hit && !lead_beat;
  assign window_ready = join_beats ? slot_valid && (slot_last || next_valid) : slot_valid || beat_valid;
  assign fire = advance && context_valid && window_ready;
  assign next_short = next_bytes <= {1'b0, context_shift};
  assign end_beat = join_beats ? slot_last || (next_last && next_short)
                  : !context_hit && (slot_valid ? slot_last : beat_last);
  assign slot_used = fire && (join_beats || (!context_hit && slot_valid));
  assign next_used = fire && join_beats && !slot_last && next_last && next_short;
  assign beat_used = (next_used && !spare_valid) || (fire && !context_hit && !slot_valid);

  // The spare is only full behind a full slot.
  assign slot_keep = slot_valid && !slot_used;
  assign spare_keep = spare_valid && !next_used;
  assign move = beat_valid && !beat_used && !(slot_keep && spare_keep);
  assign slot_load = !slot_keep && (spare_keep || move);
  assign spare_load = move && (slot_keep || spare_keep);
  assign beat_take = beat_used || move;
  assign context_done = fire && end_beat;

  ahlen_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_data <= spare_keep ? spare_data : beat_data;
    slot_bytes <= spare_keep ? spare_bytes : beat_bytes;
    slot_last <= spare_keep ? spare_last : beat_last;
  end

  ahlen_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= beat_data;
    spare_bytes <= beat_bytes;
    spare_last <= beat_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
      spare_valid <= 1'b0;
      beat_count <= 2'd0;
    end else begin
      slot_valid <= slot_keep || spare_keep || move;
      spare_valid <= (slot_keep && spare_keep) || spare_load;
      if (fire) begin
        beat_count <= end_beat ? 2'd0 : beat_count + {1'b0, !beat_count[1]};
      end
    end
  end

  // OUTPUT LENGTH
  logic [6:0] shift_bytes;
  logic [6:0] join_bytes;
  logic [6:0] bytes_next;

  assign shift_bytes = {1'b0, context_shift};
  assign join_bytes = slot_last ? slot_bytes - shift_bytes
                    : next_last && next_short ? 7'd64 - shift_bytes + next_bytes
                    : 7'd64;
  assign bytes_next = join_beats ? join_bytes
                    : context_hit ? 7'd64
                    : slot_valid ? slot_bytes : beat_bytes;

  // SPLICE
  logic [63:0]  shift_mask;
  logic [63:0]  older_select;
  logic [511:0] spliced;

  assign shift_mask = {64{1'b1}} << context_shift;
  assign older_select = join_beats ? shift_mask | {64{slot_last}} : {64{slot_valid}};

  for (genvar j = 0; j < 64; j++) begin : g_splice
    assign spliced[8*j +: 8] = older_select[j] ? slot_data[8*j +: 8] : next_data[8*j +: 8];
  end

  // COARSE ROTATION
  // The shifts that occur are 0, 10, 14, 18, 22, 26, 34, 38 and 42 bytes,
  // so the coarse part is 0 to 5 steps of 8 bytes.
  logic [511:0] coarse;

  always_comb begin
    case (context_shift[5:3])
      3'd0: coarse = spliced;
      3'd1: coarse = {spliced[63:0], spliced[511:64]};
      3'd2: coarse = {spliced[127:0], spliced[511:128]};
      3'd3: coarse = {spliced[191:0], spliced[511:192]};
      3'd4: coarse = {spliced[255:0], spliced[511:256]};
      default: coarse = {spliced[319:0], spliced[511:320]};
    endcase
  end

  // HEADER OVERLAY
  logic [5:0]   header_start;
  logic [6:0]   header_end;
  logic [63:0]  header_mask;
  logic [511:0] header_beat;
  logic [511:0] overlaid;

  assign header_start = beat_count[0] ? context_start1 : context_start0;
  assign header_end = beat_count[1] ? 7'd0 : beat_count[0] ? context_end1 : context_end0;
  assign header_mask = ({64{1'b1}} << header_start) & ~({64{1'b1}} << header_end);

  for (genvar p = 0; p < 64; p++) begin : g_overlay
    if (p >= 2 && p < 52) begin : g_both
      assign header_beat[8*p +: 8] = beat_count[0] ? context_header1[8*(p-2) +: 8] : context_header0[8*p +: 8];
    end else begin : g_first
      assign header_beat[8*p +: 8] = context_header0[8*p +: 8];
    end
    assign overlaid[8*p +: 8] = header_mask[p] ? header_beat[8*p +: 8] : coarse[8*p +: 8];
  end

  // COARSE STAGE
  logic [511:0] stage_data;
  logic [1:0]   stage_fine;      // 6 or 2 bytes
  logic         coarse_clk;

  ahlen_clock_gate u_coarse_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    stage_data <= overlaid;
    stage_fine <= context_shift[2:1];
    out_bytes <= bytes_next;
    out_last <= end_beat;
    out_user <= beat_count == 2'd0 ? context_user : 16'd0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= fire;
    end
  end

  // FINE ROTATION
  // Only 0, 2 and 6 bytes occur.
  assign out_data = stage_fine[1] ? {stage_data[47:0], stage_data[511:48]}
                  : stage_fine[0] ? {stage_data[15:0], stage_data[511:16]}
                  : stage_data;

endmodule
