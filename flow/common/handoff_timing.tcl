source [file dirname [info script]]/load_layout.tcl

# PARASITICS
set design $::env(DESIGN)
if {[llength $::env(CORNER)] > 1} {
  foreach corner $::env(CORNER) {
    read_spef -corner $corner $::env(HANDOFF)/${design}_$corner.spef
  }
} else {
  read_spef $::env(HANDOFF)/${design}_$::env(CORNER).spef
}

# CONSTRAINTS
# The budgets count from the routed tree.
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# TIMING VIEW
if {$::env(LIBERTY) ne ""} {
  write_timing_model -library_name ${design}_$::env(CORNER) $::env(LIBERTY)
}

# MODE CONSTRAINTS
# The writer names the slow library in each driving cell, which a session at another corner
# does not have, so the name is dropped and the cell is found in whatever library is read.
if {$::env(MODE_SDC) ne ""} {
  write_sdc $::env(MODE_SDC)
  set file [open $::env(MODE_SDC)]
  set text [read $file]
  close $file
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  set file [open $::env(MODE_SDC) w]
  puts -nonewline $file $text
  close $file
}
