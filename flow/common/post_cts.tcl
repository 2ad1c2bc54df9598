# MACRO CLOCKS
# Each SRAM gets a clock buffer of its own, a copy of the leaf buffer nearest to its clock
# pins and driven by the same net, so that it is clocked at the depth of the registers. Hung
# on a leaf net itself, an SRAM slowed the clock edges of that leaf's flops past 60 ps at TT.
# Only leaves on the free clock serve: behind another register group's clock gate, an SRAM would
# be clocked only when that group is.
proc behind_gate {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  utl::error FLW 940 "clock net [$net getName]: no root within 40 cells"
}

set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![string match *DF* [[$inst getMaster] getName]]} continue
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [dict exists $leaves $net]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL" && ![behind_gate $net]} {
    dict set leaves $net [$driver getInst]
  }
}


# BUFFER PLACEMENT
# A macro clock buffer switches both SRAM clock pins every cycle. Left at the end of a row
# beside the SRAM, it was the worst point of the static drop, because that rail end is fed
# from one side only, by a via stack 1.7 um away. Each buffer is placed over the core M5
# strap pair nearest to its pins instead, and held there once repair has sized it.
proc place_on_strap {block buffer x y status {required 1}} {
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
      return 1
    }
  }
  set message "no free sites over the strap pair at [expr {double($pair_center) / [$block getDefUnits]}] um for [$buffer getName]"
  if {$required} {
    utl::error FLW 933 $message
  }
  utl::warn FLW 936 "$message, left in place"
  return 0
}

set macro_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry macro inst pin
  dict lappend macro_pins $macro [$inst findITerm $pin]
}

# An SRAM whose clocks come through gates has them hung where the buffer would be, on the net
# that drives the nearest leaf buffer, so that the gate takes the leaf buffer's place in the
# tree. Each SRAM clock pin loads 25 fF, on which the inferred ICGx1 clocked the SRAMs 150 ps
# after the registers at SS; the gates are sized below, once the tree is timed. They switch the
# SRAM's clock pins, so they take the buffer's place over the straps.
set count 0
set buffer_pins {}
set ::sram_gates {}
dict for {macro iterms} $macro_pins {
  set gates {}
  foreach iterm $iterms {
    if {[$iterm getInst] ne $macro} {
      lappend gates [$iterm getInst]
    }
  }
  set pins $iterms
  if {[llength $gates]} {
    set pins {}
    foreach gate $gates {
      foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$pin getInst] eq $macro} {
          lappend pins $pin
        }
      }
    }
  }
  set x 0
  set y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]

  set best ""
  set best_distance inf
  dict for {net leaf} $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_net $net
      set best_distance $distance
    }
  }

  if {[llength $gates]} {
    foreach iterm $iterms {
      $iterm connect [[$best findITerm A] getNet]
    }
    foreach gate $gates {
      dict set ::sram_gates $gate $best_net
    }
    foreach gate $gates {
      place_on_strap $block $gate $x $y PLACED
      dict set buffer_pins $gate [list $x $y]
    }
    utl::info FLW 937 "[$macro getName]: clock gates [join [lmap gate $gates {$gate getName}] {, }] on the net of leaf [$best getName]"
    continue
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
  if {[place_on_strap $block $inst $center_x $center_y PLACED 0]} {
    dict set buffer_pins $inst [list $center_x $center_y]
    utl::info FLW 935 "[$inst getName] moved from a rail end onto the strap pair"
  }
}

# CONSTRAINTS
# The port budgets take their reference register from the built tree, so the SDC is read again.
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
estimate_parasitics -placement

# SRAM CLOCK GATES
# Each gate takes the size, and the net among the leaf buffer's input and the input of the buffer
# ahead of it, whose SRAM clock pin comes nearest the mean late arrival of the flops on that leaf
# at the slow corner. On the leaf buffer's input the largest gate still clocked the SRAMs 20 to
# 28 ps after the registers, and the timing view's insertion delay, which the top balances the
# partition by, follows the latest clock pin.
set gate_masters [lmap name {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5} {[ord::get_db] findMaster ${name}_ASAP7_75t_L}]
dict for {gate leaf_net} $::sram_gates {
  set sum 0.0
  set flops 0
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[string match *DF* [[[$iterm getInst] getMaster] getName]]} {
        set sum [expr {$sum + [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]}]
        incr flops
      }
    }
  }
  if {!$flops} {
    utl::error FLW 938 "[$gate getName]: no flops on leaf net [$leaf_net getName]"
  }
  set target [expr {$sum / $flops}]
  set sram_pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend sram_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set nets {}
  set net $leaf_net
  foreach level {1 2} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
    set net [[[$driver getInst] findITerm A] getNet]
    if {[behind_gate $net] || [$net getFirstOutput] eq "NULL"} break
    lappend nets $net
  }
  set clock_pin [$gate findITerm CLK]
  set best ""
  foreach net $nets {
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    foreach master $gate_masters {
      $gate swapMaster $master
      set arrival [get_property [lindex $sram_pins 0] arrival_max_rise]
      if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
        set best [list $net $master]
        set best_arrival $arrival
      }
    }
  }
  lassign $best net master
  $clock_pin disconnect
  $clock_pin connect $net
  $gate swapMaster $master
  estimate_parasitics -placement
  utl::info FLW 939 [format "%s: %s on %s, SRAM clock at %.1f ps against the leaf's flops at %.1f ps" \
    [$gate getName] [$master getName] [$net getName] $best_arrival $target]
}

