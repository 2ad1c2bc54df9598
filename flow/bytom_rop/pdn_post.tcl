source [file join [file dirname [info script]] bump_sources.tcl]
source $::env(PROJECT_ROOT)/flow/common/stack_pads.tcl
source [file join [file dirname [info script]] strap_ends.tcl]
source $::env(PROJECT_ROOT)/flow/common/spare_cells.tcl

# CHECKS
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
check_macros
check_supplies floorplan
