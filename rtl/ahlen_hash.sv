// Bank addresses of the VNI map and of the prefix buckets of every class.
module ahlen_hash #(
  parameter int NUM_CLASSES = 4
) (
  input  logic [23:0]              vni,
  input  logic [63:0]              destination,
  input  logic                     family,
  input  logic [7*NUM_CLASSES-1:0] ipv4_length,     // class c in bits 7c+6:7c
  input  logic [7*NUM_CLASSES-1:0] ipv6_length,
  output logic [7:0]               vni_address,
  output logic [8*NUM_CLASSES-1:0] bucket_address   // class c in bits 8c+7:8c
);

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    rotate_left = (value << amount) | (value >> (8 - amount));
  endfunction

  // VNI HASH
  // The bucket hash folds the VNI bytes with the same rotations, so it reuses this term.
  assign vni_address = vni[23:16] ^ rotate_left(vni[15:8], 1) ^ rotate_left(vni[7:0], 2);

  // BUCKET HASH PER CLASS
  // IPv4 destinations are zero in bits 31:0, so the IPv6 mask serves both
  // families there and the family selects only the upper half, late.
  logic [31:0] ipv4_mask [NUM_CLASSES];
  logic [63:0] ipv6_mask [NUM_CLASSES];
  logic [63:0] masked_destination [NUM_CLASSES];
  logic [7:0]  destination_fold [NUM_CLASSES];

  always_comb begin
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        ipv6_mask[class_index][bit_index] = 7'(63 - bit_index) < ipv6_length[7*class_index +: 7];
      end
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        ipv4_mask[class_index][bit_index] = 7'(31 - bit_index) < ipv4_length[7*class_index +: 7];
      end
      masked_destination[class_index][63:32] = destination[63:32] & (family ? ipv6_mask[class_index][63:32] : ipv4_mask[class_index]);
      masked_destination[class_index][31:0] = destination[31:0] & ipv6_mask[class_index][31:0];
      destination_fold[class_index] = 8'd0;
      for (int position = 0; position < 8; position++) begin
        destination_fold[class_index] = destination_fold[class_index] ^ rotate_left(masked_destination[class_index][63 - 8*position -: 8], position);
      end
      bucket_address[8*class_index +: 8] = destination_fold[class_index] ^ vni_address ^ {4'd0, family, 3'd0};
    end
  end

endmodule
