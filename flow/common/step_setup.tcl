# WIRE ESTIMATES
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, a thin-layer figure. The tree is
# routed on M5 and above, at about 19 ohm/um, so clock estimates take M5.
set_wire_rc -clock -layer M5

# CELLS
# The flow bars these cells only in some steps, and the floorplan's timing repair comes
# before any of them. This file is the flow's layer parasitics file, which every step
# sources as it loads, so the list is applied here. Report sessions outside
# the flow size nothing and have no list.
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# SLVT is capped at 32% of the cells. Synthesis chooses each cell's threshold, and
# sizing in the later steps keeps it.
set_opt_config -keep_sizing_vt 1

# TOOL SETTINGS
# Settings of the place-and-route program's own, which tools/ supplies.
if {[info exists ::env(TOOL_SETUP_TCL)] && $::env(TOOL_SETUP_TCL) ne ""} {
  source $::env(TOOL_SETUP_TCL)
}