# SCAN ORDER
# The chains were stitched by location before the tree, so most hops joined flops behind
# different clock gates and took hold buffers. With the tree built they are ordered by leaf.
source $::env(PROJECT_ROOT)/flow/common/scan_reorder.tcl
order_scan_chains {}

# PORT REGISTERS
# The port registers must stand within 10 ps of each other, since the top balances the partition
# by one insertion delay. The tree builder bounds the whole tree's skew, not theirs: on one build
# it clocked the drain's gated output registers 10 to 16 ps before the free input registers at
# SS. Each buffer or gate that drives port registers takes, among the sizes that keep the edges
# at its loads within its limit, the one whose port registers come nearest the median of all
# port registers over SS and FF.
set_propagated_clock [all_clocks]
set data_inputs [lmap port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk scan_en} || [string match scan_in* $name]} continue
  set port
}]
set port_cells [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set port_drivers {}
set port_done {}
foreach cell $port_cells {
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match *DF* [[$inst getMaster] getName]] || [dict exists $port_done $name]} continue
  dict set port_done $name 1
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    dict lappend port_drivers [$driver getInst] [get_pins $name/CLK]
  }
}

proc port_offset {pins slow_target fast_target} {
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
    set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
  }
  set count [llength $pins]
  list [expr {$slow / $count - $slow_target}] [expr {$fast / $count - $fast_target}]
}

proc port_spread {pins property} {
  set times [lmap pin $pins {get_property $pin $property}]
  expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}

proc median {values} {
  lindex [lsort -real $values] [expr {[llength $values] / 2}]
}

proc load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
    }
  }
  return $worst
}

set port_pins [concat {*}[dict values $port_drivers]]
set slow_target [median [lmap pin $port_pins {get_property $pin arrival_max_rise}]]
set fast_target [median [lmap pin $port_pins {get_property $pin arrival_min_rise}]]
set spread_before [list [port_spread $port_pins arrival_max_rise] [port_spread $port_pins arrival_min_rise]]
set buffer_masters [lmap name {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} \
  {[ord::get_db] findMaster ${name}_ASAP7_75t_L}]
set gate_masters [lmap name {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5} {[ord::get_db] findMaster ${name}_ASAP7_75t_L}]
set ::port_slew_ps 35.0
set resized 0

proc group_cost {groups slow_target fast_target} {
  set worst 0.0
  foreach pins $groups {
    foreach value [port_offset $pins $slow_target $fast_target] {
      set worst [expr {max($worst, abs($value))}]
    }
  }
  return $worst
}

# The size among masters for inst whose groups of port registers come nearest the targets.
proc size_for_ports {inst masters groups slow_target fast_target} {
  set limit [expr {max($::port_slew_ps, [load_slew $inst])}]
  set best [list [group_cost $groups $slow_target $fast_target] [$inst getMaster]]
  foreach master $masters {
    $inst swapMaster $master
    if {[load_slew $inst] > $limit} continue
    set cost [group_cost $groups $slow_target $fast_target]
    if {$cost < [lindex $best 0] - 0.2} {
      set best [list $cost $master]
    }
  }
  $inst swapMaster [lindex $best 1]
  return [lindex $best 0]
}

# A free leaf that its own sizes leave late or early gets the buffer above it sized as well,
# judged over every port register group below that buffer.
foreach round {1 2 3} {
  dict for {driver pins} $port_drivers {
    if {[group_cost [list $pins] $slow_target $fast_target] <= 2.0} continue
    set masters [expr {[string match ICG* [[$driver getMaster] getName]] ? $gate_masters : $buffer_masters}]
    set before [$driver getMaster]
    size_for_ports $driver $masters [list $pins] $slow_target $fast_target
    if {[$driver getMaster] ne $before} {
      incr resized
    }
  }
  set parents {}
  dict for {driver pins} $port_drivers {
    set input [$driver findITerm A]
    if {$input eq "NULL"} continue
    set parent [[$input getNet] getFirstOutput]
    if {$parent eq "NULL" || [[$parent getInst] findITerm A] eq "NULL"} continue
    dict lappend parents [$parent getInst] $pins
  }
  dict for {parent groups} $parents {
    if {[group_cost $groups $slow_target $fast_target] <= 2.0} continue
    set before [$parent getMaster]
    size_for_ports $parent $buffer_masters $groups $slow_target $fast_target
    if {[$parent getMaster] ne $before} {
      incr resized
    }
  }
}
utl::info FLW 941 [format "port registers: %d on %d drivers, spread %.1f / %.1f ps at SS / FF before, %.1f / %.1f ps after; %d sizes changed" \
  [llength $port_pins] [dict size $port_drivers] {*}$spread_before [port_spread $port_pins arrival_max_rise] \
  [port_spread $port_pins arrival_min_rise] $resized]

# CONSTRAINTS AGAIN
# The port budgets count from the register nearest the mean clock arrival, chosen when the SDC is
# read. The steps above move clocks, and with the register chosen before them the top's port
# paths took 25 to 80 ps more hold padding at FF than they needed, so the SDC is read once more.
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
dict for {buffer pins} $buffer_pins {
  if {![place_on_strap $block $buffer {*}$pins FIRM 0]} continue
  lassign [$buffer getLocation] buffer_x buffer_y
  utl::info FLW 934 [format "%s (%s) at %.3f %.3f over the strap pair" [$buffer getName] \
    [[$buffer getMaster] getName] [expr {double($buffer_x) / [$block getDefUnits]}] [expr {double($buffer_y) / [$block getDefUnits]}]]
}
detailed_placement
