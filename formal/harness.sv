// Harness for the formal proofs: the clock toggles at every step of the
// solver's global clock, the scan and test inputs are held low, and every
// other input of the block is free at every step.
module formal_top (
  input logic         rst_n,
  input logic [511:0] s_axis_tdata,
  input logic [63:0]  s_axis_tkeep,
  input logic [15:0]  s_axis_tuser,
  input logic         s_axis_tlast,
  input logic         s_axis_tvalid,
  input logic         m_axis_tready,
  input logic [511:0] pt_in_data,
  input logic         pt_in_valid
);

  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  ahlen_gw dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tkeep  (),
    .m_axis_tuser  (),
    .m_axis_tlast  (),
    .m_axis_tvalid (),
    .m_axis_tready (m_axis_tready),
    .pt_in_data    (pt_in_data),
    .pt_in_valid   (pt_in_valid),
    .pt_out_data   (),
    .pt_out_valid  (),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      ()
  );

endmodule
