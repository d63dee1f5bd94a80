// Reduction of a 255-bit carry-less product modulo x^128 + x^7 + x^2 + x + 1
module tlsrx_ghash_reduce (
  input  logic [254:0] product,
  output logic [127:0] remainder
);

  logic [126:0] high;
  logic [133:0] fold;
  logic [5:0]   overflow;
  logic [12:0]  refold;

  // First fold of the high half
  assign high = product[254:128];
  assign fold = ({7'b0, high} ^ {6'b0, high, 1'b0}) ^ ({5'b0, high, 2'b0} ^ {high, 7'b0});

  // Second fold of the six bits above x^127
  assign overflow = fold[133:128];
  assign refold = ({7'b0, overflow} ^ {6'b0, overflow, 1'b0}) ^ ({5'b0, overflow, 2'b0} ^ {overflow, 7'b0});

  assign remainder = (product[127:0] ^ fold[127:0]) ^ {115'b0, refold};

endmodule
