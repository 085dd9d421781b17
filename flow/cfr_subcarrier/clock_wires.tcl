# CLOCK WIRE ESTIMATE
# The platform's clock wire figure (51 ohm/um) is about 2.6 times that of M4
# and M5, on which the tree is routed, so the builder and the repair after it
# would see a slower tree than the routed one.
set_wire_rc -clock -layer M5
