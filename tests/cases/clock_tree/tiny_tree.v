// Sixteen flops, half of them eight buffers behind the rest, and one SRAM, for the clock tree check
module tiny_tree (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire clock_root;
  wire [8:0] clock_delay;
  wire [16:0] stage;

  assign stage[0] = data_in;
  BUFx4_ASAP7_75t_L root_buffer (.A(clk), .Y(clock_root));
  assign clock_delay[0] = clock_root;
  BUFx2_ASAP7_75t_L delay_buffer0 (.A(clock_delay[0]), .Y(clock_delay[1]));
  BUFx2_ASAP7_75t_L delay_buffer1 (.A(clock_delay[1]), .Y(clock_delay[2]));
  BUFx2_ASAP7_75t_L delay_buffer2 (.A(clock_delay[2]), .Y(clock_delay[3]));
  BUFx2_ASAP7_75t_L delay_buffer3 (.A(clock_delay[3]), .Y(clock_delay[4]));
  BUFx2_ASAP7_75t_L delay_buffer4 (.A(clock_delay[4]), .Y(clock_delay[5]));
  BUFx2_ASAP7_75t_L delay_buffer5 (.A(clock_delay[5]), .Y(clock_delay[6]));
  BUFx2_ASAP7_75t_L delay_buffer6 (.A(clock_delay[6]), .Y(clock_delay[7]));
  BUFx2_ASAP7_75t_L delay_buffer7 (.A(clock_delay[7]), .Y(clock_delay[8]));
  DFFHQNx1_ASAP7_75t_L flop0 (.CLK(clock_root), .D(stage[0]), .QN(stage[1]));
  DFFHQNx1_ASAP7_75t_L flop1 (.CLK(clock_root), .D(stage[1]), .QN(stage[2]));
  DFFHQNx1_ASAP7_75t_L flop2 (.CLK(clock_root), .D(stage[2]), .QN(stage[3]));
  DFFHQNx1_ASAP7_75t_L flop3 (.CLK(clock_root), .D(stage[3]), .QN(stage[4]));
  DFFHQNx1_ASAP7_75t_L flop4 (.CLK(clock_root), .D(stage[4]), .QN(stage[5]));
  DFFHQNx1_ASAP7_75t_L flop5 (.CLK(clock_root), .D(stage[5]), .QN(stage[6]));
  DFFHQNx1_ASAP7_75t_L flop6 (.CLK(clock_root), .D(stage[6]), .QN(stage[7]));
  DFFHQNx1_ASAP7_75t_L flop7 (.CLK(clock_root), .D(stage[7]), .QN(stage[8]));
  DFFHQNx1_ASAP7_75t_L flop8 (.CLK(clock_delay[8]), .D(stage[8]), .QN(stage[9]));
  DFFHQNx1_ASAP7_75t_L flop9 (.CLK(clock_delay[8]), .D(stage[9]), .QN(stage[10]));
  DFFHQNx1_ASAP7_75t_L flop10 (.CLK(clock_delay[8]), .D(stage[10]), .QN(stage[11]));
  DFFHQNx1_ASAP7_75t_L flop11 (.CLK(clock_delay[8]), .D(stage[11]), .QN(stage[12]));
  DFFHQNx1_ASAP7_75t_L flop12 (.CLK(clock_delay[8]), .D(stage[12]), .QN(stage[13]));
  DFFHQNx1_ASAP7_75t_L flop13 (.CLK(clock_delay[8]), .D(stage[13]), .QN(stage[14]));
  DFFHQNx1_ASAP7_75t_L flop14 (.CLK(clock_delay[8]), .D(stage[14]), .QN(stage[15]));
  DFFHQNx1_ASAP7_75t_L flop15 (.CLK(clock_delay[8]), .D(stage[15]), .QN(stage[16]));
  fakeram_256x128 sram (.clk(clock_root), .ce_in(stage[16]), .we_in(stage[16]));
  assign data_out = stage[16];
endmodule
