// RVT and LVT cells only: count_vt.py must pass and report 50% RVT
module vt_clean_case (input a, input clk, output y);
  wire n1;
  INVx1_ASAP7_75t_R u_inv_r (.A(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n1), .QN(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
