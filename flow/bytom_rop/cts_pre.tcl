# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree's routes run at about 19 on M5.
# Balanced against the estimate, the mouth registers spread to 20 ps once routed.
set_wire_rc -clock -layer M5

# PARTITION CLOCK PINS
# The tree balances a partition's clock pin by the late insertion delay of its timing view, about
# 12 ps over the mean arrival at the partition's boundary registers (189 against 178 ps at SS), so
# the boundary registers ran 8 to 14 ps ahead of the mouth registers. Each pin is asked for 12 ps
# more, which the tree builds as skew, with the tree builder's own option from CTS_TOOL_ARGS.
set_clock_latency 12 [get_pins u_bank*/clk]

source [file join [file dirname [info script]] clock_trunk.tcl]
