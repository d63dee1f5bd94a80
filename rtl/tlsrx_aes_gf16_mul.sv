// GF(2^4) multiplier, field polynomial x^4 + x + 1
module tlsrx_aes_gf16_mul (
  input  logic [3:0] a,
  input  logic [3:0] b,
  output logic [3:0] product
);

  logic [6:0] full;

  // Carry-less product
  assign full[0] = a[0] & b[0];
  assign full[1] = (a[0] & b[1]) ^ (a[1] & b[0]);
  assign full[2] = (a[0] & b[2]) ^ (a[1] & b[1]) ^ (a[2] & b[0]);
  assign full[3] = (a[0] & b[3]) ^ (a[1] & b[2]) ^ (a[2] & b[1]) ^ (a[3] & b[0]);
  assign full[4] = (a[1] & b[3]) ^ (a[2] & b[2]) ^ (a[3] & b[1]);
  assign full[5] = (a[2] & b[3]) ^ (a[3] & b[2]);
  assign full[6] = a[3] & b[3];

  // Reduction
  assign product[0] = full[0] ^ full[4];
  assign product[1] = full[1] ^ full[4] ^ full[5];
  assign product[2] = full[2] ^ full[5] ^ full[6];
  assign product[3] = full[3] ^ full[6];

endmodule
