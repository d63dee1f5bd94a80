// First stage of the AES round: AddRoundKey and the front half of SubBytes on all 16 bytes
module tlsrx_aes_data_front (
  input  logic [127:0] state,
  input  logic [127:0] round_key,
  output logic [191:0] split
);

  logic [127:0] keyed;

  assign keyed = state ^ round_key;

  for (genvar i = 0; i < 16; i++) begin : g_byte
    tlsrx_aes_sbox_front sbox (
      .data         (keyed[8*i +: 8]),
      .high         (split[12*i + 8 +: 4]),
      .sum          (split[12*i + 4 +: 4]),
      .norm_inverse (split[12*i +: 4])
    );
  end

endmodule
