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

# TAP BALANCE
# post_cts.tcl sizes a buffer below each tap so that the taps' mean flop arrivals meet, on the
# placement's wire estimates. The trunk's routes then decide: on one layout its east half
# reached taps 2 and 3 10 ps after taps 0 and 1, and a mouth register that hangs on another
# partition's tap stood up to 27 ps from its partition's mean arrival at SS. Here the buffers of
# each branch that stands more than 3 ps off are sized again, together, so that the mean late
# arrival of its flops at SS on the extracted layout comes nearest the mean over the four taps.
source [file join [file dirname [info script]] clock_taps.tcl]
proc late_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}
set branch_pins [branch_flop_pins $::tap_roots]
set tap_target 0.0
foreach root [lrange $::tap_roots 0 3] {
  set tap_target [expr {$tap_target + [late_mean [dict get $branch_pins $root]] / 4.0}]
}
set rebalance {}
foreach root $::tap_roots {
  set error [expr {[late_mean [dict get $branch_pins $root]] - $tap_target}]
  utl::info FLW 951 [format "ECO: %s mean late arrival %.1f ps against %.1f ps" $root \
    [expr {$error + $tap_target}] $tap_target]
  if {abs($error) > 3.0} {
    lappend rebalance $root
  }
}

# The sizes of a branch's buffers that bring its mean nearest the target, tried together.
proc size_stages {stages pins target best_name} {
  upvar $best_name best
  if {![llength $stages]} {
    set error [expr {[late_mean $pins] - $target}]
    if {abs($error) < abs([lindex $best 0])} {
      set best [list $error [lmap stage $::sizing {$stage getMaster}]]
    }
    return
  }
  set stage [lindex $stages 0]
  set original [$stage getMaster]
  foreach master $::stage_masters {
    $stage swapMaster $master
    size_stages [lrange $stages 1 end] $pins $target best
  }
  $stage swapMaster $original
}

set setup_misses [misses max $::env(ECO_SETUP_MARGIN)]
set hold_misses [misses min $::env(ECO_HOLD_MARGIN)]
utl::info FLW 950 "ECO: setup misses $setup_misses, hold misses $hold_misses on the extracted layout"
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)

if {$setup_misses || $hold_misses || [llength $rebalance]} {
  remove_fillers
  global_route -start_incremental
  foreach root $rebalance {
    set pins [dict get $branch_pins $root]
    set ::sizing {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match ${root}_stage_* [$inst getName]]} {
        lappend ::sizing $inst
      }
    }
    set before [lmap stage $::sizing {[$stage getMaster] getName}]
    set best [list [expr {[late_mean $pins] - $tap_target}] [lmap stage $::sizing {$stage getMaster}]]
    size_stages $::sizing $pins $tap_target best
    foreach stage $::sizing master [lindex $best 1] {
      if {[$stage getMaster] ne $master} {
        $stage swapMaster $master
        foreach iterm [$stage getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
      }
    }
    utl::info FLW 952 [format "ECO: %s now %.1f ps against %.1f ps, %s from %s to %s" $root \
      [late_mean $pins] $tap_target [join [lmap stage $::sizing {$stage getName}] " and "] [join $before " and "] \
      [join [lmap stage $::sizing {[$stage getMaster] getName}] " and "]]
  }
  set setup_misses [misses max $::env(ECO_SETUP_MARGIN)]
  set hold_misses [misses min $::env(ECO_HOLD_MARGIN)]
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
