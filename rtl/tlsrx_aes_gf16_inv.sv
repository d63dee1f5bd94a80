// GF(2^4) inverse, field polynomial x^4 + x + 1, zero maps to zero
module tlsrx_aes_gf16_inv (
  input  logic [3:0] a,
  output logic [3:0] inverse
);

  // Algebraic normal form of a^14
  assign inverse[0] = a[0] ^ a[1] ^ a[2] ^ a[3] ^ (a[0] & a[2]) ^ (a[1] & a[2]) ^ (a[0] & a[1] & a[2]) ^ (a[1] & a[2] & a[3]);
  assign inverse[1] = (a[0] & a[1]) ^ (a[0] & a[2]) ^ (a[1] & a[2]) ^ a[3] ^ (a[1] & a[3]) ^ (a[0] & a[1] & a[3]);
  assign inverse[2] = (a[0] & a[1]) ^ a[2] ^ (a[0] & a[2]) ^ a[3] ^ (a[0] & a[3]) ^ (a[0] & a[2] & a[3]);
  assign inverse[3] = a[1] ^ a[2] ^ a[3] ^ (a[0] & a[3]) ^ (a[1] & a[3]) ^ (a[2] & a[3]) ^ (a[1] & a[2] & a[3]);

endmodule
