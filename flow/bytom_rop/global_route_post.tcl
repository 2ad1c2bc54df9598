# TIMING ON GLOBAL ROUTES
# The make rule reads these figures before it lets detailed routing start.
estimate_parasitics -global_routing

# MOUTH GATES AND PARTITION CLOCK PINS ON GLOBAL ROUTES
# The mouths' gates and leaves are sized again on the global routes' wires, and the pins' delay
# buffers are chosen again for any partition that stands off its port registers
# (partition_pins.tcl), ahead of detailed routing. The post-route repair sizes the mouth gates
# again only for a partition that stands near the skew rule on the extraction.
source [file join [file dirname [info script]] clock_taps.tcl]
source [file join [file dirname [info script]] partition_pins.tcl]
set ::gate_slew_ps 30.0
global_route -start_incremental
foreach bank [partitions] {
  balance_mouth_gates $bank
}
balance_top_port_gates
foreach bank [off_partitions] {
  trim_partition_pin $bank
}
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
set report [open $::env(REPORTS_DIR)/5_1_grt_partition_pins.txt w]
foreach bank [partitions] {
  set line [partition_line $bank]
  utl::info FLW 88 $line
  puts $report $line
}
close $report
source $::env(PROJECT_ROOT)/flow/common/summary.tcl
write_timing_summary $::env(REPORTS_DIR)/5_1_grt_summary.txt
write_layout_summary $::env(REPORTS_DIR)/5_1_grt_summary.txt
