# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree's routes run at about 19 on M5.
# Balanced against the estimate, the mouth registers spread to 20 ps once routed.
set_wire_rc -clock -layer M5
