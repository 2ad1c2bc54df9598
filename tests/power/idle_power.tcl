# DESIGN AND PARASITICS
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design $design
set_cmd_units -time ns -capacitance pF -resistance kOhm
read_spef $spef
create_clock -name $clock -period $period_ns [get_ports $clock]
set_propagated_clock [all_clocks]

set macros {}
foreach cell $macro_cells {
  set macros [concat $macros [get_cells -quiet -filter "ref_name == $cell" *]]
}
set clock_pins [all_registers -clock_pins]

# PINS BY NET
set pin_count 0
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  set net_pins([get_full_name $net]) $pins
  incr pin_count [llength $pins]
}

foreach {label activity_file} $scopes {
  puts "SCOPE $label"

  # ANNOTATION
  # Each entry is a net with its transitions per ns, its share of time at 1 and its share of time
  # unknown. Every pin of the net takes the net's activity, since they all carry one waveform.
  source $activity_file
  array unset density
  array unset unknown
  foreach entry $activity {
    lassign $entry name net_density duty net_unknown
    if {![info exists net_pins($name)]} {
      continue
    }
    set density($name) $net_density
    set unknown($name) $net_unknown
    if {[llength $net_pins($name)]} {
      set_power_activity -pins $net_pins($name) -density $net_density -duty $duty
    }
    foreach port [get_ports -quiet -of_objects [get_nets $name]] {
      if {[get_property $port direction] eq "input" && [get_full_name $port] ne $clock} {
        set_power_activity -input_ports $port -density $net_density -duty $duty
      }
    }
  }

  # ACTIVITY IN USE
  # The timer takes a pin's activity from its own propagation, which reaches an annotated pin only
  # through its fanin. Each pin is compared with its net's annotation, so that a pin the timer
  # never reached, or a gated clock pin given the free clock, is counted.
  set annotated 0
  set differing 0
  foreach name [array names net_pins] {
    if {![info exists density($name)]} {
      continue
    }
    foreach pin $net_pins($name) {
      incr annotated
      set used [expr {[lindex [get_property $pin activity] 0] * 1e-9}]
      if {abs($used - $density($name)) > 0.01 * $density($name) + 1e-6} {
        incr differing
        if {$differing <= 5} {
          puts "DIFFERS [get_full_name $pin] [format %.6g $used] [format %.6g $density($name)]"
        }
      }
    }
  }
  puts "PINS $pin_count $annotated $differing"

  # A register clock that was unknown in any part of the window would hide its clock power.
  set unknown_clocks 0
  foreach pin $clock_pins {
    set name [get_full_name [get_nets -of_objects $pin]]
    if {[info exists unknown($name)] && $unknown($name) > 0} {
      incr unknown_clocks
    }
  }
  puts "CLOCK PINS [llength $clock_pins] UNKNOWN $unknown_clocks"

  # POWER
  report_power -digits 9
  puts "MACROS [llength $macros]"
  if {[llength $macros]} {
    report_power -instances $macros -digits 9
  }
  puts "END $label"
}
