// Ingress port registers, packet framing and the credits behind s_axis_tready.
module ahlen_ingress #(
  parameter int DELAY_DEPTH = 64,
  parameter int DESC_DEPTH = 32,
  parameter int CFG_DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         walk_active,
  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  s_axis_tuser,      // bits 7:2 are reserved
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic [6:0]   beat_bytes,
  output logic         beat_last,
  output logic         packet_start,
  output logic         packet_single,
  output logic [7:0]   packet_carried,
  output logic         packet_control,
  output logic         parse_first,
  output logic         parse_second,
  input  logic         beat_pop,
  input  logic         desc_pop,
  input  logic         desc_pop_control
);

  localparam int BEAT_COUNT_BITS = $clog2(DELAY_DEPTH + 1);
  localparam int DESC_COUNT_BITS = $clog2(DESC_DEPTH + 1);
  localparam int CONTROL_COUNT_BITS = $clog2(CFG_DEPTH + 1);

  // PORT REGISTERS
  // One clock gate per 64-bit lane, so that each gate can stand beside its pins.
  logic        accept;
  logic [63:0] port_keep;
  logic        port_valid;
  logic        port_marker;      // TUSER bit 0, first beat after reset

  assign accept = s_axis_tvalid && s_axis_tready;

  for (genvar lane = 0; lane < 8; lane++) begin : port_lane
    logic        lane_clk;
    logic [63:0] lane_data;
    logic [7:0]  lane_keep;

    ahlen_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (accept),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= s_axis_tdata[64*lane +: 64];
      lane_keep <= s_axis_tkeep[8*lane +: 8];
    end

    assign beat_data[64*lane +: 64] = lane_data;
    assign port_keep[8*lane +: 8] = lane_keep;

    if (lane == 0) begin : side_band
      always_ff @(posedge lane_clk) begin
        beat_last <= s_axis_tlast;
        port_marker <= s_axis_tuser[0];
        packet_control <= s_axis_tuser[1];
        packet_carried <= s_axis_tuser[15:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  // BYTE COUNT
  // TKEEP is contiguous from byte 0, so its last set bit gives the count.
  always_comb begin
    beat_bytes = 7'd0;
    for (int index = 0; index < 64; index++) begin
      if (port_keep[index] && (index == 63 || !port_keep[(index + 1) % 64])) begin
        beat_bytes = beat_bytes | 7'(index + 1);
      end
    end
  end

  // FRAMING
  // After reset, beats are dropped until one carries the first-beat marker.
  logic synced;
  logic at_start;
  logic at_second;
  logic first_beat;

  assign beat_valid = port_valid && (synced || port_marker);
  assign first_beat = beat_valid && (!synced || at_start);
  assign packet_start = first_beat;
  assign packet_single = beat_last;
  assign parse_first = first_beat && !beat_last;
  assign parse_second = beat_valid && at_second;

  always_ff @(posedge clk) begin
    if (reset) begin
      synced <= 1'b0;
      at_start <= 1'b1;
      at_second <= 1'b0;
    end else if (beat_valid) begin
      synced <= 1'b1;
      at_start <= beat_last;
      at_second <= parse_first;
    end
  end

  // CREDITS
  // Each count covers the beat in the port register. The ready for the next
  // cycle also leaves room for the beat that may be accepted at this edge.
  logic [BEAT_COUNT_BITS-1:0]    beat_count;
  logic [BEAT_COUNT_BITS-1:0]    beat_count_next;
  logic [DESC_COUNT_BITS-1:0]    desc_count;
  logic [DESC_COUNT_BITS-1:0]    desc_count_next;
  logic [CONTROL_COUNT_BITS-1:0] control_count;
  logic [CONTROL_COUNT_BITS-1:0] control_count_next;
  logic                          control_start;
  logic                          control_pop;
  logic                          room;

  assign control_start = packet_start && packet_control;
  assign control_pop = desc_pop && desc_pop_control;
  assign beat_count_next = beat_count + BEAT_COUNT_BITS'(beat_valid) - BEAT_COUNT_BITS'(beat_pop);
  assign desc_count_next = desc_count + DESC_COUNT_BITS'(packet_start) - DESC_COUNT_BITS'(desc_pop);
  assign control_count_next = control_count + CONTROL_COUNT_BITS'(control_start) - CONTROL_COUNT_BITS'(control_pop);

  // Packet credits hold back only a beat that starts a packet, so a packet
  // is never stalled between its beats. Whether the next beat starts one is
  // known from the beat on the pins now. Both readies are worked out from
  // flops alone, and s_axis_tvalid and s_axis_tlast only select between
  // them, because these port paths must keep 100 ps at the ECO's budget.
  logic expect_first;
  logic next_first;
  logic beat_room;
  logic packet_room;
  logic ready_if_first;
  logic ready_if_middle;

  assign next_first = accept ? s_axis_tlast : expect_first;
  assign beat_room = 32'(beat_count_next) + 32'(s_axis_tready) < DELAY_DEPTH;
  assign packet_room = (32'(desc_count_next) + 32'(s_axis_tready) < DESC_DEPTH)
                    && (32'(control_count_next) + 32'(s_axis_tready) < CFG_DEPTH);
  assign ready_if_first = beat_room && packet_room && !walk_active;
  assign ready_if_middle = beat_room && !walk_active;
  assign room = next_first ? ready_if_first : ready_if_middle;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= '0;
      desc_count <= '0;
      control_count <= '0;
      expect_first <= 1'b1;
      s_axis_tready <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      desc_count <= desc_count_next;
      control_count <= control_count_next;
      expect_first <= next_first;
      s_axis_tready <= room;
    end
  end

endmodule
