// Second stage of the AES round: the back half of SubBytes, ShiftRows and MixColumns, or the last round's output
module tlsrx_aes_data_back (
  input  logic [191:0] split,
  input  logic [127:0] last_key,
  output logic [127:0] mixed,
  output logic [127:0] result
);

  logic [127:0] substituted;
  logic [127:0] shifted;

  for (genvar i = 0; i < 16; i++) begin : g_byte
    tlsrx_aes_sbox_back sbox (
      .high         (split[12*i + 8 +: 4]),
      .sum          (split[12*i + 4 +: 4]),
      .norm_inverse (split[12*i +: 4]),
      .data         (substituted[8*i +: 8])
    );
  end

  // ShiftRows, byte r + 4c is row r of column c
  for (genvar c = 0; c < 4; c++) begin : g_shift_column
    for (genvar r = 0; r < 4; r++) begin : g_shift_row
      assign shifted[8*(r + 4*c) +: 8] = substituted[8*(r + 4*((c + r) % 4)) +: 8];
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_mix
    tlsrx_aes_mix_column mix (
      .column (shifted[32*c +: 32]),
      .mixed  (mixed[32*c +: 32])
    );
  end

  // The last round skips MixColumns and adds its key here
  assign result = shifted ^ last_key;

endmodule
