// Lane of the flat timing check's cases: six inverters ahead of the capture flop
module tiny_lane (clk, lane_in, lane_out);
  input clk;
  input lane_in;
  output lane_out;

  wire [5:0] chain;
  wire captured;

  INVx1_ASAP7_75t_L inverter0 (.A(lane_in), .Y(chain[0]));
  INVx1_ASAP7_75t_L inverter1 (.A(chain[0]), .Y(chain[1]));
  INVx1_ASAP7_75t_L inverter2 (.A(chain[1]), .Y(chain[2]));
  INVx1_ASAP7_75t_L inverter3 (.A(chain[2]), .Y(chain[3]));
  INVx1_ASAP7_75t_L inverter4 (.A(chain[3]), .Y(chain[4]));
  INVx1_ASAP7_75t_L inverter5 (.A(chain[4]), .Y(chain[5]));
  DFFHQNx1_ASAP7_75t_L capture_flop (.CLK(clk), .D(chain[5]), .QN(captured));
  DFFHQNx1_ASAP7_75t_L launch_flop (.CLK(clk), .D(captured), .QN(lane_out));
endmodule
