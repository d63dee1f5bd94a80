// Bad case for the scan shift check: flop1 takes SI from data_in, so chain 0 stops at flop0
module scan_case (clk, rst_n, scan_en, data_in, data_out, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input data_in;
  output data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire si0, q0, q1, q1_inverted, q2, d1, gated_clk, q3, q3_held, q4, q5;

  // Chain 0
  BUFx2_ASAP7_75t_L scan_buffer (.A(scan_in[0]), .Y(si0));
  SDFHx1_ASAP7_75t_L flop0 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(si0), .QN(q0));
  AND2x2_ASAP7_75t_L gate1 (.A(q0), .B(rst_n), .Y(d1));
  SDFHx2_ASAP7_75t_R flop1 (.CLK(clk), .D(d1), .SE(scan_en), .SI(data_in), .QN(q1));
  INVx1_ASAP7_75t_SL scan_inverter (.A(q1), .Y(q1_inverted));
  SDFHx1_ASAP7_75t_L flop2 (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1_inverted), .QN(q2));
  assign scan_out[0] = q2;
  assign data_out = q2;

  // Chain 1, behind a clock gate that is closed in function, with a lockup
  // latch and a falling-edge flop at its end
  ICGx1_ASAP7_75t_L clock_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L flop3 (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
  DLLx1_ASAP7_75t_L lockup (.CLK(gated_clk), .D(q3), .Q(q3_held));
  SDFHx1_ASAP7_75t_L flop4 (.CLK(gated_clk), .D(q3), .SE(scan_en), .SI(q3_held), .QN(q4));
  SDFLx1_ASAP7_75t_L flop5 (.CLK(gated_clk), .D(q4), .SE(scan_en), .SI(q4), .QN(q5));
  BUFx2_ASAP7_75t_L out_buffer (.A(q5), .Y(scan_out[1]));
endmodule
