// TLS receive lane: lands records, decrypts them in place and drains them.
// Ingress fills the record table and the staging ring, record control runs
// each record through the AES unit and GHASH, the decrypt unit turns staged
// ciphertext into plaintext, and the drain offers the lines and the result.
// Scan chains are inserted later, so scan_in is unread here.
module tlsrx_lane (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ing_valid,
  input  logic          ing_first,
  input  logic          ing_last,
  input  logic [255:0]  ing_data,
  output logic          crd_line,
  output logic          crd_slot,
  output logic          crd_block,
  output logic          drn_valid,
  input  logic          drn_grant,
  output logic [511:0]  drn_data,
  output logic [63:0]   drn_strb,
  output logic [57:0]   drn_line_addr,
  output logic          drn_inject,
  output logic [7:0]    drn_steer,
  output logic [5:0]    drn_tag,
  output logic          res_valid,
  output logic [5:0]    res_tag,
  output logic [2:0]    res_verdict,
  output logic          res_streamed,
  output logic [15:0]   res_length,
  output logic [10:0]   res_lines,
  input  logic          cfg_inject,
  input  logic          scan_en,
  input  logic [tlsrx_pkg::LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [tlsrx_pkg::LANE_SCAN_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // Configuration edge register
  logic inject;

  always_ff @(posedge clk) begin
    inject <= cfg_inject;
  end

  // Ingress
  logic [255:0] beat_data;
  logic [1:0]   key_load;
  logic [1:0]   iv_load;
  logic [1:0]   info_load;
  logic [8:0]   info_start_line;
  logic [15:0]  info_length;
  logic [1:0]   tail_low_load;
  logic [1:0]   tail_high_load;
  logic [127:0] tail_low_word;
  logic [127:0] tail_high_word;
  logic [1:0]   record_alloc;
  logic [1:0]   record_described;
  logic         write_low_valid;
  logic         write_high_valid;
  logic [1:0]   write_pair;
  logic [7:0]   write_row;
  logic         blocked_low;
  logic         blocked_high;
  logic         buffer_valid;
  logic         buffer_hold;
  logic         ingress_slot;
  logic [12:0]  landed_words;
  logic [1:0]   slot_landed;

  tlsrx_lane_ingress u_ingress (
    .clk              (clk),
    .rst_n            (rst_n),
    .ing_valid        (ing_valid),
    .ing_first        (ing_first),
    .ing_last         (ing_last),
    .ing_data         (ing_data),
    .beat_data        (beat_data),
    .key_load         (key_load),
    .iv_load          (iv_load),
    .info_load        (info_load),
    .info_start_line  (info_start_line),
    .info_length      (info_length),
    .tail_low_load    (tail_low_load),
    .tail_high_load   (tail_high_load),
    .tail_low_word    (tail_low_word),
    .tail_high_word   (tail_high_word),
    .record_alloc     (record_alloc),
    .record_described (record_described),
    .write_low_valid  (write_low_valid),
    .write_high_valid (write_high_valid),
    .write_pair       (write_pair),
    .write_row        (write_row),
    .blocked_low      (blocked_low),
    .blocked_high     (blocked_high),
    .buffer_valid     (buffer_valid),
    .buffer_hold      (buffer_hold),
    .ingress_slot     (ingress_slot),
    .landed_words     (landed_words),
    .slot_landed      (slot_landed)
  );

  // Record table
  logic [1:0]          partial_write;
  logic [127:0]        partial_data;
  logic [15:0]         partial_mask;
  logic [1:0]          ej0_load;
  logic [127:0]        aes_res_block;
  logic [1:0][255:0]   slot_key;
  logic [1:0][95:0]    slot_iv;
  logic [1:0][103:0]   slot_aad;
  logic [1:0][3:0]     slot_aad_length;
  logic [1:0][57:0]    slot_address;
  logic [1:0][7:0]     slot_steer;
  logic [1:0]          slot_key256;
  logic [1:0]          slot_sync;
  logic [1:0]          slot_stream;
  logic [1:0][5:0]     slot_entry;
  logic [1:0][8:0]     slot_start_line;
  logic [1:0][15:0]    slot_length;
  logic [1:0][127:0]   slot_tail_low;
  logic [1:0][127:0]   slot_tail_high;
  logic [1:0][127:0]   slot_ej0;

  tlsrx_record_table u_table (
    .clk             (clk),
    .scan_en         (scan_en),
    .beat_data       (beat_data),
    .key_load        (key_load),
    .iv_load         (iv_load),
    .info_load       (info_load),
    .info_start_line (info_start_line),
    .info_length     (info_length),
    .tail_low_load   (tail_low_load),
    .tail_high_load  (tail_high_load),
    .tail_low_word   (tail_low_word),
    .tail_high_word  (tail_high_word),
    .partial_write   (partial_write),
    .partial_data    (partial_data),
    .partial_mask    (partial_mask),
    .ej0_load        (ej0_load),
    .ej0_value       (aes_res_block),
    .slot_key        (slot_key),
    .slot_iv         (slot_iv),
    .slot_aad        (slot_aad),
    .slot_aad_length (slot_aad_length),
    .slot_address    (slot_address),
    .slot_steer      (slot_steer),
    .slot_key256     (slot_key256),
    .slot_sync       (slot_sync),
    .slot_stream     (slot_stream),
    .slot_entry      (slot_entry),
    .slot_start_line (slot_start_line),
    .slot_length     (slot_length),
    .slot_tail_low   (slot_tail_low),
    .slot_tail_high  (slot_tail_high),
    .slot_ej0        (slot_ej0)
  );

  // AES unit
  logic         aes_req_valid;
  logic         aes_req_ready;
  logic [255:0] aes_req_key;
  logic         aes_req_key256;
  logic [127:0] aes_req_block;
  logic [15:0]  aes_req_tag;
  logic         aes_res_valid;
  logic [15:0]  aes_res_tag;

  tlsrx_aes_core u_aes (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (aes_req_valid),
    .req_ready  (aes_req_ready),
    .req_key    (aes_req_key),
    .req_key256 (aes_req_key256),
    .req_block  (aes_req_block),
    .req_tag    (aes_req_tag),
    .res_valid  (aes_res_valid),
    .res_block  (aes_res_block),
    .res_tag    (aes_res_tag)
  );

  // GHASH unit
  logic         ghash_key_load;
  logic         ghash_key_slot;
  logic         ghash_blk_valid;
  logic         ghash_blk_ready;
  logic         ghash_blk_first;
  logic         ghash_blk_slot;
  logic [127:0] ghash_blk_data;
  logic         ghash_blk_done;
  logic [127:0] ghash_hash;

  tlsrx_ghash u_ghash (
    .clk       (clk),
    .rst_n     (rst_n),
    .key_load  (ghash_key_load),
    .key_slot  (ghash_key_slot),
    .key_value (aes_res_block),
    .blk_valid (ghash_blk_valid),
    .blk_ready (ghash_blk_ready),
    .blk_first (ghash_blk_first),
    .blk_slot  (ghash_blk_slot),
    .blk_data  (ghash_blk_data),
    .blk_done  (ghash_blk_done),
    .hash      (ghash_hash)
  );

  // Record control
  logic [1:0]   record_release;
  logic         keystream_push;
  logic         keystream_slot;
  logic         keystream_partial;
  logic [10:0]  keystream_word;
  logic [1:0]   keystream_count;
  logic         cipher_text_valid;
  logic [127:0] cipher_text;
  logic         cipher_text_take;
  logic [1:0]   slot_described;
  logic [1:0]   slot_checked;
  logic [1:0]   slot_pass;

  tlsrx_record_ctrl u_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .record_alloc      (record_alloc),
    .record_described  (record_described),
    .record_release    (record_release),
    .slot_key          (slot_key),
    .slot_iv           (slot_iv),
    .slot_aad          (slot_aad),
    .slot_aad_length   (slot_aad_length),
    .slot_key256       (slot_key256),
    .slot_sync         (slot_sync),
    .slot_start_line   (slot_start_line),
    .slot_length       (slot_length),
    .slot_tail_low     (slot_tail_low),
    .slot_tail_high    (slot_tail_high),
    .slot_ej0          (slot_ej0),
    .ej0_load          (ej0_load),
    .ingress_slot      (ingress_slot),
    .landed_words      (landed_words),
    .slot_landed       (slot_landed),
    .aes_req_valid     (aes_req_valid),
    .aes_req_ready     (aes_req_ready),
    .aes_req_key       (aes_req_key),
    .aes_req_key256    (aes_req_key256),
    .aes_req_block     (aes_req_block),
    .aes_req_tag       (aes_req_tag),
    .aes_res_valid     (aes_res_valid),
    .aes_res_tag       (aes_res_tag),
    .ghash_key_load    (ghash_key_load),
    .ghash_key_slot    (ghash_key_slot),
    .ghash_blk_valid   (ghash_blk_valid),
    .ghash_blk_ready   (ghash_blk_ready),
    .ghash_blk_first   (ghash_blk_first),
    .ghash_blk_slot    (ghash_blk_slot),
    .ghash_blk_data    (ghash_blk_data),
    .ghash_blk_done    (ghash_blk_done),
    .ghash_hash        (ghash_hash),
    .keystream_push    (keystream_push),
    .keystream_slot    (keystream_slot),
    .keystream_partial (keystream_partial),
    .keystream_word    (keystream_word),
    .keystream_count   (keystream_count),
    .cipher_text_valid (cipher_text_valid),
    .cipher_text       (cipher_text),
    .cipher_text_take  (cipher_text_take),
    .slot_described    (slot_described),
    .slot_checked      (slot_checked),
    .slot_pass         (slot_pass),
    .crd_block         (crd_block)
  );

  // Decrypt unit
  logic         cipher_valid;
  logic         cipher_write;
  logic [10:0]  cipher_word;
  logic [127:0] cipher_data;
  logic [127:0] cipher_read_data;
  logic [1:0][12:0] decrypted_words;

  tlsrx_lane_decrypt u_decrypt (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .record_alloc      (record_alloc),
    .keystream_push    (keystream_push),
    .keystream_slot    (keystream_slot),
    .keystream_partial (keystream_partial),
    .keystream_word    (keystream_word),
    .keystream_block   (aes_res_block),
    .keystream_count   (keystream_count),
    .cipher_valid      (cipher_valid),
    .cipher_write      (cipher_write),
    .cipher_word       (cipher_word),
    .cipher_data       (cipher_data),
    .cipher_read_data  (cipher_read_data),
    .slot_length       (slot_length),
    .slot_tail_low     (slot_tail_low),
    .partial_write     (partial_write),
    .partial_data      (partial_data),
    .partial_mask      (partial_mask),
    .cipher_text_valid (cipher_text_valid),
    .cipher_text       (cipher_text),
    .cipher_text_take  (cipher_text_take),
    .decrypted_words   (decrypted_words)
  );

  // Staging
  logic         drain_valid;
  logic [8:0]   drain_line;
  logic         drain_grant;
  logic [511:0] drain_read_data;

  tlsrx_staging u_staging (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cipher_valid     (cipher_valid),
    .cipher_write     (cipher_write),
    .cipher_word      (cipher_word),
    .cipher_data      (cipher_data),
    .cipher_read_data (cipher_read_data),
    .write_low_valid  (write_low_valid),
    .write_high_valid (write_high_valid),
    .write_pair       (write_pair),
    .write_row        (write_row),
    .write_data       (beat_data),
    .blocked_low      (blocked_low),
    .blocked_high     (blocked_high),
    .buffer_valid     (buffer_valid),
    .buffer_hold      (buffer_hold),
    .drain_valid      (drain_valid),
    .drain_line       (drain_line),
    .drain_grant      (drain_grant),
    .drain_read_data  (drain_read_data)
  );

  // Drain
  tlsrx_drain u_drain (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .slot_described  (slot_described),
    .slot_checked    (slot_checked),
    .slot_pass       (slot_pass),
    .slot_sync       (slot_sync),
    .slot_stream     (slot_stream),
    .slot_length     (slot_length),
    .slot_start_line (slot_start_line),
    .slot_address    (slot_address),
    .slot_steer      (slot_steer),
    .slot_entry      (slot_entry),
    .slot_tail_low   (slot_tail_low),
    .slot_landed     (slot_landed),
    .ingress_slot    (ingress_slot),
    .landed_words    (landed_words),
    .decrypted_words (decrypted_words),
    .cfg_inject      (inject),
    .record_release  (record_release),
    .drain_valid     (drain_valid),
    .drain_line      (drain_line),
    .drain_grant     (drain_grant),
    .drain_read_data (drain_read_data),
    .crd_line        (crd_line),
    .crd_slot        (crd_slot),
    .drn_valid       (drn_valid),
    .drn_grant       (drn_grant),
    .drn_data        (drn_data),
    .drn_strb        (drn_strb),
    .drn_line_addr   (drn_line_addr),
    .drn_inject      (drn_inject),
    .drn_steer       (drn_steer),
    .drn_tag         (drn_tag),
    .res_valid       (res_valid),
    .res_tag         (res_tag),
    .res_verdict     (res_verdict),
    .res_streamed    (res_streamed),
    .res_length      (res_length),
    .res_lines       (res_lines)
  );

endmodule
