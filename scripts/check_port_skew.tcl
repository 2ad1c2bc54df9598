# Run in a timing session of one corner: CORNER, RESULTS, ODB, SPEF and SDC (the files of the
# functional mode) name the layout, REPORT the result file. Exits 1 where a limit is broken.
source [file dirname [info script]]/../flow/common/load_layout.tcl
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set mean_limit 30.0
set spread_limit 10.0
if {[info exists ::env(MEAN_LIMIT_PS)]} { set mean_limit $::env(MEAN_LIMIT_PS) }
if {[info exists ::env(SPREAD_LIMIT_PS)]} { set spread_limit $::env(SPREAD_LIMIT_PS) }

# CLOCK ARRIVAL
# Midway between the early and the late arrival of the rising edge, in ps.
proc arrival {inst} {
  set pin [get_pins -of_objects $inst -filter "is_clock == 1"]
  if {[llength $pin] != 1} {
    return ""
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Flops only: macros and clock gates are not sinks of the tree.
proc flops {cells} {
  lmap cell $cells {
    if {[get_full_name $cell] eq "" || [get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    if {![get_property $cell is_sequential]} continue
    set cell
  }
}

# REGISTERS
set all_flops [flops [all_registers -cells]]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk scan_en} && ![string match scan_in* [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set capture [flops [get_fanout -from $data_inputs -endpoints_only -only_cells]]
set launch [flops [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set port_flops [lsort -unique [concat [lmap cell $capture {get_full_name $cell}] [lmap cell $launch {get_full_name $cell}]]]

set times {}
foreach cell $all_flops {
  set time [arrival $cell]
  if {$time ne ""} {
    dict set times [get_full_name $cell] $time
  }
}
if {[dict size $times] == 0 || [llength $port_flops] == 0} {
  puts stderr "no clocked flops or no port registers found"
  exit 1
}
set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]

# LIMITS
set faults 0
set port_times {}
set far {}
foreach name $port_flops {
  if {![dict exists $times $name]} {
    lappend far [format "%s has no clock arrival" $name]
    incr faults
    continue
  }
  set time [dict get $times $name]
  lappend port_times $time
  if {abs($time - $mean) > $mean_limit} {
    lappend far [format "%s at %.1f ps, %.1f ps from the mean" $name $time [expr {$time - $mean}]]
    incr faults
  }
}
set earliest [tcl::mathfunc::min {*}$port_times]
set latest [tcl::mathfunc::max {*}$port_times]
set spread [expr {$latest - $earliest}]
if {$spread > $spread_limit} {
  incr faults
}

# PARTITION PORT REGISTERS
# At a top, the partition budgets count from each partition's mean register arrival: its clock
# pin's arrival plus the mean insertion delay that the partition's own check measured at the
# same corner. Every top register on a partition's port paths must be clocked within the skew
# that the budgets carry of that mean, early or late. The spread of those registers together with
# the partition's boundary registers, the plan's first rule, is printed beside it. Scan ports are
# left out, since they switch only in shift.
set partition_lines {}
if {[info exists ::env(PARTITION_CELLS)]} {
  set budget_skew $::env(PARTITION_BUDGET_SKEW_PS)
  set inner_mean $::env(PARTITION_MEAN_PS)
  lassign $::env(PARTITION_PORT_RANGE) inner_early inner_late
  set partitions [get_cells $::env(PARTITION_CELLS)]
  if {[llength $partitions] == 0 || $inner_late eq "" || ![string is double -strict $inner_mean]
      || ![string is double -strict $budget_skew] || $budget_skew <= 0} {
    puts stderr "no partition matches $::env(PARTITION_CELLS), or no boundary range, mean arrival or budget skew"
    exit 1
  }
  foreach partition $partitions {
    set name [get_full_name $partition]
    set clock_pin [get_pins $name/clk]
    set pin_time [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2.0}]
    set center [expr {$pin_time + $inner_mean}]
    set sides {launch {} capture {}}
    foreach pin [get_pins -of_objects $partition] {
      set port [get_property $pin lib_pin_name]
      if {$port in {clk scan_en} || [string match scan_* $port]} continue
      if {[get_property $pin direction] eq "output"} {
        set side capture
        set cells [get_fanout -from $pin -endpoints_only -only_cells]
      } else {
        set side launch
        set cells [get_fanin -to $pin -startpoints_only -only_cells]
      }
      foreach cell [flops $cells] {
        if {[get_full_name $cell] ne $name} {
          dict lappend sides $side [get_full_name $cell]
        }
      }
    }

    set verdict ok
    set counts {}
    set ranges {}
    set group [list [expr {$pin_time + $inner_early}] [expr {$pin_time + $inner_late}]]
    set farthest 0.0
    set farthest_name ""
    dict for {side names} $sides {
      set offsets {}
      foreach neighbour [lsort -unique $names] {
        if {![dict exists $times $neighbour]} {
          lappend far [format "%s has no clock arrival" $neighbour]
          incr faults
          continue
        }
        set time [dict get $times $neighbour]
        lappend group $time
        set offset [expr {$time - $center}]
        lappend offsets $offset
        if {abs($offset) > abs($farthest)} {
          set farthest $offset
          set farthest_name $neighbour
        }
        if {abs($offset) > $budget_skew} {
          lappend far [format "%s, %s register of %s, %+.1f ps from its mean arrival" $neighbour $side $name $offset]
        }
      }
      if {[llength $offsets] == 0} {
        set verdict FAIL
        lappend counts "no $side registers"
        continue
      }
      lappend counts [format "%d %s registers %+.1f to %+.1f ps" [llength $offsets] $side \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
    if {abs($farthest) > $budget_skew} {
      set verdict FAIL
    }
    if {$verdict ne "ok"} {
      incr faults
    }
    set low [tcl::mathfunc::min {*}$group]
    set high [tcl::mathfunc::max {*}$group]
    lappend partition_lines [format "%-8s partition %s: mean arrival %.1f ps, %s from it, farthest %+.1f ps at %s\
(budget skew %.1f) %s; plan's spread with the boundary registers %.1f ps" $::env(CORNER) $name $center \
      [join $counts ", "] $farthest $farthest_name $budget_skew $verdict [expr {$high - $low}]]
  }
}

set report [open $::env(REPORT) w]
puts $report [format "%-8s flops %d, insertion delay mean %.1f ps, from %.1f to %.1f ps" $::env(CORNER) \
  [dict size $times] $mean [tcl::mathfunc::min {*}[dict values $times]] [tcl::mathfunc::max {*}[dict values $times]]]
puts $report [format "%-8s port registers %d (%d capture, %d launch), from %.1f to %.1f ps, spread %.1f ps (limit %.1f),\
farthest from the mean %.1f ps (limit %.1f)" $::env(CORNER) [llength $port_flops] [llength $capture] [llength $launch] \
  $earliest $latest $spread $spread_limit [tcl::mathfunc::max [expr {abs($latest - $mean)}] [expr {abs($earliest - $mean)}]] $mean_limit]
foreach line $partition_lines {
  puts $report $line
}
foreach line [lrange $far 0 19] {
  puts $report "$::env(CORNER) $line"
}
puts $report [format "%-8s %s" $::env(CORNER) [expr {$faults ? "FAIL" : "PASS"}]]
close $report
exit [expr {$faults ? 1 : 0}]
