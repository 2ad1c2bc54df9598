source [file dirname [info script]]/load_layout.tcl
foreach corner $::env(CORNER) {
  read_spef -corner $corner $::env(SPEF)
}

# CONSTRAINTS
# The port budgets count from the routed tree.
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

source [file dirname [info script]]/summary.tcl
write_timing_summary $::env(SUMMARY)
write_layout_summary $::env(SUMMARY)
write_gating_summary $::env(SUMMARY)

# REPORTS
set report [file rootname $::env(SUMMARY)]_timing.txt
report_clock_latency -digits 1 > $report
report_clock_skew -digits 1 >> $report
foreach corner $::env(CORNER) {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
