// Record control: sequences each record through the AES unit and GHASH and
// gives its verdict. The feeder offers H = E(K, 0), then E(K, J0), then one
// counter block for each ciphertext word once that word has landed, and
// moves to the next record in the cycle after the last block is taken, so
// the two AES slots stay busy across records. GHASH takes the AAD block,
// the ciphertext words as the decrypt unit reads them, and the length
// block. The tag check then compares GHASH xor E(K, J0) with the tag.
module tlsrx_record_ctrl (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // record events
  input  logic [1:0]          record_alloc,
  input  logic [1:0]          record_described,
  input  logic [1:0]          record_release,

  // record table
  input  logic [1:0][255:0]   slot_key,
  input  logic [1:0][95:0]    slot_iv,
  input  logic [1:0][103:0]   slot_aad,
  input  logic [1:0][3:0]     slot_aad_length,
  input  logic [1:0]          slot_key256,
  input  logic [1:0]          slot_sync,
  input  logic [1:0][8:0]     slot_start_line,
  input  logic [1:0][15:0]    slot_length,
  input  logic [1:0][127:0]   slot_tail_low,
  input  logic [1:0][127:0]   slot_tail_high,
  input  logic [1:0][127:0]   slot_ej0,
  output logic [1:0]          ej0_load,

  // landing
  input  logic                ingress_slot,
  input  logic [12:0]         landed_words,
  input  logic [1:0]          slot_landed,

  // AES unit
  output logic                aes_req_valid,
  input  logic                aes_req_ready,
  output logic [255:0]        aes_req_key,
  output logic                aes_req_key256,
  output logic [127:0]        aes_req_block,
  output logic [15:0]         aes_req_tag,
  input  logic                aes_res_valid,
  input  logic [15:0]         aes_res_tag,

  // GHASH unit
  output logic                ghash_key_load,
  output logic                ghash_key_slot,
  output logic                ghash_blk_valid,
  input  logic                ghash_blk_ready,
  output logic                ghash_blk_first,
  output logic                ghash_blk_slot,
  output logic [127:0]        ghash_blk_data,
  input  logic                ghash_blk_done,
  input  logic [127:0]        ghash_hash,

  // decrypt unit
  output logic                keystream_push,
  output logic                keystream_slot,
  output logic                keystream_partial,
  output logic [10:0]         keystream_word,
  input  logic [1:0]          keystream_count,
  input  logic                cipher_text_valid,
  input  logic [127:0]        cipher_text,
  output logic                cipher_text_take,

  // record state
  output logic [1:0]          slot_described,
  output logic [1:0]          slot_checked,
  output logic [1:0]          slot_pass,
  output logic                crd_block
);

  localparam logic [1:0] KIND_HASH_KEY = 2'd0;
  localparam logic [1:0] KIND_J0 = 2'd1;
  localparam logic [1:0] KIND_WORD = 2'd2;
  localparam logic [1:0] KIND_PARTIAL = 2'd3;

  // Sizes of each slot's record
  logic [1:0][12:0] slot_words;

  for (genvar s = 0; s < 2; s++) begin : g_size
    assign slot_words[s] = {1'b0, slot_length[s][15:4]} + {12'd0, |slot_length[s][3:0]};
  end

  // Slot flags
  logic [1:0] slot_fed;
  logic [1:0] slot_key_ready;
  logic [1:0] slot_ej0_ready;
  logic       feed_done;
  logic       feed_slot;
  logic       verdict_now;
  logic       verdict_pass;
  logic       hash_slot;
  logic       result_hash_key;
  logic       result_j0;
  logic       result_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_described <= '0;
      slot_fed <= '0;
      slot_key_ready <= '0;
      slot_ej0_ready <= '0;
      slot_checked <= '0;
      slot_pass <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (record_alloc[s]) begin
          slot_described[s] <= 1'b0;
          slot_fed[s] <= 1'b0;
          slot_key_ready[s] <= 1'b0;
          slot_ej0_ready[s] <= 1'b0;
          slot_checked[s] <= 1'b0;
          slot_pass[s] <= 1'b0;
        end else begin
          if (record_described[s]) begin
            slot_described[s] <= 1'b1;
          end
          if (record_release[s]) begin
            slot_described[s] <= 1'b0;
          end
          if (feed_done && (feed_slot == 1'(s))) begin
            slot_fed[s] <= 1'b1;
          end
          if (result_hash_key && (result_slot == 1'(s))) begin
            slot_key_ready[s] <= 1'b1;
          end
          if (result_j0 && (result_slot == 1'(s))) begin
            slot_ej0_ready[s] <= 1'b1;
          end
          if (verdict_now && (hash_slot == 1'(s))) begin
            slot_checked[s] <= 1'b1;
            slot_pass[s] <= verdict_pass;
          end
        end
      end
    end
  end

  // AES feeder
  logic [12:0] block_index;
  logic [12:0] last_block;
  logic [12:0] word_index;
  logic [10:0] ring_word;
  logic        feed_pending;
  logic        feed_skip;
  logic        feed_active;
  logic        word_landed;
  logic        key_block;
  logic        final_block;
  logic        feed_accept;
  logic [1:0]  feed_kind;
  logic [1:0][3:0] partial_bytes;

  assign partial_bytes = {slot_length[1][3:0], slot_length[0][3:0]};
  assign feed_pending = slot_described[feed_slot] & !slot_fed[feed_slot];
  assign feed_skip = feed_pending & !slot_sync[feed_slot];
  assign feed_active = feed_pending & slot_sync[feed_slot];
  assign word_landed = slot_landed[feed_slot] | ((ingress_slot == feed_slot) & (landed_words > word_index));
  assign key_block = block_index[12:1] == '0;
  assign final_block = (block_index != '0) & (block_index == last_block);

  // At most one keystream word waits when a block is offered, so the three
  // keystream entries of the decrypt unit can never overflow.
  assign aes_req_valid = feed_active & (key_block | (word_landed & (keystream_count < 2'd2)));
  assign feed_accept = aes_req_valid & aes_req_ready;
  assign feed_done = feed_skip | (feed_accept & final_block);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_slot <= 1'b0;
      block_index <= '0;
      word_index <= '0;
    end else if (feed_done) begin
      feed_slot <= !feed_slot;
      block_index <= '0;
      word_index <= '0;
    end else if (feed_accept) begin
      block_index <= block_index + 13'd1;
      if (!key_block) begin
        word_index <= word_index + 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (feed_accept && (block_index == '0)) begin
      last_block <= slot_words[feed_slot] + 13'd1;
      ring_word <= {slot_start_line[feed_slot], 2'b00};
    end else if (feed_accept && !key_block) begin
      ring_word <= ring_word + 11'd1;
    end
  end

  always_comb begin
    if (block_index == '0) begin
      feed_kind = KIND_HASH_KEY;
    end else if (block_index == 13'd1) begin
      feed_kind = KIND_J0;
    end else if (final_block && (partial_bytes[feed_slot] != '0)) begin
      feed_kind = KIND_PARTIAL;
    end else begin
      feed_kind = KIND_WORD;
    end
  end

  // Counter block: IV in bytes 0 to 11, big-endian counter in bytes 12 to 15
  assign aes_req_key = slot_key[feed_slot];
  assign aes_req_key256 = slot_key256[feed_slot];
  assign aes_req_block = (block_index == '0) ? '0 : {block_index[7:0], 3'd0, block_index[12:8], 16'd0, slot_iv[feed_slot]};
  assign aes_req_tag = {2'b00, feed_kind, feed_slot, ring_word};

  // AES results
  logic [1:0] result_kind;

  assign result_kind = aes_res_tag[13:12];
  assign result_slot = aes_res_tag[11];
  assign result_hash_key = aes_res_valid & (result_kind == KIND_HASH_KEY);
  assign result_j0 = aes_res_valid & (result_kind == KIND_J0);

  assign ghash_key_load = result_hash_key;
  assign ghash_key_slot = result_slot;
  assign ej0_load = {result_j0 & result_slot, result_j0 & !result_slot};
  assign keystream_push = aes_res_valid & result_kind[1];
  assign keystream_slot = result_slot;
  assign keystream_partial = result_kind[0];
  assign keystream_word = aes_res_tag[10:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_block <= 1'b0;
    end else begin
      crd_block <= aes_res_valid;
    end
  end

  // GHASH sequencing
  localparam logic [2:0] HASH_IDLE = 3'd0;
  localparam logic [2:0] HASH_AAD = 3'd1;
  localparam logic [2:0] HASH_WORDS = 3'd2;
  localparam logic [2:0] HASH_LENGTH = 3'd3;
  localparam logic [2:0] HASH_FINAL = 3'd4;
  localparam logic [2:0] HASH_CHECK = 3'd5;
  localparam logic [2:0] HASH_ROTATE = 3'd6;
  localparam logic [2:0] HASH_VERDICT = 3'd7;

  logic [2:0]   hash_state;
  logic [12:0]  hash_words_left;
  logic         hash_first;
  logic [1:0]   hash_inflight;
  logic         hash_accept;
  logic         hash_start;
  logic [15:0]  hash_length;
  logic [127:0] length_block;
  logic [127:0] check_value;
  logic [3:0]   rotate_count;
  logic         hash_final;
  logic         check_ready;

  assign hash_start = (hash_state == HASH_IDLE) & slot_described[hash_slot] & !slot_checked[hash_slot];
  assign hash_length = slot_length[hash_slot];

  // Length block: bit lengths of AAD and ciphertext, each 64-bit big-endian
  assign length_block = {hash_length[4:0], 3'd0,
                         hash_length[12:5],
                         5'd0, hash_length[15:13],
                         40'd0,
                         1'b0, slot_aad_length[hash_slot], 3'd0,
                         56'd0};

  always_comb begin
    ghash_blk_valid = 1'b0;
    ghash_blk_data = {24'd0, slot_aad[hash_slot]};
    case (hash_state)
      HASH_AAD: begin
        ghash_blk_valid = 1'b1;
      end
      HASH_WORDS: begin
        ghash_blk_valid = cipher_text_valid;
        ghash_blk_data = cipher_text;
      end
      HASH_LENGTH: begin
        ghash_blk_valid = 1'b1;
        ghash_blk_data = length_block;
      end
      default: begin
        ghash_blk_valid = 1'b0;
      end
    endcase
  end

  assign ghash_blk_first = hash_first;
  assign ghash_blk_slot = hash_slot;
  assign hash_accept = ghash_blk_valid & ghash_blk_ready;
  assign cipher_text_take = hash_accept & (hash_state == HASH_WORDS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_inflight <= '0;
    end else begin
      hash_inflight <= hash_inflight + {1'b0, hash_accept} - {1'b0, ghash_blk_done};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_state <= HASH_IDLE;
      hash_slot <= 1'b0;
      hash_first <= 1'b0;
    end else begin
      case (hash_state)
        HASH_IDLE: begin
          hash_first <= 1'b1;
          if (hash_start && slot_sync[hash_slot] && slot_key_ready[hash_slot]) begin
            if (slot_aad_length[hash_slot] != '0) begin
              hash_state <= HASH_AAD;
            end else if (slot_words[hash_slot] != '0) begin
              hash_state <= HASH_WORDS;
            end else begin
              hash_state <= HASH_LENGTH;
            end
          end
        end
        HASH_AAD: begin
          if (hash_accept) begin
            hash_first <= 1'b0;
            hash_state <= (hash_words_left != '0) ? HASH_WORDS : HASH_LENGTH;
          end
        end
        HASH_WORDS: begin
          if (hash_accept) begin
            hash_first <= 1'b0;
            if (hash_words_left == 13'd1) begin
              hash_state <= HASH_LENGTH;
            end
          end
        end
        HASH_LENGTH: begin
          if (hash_accept) begin
            hash_state <= HASH_FINAL;
          end
        end
        HASH_FINAL: begin
          if (hash_final) begin
            hash_state <= HASH_CHECK;
          end
        end
        HASH_CHECK: begin
          if (check_ready) begin
            hash_state <= HASH_ROTATE;
          end
        end
        HASH_ROTATE: begin
          if (rotate_count == '0) begin
            hash_state <= HASH_VERDICT;
          end
        end
        HASH_VERDICT: begin
          hash_state <= HASH_IDLE;
          hash_slot <= !hash_slot;
        end
        default: begin
          hash_state <= HASH_IDLE;
        end
      endcase
      if (hash_start && !slot_sync[hash_slot]) begin
        hash_slot <= !hash_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hash_state == HASH_IDLE) begin
      hash_words_left <= slot_words[hash_slot];
    end else if (cipher_text_take) begin
      hash_words_left <= hash_words_left - 13'd1;
    end
  end

  // Tag check. The received tag starts at byte P of the tail words, where P
  // is the length of the partial word. Rather than shift it down, we rotate
  // the computed tag up by P bytes, one byte a cycle, and compare it with
  // the tail words merged at byte P.
  logic [127:0] check_next;
  logic [127:0] merged_tag;
  logic [127:0] tail_low;
  logic [127:0] tail_high;

  assign hash_final = (hash_state == HASH_FINAL) & ghash_blk_done & (hash_inflight == 2'd1);
  assign check_ready = (hash_state == HASH_CHECK) & slot_ej0_ready[hash_slot] & slot_landed[hash_slot];

  always_comb begin
    if (hash_final) begin
      check_next = ghash_hash;
    end else if (check_ready) begin
      check_next = check_value ^ slot_ej0[hash_slot];
    end else begin
      check_next = {check_value[119:0], check_value[127:120]};
    end
  end

  tlsrx_lane_gated_register #(
    .WIDTH (128)
  ) u_check (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (hash_final | check_ready | ((hash_state == HASH_ROTATE) & (rotate_count != '0))),
    .d       (check_next),
    .q       (check_value)
  );

  always_ff @(posedge clk) begin
    if (check_ready) begin
      rotate_count <= hash_length[3:0];
    end else if (rotate_count != '0) begin
      rotate_count <= rotate_count - 4'd1;
    end
  end

  assign tail_low = slot_tail_low[hash_slot];
  assign tail_high = slot_tail_high[hash_slot];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (hash_length[3:0] > 4'(i)) begin
        merged_tag[8*i +: 8] = tail_high[8*i +: 8];
      end else begin
        merged_tag[8*i +: 8] = tail_low[8*i +: 8];
      end
    end
  end

  assign verdict_now = (hash_state == HASH_VERDICT) | (hash_start & !slot_sync[hash_slot]);
  assign verdict_pass = (hash_state == HASH_VERDICT) & (check_value == merged_tag);

endmodule
