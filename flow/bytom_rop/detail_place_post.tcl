source $::env(PROJECT_ROOT)/flow/common/checks.tcl

# CHECKS
check_placement
check_macros
check_supplies

# MOUTHS
# Placement is done, so the mouths' regions give way to the clock and repair buffers.
source [file join [file dirname [info script]] mouth_regions.tcl]
remove_mouth_regions
