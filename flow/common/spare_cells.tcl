# SPARE CELL GROUPS
# One kind of group at both levels, on a square grid of SPARE_PITCH um over the rows that the
# floorplan leaves.
set ::spare_mix {
  INVx2 2
  NAND2x1 2
  NOR2x1 2
  AND2x2 6
  OR2x2 1
  AO22x1 1
  BUFx2 1
  BUFx4 1
}
# Inputs of the AND-type gates go to the TIEHI and the rest to the TIELO, so that each tie cell
# carries about half of the group's inputs and a fix finds both constants in the group.
set ::spare_high_inputs {NAND2x1 AND2x2 AO22x1}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]

# MASTERS
set masters {}
foreach kind [concat TIEHIx1 TIELOx1 [dict keys $::spare_mix]] {
  set master [$db findMaster ${kind}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    utl::error FLW 984 "spare cell master ${kind}_ASAP7_75t_L not found"
  }
  dict set masters $kind $master
}
set group_width 0
dict for {kind master} $masters {
  set count [expr {[dict exists $::spare_mix $kind] ? [dict get $::spare_mix $kind] : 1}]
  incr group_width [expr {$count * [$master getWidth]}]
}
set group_sites [expr {$group_width / $site_width}]

# OCCUPIED SPANS
# Everything placed so far (macros or partitions, taps, end caps) and every placement blockage
# closes its part of each row. Soft blockages count too, since they keep room for hold buffers.
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  lappend obstacles [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  lappend obstacles [$blockage getBBox]
}

# Free site ranges of each row as {first last} pairs, last exclusive.
set free {}
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans {}
  foreach obstacle $obstacles {
    if {[$obstacle yMin] >= [$box yMax] || [$obstacle yMax] <= [$box yMin]} continue
    if {[$obstacle xMin] >= [$box xMax] || [$obstacle xMax] <= [$box xMin]} continue
    set first [expr {max(0, ([$obstacle xMin] - [$box xMin]) / $site_width)}]
    set last [expr {min([$row getSiteCount], int(ceil(double([$obstacle xMax] - [$box xMin]) / $site_width)))}]
    lappend spans [list $first $last]
  }
  set ranges {}
  set cursor 0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span first last
    if {$first > $cursor} {
      lappend ranges [list $cursor $first]
    }
    set cursor [expr {max($cursor, $last)}]
  }
  if {$cursor < [$row getSiteCount]} {
    lappend ranges [list $cursor [$row getSiteCount]]
  }
  dict set free [$row getName] $ranges
  lappend row_list $row
}

# Nearest free start in a row for a group centred on x, or "" if none lies within reach.
proc nearest_start {row ranges x reach sites site_width} {
  set origin [[$row getBBox] xMin]
  set wanted [expr {round(double($x - $origin) / $site_width) - $sites / 2}]
  set best ""
  foreach range $ranges {
    lassign $range first last
    if {$last - $first < $sites} continue
    set start [expr {min(max($wanted, $first), $last - $sites)}]
    if {abs($start - $wanted) * $site_width > $reach} continue
    if {$best eq "" || abs($start - $wanted) < abs($best - $wanted)} {
      set best $start
    }
  }
  return $best
}

# GRID
# A grid point counts only where a row lies under it, so points over the SRAMs or the partitions
# fall away. Each group takes the free span nearest its point within a quarter pitch.
set core [$block getCoreArea]
set reach [expr {$pitch / 4}]
set columns [expr {[$core dx] / $pitch}]
set lines [expr {[$core dy] / $pitch}]
set x_origin [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_origin [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]
set groups 0
set dropped 0
set protected {}
set cells 0
for {set line 0} {$line < $lines} {incr line} {
  set y [expr {$y_origin + $line * $pitch}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x_origin + $column * $pitch}]
    set under 0
    set best ""
    foreach row $row_list {
      set box [$row getBBox]
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set under 1
      }
      set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($center_y - $y) > $reach} continue
      set start [nearest_start $row [dict get $free [$row getName]] $x $reach $group_sites $site_width]
      if {$start eq ""} continue
      set distance [expr {abs($center_y - $y) + abs([$box xMin] + ($start + $group_sites / 2) * $site_width - $x)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $row $start $distance]
      }
    }
    if {!$under} continue
    if {$best eq ""} {
      incr dropped
      continue
    }

    # GROUP
    lassign $best row start
    set name [format "spare_%03d" $groups]
    set low_net [odb::dbNet_create $block ${name}_lo]
    set high_net [odb::dbNet_create $block ${name}_hi]
    set x_cell [expr {[[$row getBBox] xMin] + $start * $site_width}]
    set y_cell [[$row getBBox] yMin]
    set instances {}
    foreach {kind count} [concat TIEHIx1 1 TIELOx1 1 $::spare_mix] {
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [dict get $masters $kind] ${name}_[string tolower $kind]_$index]
        $inst setOrient [$row getOrient]
        $inst setLocation $x_cell $y_cell
        $inst setPlacementStatus LOCKED
        incr x_cell [[dict get $masters $kind] getWidth]
        lappend instances $inst
        switch $kind {
          TIEHIx1 { [$inst findITerm H] connect $high_net }
          TIELOx1 { [$inst findITerm L] connect $low_net }
          default {
            set net [expr {$kind in $::spare_high_inputs ? $high_net : $low_net}]
            foreach iterm [$inst getITerms] {
              if {[$iterm isInputSignal]} {
                $iterm connect $net
              }
            }
          }
        }
      }
    }
    lappend protected {*}$instances $low_net $high_net
    incr cells [llength $instances]

    # The span is taken, so no later group can use it.
    set ranges {}
    foreach range [dict get $free [$row getName]] {
      lassign $range first last
      if {$start >= $first && $start + $group_sites <= $last} {
        if {$start > $first} { lappend ranges [list $first $start] }
        if {$start + $group_sites < $last} { lappend ranges [list [expr {$start + $group_sites}] $last] }
      } else {
        lappend ranges $range
      }
    }
    dict set free [$row getName] $ranges
    incr groups
  }
}

if {!$groups} {
  utl::error FLW 985 "no spare cell group found room on the grid of $::env(SPARE_PITCH) um"
}
utl::info FLW 986 [format "%d spare groups of %d cells (%.2f um wide) on a %.1f um grid, %d cells; %d grid points over rows had no room" \
  $groups [expr {$cells / $groups}] [expr {double($group_width) / $dbu}] $::env(SPARE_PITCH) $cells $dropped]

# The power grid's global connections were made before the groups existed. Only then are the
# cells and tie nets marked dont_touch, which bars any later connection to them, so that no
# repair, buffer removal or resizing takes them.
global_connect
foreach object $protected {
  $object setDoNotTouch 1
}
