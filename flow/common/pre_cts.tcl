# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, more than twice what M5,
# which carries the trunks, has. The tree builder sizes its buffers from this.
set_wire_rc -clock -layer M5
