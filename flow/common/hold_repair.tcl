# DELAY CELLS
# The platform's delay cells (HB*xp67) are barred with every other xp size, so the smallest LVT
# buffers stand in, smallest first. A larger one can delay more, since its input loads the driver.
set ::hold_cells {}
foreach name {BUFx2 BUFx3 BUFx4} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
  if {$master eq "NULL" || [get_property [lindex [get_lib_cells */[$master getName]] 0] dont_use]} {
    utl::error FLW 970 "hold repair: ${name}_ASAP7_75t_L is missing or barred"
  }
  lappend ::hold_cells $master
}
set ::hold_report [open $::env(REPORTS_DIR)/5_4_repair_hold.txt w]
set ::hold_calls 0
set ::hold_known_faults [expr {[info exists ::env(REPAIR_HOLD_KNOWN_FAULTS)] ? $::env(REPAIR_HOLD_KNOWN_FAULTS) : ""}]
set ::hold_faults {}
set ::hold_added {}

# One line to the log and to the report. The log's messages stop after a thousand of one kind, so
# the lines go out as plain text.
proc hold_note {line} {
  puts "repair hold: $line"
  puts $::hold_report $line
  flush $::hold_report
}

# Worst slack at a pin, one check at one corner, or the empty string where it is untimed.
proc pin_slack {pin side corner} {
  set worst ""
  foreach path [find_timing_paths -to $pin -path_delay $side -corner $corner] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Hold and setup slack of a pin at every corner, as a dict by corner.
proc pin_slacks {pin} {
  set slacks {}
  foreach corner [sta::corners] {
    set name [$corner name]
    dict set slacks $name [list [pin_slack $pin min $name] [pin_slack $pin max $name]]
  }
  return $slacks
}

proc slack_text {slacks index} {
  join [lmap {corner pair} $slacks {
    set slack [lindex $pair $index]
    if {$slack eq ""} {
      set text "$corner untimed"
    } else {
      format "%s %+.1f" $corner $slack
    }
  }] ", "
}

# Whether every corner's hold reaches the target and every corner's setup the floor.
proc slacks_pass {slacks target floor} {
  dict for {corner pair} $slacks {
    lassign $pair hold setup
    if {$hold eq "" || $hold < $target} {
      return 0
    }
    if {$setup ne "" && $setup < $floor} {
      return 0
    }
  }
  return 1
}

# Endpoints whose hold slack is below the limit at some corner, worst first, as a dict from name to
# pin or port. Names of split buses do not survive a pattern search, so the objects are kept.
proc hold_endpoints_below {limit} {
  set worst {}
  set objects {}
  foreach corner [sta::corners] {
    if {[sta::worst_slack -min -corner [$corner name]] >= $limit} continue
    foreach path [find_timing_paths -path_delay min -corner [$corner name] -slack_max $limit \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$slack >= $limit} continue
      set endpoint [get_property $path endpoint]
      set name [get_full_name $endpoint]
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
        dict set objects $name $endpoint
      }
    }
  }
  set sorted {}
  foreach pair [lsort -real -index 1 [lmap {name slack} $worst {list $name $slack}]] {
    set name [lindex $pair 0]
    dict set sorted $name [dict get $objects $name]
  }
  return $sorted
}

