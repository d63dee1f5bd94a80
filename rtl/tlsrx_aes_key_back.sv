// Second stage of the key expansion: the back half of SubWord, RotWord and the new round key
module tlsrx_aes_key_back (
  input  logic [47:0]  split,
  input  logic [127:0] prefix,
  input  logic         pass,
  input  logic         rotate,
  output logic [127:0] round_key
);

  logic [31:0] substituted;
  logic [31:0] rotated;
  logic [31:0] word;

  for (genvar i = 0; i < 4; i++) begin : g_sbox
    tlsrx_aes_sbox_back sbox (
      .high         (split[12*i + 8 +: 4]),
      .sum          (split[12*i + 4 +: 4]),
      .norm_inverse (split[12*i +: 4]),
      .data         (substituted[8*i +: 8])
    );
  end

  // RotWord, or nothing in the pass-through round
  assign rotated = {substituted[7:0], substituted[31:8]};
  assign word = pass ? 32'd0 : (rotate ? rotated : substituted);

  for (genvar j = 0; j < 4; j++) begin : g_word
    assign round_key[32*j +: 32] = prefix[32*j +: 32] ^ word;
  end

endmodule
