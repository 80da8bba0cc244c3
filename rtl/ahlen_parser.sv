// Header parser for the first two beats of every packet of two beats or more.
module ahlen_parser #(
  parameter int NUM_CLASSES = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [511:0] beat_data,
  input  logic [6:0]   beat_bytes,
  input  logic         beat_last,
  input  logic         parse_first,       // beat 0 on beat_data
  input  logic         parse_second,      // beat 1 on beat_data
  input  logic         packet_control,
  output logic         parse_valid,
  output logic [1:0]   parse_class,
  output logic [23:0]  parse_vni,
  output logic [63:0]  parse_destination,
  output logic         parse_family,
  output logic [1:0]   parse_header_sel,
  output logic [15:0]  parse_ip_length,    // IPv4 total length or IPv6 payload length
  output logic         parse_cfg_read,
  output logic         parse_cfg_error,
  output logic [7:0]   parse_cfg_target,
  output logic [7:0]   parse_cfg_index,
  output logic [127:0] parse_cfg_word     // held until the edge after parse_valid
);

  localparam logic [1:0] CLASS_NOT_VXLAN = 2'd0;
  localparam logic [1:0] CLASS_LOOKUP = 2'd1;
  localparam logic [1:0] CLASS_MALFORMED = 2'd2;
  localparam logic [1:0] CLASS_CONFIG = 2'd3;

  logic [7:0] beat_byte [64];

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      beat_byte[index] = beat_data[8*index +: 8];
    end
  end

  // BEAT 0 FIELDS
  // v = 4 bytes when the outer Ethernet header carries a VLAN tag.
  logic        outer_tag;
  logic        outer_ipv4;
  logic [7:0]  outer_version_length;
  logic [7:0]  outer_protocol;
  logic [15:0] udp_port;
  logic        vxlan_flag;
  logic [23:0] outer_vni;
  logic        outer_vxlan;

  assign outer_tag = ({beat_byte[12], beat_byte[13]} == 16'h8100);
  assign outer_ipv4 = outer_tag ? ({beat_byte[16], beat_byte[17]} == 16'h0800) : ({beat_byte[12], beat_byte[13]} == 16'h0800);
  assign outer_version_length = outer_tag ? beat_byte[18] : beat_byte[14];
  assign outer_protocol = outer_tag ? beat_byte[27] : beat_byte[23];
  assign udp_port = outer_tag ? {beat_byte[40], beat_byte[41]} : {beat_byte[36], beat_byte[37]};
  assign vxlan_flag = outer_tag ? beat_byte[46][3] : beat_byte[42][3];
  assign outer_vni = outer_tag ? {beat_byte[50], beat_byte[51], beat_byte[52]} : {beat_byte[46], beat_byte[47], beat_byte[48]};
  assign outer_vxlan = outer_ipv4 && (outer_version_length == 8'h45) && (outer_protocol == 8'd17) && (udp_port == 16'd4789);

  // CONFIGURATION FIELDS
  logic         config_packet;
  logic [7:0]   opcode;
  logic [7:0]   target;
  logic [7:0]   index;
  logic [127:0] word;
  logic         opcode_ok;
  logic         target_ok;

  assign config_packet = packet_control && ({beat_byte[12], beat_byte[13]} == 16'h88B5);
  assign opcode = beat_byte[14];
  assign target = beat_byte[15];
  assign index = beat_byte[16];

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      word[127 - 8*position -: 8] = beat_byte[18 + position];
    end
  end

  assign opcode_ok = (opcode == 8'h01) || (opcode == 8'h02);

  always_comb begin
    target_ok = 1'b0;
    if (target[7:1] == 7'h00) begin
      target_ok = 1'b1;
    end
    if ((target[7:4] == 4'h1) && (32'(target[3:0]) < 2 * NUM_CLASSES)) begin
      target_ok = 1'b1;
    end
    if (target[7:2] == 6'b001000) begin
      target_ok = 1'b1;
    end
    if ((target == 8'h30) && (32'(index) < NUM_CLASSES)) begin
      target_ok = 1'b1;
    end
    if ((target == 8'h31) && (index == 8'h00)) begin
      target_ok = 1'b1;
    end
  end

  // BEAT 0 REGISTERS
  logic         first_clk;
  logic         word_clk;
  logic         first_vxlan;
  logic         first_tag;
  logic         first_flags_ok;
  logic [23:0]  first_vni;
  logic [15:0]  first_tail;          // bytes 62 and 63
  logic         first_config;
  logic         first_cfg_read;
  logic         first_cfg_error;
  logic [7:0]   first_cfg_target;
  logic [7:0]   first_cfg_index;

  ahlen_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (parse_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_vxlan <= outer_vxlan;
    first_tag <= outer_tag;
    first_flags_ok <= vxlan_flag;
    first_vni <= outer_vni;
    first_tail <= {beat_byte[62], beat_byte[63]};
    first_config <= config_packet;
    first_cfg_read <= (opcode == 8'h02);
    first_cfg_error <= !(opcode_ok && target_ok);
    first_cfg_target <= target;
    first_cfg_index <= index;
  end

  // The word is wide and used by configuration packets alone.
  ahlen_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (parse_first && config_packet),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    parse_cfg_word <= word;
  end

  // BEAT 1 FIELDS
  // w = 4 bytes when the inner Ethernet header carries a VLAN tag, and the
  // inner IP header starts at byte 4s of beat 1 with s = (v + w) / 4. Each
  // value of s is decoded from fixed byte positions, and s selects late.
  logic        inner_tag;
  logic [1:0]  header_sel;
  logic [15:0] inner_type [3];
  logic [2:0]  inner_ipv4;
  logic [2:0]  inner_ipv6;
  logic [2:0]  inner_bad;
  logic [63:0] inner_destination [3];
  logic [15:0] ip_length [3];
  logic [6:0]  needed_bytes [3];

  assign inner_tag = first_tag ? ({beat_byte[2], beat_byte[3]} == 16'h8100) : (first_tail == 16'h8100);
  assign header_sel = {1'b0, first_tag} + {1'b0, inner_tag};

  assign inner_type[0] = first_tail;
  assign inner_type[1] = {beat_byte[2], beat_byte[3]};
  assign inner_type[2] = {beat_byte[6], beat_byte[7]};

  // The packet must reach the last byte of the inner destination address.
  always_comb begin
    for (int sel = 0; sel < 3; sel++) begin
      inner_ipv4[sel] = (inner_type[sel] == 16'h0800);
      inner_ipv6[sel] = (inner_type[sel] == 16'h86DD);
      needed_bytes[sel] = 7'(4 * sel) + (inner_ipv6[sel] ? 7'd40 : 7'd20);
      inner_bad[sel] = !(inner_ipv4[sel] || inner_ipv6[sel])
                    || (beat_byte[4*sel][7:4] != (inner_ipv6[sel] ? 4'd6 : 4'd4))
                    || (beat_last && (beat_bytes < needed_bytes[sel]));
      if (inner_ipv6[sel]) begin
        for (int position = 0; position < 8; position++) begin
          inner_destination[sel][63 - 8*position -: 8] = beat_byte[4*sel + 24 + position];
        end
        ip_length[sel] = {beat_byte[4*sel + 4], beat_byte[4*sel + 5]};
      end else begin
        for (int position = 0; position < 4; position++) begin
          inner_destination[sel][63 - 8*position -: 8] = beat_byte[4*sel + 16 + position];
        end
        inner_destination[sel][31:0] = 32'd0;
        ip_length[sel] = {beat_byte[4*sel + 2], beat_byte[4*sel + 3]};
      end
    end
  end

  logic [1:0] packet_class;

  always_comb begin
    if (first_config) begin
      packet_class = CLASS_CONFIG;
    end else if (!first_vxlan) begin
      packet_class = CLASS_NOT_VXLAN;
    end else if (!first_flags_ok || inner_bad[header_sel]) begin
      packet_class = CLASS_MALFORMED;
    end else begin
      packet_class = CLASS_LOOKUP;
    end
  end

  // PARSE RESULT
  logic result_clk;

  ahlen_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (parse_second),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    parse_class <= packet_class;
    parse_vni <= first_vni;
    parse_destination <= inner_destination[header_sel];
    parse_family <= inner_ipv6[header_sel];
    parse_header_sel <= header_sel;
    parse_ip_length <= ip_length[header_sel];
    parse_cfg_read <= first_cfg_read;
    parse_cfg_error <= first_cfg_error;
    parse_cfg_target <= first_cfg_target;
    parse_cfg_index <= first_cfg_index;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      parse_valid <= 1'b0;
    end else begin
      parse_valid <= parse_second;
    end
  end

endmodule
