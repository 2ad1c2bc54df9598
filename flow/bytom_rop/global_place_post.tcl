source [file join [file dirname [info script]] register_release.tcl]
source [file join [file dirname [info script]] port_reach.tcl]
source [file join [file dirname [info script]] texture_buffers.tcl]
source $::env(PROJECT_ROOT)/flow/common/checks.tcl

# SCAN CHAINS
source [file join [file dirname [info script]] scan_balance.tcl]
global_connect

# CHECKS
check_constraints $::env(FLOW_SDC)
check_macros
check_supplies floorplan
