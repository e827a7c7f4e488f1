// Netlist of approved cells with a 40% SLVT share

module cells_slvt_share (clk, a, b, q);
  input clk, a, b;
  output q;
  wire n1, n2, n3;
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx4_ASAP7_75t_R u_buf (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R u_state_reg (.CLK(clk), .D(n3), .QN(q));
  FILLER_ASAP7_75t_R u_fill ();
endmodule
