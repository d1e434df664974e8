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
