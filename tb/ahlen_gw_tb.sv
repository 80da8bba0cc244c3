// Self-checking testbench of the gateway slice against the model's expected streams.
module ahlen_gw_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int  DEPTH          = 32768;
  localparam int  REPORT_LIMIT   = 5;
  localparam int  MESSAGE_LIMIT  = 20;
  localparam int  STALL_LIMIT    = 5000;
  localparam int  WARMUP_PACKETS = 50;
  localparam int  WINDOW_PACKETS = 1000;
  localparam int  LATENCY_LIMIT  = 15;
  localparam real MPPS_LIMIT     = 500.0;
  localparam int  WALK_CYCLES    = 256;
  localparam int  READY_SLACK    = 8;
  localparam int  DRAIN_CYCLES   = 400;
  localparam int  HOLD_LOW_START = 300;
  localparam int  HOLD_LOW_TIME  = 1000;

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

  // CASE FILES
  // Each line holds flags (bit 0 last, bit 1 present, bit 2 reset mark), TUSER, TKEEP and TDATA.
  logic [607:0] stim     [0:DEPTH-1];
  logic [607:0] expected [0:DEPTH-1];
  int           expected_packet [0:DEPTH-1];
  int           expected_beat   [0:DEPTH-1];
  int           mark_line [$];
  int           stim_count;
  int           expected_count;
  int           stim_resets;
  int           stim_packets;
  int           traffic_start;

  // RUN SETTINGS
  typedef enum int {READY_HIGH, READY_RANDOM, READY_SCHEDULE} ready_mode_t;

  string        test_name;
  int unsigned  seed;
  real          period_ns;
  ready_mode_t  ready_mode;
  bit           random_run;
  bit           workload_run;
  bit           growth_run;
  int           max_cycles;

  // BENCH STATE
  logic [63:0]  rng_state;
  int           error_count = 0;
  string        first_error;
  int           mismatch_count;

  int           cycle;
  realtime      edge_time = 0.0;
  bit           checks_on = 1'b0;
  bit           finished = 1'b0;
  int           last_progress;

  // stream driver
  int           stim_index;
  bit           offering;
  int           idle_left;
  int           reset_taken_index;
  int           in_beats;

  // reset sequence
  typedef enum int {IN_RESET, IN_WALK, RUNNING} reset_state_t;

  reset_state_t reset_state;
  int           reset_number;
  int           reset_fall_cycle;
  int           reset_rise_cycle;
  int           reset_low_cycles;
  real          reset_fall_phase;
  real          reset_rise_delay;
  bit           reset_window;
  bit           fall_pending;
  bit           access_pending;
  int           walk_end_cycle;
  int           segment_beats;

  // sampled outputs of the previous cycle
  bit           smp_judged;
  logic         smp_s_ready;
  logic         smp_m_valid;
  logic [511:0] smp_m_data;
  logic [63:0]  smp_m_keep;
  logic [15:0]  smp_m_user;
  logic         smp_m_last;
  logic         smp_pt_valid;
  logic [511:0] smp_pt_data;

  // receiver
  int           segment;
  int           expected_index;
  int           segment_end;
  int           out_beats;
  bit           out_in_packet;
  bit           out_reset_seen;

  // packet tracking
  bit           in_wait_first;
  bit           in_in_packet;
  int           in_packets;
  int           out_packets;
  int           packets_in_flight;
  int           start_cycle [$];
  bit           start_alone [$];
  int           max_latency;
  int           max_latency_packet;
  int           latency_count;
  int           window_first_cycle;
  int           window_last_cycle;
  int           egress_window_packet;
  int           egress_window_start;
  int           egress_window_beats;
  int           egress_last_cycle;
  int           hold_low_from;

  // pass-through
  logic         pt_hist_valid [0:1];
  logic [511:0] pt_hist_data  [0:1];
  bit           pt_hold_known;
  logic [511:0] pt_hold_data;
  int           pt_beats;
  int           pt_mode;
  int           pt_mode_left;
  int           pt_run_left;

  // m_axis_tready pattern
  int           ready_run_left;
  int           ready_phase;

  // RANDOM NUMBERS
  function automatic logic [63:0] rand64();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic int rand_below(int limit);
    logic [63:0] value;
    value = rand64();
    return int'(value[31:0] % limit);
  endfunction

  function automatic bit chance(int percent);
    return rand_below(100) < percent;
  endfunction

  function automatic logic [511:0] rand512();
    logic [511:0] value;
    for (int i = 0; i < 8; i++)
      value[64*i +: 64] = rand64();
    return value;
  endfunction

  // ERRORS
  function automatic void report_error(string message);
    if (error_count == 0)
      first_error = message;
    error_count++;
    if (error_count <= MESSAGE_LIMIT)
      $display("[cycle %0d] error: %s", cycle, message);
  endfunction

  // MASKS AND PRINTING
  function automatic logic [511:0] keep_mask(logic [63:0] keep);
    logic [511:0] mask;
    for (int i = 0; i < 64; i++)
      mask[8*i +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  function automatic string beat_text(logic [63:0] keep, logic last, logic [15:0] user, logic [511:0] data);
    return $sformatf("tkeep %h tlast %b tuser %h\n      tdata %h", keep, last, user, data);
  endfunction

  // LOADING
  task automatic load_cases();
    string stim_file;
    string expected_file;
    bit    wait_first;
    bit    in_packet;
    int    packet;
    int    beat;

    for (int i = 0; i < DEPTH; i++) begin
      stim[i]     = '0;
      expected[i] = '0;
    end

    stim_file     = {"tests/cases/", test_name, ".stim.hex"};
    expected_file = {"tests/cases/", test_name, ".exp.hex"};
    $readmemh(stim_file, stim);
    $readmemh(expected_file, expected);

    stim_count = 0;
    while (stim_count < DEPTH && stim[stim_count][593] === 1'b1)
      stim_count++;
    expected_count = 0;
    while (expected_count < DEPTH && expected[expected_count][593] === 1'b1)
      expected_count++;

    if (stim_count == 0)
      report_error($sformatf("%s holds no beat (missing or empty)", stim_file));
    if (stim_count == DEPTH || expected_count == DEPTH)
      report_error($sformatf("case longer than the bench's %0d lines", DEPTH));

    // reset marks and packet numbers of the expected stream
    packet = -1;
    beat   = 0;
    for (int i = 0; i < expected_count; i++) begin
      if (expected[i][594]) begin
        if (expected[i][607:592] !== 16'h0006)
          report_error($sformatf("expected line %0d: reset mark with a beat", i + 1));
        mark_line.push_back(i);
        expected_packet[i] = packet;
        expected_beat[i]   = 0;
        beat               = 0;
      end else begin
        if (expected[i][582] || beat == 0) begin
          packet++;
          beat = 0;
        end
        expected_packet[i] = packet;
        expected_beat[i]   = beat;
        beat               = expected[i][592] ? 0 : beat + 1;
      end
    end

    // ingress packets as the slice counts them
    stim_resets   = 0;
    stim_packets  = 0;
    traffic_start = -1;
    wait_first    = 1'b1;
    in_packet     = 1'b0;
    for (int i = 0; i < stim_count; i++) begin
      if (stim[i][594]) begin
        stim_resets++;
        wait_first = 1'b1;
        in_packet  = 1'b0;
      end
      if (!in_packet && (!wait_first || stim[i][576])) begin
        if (traffic_start < 0 && stim[i][577] !== 1'b1)
          traffic_start = stim_packets;
        stim_packets++;
        wait_first = 1'b0;
        in_packet  = !stim[i][592];
      end else if (in_packet) begin
        in_packet = !stim[i][592];
      end
    end
    if (traffic_start < 0)
      traffic_start = 0;

    if (stim_resets != mark_line.size())
      report_error($sformatf("%0d reset marks in the stimulus against %0d in the expected stream",
                             stim_resets, mark_line.size()));

    $display("run %s: seed %0d, period %0.3f ns, %0d ingress beats in %0d packets, %0d expected beats, %0d resets",
             test_name, seed, period_ns, stim_count, stim_packets, expected_count - mark_line.size(), stim_resets);
  endtask

  // CLOCK
  task automatic run_clock();
    realtime half;
    half = period_ns / 2.0;
    forever begin
      #(half);
      edge_time = $realtime;
      clk = 1'b1;
      #(half);
      clk = 1'b0;
    end
  endtask

  // Outputs are registered, so they may only change at a rising edge of clk.
  // A change at any other time means a path from an input (s_axis_tvalid among
  // them) or from rst_n to an output.
  always @(s_axis_tready or m_axis_tvalid or m_axis_tlast or m_axis_tuser or m_axis_tkeep or
           m_axis_tdata or pt_out_valid or pt_out_data) begin
    if (checks_on && !finished && $realtime != edge_time)
      report_error($sformatf("an output changed at %0.3f ns, between rising edges of clk", $realtime));
  end

  // RESET SEQUENCE
  task automatic start_reset();
    reset_number++;
    reset_state      = IN_RESET;
    reset_window     = 1'b1;
    reset_fall_cycle = cycle;
    reset_low_cycles = 3 + (reset_number - 1) % 3;
    case ((reset_number - 1) % 4)
      0: reset_fall_phase = 0.1;
      1: reset_fall_phase = 0.3;
      2: reset_fall_phase = 0.7;
      default: reset_fall_phase = 0.5;
    endcase
    case ((reset_number - 1) % 4)
      0: reset_rise_delay = 0.6;
      1: reset_rise_delay = 0.2;
      2: reset_rise_delay = 0.4;
      default: reset_rise_delay = 0.05;
    endcase
    fall_pending = 1'b1;
  endtask

  task automatic release_reset();
    reset_state      = IN_WALK;
    reset_rise_cycle = cycle;
    last_progress    = cycle;
    access_pending   = stim_index < stim_count;

    // everything inside the slice is dropped
    in_wait_first     = 1'b1;
    in_in_packet      = 1'b0;
    packets_in_flight = 0;
    start_cycle.delete();
    start_alone.delete();

    if (reset_number > 0) begin
      $display("reset %0d: rst_n fell %0.0f ps before edge %0d and stayed low %0d cycles, %0d beats seen of expected segment %0d",
               reset_number, reset_fall_phase * period_ns * 1000.0, reset_fall_cycle + 1,
               reset_low_cycles, segment_beats, segment);
      if (segment < mark_line.size()) begin
        expected_index = mark_line[segment] + 1;
        segment++;
      end else begin
        report_error($sformatf("reset %0d has no reset mark in the expected stream", reset_number));
      end
      segment_end    = segment < mark_line.size() ? mark_line[segment] : expected_count;
      segment_beats  = 0;
      out_reset_seen = 1'b1;
    end
  endtask

  // Sampled at every cycle: both handshake outputs must be 0 from the third
  // edge after rst_n falls until the table walk has ended.
  task automatic check_reset_outputs();
    if (reset_state == RUNNING || cycle < reset_fall_cycle + 3)
      return;

    if (smp_m_valid !== 1'b0)
      report_error($sformatf("m_axis_tvalid is %b in reset or in the table walk", smp_m_valid));

    if (reset_state == IN_WALK && smp_s_ready === 1'b1 && cycle >= reset_rise_cycle + WALK_CYCLES) begin
      if (cycle > reset_rise_cycle + WALK_CYCLES + 3 + READY_SLACK)
        report_error($sformatf("s_axis_tready rose %0d cycles after rst_n rose, later than the walk allows",
                               cycle - reset_rise_cycle));
      if (reset_number == 0 || test_name == "reset")
        $display("s_axis_tready rose %0d cycles after rst_n rose", cycle - reset_rise_cycle);
      reset_state    = RUNNING;
      reset_window   = 1'b0;
      last_progress  = cycle;
      walk_end_cycle = cycle;
    end else if (smp_s_ready !== 1'b0) begin
      report_error($sformatf("s_axis_tready is %b in reset or in the table walk", smp_s_ready));
    end else if (reset_state == IN_WALK && cycle > reset_rise_cycle + WALK_CYCLES + 3 + READY_SLACK) begin
      report_error("s_axis_tready did not rise after the table walk");
      reset_state  = RUNNING;
      reset_window = 1'b0;
    end
  endtask

  // INGRESS ACCOUNTING
  task automatic take_ingress_beat();
    logic [607:0] beat;
    bit           starts;

    beat = stim[stim_index];
    in_beats++;
    last_progress = cycle;

    // the first access after a reset falls in the first ready cycle
    if (access_pending) begin
      access_pending = 1'b0;
      if (cycle != walk_end_cycle + 1)
        report_error($sformatf("first beat after reset %0d taken %0d cycles after s_axis_tready rose",
                               reset_number, cycle - walk_end_cycle));
    end

    starts = 1'b0;
    if (in_wait_first) begin
      if (beat[576]) begin
        starts        = 1'b1;
        in_wait_first = 1'b0;
      end
    end else if (!in_in_packet) begin
      starts = 1'b1;
    end

    if (starts) begin
      start_cycle.push_back(cycle);
      start_alone.push_back(packets_in_flight == 0);
      packets_in_flight++;
      if (in_packets == traffic_start + WARMUP_PACKETS)
        window_first_cycle = cycle;
      if (in_packets == traffic_start + WARMUP_PACKETS + WINDOW_PACKETS)
        window_last_cycle = cycle;
      in_packets++;
      in_in_packet = !beat[592];
    end else if (in_in_packet) begin
      in_in_packet = !beat[592];
    end
  endtask

  // EGRESS RECEIVER
  task automatic report_mismatch(string what, logic [607:0] want);
    int first_byte;

    mismatch_count++;
    if (mismatch_count > REPORT_LIMIT)
      return;
    first_byte = -1;
    for (int i = 63; i >= 0; i--)
      if (smp_m_keep[i] && want[512 + i] && smp_m_data[8*i +: 8] !== want[8*i +: 8])
        first_byte = i;
    $display("mismatch in %s: output beat %0d, expected line %0d, packet %0d beat %0d, cycle %0d%s",
             what, out_beats, expected_index + 1, expected_packet[expected_index],
             expected_beat[expected_index], cycle,
             first_byte < 0 ? "" : $sformatf(", first differing byte %0d", first_byte));
    $display("  got %s", beat_text(smp_m_keep, smp_m_last, smp_m_user, smp_m_data));
    $display("  exp %s", beat_text(want[575:512], want[592], want[591:576], want[511:0]));
  endtask

  task automatic take_egress_beat();
    logic [607:0] want;
    logic [511:0] mask;
    bit           first;
    string        fields;

    out_beats++;
    segment_beats++;
    last_progress = cycle;

    // protocol rules of the interface specification
    if ($isunknown({smp_m_keep, smp_m_last, smp_m_user}))
      report_error($sformatf("unknown TKEEP, TLAST or TUSER on output beat %0d", out_beats));
    if (smp_m_keep == 64'd0 || (smp_m_keep & (smp_m_keep + 64'd1)) != 64'd0)
      report_error($sformatf("TKEEP %h of output beat %0d is not contiguous from byte 0", smp_m_keep, out_beats));
    if (!smp_m_last && smp_m_keep != '1)
      report_error($sformatf("output beat %0d is partial without TLAST", out_beats));
    first = smp_m_user[6] === 1'b1;
    if (first) begin
      if (smp_m_user[7] !== 1'b0 || $countones(smp_m_user[4:0]) != 1)
        report_error($sformatf("TUSER %h of output beat %0d does not set exactly one result flag", smp_m_user, out_beats));
      if (out_in_packet && !out_reset_seen)
        report_error($sformatf("output beat %0d starts a packet before the previous one ended", out_beats));
    end else begin
      if (smp_m_user !== 16'h0000)
        report_error($sformatf("TUSER %h on output beat %0d, which does not start a packet", smp_m_user, out_beats));
      if (!out_in_packet)
        report_error($sformatf("output beat %0d follows TLAST without the first flag", out_beats));
    end

    // packet tracking and latency
    if (first || !out_in_packet) begin
      out_reset_seen = 1'b0;
      if (start_cycle.size() == 0) begin
        report_error($sformatf("output packet at beat %0d has no input packet", out_beats));
      end else begin
        int latency;
        bit alone;
        latency = cycle - start_cycle.pop_front();
        alone   = start_alone.pop_front();
        latency_count++;
        if (latency > max_latency) begin
          max_latency        = latency;
          max_latency_packet = out_packets;
        end
        if (alone && ready_mode == READY_HIGH && latency > LATENCY_LIMIT)
          report_error($sformatf("latency %0d cycles for packet %0d with no packet ahead, limit %0d",
                                 latency, out_packets, LATENCY_LIMIT));
      end
      if (out_packets == egress_window_packet)
        egress_window_start = cycle;
      out_packets++;
    end
    out_in_packet = !smp_m_last;
    if (smp_m_last === 1'b1 && packets_in_flight > 0)
      packets_in_flight--;
    if (egress_window_start >= 0)
      egress_window_beats++;
    egress_last_cycle = cycle;

    // comparison with the model
    if (expected_index >= segment_end) begin
      report_error($sformatf("output beat %0d beyond the expected stream (segment %0d)", out_beats, segment));
      mismatch_count++;
      if (mismatch_count <= REPORT_LIMIT)
        $display("  got %s", beat_text(smp_m_keep, smp_m_last, smp_m_user, smp_m_data));
      return;
    end
    want = expected[expected_index];
    mask = keep_mask(want[575:512]);
    fields = "";
    if (smp_m_keep !== want[575:512])
      fields = {fields, " TKEEP"};
    if (smp_m_last !== want[592])
      fields = {fields, " TLAST"};
    if (smp_m_user !== want[591:576])
      fields = {fields, " TUSER"};
    if ((smp_m_data & mask) !== (want[511:0] & mask))
      fields = {fields, " TDATA"};
    if (fields != "") begin
      report_error($sformatf("output beat %0d differs from expected line %0d (packet %0d beat %0d) in%s",
                             out_beats, expected_index + 1, expected_packet[expected_index],
                             expected_beat[expected_index], fields));
      report_mismatch(fields.substr(1, fields.len() - 1), want);
    end
    expected_index++;
  endtask

  // OUTPUT CHECKS
  task automatic check_outputs(logic old_valid, logic old_ready, logic [511:0] old_data,
                               logic [63:0] old_keep, logic [15:0] old_user, logic old_last);
    if (!checks_on)
      return;

    if ($isunknown(smp_s_ready))
      report_error("s_axis_tready is unknown");
    if ($isunknown(smp_m_valid))
      report_error("m_axis_tvalid is unknown");
    if (smp_m_valid === 1'b1 && $isunknown({smp_m_keep, smp_m_last, smp_m_user}))
      report_error("TKEEP, TLAST or TUSER unknown while m_axis_tvalid is high");

    // an offered beat holds until it transfers
    if (old_valid === 1'b1 && old_ready !== 1'b1 && !reset_window) begin
      if (smp_m_valid !== 1'b1)
        report_error("m_axis_tvalid fell before the beat transferred");
      else if (smp_m_data !== old_data || smp_m_keep !== old_keep || smp_m_user !== old_user ||
               smp_m_last !== old_last)
        report_error("egress beat changed before it transferred");
    end
  endtask

  // PASS-THROUGH CHECK
  // Data driven in cycle k-2 must be on pt_out in cycle k.
  task automatic check_pass_through();
    if (cycle < 2)
      return;
    if (smp_pt_valid !== pt_hist_valid[1]) begin
      report_error($sformatf("pt_out_valid is %b, the input two cycles earlier was %b", smp_pt_valid, pt_hist_valid[1]));
    end else if (pt_hist_valid[1]) begin
      pt_beats++;
      if (smp_pt_data !== pt_hist_data[1])
        report_error($sformatf("pt_out_data differs from the input two cycles earlier (pass-through beat %0d)", pt_beats));
      pt_hold_known = 1'b1;
      pt_hold_data  = pt_hist_data[1];
    end else if (pt_hold_known && smp_pt_data !== pt_hold_data) begin
      report_error("pt_out_data changed while pt_out_valid was low");
    end
  endtask

  // DRIVERS
  task automatic drive_stream(bit accepted);
    logic [607:0] beat;

    if (accepted) begin
      offering = 1'b0;
      stim_index++;
      if (random_run) begin
        if (chance(1))
          idle_left = 20 + rand_below(180);
        else if (chance(12))
          idle_left = 1 + rand_below(3);
      end
    end

    if (!offering && reset_state != IN_RESET && stim_index < stim_count) begin
      if (stim[stim_index][594] && reset_taken_index != stim_index) begin
        reset_taken_index = stim_index;
        start_reset();
      end else if (idle_left > 0 && reset_state == RUNNING) begin
        idle_left--;
      end else begin
        offering = 1'b1;
      end
    end

    if (offering) begin
      beat          = stim[stim_index];
      s_axis_tdata  = beat[511:0];
      s_axis_tkeep  = beat[575:512];
      s_axis_tuser  = beat[591:576];
      s_axis_tlast  = beat[592];
      s_axis_tvalid = 1'b1;
    end else begin
      // idle cycles carry junk that the slice must ignore
      s_axis_tdata  = rand512();
      s_axis_tkeep  = rand64();
      s_axis_tuser  = 16'(rand64());
      s_axis_tlast  = chance(50);
      s_axis_tvalid = 1'b0;
    end
  endtask

  function automatic bit next_ready(bit previous);
    int elapsed;

    if (ready_mode == READY_HIGH)
      return 1'b1;
    if (ready_mode == READY_RANDOM)
      return chance(75);

    // random runs: random, held low once, then a rotation of patterns
    if (hold_low_from < 0)
      return chance(70);
    elapsed = cycle - hold_low_from;
    if (elapsed < 0)
      return chance(70);
    if (elapsed < HOLD_LOW_TIME)
      return 1'b0;
    ready_phase = ((elapsed - HOLD_LOW_TIME) / 800) % 5;
    case (ready_phase)
      0: return !previous;
      1: return chance(50);
      2: return chance(90);
      3: return chance(25);
      default: begin
        if (ready_run_left == 0) begin
          ready_run_left = 1 + rand_below(16);
          return !previous;
        end
        ready_run_left--;
        return previous;
      end
    endcase
  endfunction

  // single, sparse and back-to-back transfers in turn
  task automatic drive_pass_through();
    logic valid;

    if (pt_mode_left == 0) begin
      pt_mode      = (pt_mode + 1) % 4;
      pt_mode_left = 64 + rand_below(192);
      pt_run_left  = 0;
    end
    pt_mode_left--;

    case (pt_mode)
      0: valid = chance(8) && !pt_hist_valid[0] && !pt_hist_valid[1];
      1: valid = chance(25);
      2: begin
        if (pt_run_left == 0)
          pt_run_left = pt_hist_valid[0] ? -(1 + rand_below(10)) : 4 + rand_below(36);
        if (pt_run_left > 0) begin
          valid = 1'b1;
          pt_run_left--;
        end else begin
          valid = 1'b0;
          pt_run_left++;
        end
      end
      default: valid = 1'b0;
    endcase

    pt_in_valid = valid;
    pt_in_data  = rand512();

    pt_hist_valid[1] = pt_hist_valid[0];
    pt_hist_data[1]  = pt_hist_data[0];
    pt_hist_valid[0] = valid;
    pt_hist_data[0]  = pt_in_data;
  endtask

  // FIGURES AND VERDICT
  task automatic finish_run();
    real mpps;
    real rate;

    finished = 1'b1;

    if (expected_index < segment_end || segment < mark_line.size())
      report_error($sformatf("expected stream not fully seen: line %0d of %0d, segment %0d of %0d",
                             expected_index + 1, expected_count, segment, mark_line.size()));
    if (stim_index < stim_count)
      report_error($sformatf("stimulus not fully accepted: beat %0d of %0d", stim_index + 1, stim_count));

    $display("%0d ingress beats, %0d egress beats in %0d packets, %0d pass-through beats, %0d cycles",
             in_beats, out_beats, out_packets, pt_beats, cycle);

    if (ready_mode == READY_HIGH) begin
      if (latency_count == 0)
        report_error("no packet left the slice, so no latency");
      else
        $display("FIGURE latency_cycles %0d", max_latency);
    end

    if (workload_run) begin
      if (window_last_cycle < 0) begin
        report_error($sformatf("workload has %0d packets, too few for a window of %0d after %0d",
                               in_packets, WINDOW_PACKETS, traffic_start + WARMUP_PACKETS));
      end else begin
        mpps = 1.0e6 / (real'(window_last_cycle - window_first_cycle) * period_ns);
        $display("FIGURE mpps %0.2f", mpps);
        if (mpps < MPPS_LIMIT)
          report_error($sformatf("throughput %0.2f Mpps below the limit of %0.0f", mpps, MPPS_LIMIT));
      end
      if (latency_count > 0 && max_latency > LATENCY_LIMIT)
        report_error($sformatf("latency %0d cycles (packet %0d) above the limit of %0d",
                               max_latency, max_latency_packet, LATENCY_LIMIT));
    end

    if (growth_run) begin
      if (egress_window_start < 0 || egress_last_cycle <= egress_window_start) begin
        report_error("too few growth packets for egress_beats_per_cycle");
      end else begin
        rate = real'(egress_window_beats) / real'(egress_last_cycle - egress_window_start + 1);
        $display("FIGURE egress_beats_per_cycle %0.3f", rate);
      end
    end

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (errors %0d, mismatching beats %0d)", first_error, error_count, mismatch_count);
      $error("%0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endtask

  // MAIN
  initial begin
    logic         in_xfer;
    logic         out_xfer;
    logic         old_valid;
    logic         old_ready;
    logic [511:0] old_data;
    logic [63:0]  old_keep;
    logic [15:0]  old_user;
    logic         old_last;
    int           drain_left;
    real          quarter;

    // settings
    clk       = 1'b0;
    rst_n     = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 0;
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + int'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));
    rng_state = {32'h9e3779b9, seed} ^ 64'h2545f4914f6cdd1d;
    if (rng_state == 64'd0)
      rng_state = 64'd1;

    workload_run = test_name == "workload";
    growth_run   = test_name == "growth";
    random_run   = test_name.len() >= 6 && test_name.substr(0, 5) == "random";
    if (workload_run || growth_run || test_name == "long" || test_name == "onebeat")
      ready_mode = READY_HIGH;
    else if (random_run)
      ready_mode = READY_SCHEDULE;
    else
      ready_mode = READY_RANDOM;

    // bench state
    error_count          = 0;
    mismatch_count       = 0;
    first_error          = "";
    cycle                = 0;
    edge_time            = 0.0;
    checks_on            = 1'b0;
    finished             = 1'b0;
    last_progress        = 0;
    stim_index           = 0;
    offering             = 1'b0;
    idle_left            = 0;
    reset_taken_index    = -1;
    in_beats             = 0;
    reset_number         = 0;
    reset_fall_cycle     = 0;
    reset_rise_cycle     = 0;
    reset_low_cycles     = 8;
    reset_fall_phase     = 0.0;
    reset_rise_delay     = 0.3;
    reset_state          = IN_RESET;
    reset_window         = 1'b1;
    fall_pending         = 1'b0;
    access_pending       = 1'b0;
    walk_end_cycle       = 0;
    segment_beats        = 0;
    segment              = 0;
    expected_index       = 0;
    out_beats            = 0;
    out_in_packet        = 1'b0;
    out_reset_seen       = 1'b1;
    in_wait_first        = 1'b1;
    in_in_packet         = 1'b0;
    in_packets           = 0;
    out_packets          = 0;
    packets_in_flight    = 0;
    max_latency          = 0;
    max_latency_packet   = -1;
    latency_count        = 0;
    window_first_cycle   = -1;
    window_last_cycle    = -1;
    egress_window_start  = -1;
    egress_window_beats  = 0;
    egress_last_cycle    = -1;
    hold_low_from        = -1;
    pt_hold_known        = 1'b0;
    pt_hold_data         = '0;
    pt_beats             = 0;
    pt_mode              = 3;
    pt_mode_left         = 16;
    pt_run_left          = 0;
    ready_run_left       = 0;
    ready_phase          = 0;
    smp_judged           = 1'b0;
    smp_s_ready          = 1'b0;
    smp_m_valid          = 1'b0;
    smp_m_data           = '0;
    smp_m_keep           = '0;
    smp_m_user           = '0;
    smp_m_last           = 1'b0;
    smp_pt_valid         = 1'b0;
    smp_pt_data          = '0;
    pt_hist_valid[0]     = 1'b0;
    pt_hist_valid[1]     = 1'b0;
    pt_hist_data[0]      = '0;
    pt_hist_data[1]      = '0;

    load_cases();
    segment_end = mark_line.size() > 0 ? mark_line[0] : expected_count;
    egress_window_packet = traffic_start +
                           ((stim_packets - traffic_start) / 4 < WARMUP_PACKETS ? (stim_packets - traffic_start) / 4
                                                                                   : WARMUP_PACKETS);
    max_cycles = 20000 + 8 * (stim_count + expected_count) + 2000 * stim_resets;

    // inputs in cycle 0
    s_axis_tdata  = '0;
    s_axis_tkeep  = '0;
    s_axis_tuser  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    pt_in_data    = '0;
    pt_in_valid   = 1'b0;

    quarter = period_ns / 4.0;
    fork
      run_clock();
    join_none

    drain_left = DRAIN_CYCLES;
    while (!finished) begin
      @(posedge clk);
      #(quarter);
      cycle++;

      // transfers at this edge, from the values of the previous cycle
      in_xfer  = s_axis_tvalid === 1'b1 && smp_s_ready === 1'b1;
      out_xfer = smp_judged && smp_m_valid === 1'b1 && m_axis_tready === 1'b1;
      if (in_xfer)
        take_ingress_beat();
      if (out_xfer)
        take_egress_beat();
      if (in_xfer && hold_low_from < 0 && ready_mode == READY_SCHEDULE)
        hold_low_from = cycle + HOLD_LOW_START;

      // outputs for the next edge
      old_valid = smp_m_valid;
      old_ready = m_axis_tready;
      old_data  = smp_m_data;
      old_keep  = smp_m_keep;
      old_user  = smp_m_user;
      old_last  = smp_m_last;
      smp_s_ready  = s_axis_tready;
      smp_m_valid  = m_axis_tvalid;
      smp_m_data   = m_axis_tdata;
      smp_m_keep   = m_axis_tkeep;
      smp_m_user   = m_axis_tuser;
      smp_m_last   = m_axis_tlast;
      smp_pt_valid = pt_out_valid;
      smp_pt_data  = pt_out_data;

      // outputs are judged once the first reset has acted
      if (cycle >= 3)
        checks_on = 1'b1;
      smp_judged = checks_on;
      check_reset_outputs();
      check_outputs(old_valid, old_ready, old_data, old_keep, old_user, old_last);
      check_pass_through();

      // inputs for the next edge
      drive_stream(in_xfer);
      m_axis_tready = checks_on && next_ready(m_axis_tready);
      drive_pass_through();

      // s_axis_tready must not follow s_axis_tvalid within the cycle
      #(0.02 * period_ns);
      if (checks_on && (s_axis_tready !== smp_s_ready || m_axis_tvalid !== smp_m_valid))
        report_error("s_axis_tready or m_axis_tvalid changed after the inputs were driven");

      // end of run
      if (stim_index >= stim_count && !offering && reset_state == RUNNING &&
          segment >= mark_line.size() && expected_index >= segment_end) begin
        drain_left--;
        if (drain_left == 0) begin
          if (smp_m_valid !== 1'b0)
            report_error("an egress beat is offered after the expected stream ended");
          finish_run();
        end
      end
      if (cycle - last_progress > STALL_LIMIT) begin
        report_error($sformatf("watchdog: no transfer for %0d cycles (ingress beat %0d of %0d, expected line %0d of %0d)",
                               STALL_LIMIT, stim_index + 1, stim_count, expected_index + 1, expected_count));
        finish_run();
      end
      if (cycle > max_cycles) begin
        report_error($sformatf("watchdog: run exceeds %0d cycles", max_cycles));
        finish_run();
      end

      // rst_n edges at a phase within this cycle
      if (fall_pending) begin
        fall_pending = 1'b0;
        #((0.73 - reset_fall_phase) * period_ns);
        rst_n = 1'b0;
      end else if (reset_state == IN_RESET && cycle == reset_fall_cycle + reset_low_cycles + 1) begin
        #((reset_rise_delay - 0.02) * period_ns);
        rst_n = 1'b1;
        release_reset();
      end
    end
  end

endmodule
