// First stage of the key expansion: the front half of SubWord, Rcon and the running XOR of the base key words
module tlsrx_aes_key_front (
  input  logic [127:0] base,
  input  logic [127:0] source,
  input  logic         key256,
  input  logic [3:0]   round,
  input  logic         pass,
  output logic [47:0]  split,
  output logic [127:0] prefix,
  output logic [127:0] carry,
  output logic         rotate
);

  logic         odd_round;
  logic [3:0]   rcon_index;
  logic [7:0]   rcon;
  logic [127:0] running;
  logic [127:0] expanded;

  assign odd_round = key256 & round[0];
  assign rotate = ~odd_round;

  // Rcon
  assign rcon_index = key256 ? {1'b0, round[3:1]} : round;

  always_comb begin
    case (rcon_index)
      4'd1: rcon = 8'h01;
      4'd2: rcon = 8'h02;
      4'd3: rcon = 8'h04;
      4'd4: rcon = 8'h08;
      4'd5: rcon = 8'h10;
      4'd6: rcon = 8'h20;
      4'd7: rcon = 8'h40;
      4'd8: rcon = 8'h80;
      4'd9: rcon = 8'h1b;
      4'd10: rcon = 8'h36;
      default: rcon = 8'h00;
    endcase
  end

  // SubWord of the last source word. RotWord follows in the back stage,
  // which is the same because SubWord works bytewise, and keeps the
  // rotation select off this stage's longest path.
  for (genvar i = 0; i < 4; i++) begin : g_sbox
    tlsrx_aes_sbox_front sbox (
      .data         (source[96 + 8*i +: 8]),
      .high         (split[12*i + 8 +: 4]),
      .sum          (split[12*i + 4 +: 4]),
      .norm_inverse (split[12*i +: 4])
    );
  end

  // Word j of the new round key is the XOR of base words 0 to j with the SubWord result
  assign running[31:0] = base[31:0];
  assign running[63:32] = base[31:0] ^ base[63:32];
  assign running[95:64] = base[31:0] ^ base[63:32] ^ base[95:64];
  assign running[127:96] = base[31:0] ^ base[63:32] ^ base[95:64] ^ base[127:96];

  for (genvar j = 0; j < 4; j++) begin : g_prefix
    assign expanded[32*j +: 32] = running[32*j +: 32] ^ {24'd0, odd_round ? 8'h00 : rcon};
  end

  // Round 1 of AES-256 uses the second key half as it is
  assign prefix = pass ? source : expanded;
  assign carry = pass ? base : source;

endmodule
