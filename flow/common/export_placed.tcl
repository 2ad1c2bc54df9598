set ::env(CORNER) slow
set ::env(ODB) 3_place.odb
source [file dirname [info script]]/load_layout.tcl
set build [file dirname [file dirname [file dirname [file dirname $::env(RESULTS)]]]]

# TIMING AT THE SLOW CORNER
read_sdc $::env(RESULTS)/3_place.sdc
source [file dirname [info script]]/step_setup.tcl
estimate_parasitics -placement

set report $build/placed_timing.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

# CELLS, AREA AND THRESHOLDS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 slvt 0 flops 0 scan 0 macros 0 taps 0 spares 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area [expr {$area + $cell_area}]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
  } elseif {[string match spare_* [$inst getName]]} {
    dict incr counts spares
  } else {
    dict incr counts cells
    if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
    if {[string match SDFH* $name]} { dict incr counts scan }
    if {[string match DFF* $name] || [string match SDF* $name]} { dict incr counts flops }
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set summary [open $build/placed_summary.txt w]
puts $summary [format "die %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $summary [format "core %.3f x %.3f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
dict for {key value} $counts {
  puts $summary "$key $value"
}
puts $summary [format "slvt share %.1f%%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $summary [format "area %.1f um2 (cells, spares, taps and macros)" $area]
puts $summary [format "utilization %.1f%%" [expr {100.0 * $area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]
puts $summary [format "wns %.1f ps" [sta::worst_slack -max]]
puts $summary [format "tns %.1f ps" [sta::total_negative_slack -max]]
close $summary

# DEF
write_def $build/placed.def
