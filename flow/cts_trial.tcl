# TRIAL CLOCK TREE
# Clock wires are estimated as M5 at 19.3 ohm/um, not the platform's 51, and
# the tree is built from LVT buffers, as the insertion target needs.
set_wire_rc -clock -layer M5
