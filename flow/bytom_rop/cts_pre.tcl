# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree's routes run at about 19 on M5.
# Balanced against the estimate, the mouth registers spread to 20 ps once routed.
set_wire_rc -clock -layer M5

# PARTITION CLOCK PINS
# The tree balances a partition's clock pin by the late insertion delay of its timing view, which
# lies about 10 ps under the partition's mean register arrival since the partition has clock
# gates. Each pin is asked for 35 ps less, which the tree builds as skew with the tree builder's
# own option from CTS_TOOL_ARGS, so that every partition stands early, and post_cts.tcl gives each
# pin the delay buffers that bring the partition's mean to the middle of its port registers
# (partition_pins.tcl). Asked for 25 ps less, two of the eight still stood 6 to 7 ps late on the
# routed layout, where a delay buffer cannot help.
set ::partition_pin_latency -35
set_clock_latency $::partition_pin_latency [get_pins u_bank*/clk]

source [file join [file dirname [info script]] clock_trunk.tcl]
