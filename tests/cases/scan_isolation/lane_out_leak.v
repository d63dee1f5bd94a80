// The clean case with the lane's scan output also gating the functional output
module lane_out_case (clk, data_in, data_out, scan_in, scan_out);
  input clk;
  input data_in;
  output data_out;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire lane_data, lane_scan, lane_scan_buffered, stage_qn;

  tiny_lane u_lane (.clk(clk), .data_in(data_in), .data_out(lane_data), .scan_in(scan_in[0]), .scan_out(lane_scan));
  BUFx2_ASAP7_75t_L scan_buffer (.A(lane_scan), .Y(lane_scan_buffered));
  DFFHQNx1_ASAP7_75t_L scan_out_stage (.CLK(clk), .D(lane_scan_buffered), .QN(stage_qn));
  INVx1_ASAP7_75t_L scan_inverter (.A(stage_qn), .Y(scan_out[0]));
  AND2x2_ASAP7_75t_L data_gate (.A(lane_data), .B(lane_scan), .Y(data_out));
endmodule
