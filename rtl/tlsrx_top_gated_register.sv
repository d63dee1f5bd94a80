// Data register that loads only when enabled, through its own clock gate
module tlsrx_top_gated_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  tlsrx_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  tlsrx_top_register #(
    .WIDTH (WIDTH)
  ) u_register (
    .clk (gated_clk),
    .d   (d),
    .q   (q)
  );

endmodule
