proc scan_point {object} {
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lrange [$object getAvgXY] 1 2
}

# The head's driver, or the scan input port where no buffer drives the head.
proc scan_head_point {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [scan_point [lindex [$net getBTerms] 0]]
  }
  scan_point $driver
}

proc scan_distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc scan_passes {master} {
  expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]}
}

# CHAIN SEGMENTS
# Each chain is walked back from its scan output. A segment is the run of scan flops between two
# fixed points: the scan input port's buffer or a partition's scan output at its head, the scan
# output port's buffer or a partition's scan input at its tail. Buffers and inverters between
# them, other than the two port buffers, are noted, and those left driving nothing are removed
# once the segment is stitched again.
proc scan_segments {block} {
  set segments {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [scan_passes [[[$driver getInst] getMaster] getName]]} {
      set tail [[$driver getInst] findITerm A]
      set net [$tail getNet]
    } else {
      set tail $bterm
    }
    set flops {}
    set passed {}
    set inversions 0
    set chain_segments {}
    while 1 {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        if {[lsearch -exact [lmap port [$net getBTerms] {$port getName}] "scan_in\[$chain\]"] < 0} {
          utl::error FLW 981 "scan chain $chain: net [$net getName] has no driver"
        }
        set head $net
        if {[llength $passed]} {
          set head [[[lindex $passed end] findITerm Y] getNet]
          incr inversions -[string match INV* [[[lindex $passed end] getMaster] getName]]
          set passed [lrange $passed 0 end-1]
        }
        if {$inversions % 2} {
          utl::error FLW 982 "scan chain $chain: an odd number of inverters after its scan input buffer"
        }
        lappend chain_segments [dict create chain $chain head $head tail $tail flops [lreverse $flops] passed $passed]
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {$inversions % 2} {
          utl::error FLW 982 "scan chain $chain: an odd number of inverters after [$inst getName]"
        }
        lappend flops $inst
        set net [[$inst findITerm SI] getNet]
        set inversions 0
      } elseif {[[$inst getMaster] isBlock]} {
        if {$inversions % 2} {
          utl::error FLW 982 "scan chain $chain: an odd number of inverters after [$inst getName]"
        }
        lappend chain_segments [dict create chain $chain head $net tail $tail flops [lreverse $flops] passed $passed]
        set pin [[$driver getMTerm] getName]
        regsub {scan_out} $pin scan_in input
        set tail [$inst findITerm $input]
        set net [$tail getNet]
        set flops {}
        set passed {}
        set inversions 0
      } elseif {[scan_passes $master]} {
        lappend passed $inst
        incr inversions [string match INV* $master]
        set net [[$inst findITerm A] getNet]
      } else {
        utl::error FLW 983 "scan chain $chain: [$inst getName] ($master) on the chain"
      }
      if {$net eq "NULL"} {
        utl::error FLW 981 "scan chain $chain breaks at [$inst getName]"
      }
    }
    lappend segments {*}[lreverse $chain_segments]
  }
  return $segments
}

# CLOCK OF EACH FLOP
# A flop's leaf is the net at its clock pin. Its branch is the first of the roots met on the way
# up through buffers, inverters and clock gates, or none.
proc scan_branch {net roots memo_name} {
  upvar $memo_name memo
  set path {}
  set root ""
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set name [$net getName]
    if {[info exists memo($name)]} {
      set root $memo($name)
      break
    }
    lappend path $name
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[$inst getName] in $roots} {
      set root [$inst getName]
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  foreach name $path {
    set memo($name) $root
  }
  return $root
}

# HOPS AND WIRE
# Counts the hops of the segments in their present order and estimates the scan wire from pin
# to pin. A hop between leaves is counted against the clock when its capturing leaf is later.
proc scan_hops {segments leaf branch arrival place} {
  set one_leaf 0
  set leaves 0
  set against 0
  set branches 0
  set wire 0
  foreach segment $segments {
    set point [scan_head_point [dict get $segment head]]
    set previous ""
    foreach flop [dict get $segment flops] {
      set wire [expr {$wire + [scan_distance $point [lindex [dict get $place $flop] 0]]}]
      set point [lindex [dict get $place $flop] 1]
      if {$previous ne ""} {
        set from [dict get $leaf $previous]
        set to [dict get $leaf $flop]
        if {$from eq $to} {
          incr one_leaf
        } else {
          incr leaves
          if {[dict get $arrival $from] < [dict get $arrival $to]} {
            incr against
          }
        }
        if {[dict get $branch $previous] ne [dict get $branch $flop]} {
          incr branches
        }
      }
      set previous $flop
    }
    set wire [expr {$wire + [scan_distance $point [scan_point [dict get $segment tail]]]}]
  }
  list $one_leaf $leaves $against $branches [expr {$wire / double([[ord::get_db_block] getDefUnits])}]
}

