// Carry-less product of a 128-bit operand and one digit
module tlsrx_ghash_clmul #(
  parameter int DIGIT = tlsrx_pkg::GHASH_DIGIT
) (
  input  logic [127:0]       operand,
  input  logic [DIGIT-1:0]   digit,
  output logic [126+DIGIT:0] product
);

  localparam int LEVELS = $clog2(DIGIT);

  logic [126+DIGIT:0] rows [DIGIT];

  always_comb begin
    // Partial products
    for (int i = 0; i < DIGIT; i++) begin
      rows[i] = '0;
      rows[i][i +: 128] = operand & {128{digit[i]}};
    end

    // The rows are summed as a balanced tree, because synthesis does not
    // rebalance a chain of XORs and a chain would be DIGIT levels deep.
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < DIGIT / 2; i++) begin
        if (i < DIGIT >> (level + 1)) begin
          rows[i] = rows[2 * i] ^ rows[2 * i + 1];
        end
      end
    end

    product = rows[0];
  end

endmodule
