// Record table: two slots of descriptor fields, tail words and E(K, J0).
// Every field group sits behind its own clock gate and loads only when its
// beat or result arrives, so the table holds about 1,900 flops with no load
// enables. Slot fields are not reset; control logic reads a slot only once
// its descriptor flags are set.
module tlsrx_record_table (
  input  logic                 clk,
  input  logic                 scan_en,

  input  logic [255:0]         beat_data,
  input  logic [1:0]           key_load,
  input  logic [1:0]           iv_load,
  input  logic [1:0]           info_load,
  input  logic [8:0]           info_start_line,
  input  logic [15:0]          info_length,

  input  logic [1:0]           tail_low_load,
  input  logic [1:0]           tail_high_load,
  input  logic [127:0]         tail_low_word,
  input  logic [127:0]         tail_high_word,
  input  logic [1:0]           partial_write,
  input  logic [127:0]         partial_data,
  input  logic [15:0]          partial_mask,

  input  logic [1:0]           ej0_load,
  input  logic [127:0]         ej0_value,

  output logic [1:0][255:0]    slot_key,
  output logic [1:0][95:0]     slot_iv,
  output logic [1:0][103:0]    slot_aad,
  output logic [1:0][3:0]      slot_aad_length,
  output logic [1:0][57:0]     slot_address,
  output logic [1:0][7:0]      slot_steer,
  output logic [1:0]           slot_key256,
  output logic [1:0]           slot_sync,
  output logic [1:0]           slot_stream,
  output logic [1:0][5:0]      slot_entry,
  output logic [1:0][8:0]      slot_start_line,
  output logic [1:0][15:0]     slot_length,
  output logic [1:0][127:0]    slot_tail_low,
  output logic [1:0][127:0]    slot_tail_high,
  output logic [1:0][127:0]    slot_ej0
);

  localparam int INFO_BITS = 100;

  // AAD bytes past the stated length are zeroed on the way in
  logic [3:0]   aad_length;
  logic [103:0] aad_mask;
  logic [103:0] aad_masked;

  assign aad_length = beat_data[203:200];

  always_comb begin
    for (int i = 0; i < 13; i++) begin
      aad_mask[8*i +: 8] = {8{aad_length > 4'(i)}};
    end
  end

  assign aad_masked = beat_data[199:96] & aad_mask;

  // Beat 2 fields with the start line and byte count from ingress
  logic [INFO_BITS-1:0] info_value;

  assign info_value = {beat_data[230:225],
                       beat_data[224],
                       beat_data[73],
                       beat_data[72],
                       beat_data[71:64],
                       beat_data[63:6],
                       info_start_line,
                       info_length};

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [203:0]         iv_q;
    logic [INFO_BITS-1:0] info_q;
    logic [127:0]         tail_low_d;

    tlsrx_lane_gated_register #(.WIDTH(256)) u_key (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (key_load[s]),
      .d       (beat_data),
      .q       (slot_key[s])
    );

    tlsrx_lane_gated_register #(.WIDTH(204)) u_iv (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (iv_load[s]),
      .d       ({aad_length, aad_masked, beat_data[95:0]}),
      .q       (iv_q)
    );

    assign slot_iv[s] = iv_q[95:0];
    assign slot_aad[s] = iv_q[199:96];
    assign slot_aad_length[s] = iv_q[203:200];

    tlsrx_lane_gated_register #(.WIDTH(INFO_BITS)) u_info (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (info_load[s]),
      .d       (info_value),
      .q       (info_q)
    );

    assign slot_length[s] = info_q[15:0];
    assign slot_start_line[s] = info_q[24:16];
    assign slot_address[s] = info_q[82:25];
    assign slot_steer[s] = info_q[90:83];
    assign slot_key256[s] = info_q[91];
    assign slot_sync[s] = info_q[92];
    assign slot_stream[s] = info_q[93];
    assign slot_entry[s] = info_q[99:94];

    // Low tail word: ciphertext from ingress, then plaintext bytes merged in
    always_comb begin
      for (int i = 0; i < 16; i++) begin
        if (tail_low_load[s]) begin
          tail_low_d[8*i +: 8] = tail_low_word[8*i +: 8];
        end else if (partial_mask[i]) begin
          tail_low_d[8*i +: 8] = partial_data[8*i +: 8];
        end else begin
          tail_low_d[8*i +: 8] = slot_tail_low[s][8*i +: 8];
        end
      end
    end

    tlsrx_lane_gated_register #(.WIDTH(128)) u_tail_low (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (tail_low_load[s] | partial_write[s]),
      .d       (tail_low_d),
      .q       (slot_tail_low[s])
    );

    tlsrx_lane_gated_register #(.WIDTH(128)) u_tail_high (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (tail_high_load[s]),
      .d       (tail_high_word),
      .q       (slot_tail_high[s])
    );

    tlsrx_lane_gated_register #(.WIDTH(128)) u_ej0 (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (ej0_load[s]),
      .d       (ej0_value),
      .q       (slot_ej0[s])
    );
  end

endmodule
