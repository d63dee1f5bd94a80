// AES forward cipher, AES-128 and AES-256, one round in two clock cycles.
// A round is a loop of two register stages: the front stage adds the round
// key and takes the block into the middle of the S-box inversion (split), and
// the back stage completes SubBytes, ShiftRows and MixColumns. Two independent
// slots alternate in the loop, each with its own key, expanded on the fly by a
// key loop of the same shape. Round key r leaves the key loop at the end of
// round r, so the data adds it in the front stage of round r + 1, except for
// the last round key, which the back stage adds to the result.
//
// req_ready is high when the loop position that a request would take is empty
// or holds a block in its last round (req_ready = rst_n & split_free), so it
// never depends on req_valid and no request is taken in reset. A block taken
// in cycle t gives res_valid in cycle t + 2 Nr + 1 (t + 21 for AES-128, t + 29
// for AES-256), and the next block of the same slot can be taken in cycle
// t + 2 Nr. res_valid is a one-cycle pulse and there is no back-pressure.
module tlsrx_aes_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [255:0] req_key,
  input  logic         req_key256,
  input  logic [127:0] req_block,
  input  logic [15:0]  req_tag,
  output logic         res_valid,
  output logic [127:0] res_block,
  output logic [15:0]  res_tag
);

  logic         take;

  // Round boundary registers
  logic         state_valid;
  logic [3:0]   state_round;
  logic         state_key256;
  logic         state_pass;
  logic [15:0]  state_tag;
  logic [127:0] state;
  logic [127:0] key_base;
  logic [127:0] key_source;

  // Mid-round registers
  logic         split_continue;
  logic         split_finish;
  logic         split_free;
  logic [3:0]   split_round;
  logic         split_key256;
  logic [15:0]  split_tag;
  logic [191:0] split;
  logic [47:0]  key_split;
  logic [127:0] key_prefix;
  logic [127:0] key_carry;
  logic         key_pass;
  logic         key_rotate;

  // Stage outputs
  logic [191:0] front_split;
  logic [47:0]  front_key_split;
  logic [127:0] front_key_prefix;
  logic [127:0] front_key_carry;
  logic         front_key_rotate;
  logic [127:0] round_key;
  logic [127:0] back_state;
  logic [127:0] back_result;
  logic [127:0] entry_state;
  logic         front_last;

  // Request handshake
  assign req_ready = rst_n & split_free;
  assign take = req_valid & req_ready;

  // Front stage
  assign front_last = state_round == (state_key256 ? 4'd14 : 4'd10);

  tlsrx_aes_data_front data_front (
    .state     (state),
    .round_key (key_source),
    .split     (front_split)
  );

  tlsrx_aes_key_front key_front (
    .base   (key_base),
    .source (key_source),
    .key256 (state_key256),
    .round  (state_round),
    .pass   (state_pass),
    .split  (front_key_split),
    .prefix (front_key_prefix),
    .carry  (front_key_carry),
    .rotate (front_key_rotate)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_continue <= 1'b0;
      split_finish <= 1'b0;
      split_free <= 1'b1;
    end else begin
      split_continue <= state_valid & ~front_last;
      split_finish <= state_valid & front_last;
      split_free <= ~state_valid | front_last;
    end
  end

  always_ff @(posedge clk) begin
    split_round <= state_round;
    split_key256 <= state_key256;
    split_tag <= state_tag;
    split <= front_split;
    key_split <= front_key_split;
    key_prefix <= front_key_prefix;
    key_carry <= front_key_carry;
    key_pass <= state_pass;
    key_rotate <= front_key_rotate;
  end

  // Back stage
  tlsrx_aes_key_back key_back (
    .split     (key_split),
    .prefix    (key_prefix),
    .pass      (key_pass),
    .rotate    (key_rotate),
    .round_key (round_key)
  );

  tlsrx_aes_data_back data_back (
    .split    (split),
    .last_key (round_key),
    .mixed    (back_state),
    .result   (back_result)
  );

  // A new block takes the place of a finishing one in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_valid <= 1'b0;
    end else begin
      state_valid <= take | split_continue;
    end
  end

  // The front stage adds key_source, which holds the second key half for
  // AES-256, so the entry value carries both halves to leave block ^ K[127:0].
  assign entry_state = req_block ^ (req_key256 ? req_key[127:0] ^ req_key[255:128] : 128'd0);

  // The boundary registers load the request whenever the slot is free, so
  // req_valid stays off the wide select and only sets state_valid.
  always_ff @(posedge clk) begin
    if (!split_continue) begin
      state_round <= 4'd1;
      state_key256 <= req_key256;
      state_pass <= req_key256;
      state_tag <= req_tag;
      state <= entry_state;
      key_base <= req_key[127:0];
      key_source <= req_key256 ? req_key[255:128] : req_key[127:0];
    end else begin
      state_round <= split_round + 4'd1;
      state_key256 <= split_key256;
      state_pass <= 1'b0;
      state_tag <= split_tag;
      state <= back_state;
      key_base <= split_key256 ? key_carry : round_key;
      key_source <= round_key;
    end
  end

  // Result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= split_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (split_finish) begin
      res_block <= back_result;
      res_tag <= split_tag;
    end
  end

endmodule