# Every list of n cells from ::hold_cells, in order of their total area.
proc cell_choices {count} {
  set choices {{}}
  for {set stage 0} {$stage < $count} {incr stage} {
    set longer {}
    foreach choice $choices {
      set first [expr {[llength $choice] ? [lindex $choice end] : 0}]
      for {set index $first} {$index < [llength $::hold_cells]} {incr index} {
        lappend longer [concat $choice $index]
      }
    }
    set choices $longer
  }
  set weighed [lmap choice $choices {
    set area 0
    foreach index $choice {
      set master [lindex $::hold_cells $index]
      incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    list $area $choice
  }]
  lmap pair [lsort -integer -index 0 $weighed] {lindex $pair 1}
}

# The worst hold path into an endpoint with its clocks, for the record of a fault.
proc fault_clocks {pin} {
  set worst ""
  foreach corner [sta::corners] {
    foreach path [find_timing_paths -to $pin -path_delay min -corner [$corner name]] {
      if {$worst eq "" || [get_property $path slack] < [lindex $worst 1]} {
        set worst [list $path [get_property $path slack] [$corner name]]
      }
    }
  }
  lassign $worst path slack corner
  set names {}
  foreach property {startpoint_clock startpoint endpoint_clock endpoint_clock_pin} {
    if {[catch {get_full_name [get_property $path $property]} name] || $name eq ""} {
      set name none
    }
    lappend names $name
  }
  format "launch clock %s at %s, capture clock %s at %s, worst at %s" {*}$names $corner
}

# Pads one endpoint with the fewest cells, then the least area, that meet the target. Returns the
# cells' masters, or a reason why it cannot be padded, after taking out any cell it tried.
proc pad_endpoint {name pin target setup_margin allowance} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    lassign [$iterm getAvgXY] found x y
  } else {
    set box [[$block findBTerm $name] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set floor $setup_margin
  dict for {corner pair} [pin_slacks $pin] {
    set setup [lindex $pair 1]
    if {$setup ne "" && $setup < $floor} {
      set floor $setup
    }
  }

  # Each new stage goes ahead of the last, nearer the driver.
  set stages {}
  for {set count 1} {$count <= $allowance} {incr count} {
    set load [expr {$count == 1 ? $pin : [get_pins [[lindex $stages end] getName]/A]}]
    set inserted [insert_buffer -buffer_cell [[lindex $::hold_cells 0] getName] -load_pins $load \
                    -location $location -buffer_name repair_hold -net_name repair_hold_net]
    lappend stages [$block findInst [get_full_name $inserted]]
    foreach choice [cell_choices $count] {
      foreach stage $stages index $choice {
        $stage swapMaster [lindex $::hold_cells $index]
      }
      if {[slacks_pass [pin_slacks $pin] $target $floor]} {
        return [list padded [lmap stage $stages {[$stage getMaster] getName}]]
      }
    }
  }

  # Three cells of any mix still short: they go again.
  set reason [format "three cells leave hold at %s" [slack_text [pin_slacks $pin] 0]]
  if {[llength $stages]} {
    remove_buffers [lmap stage $stages {get_cells [$stage getName]}]
  }
  return [list fault $reason]
}

# REPAIR
# Only the endpoints below REPAIR_HOLD_MARGIN at some corner are padded, each to REPAIR_HOLD_TARGET, and
# every other endpoint keeps its wires. One that three cells cannot lift is a clock or constraint
# fault and is left as it stands: the stage stops unless REPAIR_HOLD_KNOWN_FAULTS names it. Each round
# takes the endpoints as the session then stands, so that a miss that an earlier change made is
# taken in the next.
proc repair_hold_misses {} {
  incr ::hold_calls
  set margin $::env(REPAIR_HOLD_MARGIN)
  set target $::env(REPAIR_HOLD_TARGET)
  set setup_margin $::env(REPAIR_SETUP_MARGIN)
  for {set round 1} {$round <= 3} {incr round} {
    set endpoints [dict filter [hold_endpoints_below $margin] script {name pin} {
      expr {![dict exists $::hold_faults $name]}
    }]
    hold_note [format "repair %d, round %d: %d endpoints below %.1f ps" $::hold_calls $round [dict size $endpoints] \
      $margin]
    if {![dict size $endpoints]} {
      break
    }
    set round_cells 0
    dict for {name pin} $endpoints {
      set before [pin_slacks $pin]
      set used [expr {[dict exists $::hold_added $name] ? [llength [dict get $::hold_added $name]] : 0}]
      lassign [pad_endpoint $name $pin $target $setup_margin [expr {3 - $used}]] outcome detail
      if {$outcome eq "padded"} {
        set after [pin_slacks $pin]
        dict lappend ::hold_added $name {*}$detail
        incr round_cells [llength $detail]
        hold_note [format "  %s  hold %s -> %s  setup %s -> %s  added %s" $name [slack_text $before 0] \
          [slack_text $after 0] [slack_text $before 1] [slack_text $after 1] [join $detail " > "]]
      } else {
        set listed [expr {$name in $::hold_known_faults}]
        dict set ::hold_faults $name [list $detail $listed]
        hold_note [format "  %s  hold %s  not padded: %s; %s%s" $name [slack_text $before 0] $detail \
          [fault_clocks $pin] [expr {$listed ? " (listed in REPAIR_HOLD_KNOWN_FAULTS)" : ""}]]
      }
    }
    hold_note [format "repair %d, round %d: %d cells added" $::hold_calls $round $round_cells]
  }

  set left [dict keys [dict filter [hold_endpoints_below $margin] script {name pin} {
    expr {![dict exists $::hold_faults $name]}
  }]]
  set cells 0
  dict for {name masters} $::hold_added {
    incr cells [llength $masters]
  }
  set total [format "%d endpoints padded with %d cells, %d faults, %d still below %.1f ps" \
    [dict size $::hold_added] $cells [dict size $::hold_faults] [llength $left] $margin]
  hold_note "total after repair $::hold_calls: $total"
  utl::info FLW 971 "repair hold: $total"

  set unlisted [dict keys [dict filter $::hold_faults script {name fault} {expr {![lindex $fault 1]}}]]
  if {[llength $unlisted]} {
    utl::error FLW 972 "repair hold: [llength $unlisted] endpoints need more than three delay cells, a clock or\
      constraint fault, and were not padded: [join $unlisted {, }]. Mend the tree or the constraint, or name\
      them in REPAIR_HOLD_KNOWN_FAULTS ($::env(REPORTS_DIR)/5_4_repair_hold.txt)."
  }
  if {[llength $left]} {
    utl::error FLW 973 "repair hold: [llength $left] endpoints still below $margin ps after three rounds:\
      [join $left {, }]"
  }
}

# LAYOUT AS LOADED
# The flow leaves scan_en free, so that the shift paths are repaired too. Held by case analysis,
# it would leave the scan enable pins untimed.
hold_note [format "endpoints below %.1f ps at some corner go to %.1f ps with setup kept at %.1f ps" \
  $::env(REPAIR_HOLD_MARGIN) $::env(REPAIR_HOLD_TARGET) $::env(REPAIR_SETUP_MARGIN)]
foreach scan_pin {SI SE} {
  set pins [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == $scan_pin"]
  set timed 0
  if {[llength $pins]} {
    set timed [llength [find_timing_paths -to $pins -path_delay min -group_path_count 1000000 \
                          -endpoint_path_count 1]]
  }
  hold_note "register $scan_pin pins timed for hold: $timed of [llength $pins]"
  if {!$timed || $timed < [llength $pins]} {
    utl::error FLW 974 "repair hold: [expr {[llength $pins] - $timed}] of [llength $pins] register $scan_pin pins\
      have no hold path. The repair's constraints must leave scan_en free, so that shift paths are repaired too."
  }
}
dict for {name pin} [hold_endpoints_below $::env(REPAIR_HOLD_MARGIN)] {
  hold_note [format "  below on the extraction: %s  hold %s" $name [slack_text [pin_slacks $pin] 0]]
}
