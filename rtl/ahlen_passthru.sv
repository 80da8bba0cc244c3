// Two register stages of the pass-through bus, which ignores reset.
module ahlen_passthru (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [511:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [511:0] pt_out_data,
  output logic         pt_out_valid
);

  // The bus has no ready and keeps running through a reset of the slice, so
  // no flop here is reset and the valid flops are not gated.
  logic stage1_valid;

  always_ff @(posedge clk) begin
    stage1_valid <= pt_in_valid;
    pt_out_valid <= stage1_valid;
  end

  // DATA STAGES
  // One gate per 64-bit lane and stage keeps each gated tree short.
  for (genvar lane = 0; lane < 8; lane++) begin : pt_lane
    logic        stage1_clk;
    logic        stage2_clk;
    logic [63:0] stage1_data;
    logic [63:0] stage2_data;

    ahlen_clock_gate u_stage1_gate (
      .clk         (clk),
      .enable      (pt_in_valid),
      .test_enable (scan_en),
      .gated_clk   (stage1_clk)
    );

    always_ff @(posedge stage1_clk) begin
      stage1_data <= pt_in_data[64*lane +: 64];
    end

    ahlen_clock_gate u_stage2_gate (
      .clk         (clk),
      .enable      (stage1_valid),
      .test_enable (scan_en),
      .gated_clk   (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
      stage2_data <= stage1_data;
    end

    assign pt_out_data[64*lane +: 64] = stage2_data;
  end

endmodule
