# Clock wire RC for the tree builder
# The platform estimates clock wires at a Metal2-like 2.5 ohm/um, and the
# routed tree runs mostly on Metal4 and above. On the routed top that the
# clock balancing was first tried on, the placement estimate put the
# partitions' clock pins at 3.55 to 3.61 ns against 2.44 to 2.83 ns
# extracted, so the tree builder padded the register side with up to 44
# delay buffers to match macros that it thought late. Metal4's RC gave 2.64
# to 2.89 ns there and the registers' mean within 0.07 ns of extraction.
set_wire_rc -clock -layer Metal4
