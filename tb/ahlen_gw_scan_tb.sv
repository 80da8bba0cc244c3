// Scan shift harness for a gate netlist with stitched chains.
module ahlen_gw_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int  DEPTH       = 65536;
  localparam real HALF_PERIOD = 5.0;     // 100 MHz shift clock

  // DUT PORTS
  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic [15:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         s_axis_tready;
  logic [511:0] pt_out_data;
  logic         pt_out_valid;

  ahlen_gw dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (512'd0),
    .s_axis_tkeep  (64'd0),
    .s_axis_tuser  (16'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .pt_in_data    (512'd0),
    .pt_in_valid   (1'b0),
    .pt_out_data   (pt_out_data),
    .pt_out_valid  (pt_out_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Written per netlist by the scan check. It prints every chain's flop
  // outputs in the order of the chain list.
  ahlen_gw_scan_probe probe ();

  // SHIFT
  // Line t of the output is scan_out after t rising edges. The bits of
  // stimulus line t enter the chains at edge t + 1.
  logic [15:0] stimulus [0:DEPTH-1];
  string       stimulus_file;
  int          cycles;
  int          probe_cycle;
  int          probe_count;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("probe_cycle=%d", probe_cycle) || !$value$plusargs("probe_count=%d", probe_count)) begin
      $fatal(1, "SCAN needs +stimulus=FILE +cycles=N +probe_cycle=N +probe_count=N");
    end
    if (cycles > DEPTH) begin
      $fatal(1, "SCAN %0d cycles exceed the harness depth of %0d", cycles, DEPTH);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);

    clk = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = 16'd0;
    #(HALF_PERIOD);

    for (int t = 0; t < cycles; t++) begin
      $display("SCAN OUT %0d %b", t, scan_out);
      if (t >= probe_cycle && t < probe_cycle + probe_count) begin
        probe.unload(t);
      end
      scan_in = stimulus[t];
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
    end
    $display("SCAN OUT %0d %b", cycles, scan_out);
    $display("SCAN END %0d cycles", cycles);
    $finish;
  end

endmodule
