// AES S-box, first half: basis change into GF((2^4)^2) and the GF(2^4) inverse of the norm
module tlsrx_aes_sbox_front (
  input  logic [7:0] data,
  output logic [3:0] high,
  output logic [3:0] sum,
  output logic [3:0] norm_inverse
);

  logic [7:0] mapped;
  logic [3:0] low;
  logic [3:0] high_low;
  logic [3:0] square_terms;
  logic [3:0] norm;

  // Basis change from the AES polynomial basis
  assign mapped[0] = data[0] ^ data[2] ^ data[5] ^ data[7];
  assign mapped[1] = data[2] ^ data[5] ^ data[6] ^ data[7];
  assign mapped[2] = data[2];
  assign mapped[3] = data[3] ^ data[4];
  assign mapped[4] = data[1] ^ data[5] ^ data[7];
  assign mapped[5] = data[2] ^ data[3];
  assign mapped[6] = data[1] ^ data[4] ^ data[6] ^ data[7];
  assign mapped[7] = data[5] ^ data[7];

  assign high = mapped[7:4];
  assign low = mapped[3:0];
  assign sum = high ^ low;

  tlsrx_aes_gf16_mul high_low_multiplier (
    .a       (high),
    .b       (low),
    .product (high_low)
  );

  // Lambda times high squared, plus low squared (lambda = x^3 + x)
  assign square_terms[0] = high[2] ^ high[3] ^ low[0] ^ low[2];
  assign square_terms[1] = high[0] ^ high[1] ^ low[2];
  assign square_terms[2] = high[1] ^ high[2] ^ low[1] ^ low[3];
  assign square_terms[3] = high[0] ^ high[1] ^ high[2] ^ low[3];

  assign norm = high_low ^ square_terms;

  tlsrx_aes_gf16_inv norm_inverter (
    .a       (norm),
    .inverse (norm_inverse)
  );

endmodule
