// A tile netlist with half of its cells in SLVT, over the 25% limit
module xbar_tile (clk, a, y);
 input clk;
 input a;
 output y;
 wire n1;
 wire n2;
 wire n3;

 INVx1_ASAP7_75t_SL u_inv (.A(a), .Y(n1));
 BUFx2_ASAP7_75t_SL u_buf (.A(n1), .Y(n2));
 INVx1_ASAP7_75t_R u_inv2 (.A(n2), .Y(n3));
 DFFHQNx1_ASAP7_75t_L \u_reg/q_reg (.CLK(clk), .D(n3), .QN(y));
 TAPCELL_ASAP7_75t_L TAP_0 ();
endmodule
