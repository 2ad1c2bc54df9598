source [file join [file dirname [info script]] texture_band.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL RAILS AND SPINE STRAPS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pairs repeat every nine global-routing gcells (0.57 um), each pair inside one gcell, 0.129 um
# from its west edge. Every rail crossing drops a via stack whose M4 pad blocks horizontal tracks,
# and the router counts those against the gcell edges beside the pair. At a pitch of 5.4 um the
# pairs drifted 0.27 um a pitch against the gcells, and once in every 19 pairs (102.6 um) a gcell
# edge fell in the gap between the VSS and the VDD strap, so that both columns of pads were
# charged to it. In that column, x = 345.4 um over the busiest part of the spine, lay 22 of the 27
# edges that eight global routes left over their capacity, and an offset 0.27 um greater moved the
# overflow to x = 340.3 um with it.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.13 -offset 0.699
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 STRAPS
# Each partition draws its current through its M6 straps, and the drop analysis feeds a partition
# at its vertical centre line. So a VDD and a VSS strap straddle that line in every partition
# column, 0.156 um apart, and further pairs repeat every 10.8 um from there. The texture band
# keeps its middle pair, which is centred on u_bank1 and u_bank5, and narrow straps between its
# signal tracks (below). Channels and end regions
# get pairs every 10.8 um, or one centred pair where a channel is narrower.
set m7_width 0.544
set m7_gap 0.156
set m7_pitch 10.8
set m7_pair [expr {2 * $m7_width + $m7_gap}]
set band [texture_band]

proc add_m7_pairs {from to first width gap pitch} {
  set pair [expr {2 * $width + $gap}]
  set k0 [expr {int(ceil(($from - $first) / $pitch))}]
  set k1 [expr {int(floor(($to - $pair - $first) / $pitch))}]
  if {$k1 < $k0} {
    return
  }
  add_pdn_stripe -grid core -layer M7 -width $width -spacing $gap -pitch $pitch \
    -offset [expr {$first + $k0 * $pitch}] -number_of_straps [expr {$k1 - $k0 + 1}]
}

set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend columns [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set columns [lsort -unique -real -index 0 $columns]

# BAND STRAPS
# Inside the band the texture pins hold every third M7 track. Narrow VDD and VSS straps take
# turns in every sixth gap between two signal tracks there instead, 1.152 um apart, each centred
# in its gap. A narrow strap carries a partition's current to M8 through far more resistance
# than a wide pair, so they stand close enough that each takes about a fifth of a pair's share.
# Global routing counts about eight M7 tracks in a gcell and a strap takes two. Where two or
# three straps shared a gcell, its column had fewer tracks than its three texture nets, and the
# nets beside them had to move sideways at the die edge, where M6 over the partition has no room.
set m7_grid [lsort -integer [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]]
set band_signals {}
foreach bterm [$block getBTerms] {
  if {![string match tex_* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M7"} continue
      set track [lsearch -exact -integer $m7_grid [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {$track < 0} {
        utl::error FLW 960 "texture pin [$bterm getName] is off the M7 tracks"
      }
      dict set band_signals $track 1
    }
  }
}

proc add_band_strap {center net grid signals} {
  set nearest [lsearch -integer -sorted -bisect $grid [ord::microns_to_dbu $center]]
  foreach step {0 1 -1 2 -2} {
    set track [expr {$nearest + $step}]
    if {![dict exists $signals $track] && ![dict exists $signals [expr {$track + 1}]]
        && [dict exists $signals [expr {$track - 1}]] && [dict exists $signals [expr {$track + 2}]]} {
      set x [ord::dbu_to_microns [expr {([lindex $grid $track] + [lindex $grid [expr {$track + 1}]]) / 2}]]
      add_pdn_stripe -grid core -layer M7 -width 0.032 -pitch 10.8 -offset [expr {$x - 0.016}] \
        -number_of_straps 1 -nets $net
      return
    }
  }
  utl::error FLW 961 "no free gap between texture tracks near $center um"
}

set band_first 2.0
set band_step 1.152
set band_last 25.5

foreach column $columns {
  lassign $column x0 x1
  set first [expr {($x0 + $x1 - $m7_pair) / 2}]
  if {$first > [dict get $band x0] && $first < [dict get $band x1]} {
    add_m7_pairs $x0 [dict get $band x0] $first $m7_width $m7_gap $m7_pitch
    add_m7_pairs [dict get $band x1] $x1 $first $m7_width $m7_gap $m7_pitch
    add_pdn_stripe -grid core -layer M7 -width $::texture_strap_width -spacing $::texture_strap_gap \
      -pitch $m7_pitch -offset [dict get $band pair_x0] -number_of_straps 1
    set index 0
    for {set offset $band_first} {$offset <= $band_last} {set offset [expr {$offset + $band_step}]} {
      set net [expr {$index % 2 ? "VSS" : "VDD"}]
      add_band_strap [expr {[dict get $band center] - $offset}] $net $m7_grid $band_signals
      add_band_strap [expr {[dict get $band center] + $offset}] $net $m7_grid $band_signals
      incr index
    }
  } else {
    add_m7_pairs $x0 $x1 $first $m7_width $m7_gap $m7_pitch
  }
}

set edges [concat 0.0 {*}$columns $die_width]
foreach {x0 x1} $edges {
  set count [expr {int(floor(($x1 - $x0 - 1.0) / $m7_pitch))}]
  if {$count >= 1} {
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
      -pitch $m7_pitch -offset [expr {($x0 + $x1 - ($count - 0.5) * $m7_pitch - $m7_width) / 2}] \
      -number_of_straps $count
  } elseif {$x1 - $x0 > $m7_pair + 0.4} {
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_gap -pitch $m7_pitch \
      -offset [expr {($x0 + $x1 - $m7_pair) / 2}] -number_of_straps 1
  }
}

# M8 AND M9 STRAPS
# Only power uses M8 and M9. A partition's 59 mA climbs its centre pair to M8 straps every 5.4 um
# per rail, which carry it to the M9 straps, where the bumps sit. Each rail has a bundle of three
# M9 straps every 40 um, 2 um wide, the widest that the kit's deck allows on M9, 2.4 um apart, so
# that a bundle carries about what one 6 um strap would under its bump pad. At 1.2 um apart the grid
# generator left the middle strap of each bundle out.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0

set m9_pitch 40.0
set m9_width 2.0
set m9_step 4.4
set m9_bundle [expr {2 * $m9_step + $m9_width}]
set m9_count [expr {int(floor(($die_width - $m9_bundle) / $m9_pitch))}]
set m9_offset [expr {($die_width - ($m9_count - 1) * $m9_pitch - $m9_pitch / 2) / 2}]
foreach strap {0 1 2} {
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
    -pitch $m9_pitch -offset [expr {$m9_offset + $strap * $m9_step}] -number_of_straps $m9_count
}

# CONNECTIONS
# The default cut arrays of V6 and V8 stand closer than the kit's spacing rules allow, so both
# get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
define_pdn_grid -macro -name partition -cells rop_bank -orient {R0 MX} -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
