# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree's routes run at about 19 on M5.
# Balanced against the estimate, the mouth registers spread to 20 ps once routed.
set_wire_rc -clock -layer M5

# PARTITION CLOCK PINS
# The tree balances a partition's clock pin by the late insertion delay of its timing view. In
# release 1.1 that was about 12 ps over the mean arrival at the partition's boundary registers,
# and each pin was asked for 12 ps more. With the partition's clock gates the view's delay lies
# about 10 ps under that mean (the tree placed the pins 203.5 ps ahead of the top's registers
# against a mean of 213.5 ps at SS), and with 12 ps more the boundary registers ran 17 to 33 ps
# after the mouth registers; with 10 ps less they stood 0 to 15 ps early, by partition. Each pin
# is now asked for 15 ps less, which the tree builds as skew with the tree builder's own option
# from CTS_TOOL_ARGS, so that every partition stands early, and post_cts.tcl delays each pin to
# the middle of its mouth registers.
set ::partition_pin_latency -15
set_clock_latency $::partition_pin_latency [get_pins u_bank*/clk]

source [file join [file dirname [info script]] clock_trunk.tcl]
