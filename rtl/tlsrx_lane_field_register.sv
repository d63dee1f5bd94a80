// Register clocked by a gated branch of clk; it loads at every edge it sees
module tlsrx_lane_field_register #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
