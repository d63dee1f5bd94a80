// Top of the flat timing check's cases: one flop feeds two lane copies, beside a tap cell without a view
module tiny_top (clk);
  input clk;

  wire source;
  wire [1:0] lane_out;
  wire unused;

  DFFHQNx1_ASAP7_75t_L source_flop (.CLK(clk), .D(lane_out[0]), .QN(source));
  DFFHQNx1_ASAP7_75t_L sink_flop (.CLK(clk), .D(lane_out[1]), .QN(unused));
  TAPCELL_ASAP7_75t_L tap0 ();
  tiny_lane \gen_lane[0].u_lane  (.clk(clk), .lane_in(source), .lane_out(lane_out[0]));
  tiny_lane \gen_lane[1].u_lane  (.clk(clk), .lane_in(source), .lane_out(lane_out[1]));
endmodule
