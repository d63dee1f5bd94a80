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

  // Copies for distant parts of the die
  // Each copy is a flop of its own, marked keep, because synthesis would
  // otherwise merge copies with the same input into one flop.
  logic       pin_reset_n;
  logic [1:0] half_reset_n;
  logic [5:0] spine_reset_n;
  logic [3:0] column_late_reset_n;

  // Pin register in the middle of the spine
  always_ff @(posedge clk) begin
    pin_reset_n <= rst_n;
  end

  assign port_reset_n = pin_reset_n;

  // One copy for each half of the spine, then one for each block of the top
  // logic, so all of it leaves reset three edges from the pin and the
  // column phase counters stay aligned. Lanes leave reset two cycles after
  // the top, before any beat can reach them.
  for (genvar half = 0; half < 2; half++) begin : gen_half
    (* keep *) logic reset_n;

    always_ff @(posedge clk) begin
      reset_n <= pin_reset_n;
    end

    assign half_reset_n[half] = reset_n;
  end

  for (genvar copy = 0; copy < 6; copy++) begin : gen_spine
    (* keep *) logic reset_n;

    always_ff @(posedge clk) begin
      reset_n <= half_reset_n[copy / 3];
    end

    assign spine_reset_n[copy] = reset_n;
  end

  assign west_reset_n   = spine_reset_n[0];
  assign column_reset_n = spine_reset_n[4:1];
  assign east_reset_n   = spine_reset_n[5];

  for (genvar column = 0; column < 4; column++) begin : gen_column
    (* keep *) logic late_reset_n;

    always_ff @(posedge clk) begin
      late_reset_n <= column_reset_n[column];
    end

    assign column_late_reset_n[column] = late_reset_n;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    (* keep *) logic reset_n;

    always_ff @(posedge clk) begin
      reset_n <= column_late_reset_n[lane % 4];
    end

    assign lane_reset_n[lane] = reset_n;
  end

endmodule
