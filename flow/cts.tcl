# Clock tree settings

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and M6, and M5 has 19 ohm/um, so the tree builder sizes for that.
set_wire_rc -clock -layer M5
