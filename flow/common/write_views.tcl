source [file dirname [info script]]/load_layout.tcl

# A placed database has no parasitics yet, so its views time the wires as estimated.
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS
# The budgets count from the routed tree, and the views carry its insertion delay.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# TIMING VIEW
set design $::env(DESIGN)
write_timing_model -library_name ${design}_$::env(CORNER) $::env(VIEWS)/${design}_$::env(CORNER).lib

# ABSTRACT AND PIN PLAN
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$design.lef

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [open $::env(VIEWS)/${design}_pins.txt w]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $pins [format "%s %s %.3f %.3f" [$bterm getName] [[$box getTechLayer] getName] \
          [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
    }
  }
  close $pins
}

# CLOCK ARRIVAL
# The mean arrival at the registers' clock pins, midway between early and late and late alone, to
# which the top balances the partition's boundary registers. It is measured with the partition's own
# constraints, whose driving cell on the clock port stands for the top's clock buffer, as the
# partition's skew check measures it.
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}
set sum 0.0
set late_sum 0.0
set pins [all_registers -clock_pins -edge_triggered]
foreach pin $pins {
  set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  set late_sum [expr {$late_sum + [get_property $pin arrival_max_rise]}]
}
set clock_file [open $::env(VIEWS)/${design}_$::env(CORNER)_clock.txt w]
puts $clock_file [format "register_clock_mean_ps %.1f" [expr {$sum / [llength $pins]}]]
puts $clock_file [format "register_clock_late_mean_ps %.1f" [expr {$late_sum / [llength $pins]}]]
close $clock_file
