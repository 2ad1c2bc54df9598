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
# the driver within its edge limit and the delay stages ahead of it, with one more delay stage
# where sizing leaves the branch more than 3 ps early, up to three (clock_taps.tcl).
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

# PARTITION CLOCK PINS
# cts_pre.tcl asks the partitions' clock pins to be early. On the extracted layout their boundary
# registers then stood 5 to 25 ps before the middle of their mouth registers' arrivals, by
# partition, and the skew rule allows 15 ps each side. Each partition more than 2 ps early gets
# a delay buffer at its clock pin, the size whose pin arrival plus the partition's own mean
# register arrival (from its views) comes nearest that middle at SS, or the pin moves to the net
# ahead of its leaf buffer, alone or behind such a buffer, or stays, whichever comes nearest.
set ::partition_delay_masters [concat $::delay_masters $::driver_masters]
set clock_file [open $::env(BANK_VIEWS)/rop_bank_slow_clock.txt]
set ::bank_mean [dict get [read $clock_file] register_clock_late_mean_ps]
close $clock_file

# Both corners are loaded here, so a pin's early arrival is the fast corner's, and the offsets are
# taken on the slow corner's late arrivals, the partition's mean included. With the same 5%
# derates on both sides they are the rule's midway offsets times 1.05.
proc late_arrival {pin} {
  get_property $pin arrival_max_rise
}

# The clock pins of the top's flops on a partition's port paths, through any logic, as the skew
# rule takes them.
proc port_register_clocks {bank} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells [$bank getName]]] {
    set port [get_property $pin lib_pin_name]
    if {$port in {clk scan_en} || [string match scan_* $port]} continue
    if {[get_property $pin direction] eq "output"} {
      set cells [get_fanout -from $pin -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $pin -startpoints_only -only_cells]
    }
    foreach cell $cells {
      if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
      if {![get_property $cell is_sequential]} continue
      dict set found [get_full_name $cell] [get_pins -of_objects $cell -filter "is_clock == 1"]
    }
  }
  dict values $found
}

# How far a partition's boundary registers stand before the middle of its port registers, in ps
# of late arrival at SS: positive where the partition is early.
proc partition_offset {bank} {
  set times [lmap pin [port_register_clocks $bank] {late_arrival $pin}]
  if {![llength $times]} {
    utl::error FLW 956 "ECO: no top register on the port paths of [$bank getName]"
  }
  set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  expr {$middle - [late_arrival [get_pins [$bank getName]/clk]] - $::bank_mean}
}

proc partitions {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }
}

set early_banks {}
foreach bank [partitions] {
  set offset [partition_offset $bank]
  utl::info FLW 954 [format "ECO: %s boundary registers %+.1f ps from the middle of its port registers" \
    [$bank getName] [expr {-$offset}]]
  if {$offset > 2.0} {
    dict set early_banks $bank $offset
  }
}

# Sizes a branch's driver and delay stages for the target, with one more delay stage, up to three,
# where sizing leaves it more than 3 ps early, and frees their nets for the router.
proc rebalance_branch {root pins target} {
  lassign [branch_stages $root] driver delays
  set before [lmap stage [concat $delays [list $driver]] {[$stage getMaster] getName}]
  set error [size_branch $root $pins $target late_mean]
  if {$error < -3.0 && [llength $delays] < 3} {
    add_delay $root [expr {[llength $delays] + 1}]
    detailed_placement
    global_connect
    set error [size_branch $root $pins $target late_mean]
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
  utl::info FLW 952 [format "ECO: %s now %.1f ps against %.1f ps, %s from %s" $root [late_mean $pins] $target \
    [join [lmap stage [concat $delays [list $driver]] {[$stage getMaster] getName}] " > "] [join $before " > "]]
}

set setup_misses [misses max $::env(ECO_SETUP_MARGIN)]
set hold_misses [misses min $::env(ECO_HOLD_MARGIN)]
utl::info FLW 950 "ECO: setup misses $setup_misses, hold misses $hold_misses on the extracted layout"
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)

