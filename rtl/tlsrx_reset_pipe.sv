// Core reset distribution along the spine
module tlsrx_reset_pipe (
  input  logic       clk,
  input  logic       rst_n,
  output logic       port_reset_n,
  output logic       west_reset_n,
  output logic [3:0] column_reset_n,
  output logic       east_reset_n,
  output logic [7:0] lane_reset_n
);

  logic       pin_reset_n;
  logic       west_half_reset_n;
  logic       east_half_reset_n;
  logic [3:0] column_late_reset_n;

  // Pin register in the middle of the spine
  always_ff @(posedge clk) begin
    pin_reset_n <= rst_n;
  end

  assign port_reset_n = pin_reset_n;

  // One copy for each half of the spine
  always_ff @(posedge clk) begin
    west_half_reset_n <= pin_reset_n;
    east_half_reset_n <= pin_reset_n;
  end

  // Every copy for the top logic is three edges from the pin, so all of it
  // leaves reset in the same cycle and the column phase counters stay aligned
  always_ff @(posedge clk) begin
    west_reset_n <= west_half_reset_n;
    column_reset_n[0] <= west_half_reset_n;
    column_reset_n[1] <= west_half_reset_n;
    column_reset_n[2] <= east_half_reset_n;
    column_reset_n[3] <= east_half_reset_n;
    east_reset_n <= east_half_reset_n;
  end

  // Lanes leave reset two cycles after the top, before any beat can reach them
  always_ff @(posedge clk) begin
    column_late_reset_n <= column_reset_n;
  end

  always_ff @(posedge clk) begin
    lane_reset_n[3:0] <= column_late_reset_n;
    lane_reset_n[7:4] <= column_late_reset_n;
  end

endmodule
