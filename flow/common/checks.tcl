proc check_constraints {files} {
  # An SDC object that matches nothing is only a warning when the file is read, so the files
  # are read again here and those warnings are counted.
  utl::teeStringBegin
  foreach sdc $files {
    read_sdc $sdc
  }
  set text [utl::teeStringEnd]
  set unmatched [regexp -all -line {STA-03(49|51|54|61|63|66)|STA-0471} $text]
  if {$unmatched} {
    utl::error FLW 910 "$unmatched constraints in $files match nothing"
  }

  if {![check_setup -verbose]} {
    utl::error FLW 911 "check_setup found unconstrained or unclocked paths"
  }

  utl::redirectStringBegin
  report_checks -unconstrained -format end -group_path_count 1
  set text [utl::redirectStringEnd]
  if {[regexp {unconstrained} $text]} {
    utl::error FLW 912 "some endpoints are unconstrained"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::warn FLW 913 "$name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::warn FLW 914 "$name lies outside the core"
      incr faults
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]
        || [$box xMin] % $grid || [$box yMin] % $grid} {
      utl::warn FLW 915 "$name is off the placement grid"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::warn FLW 916 "$name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name $box
  }
  if {$faults} {
    utl::error FLW 917 "$faults macro placement faults"
  }
}

proc check_supplies {{stage placed}} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::warn FLW 918 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        incr faults
      }
    }
  }
  if {$faults} {
    utl::error FLW 919 "$faults supply pins are unconnected"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      # Before legal placement the cells' rails are not yet on the grid, so only the grid is checked.
      if {$stage eq "placed"} {
        check_power_grid -net [$net getName]
      } else {
        check_power_grid -net [$net getName] -floorplanning
      }
    }
  }
}
