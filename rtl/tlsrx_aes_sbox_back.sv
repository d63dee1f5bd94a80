// AES S-box, second half: the two GF(2^4) products, basis change back and the affine transform
module tlsrx_aes_sbox_back (
  input  logic [3:0] high,
  input  logic [3:0] sum,
  input  logic [3:0] norm_inverse,
  output logic [7:0] data
);

  logic [7:0] inverse;

  tlsrx_aes_gf16_mul high_multiplier (
    .a       (high),
    .b       (norm_inverse),
    .product (inverse[7:4])
  );

  tlsrx_aes_gf16_mul low_multiplier (
    .a       (sum),
    .b       (norm_inverse),
    .product (inverse[3:0])
  );

  // Inverse basis change merged with the affine transform and its constant 0x63
  assign data[0] = ~(inverse[0] ^ inverse[1] ^ inverse[2] ^ inverse[3] ^ inverse[5] ^ inverse[7]);
  assign data[1] = ~(inverse[0] ^ inverse[1] ^ inverse[4]);
  assign data[2] = inverse[0] ^ inverse[2] ^ inverse[3] ^ inverse[5] ^ inverse[6] ^ inverse[7];
  assign data[3] = inverse[0] ^ inverse[1] ^ inverse[2] ^ inverse[3] ^ inverse[6];
  assign data[4] = inverse[0] ^ inverse[3] ^ inverse[4];
  assign data[5] = ~(inverse[1] ^ inverse[2] ^ inverse[5] ^ inverse[6]);
  assign data[6] = ~(inverse[4] ^ inverse[5] ^ inverse[6]);
  assign data[7] = inverse[1] ^ inverse[2] ^ inverse[3];

endmodule
