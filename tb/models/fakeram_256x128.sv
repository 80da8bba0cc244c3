// Behavioural model of the 256x128 single-port SRAM macro with overwrite writes.
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  // A write replaces the word, and the read data of a write cycle is the old
  // word. As in the kit's own model, the read data are unknown after a cycle
  // without ce_in, so logic must take them at the edge after the read.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
