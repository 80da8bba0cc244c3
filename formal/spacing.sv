// Bank spacing: after the first reset, no VNI map bank and no prefix bucket
// bank is accessed at the edge right after an edge at which it was read.
//
// A channel registers its bank's enable one edge after the request, and its
// read_pending flop is high for the edge after a read. The property is
// therefore that bank_enable and read_pending are never high together once a
// reset has been seen. It holds because every lookup and configuration
// access of the tables comes from the one parse_valid pulse, which follows
// the second beat of a packet, and the clearing walk after reset only
// writes. The framing invariant of the ingress (a second beat is never also
// a packet start) is asserted too, since the induction needs it.
//
// The two mutant survivors of sign-off's mutants check (a table macro's
// clock inverted, and captured stuck at 1 in a bucket bank) could only show
// at the outputs if a bank were accessed right after a read
// (doc/design_review.rst, R5-1).
module spacing_check (
  input logic       clk,
  input logic       reset,
  input logic       at_start,
  input logic       at_second,
  input logic       synced,
  input logic [1:0] vni_enable,
  input logic [1:0] vni_pending,
  input logic [7:0] prefix_enable,
  input logic [7:0] prefix_pending
);

  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b1;
    end
  end

  always_comb begin
    if (armed && !reset) begin
      assert (!at_second || (synced && !at_start));
      assert ((vni_enable & vni_pending) == 2'b00);
      assert ((prefix_enable & prefix_pending) == 8'h00);
    end
  end

endmodule

bind ahlen_gw spacing_check u_spacing (
  .clk            (clk),
  .reset          (reset),
  .at_start       (u_ingress.at_start),
  .at_second      (u_ingress.at_second),
  .synced         (u_ingress.synced),
  .vni_enable     (u_vni_match.bank_enable),
  .vni_pending    (u_vni_match.read_pending),
  .prefix_enable  ({prefix_bank[7].u_match.bank_enable, prefix_bank[6].u_match.bank_enable,
                    prefix_bank[5].u_match.bank_enable, prefix_bank[4].u_match.bank_enable,
                    prefix_bank[3].u_match.bank_enable, prefix_bank[2].u_match.bank_enable,
                    prefix_bank[1].u_match.bank_enable, prefix_bank[0].u_match.bank_enable}),
  .prefix_pending ({prefix_bank[7].u_match.read_pending, prefix_bank[6].u_match.read_pending,
                    prefix_bank[5].u_match.read_pending, prefix_bank[4].u_match.read_pending,
                    prefix_bank[3].u_match.read_pending, prefix_bank[2].u_match.read_pending,
                    prefix_bank[1].u_match.read_pending, prefix_bank[0].u_match.read_pending})
);
