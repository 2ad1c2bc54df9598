source $::env(PROJECT_ROOT)/flow/common/stack_pads.tcl
source $::env(PROJECT_ROOT)/flow/common/spare_cells.tcl

source $::env(PROJECT_ROOT)/flow/common/checks.tcl

check_macros
check_supplies floorplan
