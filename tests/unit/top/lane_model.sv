// Behavioural lane for the top's smoke test: no AES, a fixed XOR stands in
// for decryption, and a tag is good when its first byte is 8'hA5
module tlsrx_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ing_valid,
  input  logic         ing_first,
  input  logic         ing_last,
  input  logic [255:0] ing_data,
  output logic         crd_line,
  output logic         crd_slot,
  output logic         crd_block,
  output logic         drn_valid,
  input  logic         drn_grant,
  output logic [511:0] drn_data,
  output logic [63:0]  drn_strb,
  output logic [57:0]  drn_line_addr,
  output logic         drn_inject,
  output logic [7:0]   drn_steer,
  output logic [5:0]   drn_tag,
  output logic         res_valid,
  output logic [5:0]   res_tag,
  output logic [2:0]   res_verdict,
  output logic         res_streamed,
  output logic [15:0]  res_length,
  output logic [10:0]  res_lines,
  input  logic         cfg_inject,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  typedef struct {
    logic [255:0] beat1;
    logic [255:0] beat2;
    byte unsigned payload[$];
  } record_t;

  record_t arriving;
  record_t waiting[$];
  int      beat_index;
  int      line_credits;
  int      slot_credits;
  int      block_credits;
  int      records_held;

  assign scan_out = '0;

  // Ingress, sampled mid-cycle so the model never races the top's registers
  always @(negedge clk) begin
    if (!rst_n) begin
      beat_index = 0;
      waiting.delete();
      records_held = 0;
    end else if (ing_valid) begin
      if (ing_first && beat_index != 0) $error("lane: first beat in mid-record");
      if (beat_index == 1) arriving.beat1 = ing_data;
      if (beat_index == 2) begin
        arriving.beat2 = ing_data;
        arriving.payload.delete();
        records_held++;
        if (records_held > 2) $error("lane: record beyond the two slots");
      end
      if (beat_index >= 3) begin
        for (int i = 0; i < 32; i++) begin
          if (arriving.payload.size() < int'(arriving.beat1[223:208])) arriving.payload.push_back(ing_data[8*i +: 8]);
        end
      end
      beat_index++;
      if (ing_last) begin
        if (arriving.payload.size() != int'(arriving.beat1[223:208])) $error("lane: payload length mismatch");
        waiting.push_back(arriving);
        beat_index = 0;
      end
    end
  end

  // Credit pulses, driven on the falling edge to keep clear of the top's sampling
  always @(negedge clk) begin
    if (!rst_n) begin
      crd_line <= 1'b0;
      crd_slot <= 1'b0;
      crd_block <= 1'b0;
      line_credits = 0;
      slot_credits = 0;
      block_credits = 0;
    end else begin
      crd_line <= line_credits > 0;
      crd_slot <= slot_credits > 0;
      crd_block <= block_credits > 0;
      if (line_credits > 0) line_credits--;
      if (slot_credits > 0) slot_credits--;
      if (block_credits > 0) block_credits--;
    end
  end

  // Record processing, one record at a time
  initial begin
    drn_valid = 1'b0;
    res_valid = 1'b0;
    forever begin
      record_t r;
      int length;
      int written;
      int lines;
      int writes;
      int blocks;
      bit sync;
      bit stream;
      bit good;
      bit inject;
      @(negedge clk);
      if (!rst_n || waiting.size() == 0) continue;
      r = waiting.pop_front();
      length = int'(r.beat1[223:208]);
      sync = r.beat2[73];
      stream = r.beat2[224];
      good = sync ? (r.payload[length - 16] == 8'hA5) : 1'b1;
      written = sync ? length - 16 : length;
      lines = ((written / 16) + 3) / 4;
      blocks = sync ? (written + 15) / 16 + 2 : 0;
      inject = sync && !stream && cfg_inject;
      repeat (8) @(negedge clk);
      block_credits += blocks;
      if (sync && !stream && !good) begin
        written = 0;
      end
      writes = (written + 63) / 64;
      for (int k = 0; k < writes; k++) begin
        logic [511:0] data;
        logic [63:0]  strb;
        data = '0;
        strb = '0;
        for (int b = 0; b < 64; b++) begin
          if (64 * k + b < written) begin
            data[8*b +: 8] = sync ? (r.payload[64 * k + b] ^ 8'h5A) : r.payload[64 * k + b];
            strb[b] = 1'b1;
          end
        end
        drn_valid = 1'b1;
        drn_data = data;
        drn_strb = strb;
        drn_line_addr = r.beat2[63:6] + 58'(k);
        drn_inject = inject;
        drn_steer = inject ? r.beat2[71:64] : 8'd0;
        drn_tag = r.beat2[230:225];
        @(negedge clk);
        while (!drn_grant) @(negedge clk);
        @(negedge clk);
        drn_valid = 1'b0;
      end
      line_credits += lines;
      res_valid = 1'b1;
      res_tag = r.beat2[230:225];
      res_verdict = !sync ? 3'd2 : (good ? 3'd0 : 3'd1);
      res_streamed = !inject;
      res_length = 16'(written);
      res_lines = 11'(writes);
      @(negedge clk);
      res_valid = 1'b0;
      slot_credits += 1;
      records_held--;
    end
  end

endmodule
