# Clock wire estimate on M5
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M4 to M6 and M5 has 19, so the stock figure overstates insertion delay.
set_wire_rc -clock -layer M5