# PATHS WITHIN A LEAF
# Nearest neighbour first, from a point forward or back from a point.
proc scan_path {flops place x y {backward 0}} {
  set path {}
  set side [expr {$backward ? 1 : 0}]
  while {[llength $flops]} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $flops {
      set distance [scan_distance [list $x $y] [lindex [dict get $place $flop] $side]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lassign [lindex [dict get $place $flop] [expr {1 - $side}]] x y
    lappend path $flop
  }
  if {$backward} {
    return [lreverse $path]
  }
  return $path
}

proc scan_centre {flops place} {
  set x 0
  set y 0
  foreach flop $flops {
    lassign [lindex [dict get $place $flop] 0] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
}

proc scan_permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [scan_permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

# ORDER OF ONE SEGMENT
# The flops are grouped by branch, and within a branch by leaf, latest leaf first, so that a hop
# between leaves runs from a later clock to an earlier one. A branch is entered at its latest leaf
# and left at its earliest, so the branches are taken in the order that makes the shortest walk
# from the segment's head through the centres of those leaves to its tail. Within a leaf the
# flops follow their nearest neighbours, from the end of the leaf before. The last leaf is walked
# back from the tail, so that the segment ends beside it.
proc scan_order {segment leaf branch arrival place} {
  set groups {}
  foreach flop [dict get $segment flops] {
    dict lappend groups [dict get $branch $flop] [dict get $leaf $flop] $flop
  }
  set runs {}
  dict for {root members} $groups {
    set by_leaf {}
    foreach {name flop} $members {
      dict lappend by_leaf $name $flop
    }
    set names [lsort -command [list scan_later $arrival] [dict keys $by_leaf]]
    dict set runs $root [lmap name $names {dict get $by_leaf $name}]
  }

  set head [scan_head_point [dict get $segment head]]
  set tail [scan_point [dict get $segment tail]]
  set best ""
  foreach order [scan_permutations [dict keys $runs]] {
    set point $head
    set cost 0
    foreach root $order {
      set cost [expr {$cost + [scan_distance $point [scan_centre [lindex [dict get $runs $root] 0] $place]]}]
      set point [scan_centre [lindex [dict get $runs $root] end] $place]
    }
    set cost [expr {$cost + [scan_distance $point $tail]}]
    if {$best eq "" || $cost < $best_cost} {
      set best $order
      set best_cost $cost
    }
  }

  set groups [concat {*}[lmap root $best {dict get $runs $root}]]
  set order {}
  lassign $head x y
  set last [expr {[llength $groups] - 1}]
  set index 0
  foreach group $groups {
    if {$index == $last && $index > 0} {
      lappend order {*}[scan_path $group $place {*}$tail 1]
    } else {
      set path [scan_path $group $place $x $y]
      lappend order {*}$path
      lassign [lindex [dict get $place [lindex $path end]] 1] x y
    }
    incr index
  }
  list $order $best
}

proc scan_later {arrival first second} {
  set difference [expr {[dict get $arrival $second] - [dict get $arrival $first]}]
  if {$difference != 0} {
    return [expr {$difference > 0 ? 1 : -1}]
  }
  string compare $first $second
}

# STITCH
proc scan_stitch_segment {segment order} {
  set net [dict get $segment head]
  foreach flop $order {
    set input [$flop findITerm SI]
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
    }
    set net [[$flop findITerm QN] getNet]
  }
  set tail [dict get $segment tail]
  if {[$tail getNet] ne $net} {
    $tail disconnect
    $tail connect $net
  }
}

proc scan_remove_unloaded {buffers} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    set left {}
    foreach inst $buffers {
      set net [[$inst findITerm Y] getNet]
      set loaded [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            set loaded 1
            break
          }
        }
      }
      if {$loaded} {
        lappend left $inst
        continue
      }
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
      set changed 1
    }
    set buffers $left
  }
  return $removed
}

