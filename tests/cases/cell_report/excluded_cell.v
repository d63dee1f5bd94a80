// Bad case for the cell report: a fractional-drive AOI and an SLVT flop among approved cells
module excluded_case (clk, a, b, c, y, q);
  input clk;
  input a;
  input b;
  input c;
  output y;
  output q;

  wire n1, n2, n3;

  NAND2x1_ASAP7_75t_L nand_gate (.A(a), .B(b), .Y(n1));
  AOI21xp5_ASAP7_75t_L compound_gate (.A1(n1), .A2(c), .B(a), .Y(n2));
  BUFx2_ASAP7_75t_R hold_buffer (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_SL flop (.CLK(clk), .D(n3), .QN(q));
  INVx1_ASAP7_75t_L output_inverter (.A(n1), .Y(y));
  TAPCELL_ASAP7_75t_L tap ();
endmodule
