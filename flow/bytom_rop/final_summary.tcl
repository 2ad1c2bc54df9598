source [file dirname [info script]]/../common/load_layout.tcl

# CONSTRAINTS
# The port budgets count from the routed tree. The SDC comes before the extraction, since a load
# set after the SPEF is read is timed wrongly until the SPEF is read again.
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
foreach corner $::env(CORNER) {
  read_spef -corner $corner $::env(SPEF)
}

source [file dirname [info script]]/../common/summary.tcl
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
