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
# At a top, the registers on each partition's port paths and the partition's own boundary
# registers (its clock pin's arrival plus the range that the partition's check measured) must lie
# within the spread limit of each other. Scan ports are left out, since they switch only in shift.
set partition_lines {}
if {[info exists ::env(PARTITION_CELLS)]} {
  set partition_limit 10.0
  if {[info exists ::env(PARTITION_SPREAD_LIMIT_PS)]} { set partition_limit $::env(PARTITION_SPREAD_LIMIT_PS) }
  lassign $::env(PARTITION_PORT_RANGE) inner_early inner_late
  set partitions [get_cells $::env(PARTITION_CELLS)]
  if {[llength $partitions] == 0 || $inner_late eq ""} {
    puts stderr "no partition matches $::env(PARTITION_CELLS), or no boundary register range"
    exit 1
  }
  foreach partition $partitions {
    set name [get_full_name $partition]
    set clock_pin [get_pins $name/clk]
    set pin_time [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2.0}]
    set neighbours {}
    foreach pin [get_pins -of_objects $partition] {
      set port [get_property $pin lib_pin_name]
      if {$port in {clk scan_en} || [string match scan_* $port]} continue
      if {[get_property $pin direction] eq "output"} {
        set cells [get_fanout -from $pin -endpoints_only -only_cells]
      } else {
        set cells [get_fanin -to $pin -startpoints_only -only_cells]
      }
      foreach cell [flops $cells] {
        if {[get_full_name $cell] ne $name} {
          lappend neighbours [get_full_name $cell]
        }
      }
    }
    set neighbours [lsort -unique $neighbours]
    set group [list [expr {$pin_time + $inner_early}] [expr {$pin_time + $inner_late}]]
    foreach neighbour $neighbours {
      if {![dict exists $times $neighbour]} {
        lappend far [format "%s has no clock arrival" $neighbour]
        incr faults
        continue
      }
      lappend group [dict get $times $neighbour]
    }
    set low [tcl::mathfunc::min {*}$group]
    set high [tcl::mathfunc::max {*}$group]
    set verdict ok
    if {[llength $neighbours] == 0 || $high - $low > $partition_limit} {
      set verdict FAIL
      incr faults
    }
    lappend partition_lines [format "%-8s partition %s: %d top registers on its port paths, boundary registers %.1f to %.1f ps,\
all from %.1f to %.1f ps, spread %.1f ps (limit %.1f) %s" $::env(CORNER) $name [llength $neighbours] \
      [expr {$pin_time + $inner_early}] [expr {$pin_time + $inner_late}] $low $high [expr {$high - $low}] $partition_limit $verdict]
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
