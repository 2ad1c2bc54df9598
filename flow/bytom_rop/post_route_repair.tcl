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
read_extraction $::env(RESULTS_DIR)/5_4_repair_before.spef
write_timing_summary $::env(REPORTS_DIR)/5_4_repair_before.txt

# REPAIR
# A check is repaired only where it comes within its repair margin at some corner on the extracted
# layout, so that a clean layout keeps every wire. The sign-off extraction read the slowest
# input paths 2.5 ps later than this one, so the setup margin is REPAIR_SETUP_MARGIN. A round
# repairs on the extracted wires with the fillers out, legalizes, and routes again only the nets
# that changed.
source $::env(PROJECT_ROOT)/flow/common/hold_repair.tcl
proc misses {side margin} {
  foreach corner [sta::corners] {
    if {[sta::worst_slack -$side -corner [$corner name]] < $margin} {
      return 1
    }
  }
  return 0
}

# TAP BALANCE
# post_cts.tcl sizes a driver and delay stages below each tap so that the taps' mean flop
# arrivals meet, on the placement's wire estimates. The trunk's routes then decide: on one layout its east half
# reached taps 2 and 3 10 ps after taps 0 and 1, and a mouth register that hangs on another
# partition's tap stood up to 27 ps from its partition's mean arrival at SS. Here the buffers of
# each branch that stands more than 3 ps off are sized again, together, so that the mean late
# arrival of its flops at SS on the extracted layout comes nearest the mean over the four taps:
# the driver within its edge limit and the delay stages ahead of it, with more delay stages
# where sizing leaves the branch more than 3 ps early, up to ::delay_stages (clock_taps.tcl).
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
  utl::info FLW 951 [format "post-route repair: %s mean late arrival %.1f ps against %.1f ps" $root \
    [expr {$error + $tap_target}] $tap_target]
  if {abs($error) > 3.0} {
    lappend rebalance $root
  }
}

# PARTITION CLOCK PINS
# post_cts.tcl gave each partition's clock pin its delay buffers on the placement's estimates.
# Here they are chosen again on the extracted layout wherever the partition's boundary registers
# stand more than 2 ps further from the middle of its port registers, at SS or at FF, than the
# difference between the two corners forces.
source [file join [file dirname [info script]] partition_pins.tcl]
foreach bank [partitions] {
  utl::info FLW 954 "post-route repair: [partition_line $bank]"
}

