source [file join [file dirname [info script]] texture_band.tcl]
source [file join [file dirname [info script]] walk.tcl]

# The flow sources this file inside a procedure, so the tables that the procedures below share
# are global. The registers placed here stay fixed through global placement, and the detailed
# placer legalizes them afterwards (register_release.tcl).
set block [ord::get_db_block]
set registers [register_table]

# ROWS AND PLACED CELLS
set ::rows_by_y {}
foreach row [$block getRows] {
  dict lappend ::rows_by_y [[$row getBBox] yMin] $row
}
set ::occupied {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend ::occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# The first free site of a row for a cell of this width, from x towards the east (step 1) or the
# west (step -1), or nothing when the row has no room that way.
proc free_x {row x width step} {
  set box [$row getBBox]
  set y [$box yMin]
  set origin [lindex [$row getOrigin] 0]
  set site [[$row getSite] getWidth]
  set x [expr {$origin + (($x - $origin) / $site) * $site}]
  set moved 1
  while {$moved} {
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
      return ""
    }
    set moved 0
    foreach span [expr {[dict exists $::occupied $y] ? [dict get $::occupied $y] : {}}] {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        if {$step > 0} {
          set x [expr {$origin + (($high - $origin + $site - 1) / $site) * $site}]
        } else {
          set x [expr {$origin + (($low - $width - $origin) / $site) * $site}]
        }
        set moved 1
        break
      }
    }
  }
  return $x
}

proc hold_at {inst row x} {
  set y [[$row getBBox] yMin]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend ::occupied $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# PORT REGISTERS
# The last register of each west or east output drives only its pin, so it goes next to the pin
# and the port's budget is spent outside. So does a small state machine behind a control input:
# the registers within one cycle of the input together with the registers that their next state
# reads, when these are 96 or fewer (the tile load's machine with its credit level flags has 79).
# Its paths from the port close against the input's budget, while its wires to the rest of the
# design have the whole cycle. Larger cones, which decode a datapath, stay with their logic, as
# does the first register of a data input, which is held within reach of its pin after global
# placement (port_reach.tcl). The reset synchronizer's first stage, the one register behind
# rst_n, goes to its pin. The texture bus, the scan ports and the clock are left out.
set cone_limit 96
set die [$block getDieArea]
set pinned {}
set placed_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(tex_|scan_|clk$)} $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  if {[$bterm getIoType] eq "OUTPUT"} {
    set found [register_before $net $registers]
  } elseif {[sole_register_after $net $registers] ne ""} {
    set found [expr {$name eq "rst_n" ? [sole_register_after $net $registers] : {}}]
  } else {
    set group {}
    set small 1
    foreach inst [cone_registers_after $net $registers $cone_limit] {
      dict set group [$inst getName] $inst
      set sources [cone_registers_before [[$inst findITerm D] getNet] $registers $cone_limit]
      if {![llength $sources]} {
        set small 0
      }
      foreach source $sources {
        dict set group [$source getName] $source
      }
    }
    set found [expr {$small && [dict size $group] <= $cone_limit ? [dict values $group] : {}}]
    if {[dict size $group]} {
      utl::info FLW 25 "$name: state machine of [dict size $group] registers[expr {[llength $found] ? " placed at the pin" : ", left to the placer"}]"
    }
  }
  foreach inst $found {
    if {[dict exists $placed_names [$inst getName]]} continue
    dict set placed_names [$inst getName] 1
    lappend pinned [list {*}[pin_center $bterm] $inst]
  }
}

