// Sixteen flops on one weak clock buffer, for the clock slew check
module tiny_clock (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire leaf_clk;
  wire [16:0] stage;

  assign stage[0] = data_in;
  BUFx2_ASAP7_75t_L clock_buffer (.A(clk), .Y(leaf_clk));
  DFFHQNx1_ASAP7_75t_L flop0 (.CLK(leaf_clk), .D(stage[0]), .QN(stage[1]));
  DFFHQNx1_ASAP7_75t_L flop1 (.CLK(leaf_clk), .D(stage[1]), .QN(stage[2]));
  DFFHQNx1_ASAP7_75t_L flop2 (.CLK(leaf_clk), .D(stage[2]), .QN(stage[3]));
  DFFHQNx1_ASAP7_75t_L flop3 (.CLK(leaf_clk), .D(stage[3]), .QN(stage[4]));
  DFFHQNx1_ASAP7_75t_L flop4 (.CLK(leaf_clk), .D(stage[4]), .QN(stage[5]));
  DFFHQNx1_ASAP7_75t_L flop5 (.CLK(leaf_clk), .D(stage[5]), .QN(stage[6]));
  DFFHQNx1_ASAP7_75t_L flop6 (.CLK(leaf_clk), .D(stage[6]), .QN(stage[7]));
  DFFHQNx1_ASAP7_75t_L flop7 (.CLK(leaf_clk), .D(stage[7]), .QN(stage[8]));
  DFFHQNx1_ASAP7_75t_L flop8 (.CLK(leaf_clk), .D(stage[8]), .QN(stage[9]));
  DFFHQNx1_ASAP7_75t_L flop9 (.CLK(leaf_clk), .D(stage[9]), .QN(stage[10]));
  DFFHQNx1_ASAP7_75t_L flop10 (.CLK(leaf_clk), .D(stage[10]), .QN(stage[11]));
  DFFHQNx1_ASAP7_75t_L flop11 (.CLK(leaf_clk), .D(stage[11]), .QN(stage[12]));
  DFFHQNx1_ASAP7_75t_L flop12 (.CLK(leaf_clk), .D(stage[12]), .QN(stage[13]));
  DFFHQNx1_ASAP7_75t_L flop13 (.CLK(leaf_clk), .D(stage[13]), .QN(stage[14]));
  DFFHQNx1_ASAP7_75t_L flop14 (.CLK(leaf_clk), .D(stage[14]), .QN(stage[15]));
  DFFHQNx1_ASAP7_75t_L flop15 (.CLK(leaf_clk), .D(stage[15]), .QN(stage[16]));
  assign data_out = stage[16];
endmodule
