// Models for the formal proofs alone.
//
// The kit's integrated clock gate: the enable (or the test enable) passes a
// latch that is open while the clock is low, and gates the clock.
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

// The macros: their read data is free at every step, which covers every
// content and every read timing that a memory could give.
module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in,
                        input [127:0] wd_in, output [127:0] rd_out);
  assign rd_out = $anyseq;
endmodule

module fakeregfile_64x64 (input wclk, input wen_in, input [5:0] waddr_in, input [63:0] wdata_in,
                          input [63:0] wmask_in, input rclk, input ren_in, input [5:0] raddr_in,
                          output [63:0] rdata_out);
  assign rdata_out = $anyseq;
endmodule
