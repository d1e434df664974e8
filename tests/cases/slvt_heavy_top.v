// A top netlist with eight tiles and two cells of its own, one in SLVT
module xbar_top (clk, a, y);
 input clk;
 input a;
 output [7:0] y;
 wire n1;

 BUFx2_ASAP7_75t_SL u_buf (.A(a), .Y(n1));
 INVx1_ASAP7_75t_R u_inv (.A(n1), .Y());
 xbar_tile u_tile0 (.clk(clk), .a(n1), .y(y[0]));
 xbar_tile u_tile1 (.clk(clk), .a(n1), .y(y[1]));
 xbar_tile u_tile2 (.clk(clk), .a(n1), .y(y[2]));
 xbar_tile u_tile3 (.clk(clk), .a(n1), .y(y[3]));
 xbar_tile u_tile4 (.clk(clk), .a(n1), .y(y[4]));
 xbar_tile u_tile5 (.clk(clk), .a(n1), .y(y[5]));
 xbar_tile u_tile6 (.clk(clk), .a(n1), .y(y[6]));
 xbar_tile u_tile7 (.clk(clk), .a(n1), .y(y[7]));
endmodule
