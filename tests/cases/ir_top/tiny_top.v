// Two inverters and one small lane block, for the top-level IR check
module tiny_top (in, out);
  input in;
  output out;
  wire mid;
  INVx1_ASAP7_75t_R u_inv0 (.A(in), .Y(mid));
  INVx1_ASAP7_75t_R u_inv1 (.A(mid), .Y(out));
  tiny_lane u_lane ();
endmodule
