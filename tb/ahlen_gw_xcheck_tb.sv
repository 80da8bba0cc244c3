// Four-state run from unknown flops and memories through reset, the table walk and the first slot.
module ahlen_gw_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real         HALF_PERIOD   = 0.5;
  localparam int          RESET_EDGES   = 5;
  localparam int          ENTRY_EDGES   = 3;      // the slice is in reset from this edge on
  localparam int          WALK_CYCLES   = 256;
  localparam int          READY_LIMIT   = 270;    // edges from the release to s_axis_tready
  localparam int          EDGE_LIMIT    = 700;
  localparam int          TAIL_EDGES    = 20;
  localparam int          MESSAGE_LIMIT = 20;
  localparam int          BYTES         = 128;    // every packet here has two full beats
  localparam logic [7:0]  CARRIED       = 8'h5a;
  localparam logic [23:0] VNI           = 24'h123456;
  localparam int          NUM_CLASSES   = 4;

  // DUT PORTS
  logic         clk;
  logic         rst_n;
  logic [511:0] s_axis_tdata;
  logic [63:0]  s_axis_tkeep;
  logic [15:0]  s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic [15:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [511:0] pt_in_data;
  logic         pt_in_valid;
  logic [511:0] pt_out_data;
  logic         pt_out_valid;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  ahlen_gw dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .pt_in_data    (pt_in_data),
    .pt_in_valid   (pt_in_valid),
    .pt_out_data   (pt_out_data),
    .pt_out_valid  (pt_out_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  // FAULTS
  int faults;
  int edges;
  int release_edge;
  int ready_edge;
  bit done;

  // Each kind of fault is printed at its first edge only, and counted at every one.
  int reported [string];

  task automatic fault(input string kind, input string text);
    faults++;
    if (!reported.exists(kind) && reported.num() < MESSAGE_LIMIT) begin
      reported[kind] = edges;
      $display("XCHECK FAIL edge %0d: %s", edges, text);
    end
  endtask

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // PACKETS
  typedef logic [7:0] packet_t [BYTES];

  typedef struct {
    logic [511:0] data;
    logic [63:0]  keep;
    logic [15:0]  user;
    logic         last;
    string        what;
  } beat_t;

  beat_t sent [$];
  beat_t expected [$];

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    return (value << amount) | (value >> (8 - amount));
  endfunction

  function automatic logic [7:0] vni_address(input logic [23:0] vni);
    return rotate_left(vni[23:16], 0) ^ rotate_left(vni[15:8], 1) ^ rotate_left(vni[7:0], 2);
  endfunction

  // VXLAN over IPv4 with an inner IPv4 packet, no VLAN tags.
  function automatic packet_t vxlan_packet();
    packet_t bytes;
    for (int i = 0; i < BYTES; i++) begin
      bytes[i] = 8'(i);
    end
    bytes[12] = 8'h08; bytes[13] = 8'h00;
    bytes[14] = 8'h45; bytes[16] = 8'h00; bytes[17] = 8'(BYTES - 14);
    bytes[22] = 8'h40; bytes[23] = 8'd17;
    bytes[36] = 8'h12; bytes[37] = 8'hb5;
    bytes[42] = 8'h08; bytes[43] = 8'h00; bytes[44] = 8'h00; bytes[45] = 8'h00;
    bytes[46] = VNI[23:16]; bytes[47] = VNI[15:8]; bytes[48] = VNI[7:0];
    bytes[62] = 8'h08; bytes[63] = 8'h00;
    bytes[64] = 8'h45; bytes[66] = 8'h00; bytes[67] = 8'(BYTES - 64);
    bytes[80] = 8'hc0; bytes[81] = 8'ha8; bytes[82] = 8'h01; bytes[83] = 8'h02;
    return bytes;
  endfunction

  function automatic packet_t read_packet(input logic [7:0] target, input logic [7:0] index);
    packet_t bytes;
    for (int i = 0; i < BYTES; i++) begin
      bytes[i] = (i >= 18 && i < 34) ? 8'ha5 : 8'(i);
    end
    bytes[12] = 8'h88; bytes[13] = 8'hb5;
    bytes[14] = 8'h02;
    bytes[15] = target;
    bytes[16] = index;
    bytes[17] = 8'h00;
    return bytes;
  endfunction

  function automatic packet_t with_word(input packet_t bytes, input logic [127:0] word);
    packet_t result = bytes;
    for (int i = 0; i < 16; i++) begin
      result[18 + i] = word[127 - 8*i -: 8];
    end
    return result;
  endfunction

  task automatic queue_packet(input string what, input packet_t bytes, input logic [7:0] in_flags,
                              input packet_t out_bytes, input logic [7:0] out_flags);
    for (int b = 0; b < BYTES / 64; b++) begin
      beat_t in_beat;
      beat_t out_beat;
      for (int i = 0; i < 64; i++) begin
        in_beat.data[8*i +: 8] = bytes[64*b + i];
        out_beat.data[8*i +: 8] = out_bytes[64*b + i];
      end
      in_beat.keep = '1;
      out_beat.keep = '1;
      in_beat.last = (b == BYTES / 64 - 1);
      out_beat.last = in_beat.last;
      in_beat.user = (b == 0) ? {CARRIED, in_flags} : 16'd0;
      out_beat.user = (b == 0) ? {CARRIED, out_flags} : 16'd0;
      out_beat.what = $sformatf("%s, beat %0d", what, b);
      sent.push_back(in_beat);
      expected.push_back(out_beat);
    end
  endtask

  // Ingress flags: first (bit 0), control (bit 1). Egress flags: miss (bit 1),
  // config_response (bit 4), first (bit 6).
  initial begin
    packet_t lookup;
    packet_t request;
    logic [7:0] address;

    lookup = vxlan_packet();
    queue_packet("lookup", lookup, 8'h01, lookup, 8'h42);

    address = vni_address(VNI);
    for (int bank = 0; bank < 2; bank++) begin
      request = read_packet(8'h00 + 8'(bank), address);
      queue_packet($sformatf("read of VNI bank %0d", bank), request, 8'h03, with_word(request, 128'd0), 8'h50);
    end
    for (int bank = 0; bank < 2 * NUM_CLASSES; bank++) begin
      request = read_packet(8'h10 + 8'(bank), address);
      queue_packet($sformatf("read of prefix bank %0d", bank), request, 8'h03, with_word(request, 128'd0), 8'h50);
    end
    for (int bank = 0; bank < 4; bank++) begin
      request = read_packet(8'h20 + 8'(bank), address);
      queue_packet($sformatf("read of SID bank %0d", bank), request, 8'h03, with_word(request, 128'd0), 8'h50);
    end
    request = read_packet(8'h30, 8'd1);
    queue_packet("read of class register 1", request, 8'h03, with_word(request, 128'h1008), 8'h50);
    request = read_packet(8'h31, 8'd0);
    queue_packet("read of the source address", request, 8'h03, with_word(request, 128'd0), 8'h50);
  end

  // STIMULUS
  // pt_in_valid stays low through reset, and the first beat waits on the
  // port before s_axis_tready rises, so that it takes the first slot.
  int first_accept_edge;

  initial begin
    edges = 0;
    faults = 0;
    done = 1'b0;
    release_edge = -1;
    ready_edge = -1;
    first_accept_edge = -1;
    rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    pt_in_data = '0;
    pt_in_valid = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    repeat (RESET_EDGES) @(posedge clk);
    rst_n <= 1'b1;
    release_edge = RESET_EDGES;

    foreach (sent[n]) begin
      s_axis_tdata <= sent[n].data;
      s_axis_tkeep <= sent[n].keep;
      s_axis_tuser <= sent[n].user;
      s_axis_tlast <= sent[n].last;
      s_axis_tvalid <= 1'b1;
      @(posedge clk);
      while (s_axis_tready !== 1'b1) begin
        @(posedge clk);
      end
      if (n == 0) begin
        first_accept_edge = edges + 1;
      end
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tdata <= '0;
    s_axis_tkeep <= '0;
    s_axis_tuser <= '0;
    s_axis_tlast <= 1'b0;
  end

  // UNKNOWN CONTROL OUTPUTS
  // Sampled between edges. The reset values of the handshake are checked
  // too, from the edge that enters reset until the table walk has ended.
  always @(negedge clk) begin
    if (edges >= ENTRY_EDGES) begin
      if ($isunknown(s_axis_tready)) fault("s_axis_tready", "s_axis_tready is unknown");
      if ($isunknown(m_axis_tvalid)) fault("m_axis_tvalid", "m_axis_tvalid is unknown");
      if ($isunknown(pt_out_valid)) fault("pt_out_valid", "pt_out_valid is unknown");
      if (m_axis_tvalid === 1'b1) begin
        if ($isunknown(m_axis_tlast)) fault("m_axis_tlast", "m_axis_tlast is unknown on a valid beat");
        if ($isunknown(m_axis_tuser)) begin
          fault("m_axis_tuser", $sformatf("m_axis_tuser is %b on a valid beat", m_axis_tuser));
        end
        if ($isunknown(m_axis_tkeep)) fault("m_axis_tkeep", "m_axis_tkeep is unknown on a valid beat");
      end
      if (ready_edge < 0) begin
        if (s_axis_tready === 1'b1) begin
          ready_edge = edges;
          $display("XCHECK s_axis_tready rose at edge %0d, %0d edges after the release of rst_n",
                   edges, edges - release_edge);
        end else if (m_axis_tvalid !== 1'b0) begin
          fault("reset value", "m_axis_tvalid is not 0 in reset or during the table walk");
        end
      end
    end
  end

  // EGRESS
  int received;

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (received >= expected.size()) begin
        fault("extra beat", "a beat beyond the expected stream");
      end else begin
        beat_t want;
        want = expected[received];
        for (int i = 0; i < 64; i++) begin
          if ($isunknown(m_axis_tdata[8*i +: 8])) begin
            fault({"unknown ", want.what}, $sformatf("%s: byte %0d is unknown", want.what, i));
            break;
          end
        end
        if (m_axis_tdata !== want.data) begin
          fault({"data ", want.what}, $sformatf("%s: data differs from the expected", want.what));
        end
        if (m_axis_tuser !== want.user) begin
          fault({"user ", want.what}, $sformatf("%s: TUSER %h, expected %h", want.what, m_axis_tuser, want.user));
        end
        if (m_axis_tlast !== want.last) begin
          fault({"last ", want.what}, $sformatf("%s: TLAST %b, expected %b", want.what, m_axis_tlast, want.last));
        end
        if (m_axis_tkeep !== want.keep) begin
          fault({"keep ", want.what}, $sformatf("%s: TKEEP %h", want.what, m_axis_tkeep));
        end
      end
      received <= received + 1;
    end
  end

  // END
  initial begin
    received = 0;
    wait (expected.size() > 0 && received == expected.size());
    repeat (TAIL_EDGES) @(posedge clk);
    done = 1'b1;
  end

  initial begin
    wait (done || edges >= EDGE_LIMIT);
    @(negedge clk);
    if (!done) begin
      fault("watchdog", $sformatf("watchdog: %0d of %0d beats out after %0d edges", received, expected.size(), edges));
    end
    if (ready_edge < 0) begin
      fault("ready", "s_axis_tready never rose");
    end else if (ready_edge - release_edge > READY_LIMIT || ready_edge - release_edge < WALK_CYCLES) begin
      fault("ready", $sformatf("s_axis_tready rose %0d edges after the release", ready_edge - release_edge));
    end
    if (first_accept_edge != ready_edge + 1) begin
      fault("slot", $sformatf("the first beat was taken at edge %0d, not in the first slot", first_accept_edge));
    end
    $display("XCHECK first beat taken at edge %0d, %0d of %0d beats out", first_accept_edge, received, expected.size());
    $display("XCHECK END %0d edges, %0d faults", edges, faults);
    if (faults == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d faults", faults);
    end
    $finish;
  end

endmodule
