// VXLAN-to-SRv6 gateway slice with its pass-through bus.
module ahlen_gw #(
  parameter int NUM_CLASSES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic [15:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic [15:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic [511:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [511:0] pt_out_data,
  output logic         pt_out_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,          // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int DELAY_DEPTH = 64;
  localparam int DESC_DEPTH = 32;
  localparam int CFG_DEPTH = 8;
  localparam int NUM_PREFIX_BANKS = 2 * NUM_CLASSES;

  assign scan_out = 16'd0;

  // RESET
  logic reset;

  ahlen_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  // PASS-THROUGH BUS
  ahlen_passthru u_passthru (
    .clk          (clk),
    .scan_en      (scan_en),
    .pt_in_data   (pt_in_data),
    .pt_in_valid  (pt_in_valid),
    .pt_out_data  (pt_out_data),
    .pt_out_valid (pt_out_valid)
  );

  // INGRESS
  logic         walk_active;
  logic [7:0]   walk_address;
  logic         beat_valid;
  logic [511:0] beat_data;
  logic [6:0]   beat_bytes;
  logic         beat_last;
  logic         packet_start;
  logic         packet_single;
  logic [7:0]   packet_carried;
  logic         packet_control;
  logic         parse_first;
  logic         parse_second;
  logic         beat_pop;
  logic         desc_pop;
  logic         desc_pop_control;

  ahlen_ingress #(
    .DELAY_DEPTH (DELAY_DEPTH),
    .DESC_DEPTH  (DESC_DEPTH),
    .CFG_DEPTH   (CFG_DEPTH)
  ) u_ingress (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .walk_active      (walk_active),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_bytes       (beat_bytes),
    .beat_last        (beat_last),
    .packet_start     (packet_start),
    .packet_single    (packet_single),
    .packet_carried   (packet_carried),
    .packet_control   (packet_control),
    .parse_first      (parse_first),
    .parse_second     (parse_second),
    .beat_pop         (beat_pop),
    .desc_pop         (desc_pop),
    .desc_pop_control (desc_pop_control)
  );

  // PARSER
  logic         parse_valid;
  logic [1:0]   parse_class;
  logic [23:0]  parse_vni;
  logic [63:0]  parse_destination;
  logic         parse_family;
  logic [1:0]   parse_header_sel;
  logic [15:0]  parse_ip_length;
  logic         parse_cfg_read;
  logic         parse_cfg_error;
  logic [7:0]   parse_cfg_target;
  logic [7:0]   parse_cfg_index;
  logic [127:0] parse_cfg_word;

  ahlen_parser #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_parser (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .beat_data          (beat_data),
    .beat_bytes         (beat_bytes),
    .beat_last          (beat_last),
    .parse_first        (parse_first),
    .parse_second       (parse_second),
    .packet_control     (packet_control),
    .parse_valid        (parse_valid),
    .parse_class        (parse_class),
    .parse_vni          (parse_vni),
    .parse_destination  (parse_destination),
    .parse_family       (parse_family),
    .parse_header_sel   (parse_header_sel),
    .parse_ip_length    (parse_ip_length),
    .parse_cfg_read     (parse_cfg_read),
    .parse_cfg_error    (parse_cfg_error),
    .parse_cfg_target   (parse_cfg_target),
    .parse_cfg_index    (parse_cfg_index),
    .parse_cfg_word     (parse_cfg_word)
  );

  // HASH
  logic [7*NUM_CLASSES-1:0] ipv4_length;
  logic [7*NUM_CLASSES-1:0] ipv6_length;
  logic [7:0]               vni_address;
  logic [8*NUM_CLASSES-1:0] bucket_address;

  ahlen_hash #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_hash (
    .vni            (parse_vni),
    .destination    (parse_destination),
    .family         (parse_family),
    .ipv4_length    (ipv4_length),
    .ipv6_length    (ipv6_length),
    .vni_address    (vni_address),
    .bucket_address (bucket_address)
  );

  // CONFIGURATION AND BANK REQUESTS
  logic [1:0]                    vni_request;
  logic                          request_write;
  logic [7:0]                    vni_request_address;
  logic [NUM_PREFIX_BANKS-1:0]   prefix_request;
  logic [8*NUM_PREFIX_BANKS-1:0] prefix_request_address;
  logic [127:0]                  write_word;
  logic [127:0]                  vni_read_word0;
  logic [127:0]                  vni_read_word1;
  logic [128*NUM_PREFIX_BANKS-1:0] prefix_read_word;
  logic [127:0]                  cfg_word;

  ahlen_config #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_config (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .parse_valid            (parse_valid),
    .parse_class            (parse_class),
    .parse_cfg_read         (parse_cfg_read),
    .parse_cfg_error        (parse_cfg_error),
    .parse_cfg_target       (parse_cfg_target),
    .parse_cfg_index        (parse_cfg_index),
    .parse_cfg_word         (parse_cfg_word),
    .vni_address            (vni_address),
    .bucket_address         (bucket_address),
    .ipv4_length            (ipv4_length),
    .ipv6_length            (ipv6_length),
    .vni_request            (vni_request),
    .request_write          (request_write),
    .vni_request_address    (vni_request_address),
    .prefix_request         (prefix_request),
    .prefix_request_address (prefix_request_address),
    .write_word             (write_word),
    .vni_read_word0         (vni_read_word0),
    .vni_read_word1         (vni_read_word1),
    .prefix_read_word       (prefix_read_word),
    .cfg_word               (cfg_word),
    .walk_active            (walk_active),
    .walk_address           (walk_address)
  );

  // VNI MAP BANKS
  logic [23:0]  key_vni;
  logic [63:0]  key_destination;
  logic         key_family;
  logic [1:0]   vni_bank_enable;
  logic         vni_bank_write;
  logic [7:0]   vni_bank_address;
  logic [127:0] vni_bank0_read_data;
  logic [127:0] vni_bank1_read_data;
  logic [71:0]  candidate_vrf;
  logic [5:0]   candidate_first;

  ahlen_sram_256x128 u_vni_bank0 (
    .clk        (clk),
    .enable     (vni_bank_enable[0]),
    .write      (vni_bank_write),
    .address    (vni_bank_address),
    .write_data (write_word),
    .read_data  (vni_bank0_read_data)
  );

  ahlen_sram_256x128 u_vni_bank1 (
    .clk        (clk),
    .enable     (vni_bank_enable[1]),
    .write      (vni_bank_write),
    .address    (vni_bank_address),
    .write_data (write_word),
    .read_data  (vni_bank1_read_data)
  );

  ahlen_vni_match u_vni_match (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .request         (vni_request),
    .request_write   (request_write),
    .request_address (vni_request_address),
    .bank_enable     (vni_bank_enable),
    .bank_write      (vni_bank_write),
    .bank_address    (vni_bank_address),
    .bank0_read_data (vni_bank0_read_data),
    .bank1_read_data (vni_bank1_read_data),
    .vni             (key_vni),
    .read_word0      (vni_read_word0),
    .read_word1      (vni_read_word1),
    .candidate_vrf   (candidate_vrf),
    .candidate_first (candidate_first)
  );

  // PREFIX BUCKET BANKS
  // Bank b = 2c + way belongs to class c.
  logic [7*NUM_PREFIX_BANKS-1:0] match_length;
  logic [8*NUM_PREFIX_BANKS-1:0] match_sid;
  logic [6*NUM_PREFIX_BANKS-1:0] match_hit;

  for (genvar bank = 0; bank < NUM_PREFIX_BANKS; bank++) begin : prefix_bank
    logic         bank_enable;
    logic         bank_write;
    logic [7:0]   bank_address;
    logic [127:0] bank_read_data;

    ahlen_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (write_word),
      .read_data  (bank_read_data)
    );

    ahlen_bank_match u_match (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .request         (prefix_request[bank]),
      .request_write   (request_write),
      .request_address (prefix_request_address[8*bank +: 8]),
      .bank_enable     (bank_enable),
      .bank_write      (bank_write),
      .bank_address    (bank_address),
      .bank_read_data  (bank_read_data),
      .destination     (key_destination),
      .family          (key_family),
      .candidate_vrf   (candidate_vrf),
      .read_word       (prefix_read_word[128*bank +: 128]),
      .match_length    (match_length[7*bank +: 7]),
      .match_sid       (match_sid[8*bank +: 8]),
      .match_hit       (match_hit[6*bank +: 6])
    );
  end

  // RESOLVER
  logic         desc_valid;
  logic [2:0]   desc_kind;
  logic [7:0]   desc_sid_index;
  logic [1:0]   desc_header_sel;
  logic         desc_family;
  logic [15:0]  desc_inner_length;
  logic [7:0]   desc_carried;
  logic         desc_control;
  logic         desc_cfg_error;
  logic         desc_cfg_read;
  logic         desc_cfg_local;
  logic [2:0]   desc_cfg_target;
  logic [7:0]   desc_cfg_index;

  ahlen_resolver #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_resolver (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .packet_start       (packet_start),
    .packet_single      (packet_single),
    .packet_carried     (packet_carried),
    .packet_control     (packet_control),
    .parse_second       (parse_second),
    .parse_class        (parse_class),
    .parse_vni          (parse_vni),
    .parse_destination  (parse_destination),
    .parse_family       (parse_family),
    .parse_header_sel   (parse_header_sel),
    .parse_ip_length    (parse_ip_length),
    .parse_cfg_read     (parse_cfg_read),
    .parse_cfg_error    (parse_cfg_error),
    .parse_cfg_target   (parse_cfg_target),
    .parse_cfg_index    (parse_cfg_index),
    .key_vni            (key_vni),
    .key_destination    (key_destination),
    .key_family         (key_family),
    .candidate_first    (candidate_first),
    .match_length       (match_length),
    .match_sid          (match_sid),
    .match_hit          (match_hit),
    .desc_valid         (desc_valid),
    .desc_kind          (desc_kind),
    .desc_sid_index     (desc_sid_index),
    .desc_header_sel    (desc_header_sel),
    .desc_family        (desc_family),
    .desc_inner_length  (desc_inner_length),
    .desc_carried       (desc_carried),
    .desc_control       (desc_control),
    .desc_cfg_error     (desc_cfg_error),
    .desc_cfg_read      (desc_cfg_read),
    .desc_cfg_local     (desc_cfg_local),
    .desc_cfg_target    (desc_cfg_target),
    .desc_cfg_index     (desc_cfg_index)
  );

  // RESULT QUEUE
  logic         head_valid;
  logic [2:0]   head_kind;
  logic [7:0]   head_index;
  logic [1:0]   head_header_sel;
  logic         head_family;
  logic [15:0]  head_inner_length;
  logic [7:0]   head_carried;
  logic         head_cfg_error;
  logic         head_cfg_read;
  logic         head_cfg_local;
  logic [2:0]   head_cfg_target;
  logic [127:0] head_cfg_word;
  logic         head_pop;

  ahlen_result_queue #(
    .DESC_DEPTH (DESC_DEPTH),
    .CFG_DEPTH  (CFG_DEPTH)
  ) u_result_queue (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .desc_valid        (desc_valid),
    .desc_kind         (desc_kind),
    .desc_sid_index    (desc_sid_index),
    .desc_header_sel   (desc_header_sel),
    .desc_family       (desc_family),
    .desc_inner_length (desc_inner_length),
    .desc_carried      (desc_carried),
    .desc_control      (desc_control),
    .desc_cfg_error    (desc_cfg_error),
    .desc_cfg_read     (desc_cfg_read),
    .desc_cfg_local    (desc_cfg_local),
    .desc_cfg_target   (desc_cfg_target),
    .desc_cfg_index    (desc_cfg_index),
    .desc_cfg_word     (cfg_word),
    .head_valid        (head_valid),
    .head_kind         (head_kind),
    .head_index        (head_index),
    .head_header_sel   (head_header_sel),
    .head_family       (head_family),
    .head_inner_length (head_inner_length),
    .head_carried      (head_carried),
    .head_cfg_error    (head_cfg_error),
    .head_cfg_read     (head_cfg_read),
    .head_cfg_local    (head_cfg_local),
    .head_cfg_target   (head_cfg_target),
    .head_cfg_word     (head_cfg_word),
    .head_pop          (head_pop),
    .desc_pop          (desc_pop),
    .desc_pop_control  (desc_pop_control)
  );

  // DELAY FIFO
  logic         fifo_valid;
  logic [511:0] fifo_data;
  logic [6:0]   fifo_bytes;
  logic         fifo_last;
  logic         fifo_take;

  ahlen_delay_fifo #(
    .DELAY_DEPTH (DELAY_DEPTH)
  ) u_delay_fifo (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_bytes  (beat_bytes),
    .beat_last   (beat_last),
    .beat_pop    (beat_pop),
    .out_valid   (fifo_valid),
    .out_data    (fifo_data),
    .out_bytes   (fifo_bytes),
    .out_last    (fifo_last),
    .out_take    (fifo_take)
  );

  // ENCAPSULATOR AND SID BANKS
  logic         context_valid;
  logic         context_hit;
  logic         context_lead;
  logic [5:0]   context_shift;
  logic [15:0]  context_user;
  logic [511:0] context_header0;
  logic [399:0] context_header1;
  logic [5:0]   context_start0;
  logic [6:0]   context_end0;
  logic [5:0]   context_start1;
  logic [6:0]   context_end1;
  logic         context_done;

  ahlen_encap u_encap (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .walk_active       (walk_active),
    .walk_address      (walk_address),
    .head_valid        (head_valid),
    .head_kind         (head_kind),
    .head_index        (head_index),
    .head_header_sel   (head_header_sel),
    .head_family       (head_family),
    .head_inner_length (head_inner_length),
    .head_carried      (head_carried),
    .head_cfg_error    (head_cfg_error),
    .head_cfg_read     (head_cfg_read),
    .head_cfg_local    (head_cfg_local),
    .head_cfg_target   (head_cfg_target),
    .head_cfg_word     (head_cfg_word),
    .head_pop          (head_pop),
    .context_valid     (context_valid),
    .context_hit       (context_hit),
    .context_lead      (context_lead),
    .context_shift     (context_shift),
    .context_user      (context_user),
    .context_header0   (context_header0),
    .context_header1   (context_header1),
    .context_start0    (context_start0),
    .context_end0      (context_end0),
    .context_start1    (context_start1),
    .context_end1      (context_end1),
    .context_done      (context_done)
  );

  // ROTATOR
  logic         rotated_valid;
  logic [511:0] rotated_data;
  logic [6:0]   rotated_bytes;
  logic         rotated_last;
  logic [15:0]  rotated_user;
  logic         egress_ready;

  ahlen_rotator u_rotator (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .context_valid   (context_valid),
    .context_hit     (context_hit),
    .context_lead    (context_lead),
    .context_shift   (context_shift),
    .context_user    (context_user),
    .context_header0 (context_header0),
    .context_header1 (context_header1),
    .context_start0  (context_start0),
    .context_end0    (context_end0),
    .context_start1  (context_start1),
    .context_end1    (context_end1),
    .context_done    (context_done),
    .beat_valid      (fifo_valid),
    .beat_data       (fifo_data),
    .beat_bytes      (fifo_bytes),
    .beat_last       (fifo_last),
    .beat_take       (fifo_take),
    .advance         (egress_ready),
    .out_valid       (rotated_valid),
    .out_data        (rotated_data),
    .out_bytes       (rotated_bytes),
    .out_last        (rotated_last),
    .out_user        (rotated_user)
  );

  // EGRESS
  ahlen_egress u_egress (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .in_valid      (rotated_valid),
    .in_data       (rotated_data),
    .in_bytes      (rotated_bytes),
    .in_last       (rotated_last),
    .in_user       (rotated_user),
    .in_ready      (egress_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule
