# CLOCK TRUNK
# The clock enters at the west end of the spine. A buffered trunk runs along the spine's centre
# line to the middle of the die and splits twice, with equal wire to each of four taps, one in
# the spine at each partition column. Each tap takes both partitions of its column and every
# top register and clock gate nearest that column, so that a partition and its mouth share the
# whole trunk. The tree builder then builds one tree under each tap, with the partitions' clock
# pins early by their insertion delay.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# PARTITION COLUMNS
set columns {}
set north_bottom {}
set south_top {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict set columns [expr {([$box xMin] + [$box xMax]) / 2}] 1
  if {[$inst getOrient] eq "R0"} {
    lappend north_bottom [$box yMin]
  } else {
    lappend south_top [$box yMax]
  }
}
set columns [lsort -integer [dict keys $columns]]
if {[llength $columns] != 4} {
  utl::error FLW 30 "Expected four partition columns on the clock, found [llength $columns]."
}
set spine_y [expr {([tcl::mathfunc::min {*}$north_bottom] + [tcl::mathfunc::max {*}$south_top]) / 2}]

# A buffer of the trunk at a point, driving a new net.
proc trunk_buffer {master name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  return $output
}

# SINKS BY COLUMN
# Every clock pin on the port's net goes to the tap of the nearest column.
set sinks [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest 0
  for {set index 1} {$index < 4} {incr index} {
    if {abs($x - [lindex $columns $index]) < abs($x - [lindex $columns $nearest])} {
      set nearest $index
    }
  }
  dict lappend sinks $nearest $iterm
}

# TRUNK
# Repeaters every 80 um or less from the port to the middle, then one split to the middle of each
# half and one to each column.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [$port_box xMax]
set middle [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]
set step [ord::microns_to_dbu 80.0]
set count [expr {int(ceil(double($middle - $port_x) / $step))}]
set net $clock_net
for {set index 1} {$index < $count} {incr index} {
  set x [expr {$port_x + ($middle - $port_x) * $index / $count}]
  set net [trunk_buffer $trunk_master clk_trunk_$index $x $spine_y $net]
}
set middle_net [trunk_buffer $trunk_master clk_trunk_middle $middle $spine_y $net]

set tap_nets {}
foreach half {0 1} {
  set west [lindex $columns [expr {2 * $half}]]
  set east [lindex $columns [expr {2 * $half + 1}]]
  set half_net [trunk_buffer $trunk_master clk_trunk_half_$half [expr {($west + $east) / 2}] $spine_y $middle_net]
  foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set tap_net [trunk_buffer $trunk_master clk_tap_$column [lindex $columns $column] $spine_y $half_net]
    foreach iterm [dict get $sinks $column] {
      $iterm disconnect
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        $iterm connect $half_net
      } else {
        $iterm connect $tap_net
      }
    }
    lappend tap_nets [$tap_net getName]
    utl::info FLW 31 "clock tap $column at [ord::dbu_to_microns [lindex $columns $column]] um: [llength [dict get $sinks $column]] clock pins"
  }
}

# TREES
# The tree builder builds only the nets that it is given, so the gated nets of the clock gates
# are listed with the taps. Among a tap's sinks the gates drew the partitions' clock pins a level
# deeper into the tree, 17 ps late, so they wait on the trunk until post_cts.tcl gives them their
# own branch.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
foreach net $gated_nets {
  lappend tap_nets [$net getName]
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tap_nets}"
