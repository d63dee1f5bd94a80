// AES MixColumns on one column, byte 0 in bits 7:0
module tlsrx_aes_mix_column (
  input  logic [31:0] column,
  output logic [31:0] mixed
);

  logic [7:0] byte_in [4];
  logic [7:0] doubled [4];

  // Multiply by x in GF(2^8)
  for (genvar i = 0; i < 4; i++) begin : g_double
    assign byte_in[i] = column[8*i +: 8];
    assign doubled[i] = {byte_in[i][6:0], 1'b0} ^ (8'h1b & {8{byte_in[i][7]}});
  end

  assign mixed[7:0] = doubled[0] ^ doubled[1] ^ byte_in[1] ^ byte_in[2] ^ byte_in[3];
  assign mixed[15:8] = byte_in[0] ^ doubled[1] ^ doubled[2] ^ byte_in[2] ^ byte_in[3];
  assign mixed[23:16] = byte_in[0] ^ byte_in[1] ^ doubled[2] ^ doubled[3] ^ byte_in[3];
  assign mixed[31:24] = doubled[0] ^ byte_in[0] ^ byte_in[1] ^ byte_in[2] ^ doubled[3];

endmodule
