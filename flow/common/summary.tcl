# Writes one figure a line (name value), in ps, for every corner of the session: the worst slack
# and the total negative slack of setup and of hold.
proc write_timing_summary {file} {
  set out [open $file w]
  foreach corner [sta::corners] {
    set name [$corner name]
    foreach {check side} {setup max hold min} {
      puts $out [format "%s_%s_slack_ps %.1f" $name $check [sta::worst_slack -$side -corner $name]]
      puts $out [format "%s_%s_tns_ps %.1f" $name $check [sta::total_negative_slack -$side -corner $name]]
    }
  }
  close $out
}

# Adds the cell count, the spare cells apart, the cell area and the utilization (cells, spares,
# taps and macros over the core, without fillers), and the counts of slew, capacitance and fanout
# violations.
proc write_layout_summary {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set spares 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    if {[string match spare_* [$inst getName]]} {
      incr spares
    } elseif {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
      incr cells
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set out [open $file a]
  puts $out "cells $cells"
  puts $out "spare_cells $spares"
  puts $out [format "area_um2 %.1f" $area]
  puts $out [format "utilization_pct %.1f" [expr {100.0 * $area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]
  puts $out "slew_violations [sta::max_slew_violation_count]"
  puts $out "capacitance_violations [sta::max_capacitance_violation_count]"
  puts $out "fanout_violations [sta::max_fanout_violation_count]"
  close $out
}

# Adds, for every corner, the worst setup and hold slack at the clock gates' enable and test
# enable pins, and the mean lead of the gates' clock pins over the registers' at the first corner.
proc write_gating_summary {file} {
  set enables {}
  set gate_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend enables [get_pins [$inst getName]/ENA] [get_pins [$inst getName]/SE]
      lappend gate_clocks [get_pins [$inst getName]/CLK]
    }
  }
  set out [open $file a]
  puts $out "clock_gates [llength $gate_clocks]"
  if {[llength $enables]} {
    foreach corner [sta::corners] {
      set name [$corner name]
      foreach {check side} {setup max hold min} {
        set path [find_timing_paths -to $enables -path_delay $side -corner $name -group_path_count 1]
        if {$path eq ""} {
          utl::error FLW 960 "no $check path to the clock gates' enables at $name"
        }
        puts $out [format "%s_gating_%s_slack_ps %.1f" $name $check [get_property $path slack]]
      }
    }
    set corner [[lindex [sta::corners] 0] name]
    set gate_sum 0.0
    foreach pin $gate_clocks {
      set gate_sum [expr {$gate_sum + [get_property $pin arrival_max_rise]}]
    }
    set flop_pins [all_registers -clock_pins -edge_triggered]
    set flop_sum 0.0
    foreach pin $flop_pins {
      set flop_sum [expr {$flop_sum + [get_property $pin arrival_max_rise]}]
    }
    puts $out [format "gate_clock_lead_ps %.1f" \
      [expr {$flop_sum / [llength $flop_pins] - $gate_sum / [llength $gate_clocks]}]]
  }
  close $out
}
