# Run in a timing session of one corner: CORNER, RESULTS, ODB, SPEF and SDC (the files of the
# functional mode) name the layout, REPORT the table written. Each line is one clock sink (a flop
# or a partition's clock pin) with its clock arrival, its edge, and every cell between it and the
# clock port, each with the arrival at its output.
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

proc late {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || abs($time) > 1e6} {
    return ""
  }
  format %.2f $time
}

# STAGES ABOVE A NET
# The cells from the clock port down to a net, each as name, cell and late arrival at its output,
# kept per net since most sinks share their upper stages.
array set stages_of {}
proc stages_above {net} {
  set key [$net getName]
  if {[info exists ::stages_of($key)]} {
    return $::stages_of($key)
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set ::stages_of($key) {}
    return {}
  }
  set inst [$driver getInst]
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  set above {}
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    set above [stages_above [$input getNet]]
  }
  set pin [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
  set stage [list [$inst getName] [[$inst getMaster] getName] [late $pin]]
  set ::stages_of($key) [concat $above [list $stage]]
  return $::stages_of($key)
}

# SINKS
set block [ord::get_db_block]
set report [open $::env(REPORT) w]
puts $report "sink\tkind\tcorner\tlate_ps\tearly_ps\tslew_ps\tstages"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set iterm [$inst findITerm clk]
    set kind [expr {[$master getName] eq "rop_bank" ? "partition" : "macro"}]
  } elseif {[string match *DF* [$master getName]]} {
    set iterm [$inst findITerm CLK]
    set kind flop
  } else {
    continue
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  set early [get_property $pin arrival_min_rise]
  if {$early ne ""} {
    set early [format %.2f $early]
  }
  set slew [get_property $pin slew_max]
  if {$slew ne ""} {
    set slew [format %.2f $slew]
  }
  set path [join [lmap stage [stages_above [$iterm getNet]] {join $stage :}] " "]
  puts $report "[$inst getName]\t$kind\t$::env(CORNER)\t[late $pin]\t$early\t$slew\t$path"
  incr count
}
close $report
if {$count == 0} {
  puts stderr "no clock sinks found in $::env(ODB)"
  exit 1
}
puts "$count clock sinks written to $::env(REPORT)"
