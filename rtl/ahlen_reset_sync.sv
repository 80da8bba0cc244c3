// Two-flop synchronizer for both edges of the external reset.
module ahlen_reset_sync (
  input  logic clk,
  input  logic rst_n,        // asynchronous to clk
  input  logic test_mode,
  output logic reset         // active high, synchronous to clk
);

  logic stage1_n;
  logic stage2_n;

  // Assertion is synchronized too, so that the handshake outputs never fall
  // between clock edges while the neighbours are running.
  always_ff @(posedge clk) begin
    stage1_n <= rst_n;
    stage2_n <= stage1_n;
  end

  // Scan tests drive the reset straight from the pin.
  assign reset = test_mode ? !rst_n : !stage2_n;

endmodule
