# MOUTH REGIONS
# A partition's mouth is its whole stage at the top (g_mouth[b]: op register, return register,
# drain slots and the resolver's first stage). Left to the placer, 35 to 407 of each mouth's
# 1,014 registers drifted over a neighbouring column and hung on that column's clock tap. Each
# mouth is held in a band of the spine along its partition's edge, over its column's stretch, out
# to the middle of the channels beside it. The legalizer keeps every other cell out of a region,
# so the bands leave the middle of the spine to the trunk, the taps, the texture band and the
# crossbar, and they are removed once placement is done (detail_place_post.tcl), so that clock
# and repair buffers may stand among the mouth registers.
set ::mouth_band_um 14.0

proc mouth_regions {} {
  set block [ord::get_db_block]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_bank(\d+)$} [$inst getName] -> index]} {
      dict set banks $index $inst
    }
  }
  if {[dict size $banks] != 8} {
    utl::error FLW 81 "Expected eight partitions, found [dict size $banks]."
  }

  set north_bottom {}
  set south_top {}
  set columns {}
  dict for {index bank} $banks {
    set box [$bank getBBox]
    dict set columns [$box xMin] [$box xMax]
    if {[$bank getOrient] eq "R0"} {
      lappend north_bottom [$box yMin]
    } else {
      lappend south_top [$box yMax]
    }
  }
  set north_bottom [tcl::mathfunc::min {*}$north_bottom]
  set south_top [tcl::mathfunc::max {*}$south_top]

  # Column stretches, split at the middle of each channel. The outer columns reach as far out
  # as the inner ones do.
  set edges [lsort -integer [dict keys $columns]]
  set stretches {}
  for {set column 0} {$column < [llength $edges]} {incr column} {
    set low [lindex $edges $column]
    set high [dict get $columns $low]
    if {$column > 0} {
      set west [dict get $columns [lindex $edges [expr {$column - 1}]]]
      set half [expr {($low - $west) / 2}]
    } else {
      set half [expr {([lindex $edges 1] - $high) / 2}]
    }
    dict set stretches $low [list [expr {$low - $half}] [expr {$high + $half}]]
  }

  set core [$block getCoreArea]
  set band [ord::microns_to_dbu $::mouth_band_um]
  dict for {index bank} $banks {
    set box [$bank getBBox]
    lassign [dict get $stretches [$box xMin]] x_low x_high
    set x_low [expr {max($x_low, [$core xMin])}]
    set x_high [expr {min($x_high, [$core xMax])}]
    if {[$bank getOrient] eq "R0"} {
      set y_low [expr {$north_bottom - $band}]
      set y_high $north_bottom
    } else {
      set y_low $south_top
      set y_high [expr {$south_top + $band}]
    }
    set name "mouth_$index"
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x_low $y_low $x_high $y_high
    set group [odb::dbGroup_create $region $name]

    # Instance names keep the hierarchy's escaped brackets.
    set prefix "g_mouth\\\[$index\\\]."
    set count 0
    foreach inst [$block getInsts] {
      if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
        $group addInst $inst
        incr count
      }
    }
    if {!$count} {
      utl::error FLW 82 "No cells of g_mouth\[$index\] for region $name."
    }
    utl::info FLW 83 [format "%s: %d cells of g_mouth\[%d\] in %.1f %.1f %.1f %.1f" $name $count $index \
      [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $y_low] [ord::dbu_to_microns $x_high] [ord::dbu_to_microns $y_high]]
  }
}

proc remove_mouth_regions {} {
  set block [ord::get_db_block]
  set removed 0
  foreach region [$block getRegions] {
    if {![string match mouth_* [$region getName]]} continue
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr removed
  }
  utl::info FLW 89 "$removed mouth regions removed after placement"
}
