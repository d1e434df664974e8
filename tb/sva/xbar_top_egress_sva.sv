// Egress checker at the xbar_top ports, kept apart so the tile can be read without xbar_top
bind xbar_top xbar_egress_sva #(
  .PORTS(8),
  .RESET_LATENCY(4),
  .KIND(xbar_sva_pkg::KIND_TOP_EGRESS)
) u_egress_sva (
  .clk(clk),
  .rst_n(rst_n),
  .eg_valid(eg_valid),
  .eg_ready(eg_ready),
  .eg_data(eg_data),
  .eg_last(eg_last),
  .eg_tag(eg_tag)
);
