# Run in a timing session of one or more corners: CORNER, RESULTS, ODB, SPEF (read for every
# corner) and SDC name the layout, REPORT the table written. WORST_SETUP gives the count of worst
# setup paths, one an endpoint, at the first corner. ENDPOINTS names a file of endpoint pins, one a
# line, whose worst path on each side of SIDES (min, max or both) is written at each corner; ALL_HOLD=1 writes the hold slack of every
# register data pin and gate enable instead, at the session's corners together.
source [file dirname [info script]]/../flow/common/load_layout.tcl
set corners $::env(CORNER)
if {$::env(SPEF) ne ""} {
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $::env(SPEF)
    }
  } else {
    read_spef $::env(SPEF)
  }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Times in ps. Path ends give seconds and properties the library's unit, which is ps here.
proc ps {time} {
  if {$time eq "" || abs($time) > 1e6} {
    return ""
  }
  if {abs($time) < 1e-6} {
    set time [expr {$time * 1e12}]
  }
  format %.2f $time
}

# A corner option only where the session has several.
proc corner_option {corner} {
  if {[llength $::corners] > 1} {
    return [list -corner $corner]
  }
  return {}
}

# The clock gate above a register's clock pin, through buffers, or nothing.
proc gate_of {cell_name} {
  set inst [[ord::get_db_block] findInst $cell_name]
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set driver_inst [$driver getInst]
    if {[string match ICG* [[$driver_inst getMaster] getName]]} {
      return [$driver_inst getName]
    }
    set input [$driver_inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Late and early clock arrival at a register's clock pin.
proc clock_arrival {cell_name side} {
  set pins [get_pins -quiet $cell_name/CLK]
  if {[llength $pins] != 1} {
    return ""
  }
  ps [get_property $pins [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
}

proc owner {pin_name} {
  set index [string last / $pin_name]
  if {$index < 0} {
    return ""
  }
  string range $pin_name 0 [expr {$index - 1}]
}

proc path_line {path_end corner} {
  set path [$path_end path]
  set start [get_full_name [$path_end startpoint]]
  set end [get_full_name [$path_end endpoint]]
  set start_cell [owner $start]
  set end_cell [owner $end]
  set side [expr {[$path_end min_max] eq "max" ? "max" : "min"}]
  set capture_side [expr {$side eq "max" ? "min" : "max"}]
  set launch [clock_arrival $start_cell $side]
  set capture [clock_arrival $end_cell $capture_side]
  set arrival [ps [$path_end data_arrival_time]]
  set data ""
  if {$launch ne "" && $arrival ne ""} {
    set data [format %.2f [expr {$arrival - $launch}]]
  }

  # Hold buffers on the data path, each with the wire ahead of it.
  set points [$path_end points]
  set start_arrival [ps [[lindex $points 0] arrival]]
  set buffers 0
  set buffer_delay 0.0
  set previous ""
  foreach point $points {
    set pin_name [get_full_name [$point pin]]
    if {[regexp {^hold\d+/Y$} $pin_name] && $previous ne ""} {
      incr buffers
      set buffer_delay [expr {$buffer_delay + [ps [$point arrival]] - $previous}]
    }
    if {![regexp {/A$} $pin_name]} {
      set previous [ps [$point arrival]]
    }
  }
  join [list $corner $side $end $start [ps [$path_end slack]] $arrival $data $launch $capture \
    [gate_of $start_cell] [gate_of $end_cell] $start_arrival $buffers [format %.2f $buffer_delay]] \t
}

set header [join {corner side endpoint startpoint slack_ps arrival_ps data_ps launch_clock_ps capture_clock_ps
  launch_gate capture_gate start_arrival_ps hold_buffers hold_buffer_ps} \t]
set report [open $::env(REPORT) w]
puts $report $header
set lines 0

# WORST SETUP PATHS
if {[info exists ::env(WORST_SETUP)] && $::env(WORST_SETUP) > 0} {
  set corner [lindex $corners 0]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $::env(WORST_SETUP) \
                      -endpoint_path_count 1 -sort_by_slack {*}[corner_option $corner]] {
    puts $report [path_line $path_end $corner]
    incr lines
  }
}

# NAMED ENDPOINTS
# An endpoint of another layout is looked for under its register's name with any suffix of
# synthesis, since the gated registers of one release are named apart from the free ones of another.
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
  set handle [open $::env(ENDPOINTS)]
  set names [split [string trim [read $handle]] \n]
  close $handle
  set sides [expr {[info exists ::env(SIDES)] ? $::env(SIDES) : "min"}]
  foreach name $names {
    set name [string trim $name]
    if {$name eq ""} continue
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
      set pins [get_ports -quiet $name]
    }
    if {![llength $pins] && [regexp {^(.*)\$_[A-Z_]+_/(\w+)$} $name -> base pin_name]} {
      set pins [get_pins -quiet "$base\$_*_/$pin_name"]
    }
    if {![llength $pins]} {
      puts $report "-\t$sides\t$name\tnot found"
      continue
    }
    foreach side $sides {
      foreach corner $corners {
        set found [find_timing_paths -path_delay $side -to [lindex $pins 0] {*}[corner_option $corner]]
        if {![llength $found]} {
          puts $report "$corner\t$side\t$name\tunconstrained"
          continue
        }
        puts $report [path_line [lindex $found 0] $corner]
        incr lines
      }
    }
  }
}

# EVERY HOLD ENDPOINT
if {[info exists ::env(ALL_HOLD)] && $::env(ALL_HOLD)} {
  set pins [concat [all_registers -data_pins] [get_pins -quiet -hierarchical -filter "lib_pin_name == ENA"] \
    [get_pins -quiet -hierarchical -filter "lib_pin_name == SE"]]
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || abs($slack) > 1e6} continue
    puts $report "[join $corners ,]\tmin\t[get_full_name $pin]\t\t[ps $slack]"
    incr lines
  }
  foreach port [all_outputs] {
    set slack [get_property $port slack_min]
    if {$slack eq "" || abs($slack) > 1e6} continue
    puts $report "[join $corners ,]\tmin\t[get_full_name $port]\t\t[ps $slack]"
    incr lines
  }
}
close $report
if {$lines == 0} {
  puts stderr "no path written to $::env(REPORT)"
  exit 1
}
puts "$lines lines written to $::env(REPORT)"
