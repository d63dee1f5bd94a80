// Lane pick with the comparisons one cycle ahead of the choice.
// Each pair of lanes is compared on load and the result registered, with
// the lower lane ahead on a tie. In the next cycle a candidate is picked
// when it is ahead of every other candidate, which takes two gate levels
// instead of a three-round tournament. The pick is one-hot, or zero when
// there is no candidate.
module tlsrx_top_lane_pick #(
  parameter int   WIDTH = 8,
  parameter logic LARGEST = 1'b0
) (
  input  logic             clk,
  input  logic             load,
  input  logic [WIDTH-1:0] value [8],
  input  logic [7:0]       candidate,
  output logic [7:0]       pick
);

  localparam int PAIRS = 28;

  // Pair (i, j) with i < j, row by row
  function automatic int pair(input int i, input int j);
    return 7 * i - (i * (i - 1)) / 2 + j - i - 1;
  endfunction

  logic [PAIRS-1:0] ahead;

  always_ff @(posedge clk) begin
    if (load) begin
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          if (j > i) begin
            ahead[pair(i, j)] <= LARGEST ? (value[i] >= value[j]) : (value[i] <= value[j]);
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pick[i] = candidate[i];
      for (int j = 0; j < 8; j++) begin
        if (j < i) begin
          pick[i] = pick[i] & (~candidate[j] | ~ahead[pair(j, i)]);
        end else if (j > i) begin
          pick[i] = pick[i] & (~candidate[j] | ahead[pair(i, j)]);
        end
      end
    end
  end

endmodule
