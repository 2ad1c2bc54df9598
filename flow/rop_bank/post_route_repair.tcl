source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(PROJECT_ROOT)/flow/common/summary.tcl

# PARASITICS AND CONSTRAINTS
# The timer sees an extraction only once it is read back from SPEF, once for each corner. The
# SDC is read again on those wires, so that the port budgets count from the routed tree.
proc time_extracted {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
}

set_propagated_clock [all_clocks]
time_extracted $::env(RESULTS_DIR)/5_4_repair_before.spef
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
write_timing_summary $::env(REPORTS_DIR)/5_4_repair_before.txt

# REPAIR
# Only a check that misses at some corner on the routed layout is repaired, so that a clean
# layout stays as it is and a hold miss does not resize the setup paths. Setup misses below
# REPAIR_SETUP_MARGIN and hold below REPAIR_HOLD_MARGIN, and only the endpoints that miss hold get
# delay cells (hold_repair.tcl). The repair works on the extracted wires, where only the nets
# that it changes are estimated, so that the hold set is the extraction's. Each round takes the
# fillers out, repairs, legalizes, and routes again the nets that moved.
source $::env(PROJECT_ROOT)/flow/common/hold_repair.tcl

proc misses {side limit} {
  foreach corner [sta::corners] {
    if {[sta::worst_slack -$side -corner [$corner name]] < $limit} {
      return 1
    }
  }
  return 0
}
set setup_misses [misses max $::env(REPAIR_SETUP_MARGIN)]
set hold_misses [misses min $::env(REPAIR_HOLD_MARGIN)]
utl::info FLW 940 "post-route repair: setup misses $setup_misses, hold misses $hold_misses on the routed layout"

if {$setup_misses || $hold_misses} {
  remove_fillers
  global_route -start_incremental
  if {$setup_misses} {
    set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
    repair_timing_helper -setup
  }

  # After setup repair, so that a hold miss that it makes is taken too.
  repair_hold_misses
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  time_extracted $::env(RESULTS_DIR)/5_4_repair_after.spef
}
write_timing_summary $::env(REPORTS_DIR)/5_4_repair_after.txt

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