# Sizes a branch's driver and delay stages for the target, with more delay stages, up to
# ::delay_stages, while sizing leaves it more than 3 ps early, and frees their nets for the router.
proc rebalance_branch {root pins target} {
  lassign [branch_stages $root] driver delays
  set before [lmap stage [concat $delays [list $driver]] {[$stage getMaster] getName}]
  set error [size_branch $root $pins $target late_mean]
  while {$error < -3.0 && [llength $delays] < $::delay_stages} {
    add_delay $root [expr {[llength $delays] + 1}]
    detailed_placement
    global_connect
    set error [size_branch $root $pins $target late_mean]
    lassign [branch_stages $root] driver delays
  }
  lassign [branch_stages $root] driver delays
  foreach stage [concat $delays [list $driver]] {
    foreach iterm [$stage getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  utl::info FLW 952 [format "post-route repair: %s now %.1f ps against %.1f ps, %s from %s" $root [late_mean $pins] $target \
    [join [lmap stage [concat $delays [list $driver]] {[$stage getMaster] getName}] " > "] [join $before " > "]]
}

set setup_misses [misses max $::env(REPAIR_SETUP_MARGIN)]
set hold_misses [misses min $::env(REPAIR_HOLD_MARGIN)]
utl::info FLW 950 "post-route repair: setup misses $setup_misses, hold misses $hold_misses on the extracted layout"
set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)

set off_banks [off_partitions]
if {$setup_misses || $hold_misses || [llength $rebalance] || [llength $off_banks]} {
  remove_fillers
  global_route -start_incremental
  foreach root $rebalance {
    rebalance_branch $root [dict get $branch_pins $root] $tap_target
  }
  foreach bank $off_banks {
    trim_partition_pin $bank
  }
  detailed_placement
  global_connect
  set setup_misses [misses max $::env(REPAIR_SETUP_MARGIN)]
  if {$setup_misses} {
    repair_timing_helper -setup
  }

  # Setup repair can take out hold buffers or make new misses, so the hold set is taken after it.
  repair_hold_misses
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  read_extraction $::env(RESULTS_DIR)/5_4_repair_after.spef
}

# PARTITION PINS ON THE ROUTED WIRES
# The pins are trimmed above before their new wires exist, and a delay buffer's wire loads the
# tap net that it hangs on. On the extraction each branch more than 3 ps from the taps' mean is
# sized again, then each partition that stands off as above is trimmed again, and the
# changed nets are routed and extracted again, for at most two rounds. A partition whose worst
# port register stands within ::mouth_gate_margin of the skew rule has its mouth gates sized
# again on the extraction in each round, and a gate stage that leaves its gate late is taken
# away: one layout's mouth spread 28.7 ps at SS once routed, and no pin trim could bring its
# worst register under 15 ps (15.6 ps in sign-off).
set ::mouth_gate_margin 2.0
set ::gate_slew_ps 30.0
proc crowded_partitions {} {
  lmap bank [partitions] {
    if {[partition_cost $bank [port_register_window $bank]] <= 15.0 - $::mouth_gate_margin} continue
    set bank
  }
}
set crowded_banks [crowded_partitions]
for {set round 1} {$round <= 2} {incr round} {
  set tap_target 0.0
  foreach root [lrange $::tap_roots 0 3] {
    set tap_target [expr {$tap_target + [late_mean [dict get $branch_pins $root]] / 4.0}]
  }
  set off_roots [lmap root $::tap_roots {
    if {abs([late_mean [dict get $branch_pins $root]] - $tap_target) <= 3.0} continue
    set root
  }]
  set off_banks [lsort -unique [concat [off_partitions] $crowded_banks]]
  if {![llength $off_roots] && ![llength $off_banks]} break
  remove_fillers
  global_route -start_incremental
  set changed [llength $off_roots]
  foreach root $off_roots {
    rebalance_branch $root [dict get $branch_pins $root] $tap_target
  }
  foreach bank $crowded_banks {
    balance_mouth_gates $bank 1
    incr changed
  }
  foreach bank $off_banks {
    incr changed [trim_partition_pin $bank]
  }
  detailed_placement
  global_route -end_incremental
  if {$changed} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_repair_drc_trim$round.rpt -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  if {!$changed} break
  read_extraction $::env(RESULTS_DIR)/5_4_repair_after.spef
  set crowded_banks [crowded_partitions]
}

# HOLD AFTER THE TRIMS
# The branch and pin trims move clocks after the first hold repair. On release 1.2's layout they
# left three texture scan inputs up to 2.8 ps short, so the endpoints that miss on the last
# extraction are repaired once more, alone. The input delays count from the register nearest the
# mean arrival when the SDC is read, so it is read again first: on the first layout of release
# 1.4 the trims moved that reference, and 29 load_data inputs that this step had seen at 3 ps
# read -1.3 ps in sign-off.
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {[misses min $::env(REPAIR_HOLD_MARGIN)]} {
  remove_fillers
  global_route -start_incremental
  repair_hold_misses
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_repair_drc_hold.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  read_extraction $::env(RESULTS_DIR)/5_4_repair_after.spef
}

# PARTITION OUTPUT CROSSINGS
# Flat timing holds each partition port within 25 ps of the slack that the partition shows there
# alone against its budgets. On release 1.4's first layouts the return data crossings into the
# mouths stood up to 32.7 ps below that at SS: the mouth registers hang about nine buffers below
# the tap's first buffer and the partition's pin three, so the derates on the paths that part there
# cost more than the budgets' 15 ps of variation, and the partition alone showed 23 ps more hold
# than in release 1.3, since its mean arrival moved. A register that captures from a partition
# output is therefore padded at each corner up to that corner's budgeted slack, less the flat
# tolerance and a margin, read from the partition's own layout (PARTITION_HOLD_BUDGETS, corner=file).
proc hold_targets_met {slacks targets floor} {
  dict for {corner pair} $slacks {
    lassign $pair hold setup
    if {$hold eq "" || $hold < [dict get $targets $corner]} {
      return 0
    }
    if {$setup ne "" && $setup < $floor} {
      return 0
    }
  }
  return 1
}

proc pad_to_targets {name pin targets floor} {
  set block [ord::get_db_block]
  lassign [[$block findITerm $name] getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set stages {}
  for {set count 1} {$count <= 3} {incr count} {
    set load [expr {$count == 1 ? $pin : [get_pins [[lindex $stages end] getName]/A]}]
    set inserted [insert_buffer -buffer_cell [[lindex $::hold_cells 0] getName] -load_pins $load \
                    -location $location -buffer_name repair_hold -net_name repair_hold_net]
    lappend stages [$block findInst [get_full_name $inserted]]
    foreach choice [cell_choices $count] {
      foreach stage $stages index $choice {
        $stage swapMaster [lindex $::hold_cells $index]
      }
      if {[hold_targets_met [pin_slacks $pin] $targets $floor]} {
        return [lmap stage $stages {[$stage getMaster] getName}]
      }
    }
  }
  remove_buffers [lmap stage $stages {get_cells [$stage getName]}]
  return {}
}

set crossing_budgets {}
foreach entry $::env(PARTITION_HOLD_BUDGETS) {
  lassign [split $entry =] corner file
  set handle [open $file r]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line port direction slack
    if {$direction eq "output" && $slack ne "INF"} {
      dict set crossing_budgets $port $corner $slack
    }
  }
  close $handle
}
set crossing_margin [expr {$::env(FLAT_TOLERANCE_PS) - $::env(CROSSING_HOLD_MARGIN_PS)}]
set crossing_pads {}
set crossing_short {}
set crossing_through 0
foreach bank [lmap inst [partitions] {$inst getName}] {
  dict for {port budgets} $crossing_budgets {
    set bank_pin [get_pins -quiet $bank/$port]
    if {![llength $bank_pin]} {
      utl::error FLW 976 "No pin $bank/$port for the partition output crossings."
    }
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $bank_pin] -filter "direction == input"] {
      set name [get_full_name $load]
      if {[string match "$bank/*" $name]} continue
      set targets {}
      foreach corner [sta::corners] {
        set corner_name [$corner name]
        set budget [expr {[dict exists $budgets $corner_name] ? [dict get $budgets $corner_name] : 0.0}]
        dict set targets $corner_name [expr {max($::env(REPAIR_HOLD_TARGET), $budget - $crossing_margin)}]
      }
      set master [[[[[ord::get_db_block] findITerm $name] getInst] getMaster] getName]
      if {![string match *DFF* $master] && ![string match SDF* $master]} {
        incr crossing_through
        continue
      }
      set slacks [pin_slacks $load]
      if {[hold_targets_met $slacks $targets -1e9]} continue
      dict set crossing_pads $name [list $load $targets $slacks]
    }
  }
}
if {[dict size $crossing_pads]} {
  remove_fillers
  global_route -start_incremental
  set crossing_cells 0
  dict for {name entry} $crossing_pads {
    lassign $entry load targets before
    set floor [expr {min($::env(REPAIR_SETUP_MARGIN), [tcl::mathfunc::min {*}[lmap {corner pair} $before {
      expr {[lindex $pair 1] eq "" ? 1e9 : [lindex $pair 1]}}]])}]
    set added [pad_to_targets $name $load $targets $floor]
    if {[llength $added]} {
      incr crossing_cells [llength $added]
      hold_note [format "  crossing %s  hold %s -> %s  added %s" $name [slack_text $before 0] \
        [slack_text [pin_slacks $load] 0] [join $added " > "]]
    } else {
      lappend crossing_short $name
      hold_note [format "  crossing %s  hold %s  not padded within three cells" $name [slack_text $before 0]]
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_repair_drc_crossings.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  read_extraction $::env(RESULTS_DIR)/5_4_repair_after.spef
  utl::info FLW 975 [format "partition output crossings: %d registers below their targets, %d cells added, %d left\
    short; %d loads through logic left to flat timing" [dict size $crossing_pads] $crossing_cells \
    [llength $crossing_short] $crossing_through]
} else {
  utl::info FLW 975 "partition output crossings: no register below its target; $crossing_through loads through logic\
    left to flat timing"
}

set report [open $::env(REPORTS_DIR)/5_4_repair_partition_pins.txt w]
foreach bank [partitions] {
  set line [partition_line $bank]
  utl::info FLW 959 "post-route repair: $line"
  puts $report $line
}
close $report
write_timing_summary $::env(REPORTS_DIR)/5_4_repair_after.txt

# The branches as they stand on the extracted layout, with their edges at SS.
set report [open $::env(REPORTS_DIR)/5_4_repair_tap_branches.txt w]
foreach root $::tap_roots {
  set line [branch_line $root [dict get $branch_pins $root] late_mean $tap_target]
  utl::info FLW 953 "post-route repair: $line"
  puts $report $line
}
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
