// Decrypt unit: keeps the keystream blocks that the AES unit returns and
// decrypts one ciphertext word at a time in place. For each word it reads
// staging, captures the ciphertext four cycles later, writes the plaintext
// back in the next cycle and hands the ciphertext to GHASH, so one read
// serves both. The partial last word is taken from the slot's low tail
// word instead, and only its own bytes are written back there.
module tlsrx_lane_decrypt (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [1:0]          record_alloc,

  // keystream from the AES unit
  input  logic                keystream_push,
  input  logic                keystream_slot,
  input  logic                keystream_partial,
  input  logic [10:0]         keystream_word,
  input  logic [127:0]        keystream_block,
  output logic [1:0]          keystream_count,

  // staging
  output logic                cipher_valid,
  output logic                cipher_write,
  output logic [10:0]         cipher_word,
  output logic [127:0]        cipher_data,
  input  logic [127:0]        cipher_read_data,

  // record table
  input  logic [1:0][15:0]    slot_length,
  input  logic [1:0][127:0]   slot_tail_low,
  output logic [1:0]          partial_write,
  output logic [127:0]        partial_data,
  output logic [15:0]         partial_mask,

  // GHASH side
  output logic                cipher_text_valid,
  output logic [127:0]        cipher_text,
  input  logic                cipher_text_take,

  // decrypted words of each slot's record
  output logic [1:0][12:0]    decrypted_words
);

  localparam int DEPTH = 3;

  // Keystream queue, head at entry 0
  logic [DEPTH-1:0][127:0] queue_block;
  logic [DEPTH-1:0][10:0]  queue_word;
  logic [DEPTH-1:0]        queue_slot;
  logic [DEPTH-1:0]        queue_partial;
  logic                    pop;
  logic [127:0]            head_block;
  logic [10:0]             head_word;
  logic                    head_slot;
  logic                    head_partial;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keystream_count <= '0;
    end else begin
      keystream_count <= keystream_count + {1'b0, keystream_push} - {1'b0, pop};
    end
  end

  // A pop moves every entry one place towards the head. A pushed block goes
  // to the first free entry after the move.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic shift;
    logic fill;

    if (i < DEPTH - 1) begin : g_shift
      assign shift = pop & !(keystream_push & (keystream_count == 2'(i + 1)));
    end else begin : g_last
      assign shift = 1'b0;
    end

    assign fill = keystream_push & (keystream_count == 2'(pop ? i + 1 : i));

    tlsrx_lane_gated_register #(
      .WIDTH (141)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (shift | fill),
      .d       (shift ? {queue_partial[(i + 1) % DEPTH], queue_slot[(i + 1) % DEPTH], queue_word[(i + 1) % DEPTH], queue_block[(i + 1) % DEPTH]}
                      : {keystream_partial, keystream_slot, keystream_word, keystream_block}),
      .q       ({queue_partial[i], queue_slot[i], queue_word[i], queue_block[i]})
    );
  end

  assign head_block = queue_block[0];
  assign head_word = queue_word[0];
  assign head_slot = queue_slot[0];
  assign head_partial = queue_partial[0];

  // Read-modify-write: read, wait for the channel, capture, write, retire.
  // The head entry and the captured word stay in place in the cycle after
  // the write, because staging registers its write data from them then.
  localparam logic [2:0] STEP_READ = 3'd0;
  localparam logic [2:0] STEP_CAPTURE = 3'd4;
  localparam logic [2:0] STEP_WRITE = 3'd5;
  localparam logic [2:0] STEP_RETIRE = 3'd6;

  logic [2:0]   step;
  logic         start;
  logic [127:0] text_q;
  logic         text_valid;
  logic [15:0]  head_mask;
  logic [1:0][3:0] partial_bytes;
  logic [3:0]   head_partial_bytes;
  logic [127:0] head_tail;

  // A read starts only once GHASH has taken the previous ciphertext, which
  // keeps the GHASH handshake out of the bank claim paths.
  assign start = (step == STEP_READ) & (keystream_count != '0) & !text_valid;
  assign pop = step == STEP_RETIRE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_READ;
    end else if (pop) begin
      step <= STEP_READ;
    end else if (start || (step != STEP_READ)) begin
      step <= step + 3'd1;
    end
  end

  assign partial_bytes = {slot_length[1][3:0], slot_length[0][3:0]};
  assign head_partial_bytes = partial_bytes[head_slot];
  assign head_tail = slot_tail_low[head_slot];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      head_mask[i] = head_partial_bytes > 4'(i);
    end
  end

  assign cipher_valid = !head_partial & (start | (step == STEP_WRITE));
  assign cipher_write = step == STEP_WRITE;
  assign cipher_word = head_word;
  assign cipher_data = text_q ^ head_block;

  always_ff @(posedge clk) begin
    if (step == STEP_CAPTURE) begin
      if (head_partial) begin
        for (int i = 0; i < 16; i++) begin
          text_q[8*i +: 8] <= head_mask[i] ? head_tail[8*i +: 8] : 8'd0;
        end
      end else begin
        text_q <= cipher_read_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      text_valid <= 1'b0;
    end else if (step == STEP_CAPTURE) begin
      text_valid <= 1'b1;
    end else if (cipher_text_take) begin
      text_valid <= 1'b0;
    end
  end

  assign cipher_text_valid = text_valid;
  assign cipher_text = text_q;

  assign partial_write = {pop & head_partial & head_slot, pop & head_partial & !head_slot};
  assign partial_data = cipher_data;
  assign partial_mask = head_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decrypted_words <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (record_alloc[s]) begin
          decrypted_words[s] <= '0;
        end else if (pop && (head_slot == 1'(s))) begin
          decrypted_words[s] <= decrypted_words[s] + 13'd1;
        end
      end
    end
  end

endmodule
