// Netlist with one SLVT flop and one NAND4

module cells_leaf (a, b, c, d, y);
  input a, b, c, d;
  output y;
  wire n1;
  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  AND2x2_ASAP7_75t_L u_and (.A(n1), .B(c), .Y(y));
endmodule

module cells_unapproved (clk, a, b, c, d, q, y0, y1);
  input clk, a, b, c, d;
  output q, y0, y1;
  wire n4;
  cells_leaf u_leaf0 (.a(a), .b(b), .c(c), .d(d), .y(y0));
  cells_leaf u_leaf1 (.a(b), .b(c), .c(d), .d(a), .y(y1));
  NAND4xp75_ASAP7_75t_R u_wide (.A(a), .B(b), .C(c), .D(d), .Y(n4));
  DFFHQNx1_ASAP7_75t_SL \u_state_reg[0] (.CLK(clk), .D(n4), .QN(q));
  INVx2_ASAP7_75t_R u_inv0 (.A(a), .Y());
  INVx2_ASAP7_75t_R u_inv1 (.A(b), .Y());
  INVx2_ASAP7_75t_R u_inv2 (.A(c), .Y());
  INVx2_ASAP7_75t_R u_inv3 (.A(d), .Y());
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
