// Bad case for the cell report: three SLVT cells of ten (30 %), with fill and taps left out of the count
module slvt_case (clk, a, b, q);
  input clk;
  input a;
  input b;
  output q;

  wire [8:0] n;

  NAND2x1_ASAP7_75t_SL gate0 (.A(a), .B(b), .Y(n[0]));
  NOR2x1_ASAP7_75t_SL gate1 (.A(n[0]), .B(b), .Y(n[1]));
  INVx1_ASAP7_75t_SL gate2 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_L gate3 (.A(n[2]), .Y(n[3]));
  BUFx2_ASAP7_75t_L gate4 (.A(n[3]), .Y(n[4]));
  AND2x2_ASAP7_75t_L gate5 (.A(n[4]), .B(a), .Y(n[5]));
  OR2x2_ASAP7_75t_R gate6 (.A(n[5]), .B(b), .Y(n[6]));
  XOR2x2_ASAP7_75t_L gate7 (.A(n[6]), .B(a), .Y(n[7]));
  BUFx4f_ASAP7_75t_L gate8 (.A(n[7]), .Y(n[8]));
  DFFHQNx1_ASAP7_75t_L flop (.CLK(clk), .D(n[8]), .QN(q));
  TAPCELL_ASAP7_75t_L tap0 ();
  TAPCELL_ASAP7_75t_L tap1 ();
  FILLER_ASAP7_75t_L fill0 ();
  FILLERxp5_ASAP7_75t_SL fill1 ();
  DECAPx2_ASAP7_75t_L decap0 ();
endmodule
