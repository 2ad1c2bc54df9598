source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(PROJECT_ROOT)/flow/common/summary.tcl

# CONSTRAINTS AND PARASITICS
# The port budgets count from the routed tree, so the SDC is read again first. An extraction
# reaches the timer only once its SPEF is read back, once for each corner.
proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
read_extraction $::env(RESULTS_DIR)/5_4_eco_before.spef
write_timing_summary $::env(REPORTS_DIR)/5_4_eco_before.txt

# REPAIR
# A check is repaired only where it comes within its ECO margin at some corner on the extracted
# layout, so that a clean layout keeps every wire. The sign-off extraction read the slowest
# input paths 2.5 ps later than this one, so the setup margin is ECO_SETUP_MARGIN. A round
# repairs on the extracted wires with the fillers out, legalizes, and routes again only the nets
# that changed.
proc misses {side margin} {
  foreach corner [sta::corners] {
    if {[sta::worst_slack -$side -corner [$corner name]] < $margin} {
      return 1
    }
  }
  return 0
}

set setup_misses [misses max $::env(ECO_SETUP_MARGIN)]
set hold_misses [misses min $::env(ECO_HOLD_MARGIN)]
utl::info FLW 950 "ECO: setup misses $setup_misses, hold misses $hold_misses on the extracted layout"
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)

if {$setup_misses || $hold_misses} {
  remove_fillers
  global_route -start_incremental
  if {$setup_misses} {
    repair_timing_helper -setup
  }

  # Setup repair can take out hold buffers, so hold is looked at again after it.
  if {$hold_misses || [misses min $::env(ECO_HOLD_MARGIN)]} {
    repair_timing_helper -hold
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  read_extraction $::env(RESULTS_DIR)/5_4_eco_after.spef
}
write_timing_summary $::env(REPORTS_DIR)/5_4_eco_after.txt

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
