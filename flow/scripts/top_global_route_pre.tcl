# Global-route capacity of the top
# The platform keeps a quarter of every layer's tracks back. The top's only
# crowded spot is the configuration region in the middle of the south band,
# where the four westward-reaching row buses pass the configuration logic, its
# tree roots and the delay chains; with the stock figure it stayed at about
# 740 overflows from the 10th to the 20th pass (run 12-4). Elsewhere the top
# uses under 40% of any layer. M2 and M3 keep a fifth for pin access, the
# layers above a tenth.
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M7 0.10

# Clock nets on M5 to M7
# The tree stage estimates clock wires on M5, and the platform routes clock
# nets from M4 up. In run 14-7 the global route put long branches of the tree
# low enough that one repair buffer on a branch took 200 ps at FF where the
# estimate gave about 40, and hold at FF fell from -18.8 ps after the tree to
# -132.6 ps. On M5 to M7 the routed clock wires are no more resistive than the
# estimate.
set_routing_layers -clock M5-M7
