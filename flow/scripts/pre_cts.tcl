# CLOCK WIRES
# The platform estimates clock wires at M1's resistance. The tree is routed
# on the upper layers, so its buffers are sized against those.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
