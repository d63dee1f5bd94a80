// Picks the candidate lane with the smallest (or largest) value, the lower
// lane on a tie
module tlsrx_top_lane_pick #(
  parameter int   WIDTH = 8,
  parameter logic LARGEST = 1'b0
) (
  input  logic [7:0]       candidate,
  input  logic [WIDTH-1:0] value [8],
  output logic [2:0]       pick
);

  // Tournament of three rounds
  logic [3:0]       round1_valid;
  logic [WIDTH-1:0] round1_value [4];
  logic [2:0]       round1_lane [4];
  logic [1:0]       round2_valid;
  logic [WIDTH-1:0] round2_value [2];
  logic [2:0]       round2_lane [2];

  function automatic logic left_wins(input logic left_valid, input logic [WIDTH-1:0] left_value, input logic right_valid, input logic [WIDTH-1:0] right_value);
    logic better;
    better = LARGEST ? (left_value >= right_value) : (left_value <= right_value);
    return left_valid && (!right_valid || better);
  endfunction

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (left_wins(candidate[2*i], value[2*i], candidate[2*i+1], value[2*i+1])) begin
        round1_valid[i] = candidate[2*i];
        round1_value[i] = value[2*i];
        round1_lane[i] = 3'(2 * i);
      end else begin
        round1_valid[i] = candidate[2*i+1];
        round1_value[i] = value[2*i+1];
        round1_lane[i] = 3'(2 * i + 1);
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (left_wins(round1_valid[2*i], round1_value[2*i], round1_valid[2*i+1], round1_value[2*i+1])) begin
        round2_valid[i] = round1_valid[2*i];
        round2_value[i] = round1_value[2*i];
        round2_lane[i] = round1_lane[2*i];
      end else begin
        round2_valid[i] = round1_valid[2*i+1];
        round2_value[i] = round1_value[2*i+1];
        round2_lane[i] = round1_lane[2*i+1];
      end
    end
    if (left_wins(round2_valid[0], round2_value[0], round2_valid[1], round2_value[1])) begin
      pick = round2_lane[0];
    end else begin
      pick = round2_lane[1];
    end
  end

endmodule
