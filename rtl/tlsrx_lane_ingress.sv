// Lane ingress: registers the broadcast beats, fills the record table and
// writes whole payload words into the staging ring. A record's first beat
// takes the free slot after the youngest one; its payload goes to the next
// lines of the ring, except the partial last word and the tag, which go to
// the slot's tail words. The landed count follows the staging write buffer,
// so a word counts as landed only once its write has reached its bank.
module tlsrx_lane_ingress (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                ing_valid,
  input  logic                ing_first,
  input  logic                ing_last,
  input  logic [255:0]        ing_data,

  // record table
  output logic [255:0]        beat_data,
  output logic [1:0]          key_load,
  output logic [1:0]          iv_load,
  output logic [1:0]          info_load,
  output logic [8:0]          info_start_line,
  output logic [15:0]         info_length,
  output logic [1:0]          tail_low_load,
  output logic [1:0]          tail_high_load,
  output logic [127:0]        tail_low_word,
  output logic [127:0]        tail_high_word,

  // record events
  output logic [1:0]          record_alloc,
  output logic [1:0]          record_described,

  // staging writes
  output logic                write_low_valid,
  output logic                write_high_valid,
  output logic [1:0]          write_pair,
  output logic [7:0]          write_row,
  input  logic                blocked_low,
  input  logic                blocked_high,
  input  logic                buffer_valid,
  input  logic                buffer_hold,

  // landing
  output logic                ingress_slot,
  output logic [12:0]         landed_words,
  output logic [1:0]          slot_landed
);

  localparam logic [1:0] STEP_IDLE = 2'd0;
  localparam logic [1:0] STEP_IV = 2'd1;
  localparam logic [1:0] STEP_INFO = 2'd2;
  localparam logic [1:0] STEP_PAYLOAD = 2'd3;

  // Edge registers
  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [255:0] beat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ing_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= ing_first;
    beat_last <= ing_last;
    beat_q <= ing_data;
  end

  assign beat_data = beat_q;

  // Beat decode
  logic [1:0] step;
  logic       slot;
  logic       take_key;
  logic       take_iv;
  logic       take_info;
  logic       take_payload;

  assign take_key = beat_valid & beat_first;
  assign take_iv = beat_valid & !beat_first & (step == STEP_IV);
  assign take_info = beat_valid & !beat_first & (step == STEP_INFO);
  assign take_payload = beat_valid & !beat_first & (step == STEP_PAYLOAD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      slot <= 1'b1;
    end else if (take_key) begin
      step <= STEP_IV;
      slot <= !slot;
    end else if (take_iv) begin
      step <= STEP_INFO;
    end else if (take_info) begin
      step <= STEP_PAYLOAD;
    end else if (take_payload && beat_last) begin
      step <= STEP_IDLE;
    end
  end

  assign ingress_slot = slot;

  // Descriptor loads
  logic [15:0] payload_length;
  logic        sync;
  logic [11:0] full_words;

  always_ff @(posedge clk) begin
    if (take_iv) begin
      payload_length <= beat_q[223:208];
    end
  end

  assign sync = beat_q[73];
  assign full_words = payload_length[15:4] - {11'd0, sync};

  assign key_load = {take_key & !slot, take_key & slot};
  assign iv_load = {take_iv & slot, take_iv & !slot};
  assign info_load = {take_info & slot, take_info & !slot};
  assign record_alloc = key_load;
  assign record_described = info_load;
  assign info_length = {full_words, payload_length[3:0]};

  // Ring position
  logic [8:0]  next_line;
  logic [8:0]  staging_lines;
  logic        advance_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_line <= '0;
      advance_line <= 1'b0;
    end else begin
      advance_line <= take_info;
      if (advance_line) begin
        next_line <= next_line + staging_lines;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_info) begin
      staging_lines <= full_words[10:2] + {8'd0, |full_words[1:0]};
    end
  end

  assign info_start_line = next_line;

  // Payload words. Staging words left counts down past zero, so the values
  // 0 and -1 mark the beats that carry the two tail words.
  logic signed [13:0] staging_left;
  logic [12:0]        words_left;
  logic [12:0]        word_index;
  logic [10:0]        ring_word;
  logic               low_present;
  logic               high_present;

  always_ff @(posedge clk) begin
    if (take_info) begin
      staging_left <= signed'({2'b00, full_words});
      words_left <= {1'b0, payload_length[15:4]} + {12'd0, |payload_length[3:0]};
      ring_word <= {next_line, 2'b00};
    end else if (take_payload) begin
      staging_left <= staging_left - 14'sd2;
      words_left <= (words_left > 13'd2) ? (words_left - 13'd2) : 13'd0;
      ring_word <= ring_word + 11'd2;
    end
  end

  assign low_present = words_left != 13'd0;
  assign high_present = words_left > 13'd1;

  assign write_low_valid = take_payload & (staging_left > 14'sd0);
  assign write_high_valid = take_payload & (staging_left > 14'sd1);
  assign write_pair = ring_word[2:1];
  assign write_row = ring_word[10:3];

  // Tail words
  logic tail_low_now;
  logic tail_high_now;

  assign tail_low_now = take_payload & ((low_present & (staging_left == 14'sd0)) | (high_present & (staging_left == 14'sd1)));
  assign tail_high_now = take_payload & ((low_present & (staging_left == -14'sd1)) | (high_present & (staging_left == 14'sd0)));
  assign tail_low_load = {tail_low_now & slot, tail_low_now & !slot};
  assign tail_high_load = {tail_high_now & slot, tail_high_now & !slot};
  assign tail_low_word = (staging_left == 14'sd0) ? beat_q[127:0] : beat_q[255:128];
  assign tail_high_word = (staging_left == 14'sd0) ? beat_q[255:128] : beat_q[127:0];

  // Landed words: a word held in the staging write buffer stops the count
  // at its index until the buffer has written it.
  logic        pending_slot;
  logic [1:0]  received_all;
  logic [12:0] word_index_next;

  assign word_index_next = take_payload ? (word_index + 13'd2) : word_index;

  always_ff @(posedge clk) begin
    if (take_info) begin
      word_index <= '0;
      landed_words <= '0;
    end else begin
      word_index <= word_index_next;
      if (blocked_low) begin
        landed_words <= word_index;
      end else if (blocked_high) begin
        landed_words <= word_index + 13'd1;
      end else if (!buffer_hold) begin
        landed_words <= word_index_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (blocked_low || blocked_high) begin
      pending_slot <= slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received_all <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (key_load[s]) begin
          received_all[s] <= 1'b0;
        end else if (take_payload && beat_last && (slot == 1'(s))) begin
          received_all[s] <= 1'b1;
        end
      end
    end
  end

  assign slot_landed[0] = received_all[0] & !(buffer_valid & !pending_slot);
  assign slot_landed[1] = received_all[1] & !(buffer_valid & pending_slot);

endmodule
