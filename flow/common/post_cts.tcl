# MACRO CLOCKS
# Each SRAM gets a clock buffer of its own, a copy of the leaf buffer nearest to its clock
# pins and driven by the same net, so that it is clocked at the depth of the registers. Hung
# on a leaf net itself, an SRAM slowed the clock edges of that leaf's flops past 60 ps at TT.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![string match *DF* [[$inst getMaster] getName]]} continue
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [dict exists $leaves $net]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    dict set leaves $net [$driver getInst]
  }
}


# BUFFER PLACEMENT
# A macro clock buffer switches both SRAM clock pins every cycle. Left at the end of a row
# beside the SRAM, it was the worst point of the static drop, because that rail end is fed
# from one side only, by a via stack 1.7 um away. Each buffer is placed over the core M5
# strap pair nearest to its pins instead, and held there once repair has sized it.
proc place_on_strap {block buffer x y status} {
  set best_row ""
  set best_distance inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {max(0, [$box xMin] - $x, $x - [$box xMax]) + abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best_row $row
      set best_distance $distance
    }
  }
  set row_box [$best_row getBBox]

  set target $x
  set centers {}
  foreach net_name {VDD VSS} {
    set best_center ""
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
        if {[$wire yMin] > [$row_box yMin] || [$wire yMax] < [$row_box yMax]} continue
        set center [expr {([$wire xMin] + [$wire xMax]) / 2}]
        if {$center < [$row_box xMin] || $center > [$row_box xMax]} continue
        if {$best_center eq "" || abs($center - $target) < abs($best_center - $target)} {
          set best_center $center
        }
      }
    }
    if {$best_center eq ""} {
      utl::error FLW 932 "no $net_name strap on M5 over row [$best_row getName] for [$buffer getName]"
    }
    lappend centers $best_center
    set target $best_center
  }
  set pair_center [expr {([lindex $centers 0] + [lindex $centers 1]) / 2}]

  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || $inst eq $buffer} continue
    set box [$inst getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      lappend fixed [list [$box xMin] [$box xMax]]
    }
  }
  set site_width [[$best_row getSite] getWidth]
  set width [[$buffer getMaster] getWidth]
  set start [expr {round(double($pair_center - $width / 2 - [$row_box xMin]) / $site_width)}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set left [expr {[$row_box xMin] + ($start + $step) * $site_width}]
    set right [expr {$left + $width}]
    if {$left < [$row_box xMin] || $right > [$row_box xMax]} continue
    set free 1
    foreach span $fixed {
      if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
        set free 0
        break
      }
    }
    if {$free} {
      $buffer setOrient [$best_row getOrient]
      $buffer setLocation $left [$row_box yMin]
      $buffer setPlacementStatus $status
      return
    }
  }
  utl::error FLW 933 "no free sites over the strap pair at [expr {double($pair_center) / [$block getDefUnits]}] um for [$buffer getName]"
}

set macro_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry inst pin
  dict lappend macro_pins $inst [$inst findITerm $pin]
}

set count 0
set buffer_pins {}
dict for {macro iterms} $macro_pins {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]

  set best ""
  set best_distance inf
  dict for {net leaf} $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  set buffer [odb::dbInst_create $block [$best getMaster] "macro_clock_buffer_$count"]
  set net [odb::dbNet_create $block "macro_clock_net_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  place_on_strap $block $buffer $x $y PLACED
  dict set buffer_pins $buffer [list $x $y]
  utl::info FLW 931 "[$macro getName]: clock buffer [$buffer getName] beside leaf [$best getName]"
  incr count
}
global_connect

# TREE BUFFERS AT RAIL ENDS
# A tree buffer between a row end and the first strap pair of its row draws on a rail fed
# from one side only. Beside the SRAM pin edges that made the next worst drop point once the
# SRAM buffers had moved, so such buffers are moved onto that strap pair as well.
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {[$box yMin]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == $center_y && [$row_box xMin] <= $center_x && [$row_box xMax] >= $center_x} break
  }
  set straps {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      if {[$wire yMin] > [$row_box yMin] || [$wire yMax] < [$row_box yMax]} continue
      set strap_x [expr {([$wire xMin] + [$wire xMax]) / 2}]
      if {$strap_x >= [$row_box xMin] && $strap_x <= [$row_box xMax]} { lappend straps $strap_x }
    }
  }
  set straps [lsort -integer $straps]
  if {$straps eq "" || ($center_x > [lindex $straps 0] && $center_x < [lindex $straps end])} continue
  place_on_strap $block $inst $center_x $center_y PLACED
  dict set buffer_pins $inst [list $center_x $center_y]
  utl::info FLW 935 "[$inst getName] moved from a rail end onto the strap pair"
}

# CONSTRAINTS
# The port budgets take their reference register from the built tree, so the SDC is read again.
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
estimate_parasitics -placement

# REPAIR
repair_timing_helper
dict for {buffer pins} $buffer_pins {
  place_on_strap $block $buffer {*}$pins FIRM
  lassign [$buffer getLocation] buffer_x buffer_y
  utl::info FLW 934 [format "%s (%s) at %.3f %.3f over the strap pair" [$buffer getName] \
    [[$buffer getMaster] getName] [expr {double($buffer_x) / [$block getDefUnits]}] [expr {double($buffer_y) / [$block getDefUnits]}]]
}
detailed_placement
