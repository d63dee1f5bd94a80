// Two chains, the first behind a buffered and twice inverted scan enable
module isolation_case (clk, rst_n, scan_en, data_in, data_out, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input data_in;
  output data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire enable_buffered, enable_inverted, enable, si0, d0, q0, q1, q2;

  // Scan enable tree
  BUFx2_ASAP7_75t_L enable_buffer (.A(scan_en), .Y(enable_buffered));
  INVx1_ASAP7_75t_L enable_inverter0 (.A(enable_buffered), .Y(enable_inverted));
  INVx1_ASAP7_75t_R enable_inverter1 (.A(enable_inverted), .Y(enable));

  // Chain 0
  BUFx2_ASAP7_75t_L scan_buffer (.A(scan_in[0]), .Y(si0));
  AND2x2_ASAP7_75t_L gate0 (.A(data_in), .B(rst_n), .Y(d0));
  SDFHx1_ASAP7_75t_L flop0 (.CLK(clk), .D(d0), .SE(enable), .SI(si0), .QN(q0));
  SDFHx1_ASAP7_75t_L flop1 (.CLK(clk), .D(q0), .SE(enable), .SI(q0), .QN(q1));
  assign scan_out[0] = q1;
  assign data_out = q1;

  // Chain 1
  SDFHx1_ASAP7_75t_L flop2 (.CLK(clk), .D(q1), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
  BUFx2_ASAP7_75t_L out_buffer (.A(q2), .Y(scan_out[1]));
endmodule