if {$setup_misses || $hold_misses || [llength $rebalance] || [dict size $early_banks]} {
  remove_fillers
  global_route -start_incremental
  foreach root $rebalance {
    rebalance_branch $root [dict get $branch_pins $root] $tap_target
  }
  # The partition pins, once the taps' buffers are sized. A buffer alone adds at least 19 ps, so
  # the pin may also move to the net ahead of its leaf buffer, alone or behind a buffer: the
  # choice that comes nearest the target is kept.
  set left_nets {}
  dict for {bank offset} $early_banks {
    set clock_pin [get_pins [$bank getName]/clk]
    set offset [partition_offset $bank]
    if {$offset <= 2.0} continue
    set target [expr {[late_arrival $clock_pin] + $offset}]
    set iterm [$bank findITerm clk]
    set net [$iterm getNet]
    lappend left_nets $net
    set nets [list $net]
    set leaf [[$net getFirstOutput] getInst]
    if {[$leaf findITerm A] ne "NULL" && ![string match clk_tap_* [$leaf getName]]} {
      lappend nets [[$leaf findITerm A] getNet]
    }
    set delay_net [odb::dbNet_create [ord::get_db_block] "clk_delay_[$bank getName]_out"]
    $delay_net setSigType CLOCK
    set stage [odb::dbInst_create [ord::get_db_block] [lindex $::partition_delay_masters 0] "clk_delay_[$bank getName]"]
    [$stage findITerm Y] connect $delay_net
    lassign [$iterm getAvgXY] found pin_x pin_y
    $stage setLocation $pin_x $pin_y
    $stage setPlacementStatus PLACED
    set best [list [expr {abs($offset)}] $net ""]
    foreach source $nets {
      $iterm disconnect
      $iterm connect $source
      set error [expr {abs([late_arrival $clock_pin] - $target)}]
      if {$error < [lindex $best 0]} {
        set best [list $error $source ""]
      }
      $iterm disconnect
      $iterm connect $delay_net
      [$stage findITerm A] connect $source
      foreach master $::partition_delay_masters {
        $stage swapMaster $master
        set error [expr {abs([late_arrival $clock_pin] - $target)}]
        if {$error < [lindex $best 0]} {
          set best [list $error $source $master]
        }
      }
      [$stage findITerm A] disconnect
    }
    lassign $best error source master
    $iterm disconnect
    if {$master eq ""} {
      $iterm connect $source
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $delay_net
    } else {
      [$stage findITerm A] connect $source
      $stage swapMaster $master
      $iterm connect $delay_net
    }
    foreach changed [list $net $source] {
      if {[$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
      }
    }
    set behind ""
    if {$master ne ""} {
      set behind " behind [$master getName]"
    }
    utl::info FLW 955 [format "ECO: %s clock pin %.1f ps early, now on %s%s, %+.1f ps from its target" [$bank getName] \
      $offset [$source getName] $behind [expr {[late_arrival $clock_pin] - $target}]]
  }

  # A leaf buffer that served only the partitions' clock pins drives nothing once they move, and
  # would still load its tap and draw clock power.
  foreach net [lsort -unique $left_nets] {
    set sinks [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    if {[llength $sinks] || [llength [$net getBTerms]]} continue
    set leaf [[$net getFirstOutput] getInst]
    set name [$leaf getName]
    set master [[$leaf getMaster] getName]
    set input [[$leaf findITerm A] getNet]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
    if {[$input getWire] ne "NULL"} {
      odb::dbWire_destroy [$input getWire]
    }
    utl::info FLW 960 "ECO: $name ($master) drove nothing once the clock pins moved, and was removed"
  }
  global_connect
  set setup_misses [misses max $::env(ECO_SETUP_MARGIN)]
  if {$setup_misses} {
    repair_timing_helper -setup
  }

  # Setup repair can take out hold buffers or make new misses, so the hold set is taken after it.
  repair_hold_misses
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  read_extraction $::env(RESULTS_DIR)/5_4_eco_after.spef
}

# PARTITION PINS ON THE ROUTED WIRES
# The pins are placed above before their new wires exist. On one layout the reroute then left the
# partitions' boundary registers 0.6 to 7.7 ps earlier against their port registers than
# chosen, since a delay buffer's wire loads the tap net that it hangs on, and the taps 6 to 11 ps
# after the texture gates' branch. On the extraction each branch more than 3 ps from the taps'
# mean is sized again, then each partition that stands more than 2 ps off gets the delay buffer
# size that comes nearest there, or two buffers in series where one cannot delay it enough, and
# the changed nets are routed and extracted again, for at most two rounds.
proc trim_partition_pin {bank} {
  set offset [partition_offset $bank]
  if {abs($offset) <= 2.0} {
    return 0
  }
  set clock_pin [get_pins [$bank getName]/clk]
  set target [expr {[late_arrival $clock_pin] + $offset}]
  set stage [[[[$bank findITerm clk] getNet] getFirstOutput] getInst]
  if {[$stage getName] ne "clk_delay_[$bank getName]"} {
    utl::info FLW 957 [format "ECO: %s clock pin %+.1f ps from its target, with no delay buffer to size" \
      [$bank getName] [expr {-$offset}]]
    return 0
  }
  set before [$stage getMaster]
  set best [list [expr {abs($offset)}] $before]
  foreach master $::partition_delay_masters {
    $stage swapMaster $master
    set error [expr {abs([late_arrival $clock_pin] - $target)}]
    if {$error < [lindex $best 0] - 0.5} {
      set best [list $error $master]
    }
  }
  lassign $best error master
  $stage swapMaster $master
  set stages [list $stage]
  set names [list [$master getName]]

  # Where the slowest size still leaves the partition early, a second stage ahead of the first may
  # close the rest, each stage of any size. It stays only where it comes nearer by 0.5 ps.
  set block [ord::get_db_block]
  if {$error > 2.0 && [late_arrival $clock_pin] < $target
      && [$block findInst "clk_delay_[$bank getName]_ahead"] eq "NULL"} {
    set source [[$stage findITerm A] getNet]
    set ahead_net [odb::dbNet_create $block "clk_delay_[$bank getName]_ahead_out"]
    $ahead_net setSigType CLOCK
    set ahead [odb::dbInst_create $block [lindex $::partition_delay_masters 0] "clk_delay_[$bank getName]_ahead"]
    lassign [[$stage findITerm A] getAvgXY] found x y
    $ahead setLocation $x $y
    $ahead setPlacementStatus PLACED
    [$stage findITerm A] disconnect
    [$stage findITerm A] connect $ahead_net
    [$ahead findITerm Y] connect $ahead_net
    [$ahead findITerm A] connect $source
    set pair_best [list $error "" ""]
    foreach first $::partition_delay_masters {
      $ahead swapMaster $first
      foreach second $::partition_delay_masters {
        $stage swapMaster $second
        set pair_error [expr {abs([late_arrival $clock_pin] - $target)}]
        if {$pair_error < [lindex $pair_best 0] - 0.5} {
          set pair_best [list $pair_error $first $second]
        }
      }
    }
    lassign $pair_best pair_error first second
    if {$first eq ""} {
      [$ahead findITerm A] disconnect
      [$stage findITerm A] disconnect
      odb::dbInst_destroy $ahead
      odb::dbNet_destroy $ahead_net
      [$stage findITerm A] connect $source
      $stage swapMaster $master
    } else {
      $ahead swapMaster $first
      $stage swapMaster $second
      set stages [list $ahead $stage]
      set names [list [$first getName] [$second getName]]
      if {[$source getWire] ne "NULL"} {
        odb::dbWire_destroy [$source getWire]
      }
    }
  }
  utl::info FLW 958 [format "ECO: %s clock pin %+.1f ps from its target on the extraction, %s from %s, now %+.1f ps" \
    [$bank getName] [expr {-$offset}] [join $names " > "] [$before getName] [expr {[late_arrival $clock_pin] - $target}]]
  if {[llength $stages] == 1 && $master eq $before} {
    return 0
  }
  foreach changed $stages {
    foreach iterm [$changed getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return 1
}

for {set round 1} {$round <= 2} {incr round} {
  set tap_target 0.0
  foreach root [lrange $::tap_roots 0 3] {
    set tap_target [expr {$tap_target + [late_mean [dict get $branch_pins $root]] / 4.0}]
  }
  set off_roots [lmap root $::tap_roots {
    if {abs([late_mean [dict get $branch_pins $root]] - $tap_target) <= 3.0} continue
    set root
  }]
  set off_banks [lmap bank [partitions] {
    if {abs([partition_offset $bank]) <= 2.0} continue
    set bank
  }]
  if {![llength $off_roots] && ![llength $off_banks]} break
  remove_fillers
  global_route -start_incremental
  set changed [llength $off_roots]
  foreach root $off_roots {
    rebalance_branch $root [dict get $branch_pins $root] $tap_target
  }
  foreach bank [partitions] {
    incr changed [trim_partition_pin $bank]
  }
  detailed_placement
  global_route -end_incremental
  if {$changed} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc_trim$round.rpt -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  if {!$changed} break
  read_extraction $::env(RESULTS_DIR)/5_4_eco_after.spef
}

set report [open $::env(REPORTS_DIR)/5_4_eco_partition_pins.txt w]
foreach bank [partitions] {
  set line [format "%s boundary registers %+.1f ps from the middle of their port registers (late, SS)" \
    [$bank getName] [expr {-[partition_offset $bank]}]]
  utl::info FLW 959 "ECO: $line"
  puts $report $line
}
close $report
write_timing_summary $::env(REPORTS_DIR)/5_4_eco_after.txt

# The branches as they stand on the extracted layout, with their edges at SS.
set report [open $::env(REPORTS_DIR)/5_4_eco_tap_branches.txt w]
foreach root $::tap_roots {
  set line [branch_line $root [dict get $branch_pins $root] late_mean $tap_target]
  utl::info FLW 953 "ECO: $line"
  puts $report $line
}
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
