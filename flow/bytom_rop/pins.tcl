source [file join [file dirname [info script]] texture_band.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]

# Port names of one bus or single port in bit order.
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" $bterm_name -> bit]} {
      lappend bits [list $bit $bterm_name]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 8 "Port $name is missing from the netlist."
  }
  return [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
}

# Places pins on every step-th track of the layer from the first track at or past start (um),
# going up or right for a positive step and down or left for a negative one.
proc place_edge_pins {names layer edge start step} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer_object [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $layer_object]
  set min_width [ord::dbu_to_microns [$layer_object getWidth]]
  if {$edge in {west east}} {
    set tracks [lsort -integer [$grid getGridY]]
    set size [list 0.15 $min_width]
  } else {
    set tracks [lsort -integer [$grid getGridX]]
    set size [list $min_width 0.15]
  }
  set start_dbu [ord::microns_to_dbu $start]
  set index [expr {$step > 0 ? [lsearch -integer -sorted -bisect $tracks $start_dbu] + 1 : [lsearch -integer -sorted -bisect $tracks $start_dbu]}]
  if {$step > 0 && [lindex $tracks [expr {$index - 1}]] == $start_dbu} {
    incr index -1
  }
  foreach name $names {
    if {$index < 0 || $index >= [llength $tracks]} {
      utl::error FLW 9 "No track left on $layer for pin $name on the $edge edge."
    }
    set along [ord::dbu_to_microns [lindex $tracks $index]]
    set inset 0.075
    switch $edge {
      west  { set location [list $inset $along] }
      east  { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $inset}] $along] }
      south { set location [list $along $inset] }
      north { set location [list $along [expr {[ord::dbu_to_microns [$die yMax]] - $inset}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index $step
  }
}

set spine_center [expr {[ord::dbu_to_microns [expr {[$die yMin] + [$die yMax]}]] / 2.0}]
set pin_step 3

# WEST EDGE
# The clock enters on the spine's center line. Ingress runs north of it, the atomic return
# south of it, then reset and scan.
place_edge_pins clk M4 west $spine_center 1
set ingress [concat [port_bits frag_valid] [port_bits frag_ready] [port_bits frag_data]]
place_edge_pins $ingress M4 west [expr {$spine_center + 1.0}] $pin_step
set west_south [concat [port_bits ret_valid] [port_bits ret_ready] [port_bits ret_data] \
  [port_bits rst_n] [port_bits scan_en] [port_bits scan_in] [port_bits scan_out]]
place_edge_pins $west_south M4 west [expr {$spine_center - 1.0}] -$pin_step

# EAST EDGE
# Writeback and tile load alternate, a pin on every third track, over about 75 um centred on the
# spine's center line. With writeback north of the line and tile load south of it, each on every
# sixth track, the load's port registers stood beside u_bank7 down to 55 um below the spine, and
# their 256 data bits climbed the end region and turned west into the spine's lowest 10 um, where
# global route ran at 112 to 115% of what detailed routing can fill. Alternated, both buses meet
# the spine over its whole height.
set east_step 3
set writeback [concat [port_bits wb_valid] [port_bits wb_ready] [port_bits wb_last] [port_bits wb_data]]
set load [concat [port_bits load_valid] [port_bits load_ready] [port_bits load_last] [port_bits load_data]]
set east {}
foreach wb_pin $writeback load_pin $load {
  foreach pin [list $wb_pin $load_pin] {
    if {$pin ne ""} {
      lappend east $pin
    }
  }
}
set m4_pitch [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]
set east_span [ord::dbu_to_microns [expr {[llength $east] * $east_step * $m4_pitch}]]
place_edge_pins $east M4 east [expr {$spine_center - $east_span / 2.0}] $east_step

# TEXTURE BUS
# Bit k of tex_in and of tex_out share one x, so every bit runs straight across the block. The
# pins fill the band on every third M7 track, half on each side of the middle strap pair. Global
# routing leaves about four M7 tracks in a 0.57 um gcell, and pins on every other track put five
# into some gcells at the die's edges, whose extra net then had to jog along the edge.
set band [texture_band]
foreach {edge bus} {south tex_in north tex_out} {
  set bits [concat [port_bits ${bus}_valid] [port_bits ${bus}_data]]
  set half [expr {[llength $bits] / 2}]
  place_edge_pins [lreverse [lrange $bits 0 [expr {$half - 1}]]] M7 $edge [dict get $band keepout_x0] -3
  place_edge_pins [lrange $bits $half end] M7 $edge [dict get $band keepout_x1] 3
}