# Each register takes the free site nearest its pin in the rows along that edge, looking further
# from the pin's row until one is found.
proc hold_near_pin {inst pin_x pin_y} {
  set die [[ord::get_db_block] getDieArea]
  set width [[$inst getMaster] getWidth]
  set west [expr {$pin_x - [$die xMin] < [$die xMax] - $pin_x}]
  set best ""
  for {set reach 6} {$best eq "" && $reach < 200} {incr reach 6} {
    foreach y [dict keys $::rows_by_y] {
      if {abs($y - $pin_y) > $reach * 270} continue
      foreach row [dict get $::rows_by_y $y] {
        set box [$row getBBox]
        if {$west && [$box xMin] > [$die xMin] + 2000 || !$west && [$box xMax] < [$die xMax] - 2000} continue
        set x [expr {$west ? [free_x $row [$box xMin] $width 1] : [free_x $row [expr {[$box xMax] - $width}] $width -1]}]
        if {$x eq ""} continue
        set cost [expr {abs($x + $width / 2 - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $x]
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 21 "No room near the pin for [$inst getName]."
  }
  hold_at $inst [lindex $best 1] [lindex $best 2]
}

foreach entry [lsort -integer -index 1 $pinned] {
  lassign $entry pin_x pin_y inst
  hold_near_pin $inst $pin_x $pin_y
}
utl::info FLW 22 "[llength $pinned] port registers placed beside their pins"

# WEST END STAGES
# Ingress, decode, issue and the tile sequencer work within one cycle of the ingress port register,
# and the plan puts them at the west end. Their registers are held there, beside the ingress pins,
# so that the decode logic between them stays short, while the lanes to the mouths have the whole
# cycle.
set west_stages {u_ingress u_decode u_issue u_tile}
lassign [pin_center [$block findBTerm frag_valid]] anchor_x anchor_y
set held 0
foreach inst [$block getInsts] {
  if {![dict exists $registers [$inst getName]] || [$inst getPlacementStatus] eq "FIRM"} continue
  if {[lindex [split [$inst getName] .] 0] ni $west_stages} continue
  hold_near_pin $inst $anchor_x $anchor_y
  incr held
}
utl::info FLW 27 "$held registers of [join $west_stages {, }] held at the west end"

# TEXTURE STAGES
# Stage 1 is found forward from tex_in, stage 2 backward from tex_out, each register with the x of
# its pin, so that the columns below keep the bit order of the pins. Stage 1 data sits behind the
# valid's data select.
set stage1 {}
set stage2 {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match tex_in_data* $name]} {
    foreach inst [registers_behind_cell [$bterm getNet] $registers] {
      dict set stage1 [$inst getName] [list [lindex [pin_center $bterm] 0] $inst]
    }
  } elseif {[string match tex_in_* $name]} {
    foreach inst [registers_after [$bterm getNet] $registers] {
      dict set stage1 [$inst getName] [list [lindex [pin_center $bterm] 0] $inst]
    }
  } elseif {[string match tex_out_* $name]} {
    set inst [register_before [$bterm getNet] $registers]
    if {$inst ne ""} {
      dict set stage2 [$inst getName] [list [lindex [pin_center $bterm] 0] $inst]
    }
  }
}
if {[dict size $stage1] != 257 || [dict size $stage2] != 257} {
  utl::error FLW 20 "Expected 257 registers in each texture stage, found [dict size $stage1] and [dict size $stage2]."
}

set spine_bottom [[[$block findInst u_bank5] getBBox] yMax]
set spine_top [[[$block findInst u_bank1] getBBox] yMin]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set ::spine_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
    dict set ::spine_rows [$box yMin] $row
  }
}

# Each register sits under its own pin's M7 track, so that a bit comes down from its track with
# no jog. Grouped into columns, the jogs to the columns crowded the spine's horizontal tracks under
# the band, where the spine's east-west wires cross it, and the router then jogged over the
# partitions, which leave it no horizontal track. Bits 17 apart share a row, 3.3 um apart, which
# leaves room beside each flop for its port and hold buffers.
proc place_stage {stage center_y} {
  set depth 17
  set row_ys [lsort -integer [dict keys $::spine_rows]]
  set nearest 0
  for {set index 0} {$index < [llength $row_ys]} {incr index} {
    if {abs([lindex $row_ys $index] - $center_y) < abs([lindex $row_ys $nearest] - $center_y)} {
      set nearest $index
    }
  }
  set first_row [expr {$nearest - $depth / 2}]
  set ordered [lsort -integer -index 0 [dict values $stage]]
  for {set index 0} {$index < [llength $ordered]} {incr index} {
    set inst [lindex $ordered $index 1]
    set row [dict get $::spine_rows [lindex $row_ys [expr {$first_row + $index % $depth}]]]
    set width [[$inst getMaster] getWidth]
    set x [free_x $row [expr {[lindex $ordered $index 0] - $width / 2}] $width 1]
    if {$x eq ""} {
      utl::error FLW 24 "No room in the texture band for [$inst getName]."
    }
    hold_at $inst $row $x
  }
  utl::info FLW 23 "[llength $ordered] texture registers placed under their pins in $depth rows"
}

place_stage $stage1 [expr {($spine_bottom + $spine_middle) / 2}]
place_stage $stage2 [expr {($spine_middle + $spine_top) / 2}]

# MOUTHS
source [file join [file dirname [info script]] mouth_regions.tcl]
mouth_regions
