// GHASH of the lane. A taken block X is registered, then Y = (Y_prev xor X) * H
// is formed over 128 / DIGIT cycles, most significant digit first, as an
// unreduced carry-less product that is reduced on its way into the hash
// register in the last cycle. The previous hash is added in the first multiply
// cycle rather than at the take, so the next block can be taken during the
// last cycle and blocks run back to back.
module tlsrx_ghash #(
  parameter int DIGIT = tlsrx_pkg::GHASH_DIGIT
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         key_load,
  input  logic         key_slot,
  input  logic [127:0] key_value,
  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic         blk_first,
  input  logic         blk_slot,
  input  logic [127:0] blk_data,
  output logic         blk_done,
  output logic [127:0] hash
);

  localparam int CYCLES = 128 / DIGIT;
  localparam int COUNT_BITS = $clog2(CYCLES);
  localparam int PARTIAL_BITS = 255 - DIGIT;
  localparam logic [COUNT_BITS-1:0] LAST_COUNT = COUNT_BITS'(CYCLES - 1);

  // GCM numbers the bits of a field element from the most significant bit of
  // byte 0. Internally bit i is the coefficient of x^i, which is bit 7 - i mod 8
  // of byte i / 8 on the ports. The mapping is its own inverse.
  function automatic logic [127:0] reflect(input logic [127:0] value);
    logic [127:0] result;
    for (int i = 0; i < 128; i++) begin
      result[i] = value[8 * (i / 8) + 7 - i % 8];
    end
    return result;
  endfunction

  logic [127:0] slot0_key;
  logic [127:0] slot1_key;
  logic [127:0] multiplier_key;
  logic [127:0] key_polynomial;
  logic [127:0] operand;
  logic [127:0] previous;
  logic [127:0] operand_sum;
  logic [DIGIT-1:0] digit;
  logic [126+DIGIT:0] digit_product;
  logic [PARTIAL_BITS-1:0] partial;
  logic [254:0] shifted;
  logic [254:0] product;
  logic [127:0] remainder;
  logic [127:0] hash_polynomial;
  logic chain;
  logic busy;
  logic [COUNT_BITS-1:0] count;
  logic first_cycle;
  logic last_cycle;
  logic take;
  logic busy_next;
  logic [COUNT_BITS-1:0] count_next;
  logic bypass;

  assign take = blk_valid & blk_ready;
  assign first_cycle = busy & (count == '0);
  assign last_cycle = busy & (count == LAST_COUNT);

  // Key slots
  assign key_polynomial = reflect(key_value);

  always_ff @(posedge clk) begin
    if (key_load & ~key_slot) begin
      slot0_key <= key_polynomial;
    end
    if (key_load & key_slot) begin
      slot1_key <= key_polynomial;
    end
  end

  // A key loaded in the cycle that takes a block of the same slot is used by
  // that block. The block keeps its own copy of H, so a later load of its slot
  // never changes a multiply in progress.
  assign bypass = key_load & (key_slot == blk_slot);

  always_ff @(posedge clk) begin
    if (take) begin
      if (bypass) begin
        multiplier_key <= key_polynomial;
      end else if (blk_slot) begin
        multiplier_key <= slot1_key;
      end else begin
        multiplier_key <= slot0_key;
      end
    end
  end

  // Block operand and chaining
  assign previous = hash_polynomial & {128{first_cycle & chain}};
  assign operand_sum = operand ^ previous;
  assign digit = operand_sum[127 -: DIGIT];

  always_ff @(posedge clk) begin
    if (take) begin
      operand <= reflect(blk_data);
      chain <= ~blk_first;
    end else begin
      operand <= operand_sum << DIGIT;
    end
  end

  // Multiply and accumulate
  tlsrx_ghash_clmul #(
    .DIGIT (DIGIT)
  ) u_clmul (
    .operand (multiplier_key),
    .digit   (digit),
    .product (digit_product)
  );

  assign shifted = first_cycle ? '0 : {partial, {DIGIT{1'b0}}};
  assign product = shifted ^ {{(128 - DIGIT){1'b0}}, digit_product};

  always_ff @(posedge clk) begin
    partial <= product[PARTIAL_BITS-1:0];
  end

  // Reduction into the hash register
  tlsrx_ghash_reduce u_reduce (
    .product   (product),
    .remainder (remainder)
  );

  always_ff @(posedge clk) begin
    if (last_cycle) begin
      hash_polynomial <= remainder;
    end
  end

  assign hash = reflect(hash_polynomial);

  // Sequencing
  assign busy_next = take | (busy & ~last_cycle);
  assign count_next = take ? '0 : (busy ? count + 1'b1 : count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
      blk_ready <= 1'b0;
      blk_done <= 1'b0;
    end else begin
      busy <= busy_next;
      count <= count_next;
      blk_ready <= ~busy_next | (count_next == LAST_COUNT);
      blk_done <= last_cycle;
    end
  end

endmodule