# SCAN ORDER AFTER THE TREE
# Every segment keeps its flops, its ends and its length, so the chains keep their ports and
# balance. roots names the clock branches whose crossings are counted and grouped, and may be
# empty where the level has a single tree.
proc order_scan_chains {roots} {
  set block [ord::get_db_block]
  set segments [scan_segments $block]

  # LEAVES AND TAPS
  set leaf {}
  set branch {}
  set place {}
  set arrival {}
  array set memo {}
  foreach segment $segments {
    foreach flop [dict get $segment flops] {
      set net [[$flop findITerm CLK] getNet]
      dict set leaf $flop [$net getName]
      dict set branch $flop [scan_branch $net $roots memo]
      dict set place $flop [list [scan_point [$flop findITerm SI]] [scan_point [$flop findITerm QN]]]
      if {![dict exists $arrival [$net getName]]} {
        set sum 0.0
        set count 0
        foreach iterm [$net getITerms] {
          if {[[$iterm getMTerm] getName] ne "CLK" || ![string match *DF* [[[$iterm getInst] getMaster] getName]]} continue
          set sum [expr {$sum + [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]}]
          incr count
        }
        dict set arrival [$net getName] [expr {$sum / $count}]
      }
    }
  }
  set times [dict values $arrival]
  set flop_count [dict size $leaf]
  set segment_count [llength [lsearch -all -inline -not [lmap segment $segments {llength [dict get $segment flops]}] 0]]
  set taps [llength [lsearch -all -inline -not [lsort -unique [dict values $branch]] ""]]
  utl::info FLW 980 [format "scan order: %d flops in %d segments, %d leaves at %.1f to %.1f ps at SS, %d taps" \
    $flop_count $segment_count [dict size $arrival] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $taps]

  lassign [scan_hops $segments $leaf $branch $arrival $place] one_leaf leaves against branches wire
  utl::info FLW 980 [format "scan order before: hops on one leaf %d, between leaves %d (%d from an earlier to a later clock), between taps %d, scan wire %.0f um" \
    $one_leaf $leaves $against $branches $wire]

  # NEW ORDER
  set units [expr {double([$block getDefUnits])}]
  set report [open $::env(REPORTS_DIR)/4_scan_order.txt w]
  set ordered {}
  set passed {}
  foreach segment $segments {
    if {![llength [dict get $segment flops]]} {
      lappend ordered $segment
      continue
    }
    lassign [scan_order $segment $leaf $branch $arrival $place] order taken
    scan_stitch_segment $segment $order
    lappend passed {*}[dict get $segment passed]
    dict set segment flops $order
    lappend ordered $segment
    set tail [dict get $segment tail]
    set end [expr {[string match *dbBTerm* $tail] ? [$tail getName] : "[[$tail getInst] getName]/[[$tail getMTerm] getName]"}]
    set first [scan_distance [scan_head_point [dict get $segment head]] [lindex [dict get $place [lindex $order 0]] 0]]
    set last [scan_distance [lindex [dict get $place [lindex $order end]] 1] [scan_point $tail]]
    puts $report [format "chain %2d to %-22s %5d flops  %4d leaves  first hop %5.1f um  last hop %5.1f um  taps %s" \
      [dict get $segment chain] $end [llength $order] [llength [lsort -unique [lmap flop $order {dict get $leaf $flop}]]] \
      [expr {$first / $units}] [expr {$last / $units}] [join $taken " > "]]
    set previous ""
    foreach flop $order {
      if {$previous ne "" && [dict get $branch $previous] ne [dict get $branch $flop]} {
        puts $report [format "  tap crossing %s (%.1f ps) to %s (%.1f ps)" [$previous getName] \
          [dict get $arrival [dict get $leaf $previous]] [$flop getName] [dict get $arrival [dict get $leaf $flop]]]
      }
      set previous $flop
    }
  }
  close $report
  set removed [scan_remove_unloaded [lsort -unique $passed]]

  lassign [scan_hops $ordered $leaf $branch $arrival $place] one_leaf leaves against branches wire
  utl::info FLW 980 [format "scan order after: hops on one leaf %d, between leaves %d (%d from an earlier to a later clock), between taps %d, scan wire %.0f um, %d buffers removed" \
    $one_leaf $leaves $against $branches $wire $removed]
  estimate_parasitics -placement
}
