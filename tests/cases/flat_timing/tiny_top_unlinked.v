// Top of the flat timing check's unlinked case: the sink flop's data passes a cell that no Liberty defines
module tiny_top (clk);
  input clk;

  wire source;
  wire [1:0] lane_out;
  wire held;
  wire unused;

  DFFHQNx1_ASAP7_75t_L source_flop (.CLK(clk), .D(lane_out[0]), .QN(source));
  HOLDx1_UNKNOWN hold_cell (.A(lane_out[1]), .Y(held));
  DFFHQNx1_ASAP7_75t_L sink_flop (.CLK(clk), .D(held), .QN(unused));
  tiny_lane \gen_lane[0].u_lane  (.clk(clk), .lane_in(source), .lane_out(lane_out[0]));
  tiny_lane \gen_lane[1].u_lane  (.clk(clk), .lane_in(source), .lane_out(lane_out[1]));
endmodule
