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
# A mouth register, any other register on the port paths of one partition, and a gate whose
# registers are all of one mouth, goes to the tap of its partition's column wherever it was
# placed, so that a partition and its mouth share the whole trunk. Every other clock pin on the
# port's net goes to the tap of the nearest column.
proc nearest_column {x columns} {
  set nearest 0
  for {set index 1} {$index < [llength $columns]} {incr index} {
    if {abs($x - [lindex $columns $index]) < abs($x - [lindex $columns $nearest])} {
      set nearest $index
    }
  }
  return $nearest
}

# The mouth (g_mouth[b]) that an instance belongs to, by its name, or nothing. Names keep the
# hierarchy's escaped brackets.
proc name_mouth {name} {
  if {[regexp {^g_mouth\\\[(\d+)\\\]\.} $name -> index]} {
    return $index
  }
  return ""
}

# Top registers on a partition's port paths, through any logic, by instance name, with the index
# of the one partition that they serve. These hang on that partition's tap too.
proc partition_port_registers {} {
  set found {}
  foreach bank [get_cells u_bank*] {
    regexp {^u_bank(\d+)$} [get_full_name $bank] -> index
    foreach pin [get_pins -of_objects $bank] {
      set port [get_property $pin lib_pin_name]
      if {$port in {clk scan_en} || [string match scan_* $port]} continue
      if {[get_property $pin direction] eq "output"} {
        set cells [get_fanout -from $pin -endpoints_only -only_cells]
      } else {
        set cells [get_fanin -to $pin -startpoints_only -only_cells]
      }
      foreach cell $cells {
        if {[get_property $cell is_macro] || ![get_property $cell is_sequential]} continue
        dict set found [get_full_name $cell] $index 1
      }
    }
  }
  set ::port_register_bank {}
  dict for {name banks} $found {
    if {[dict size $banks] == 1} {
      dict set ::port_register_bank [string map {[ \\[ ] \\]} $name] [dict keys $banks]
    }
  }
}
partition_port_registers

proc register_mouth {inst} {
  if {[dict exists $::port_register_bank [$inst getName]]} {
    return [dict get $::port_register_bank [$inst getName]]
  }
  name_mouth [$inst getName]
}

proc mouth_of {inst} {
  set mouth [register_mouth $inst]
  if {$mouth ne "" || ![string match ICG* [[$inst getMaster] getName]]} {
    return $mouth
  }
  set found {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set mouth [register_mouth [$iterm getInst]]
    if {$mouth eq ""} {
      return ""
    }
    dict set found $mouth 1
  }
  if {[dict size $found] != 1} {
    return ""
  }
  return [dict keys $found]
}

set mouth_columns {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  regexp {^u_bank(\d+)$} [$inst getName] -> index
  set box [$inst getBBox]
  dict set mouth_columns $index [nearest_column [expr {([$box xMin] + [$box xMax]) / 2}] $columns]
}
if {[dict size $mouth_columns] != 8} {
  utl::error FLW 84 "Expected eight partitions on the clock, found [dict size $mouth_columns]."
}

set sinks [dict create]
set moved 0
set mouth_sinks 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set nearest [nearest_column [expr {([$box xMin] + [$box xMax]) / 2}] $columns]
  set mouth [mouth_of $inst]
  if {$mouth ne ""} {
    set column [dict get $mouth_columns $mouth]
    incr mouth_sinks
    if {$column != $nearest} {
      incr moved
    }
    set nearest $column
  }
  dict lappend sinks $nearest $iterm
}
utl::info FLW 85 "$mouth_sinks mouth clock pins on their partition's tap, $moved of them nearer another column"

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
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]] && [string match u_texture_pipe.* [$inst getName]]} {
        $iterm connect $half_net
      } else {
        $iterm connect $tap_net
      }
    }
    lappend tap_nets [$tap_net getName]
    utl::info FLW 31 "clock tap $column at [ord::dbu_to_microns [lindex $columns $column]] um: [llength [dict get $sinks $column]] clock pins"
  }
}

# TRUNK WIRES
# The trunk's nets keep two free tracks on each side on M6 and M7 (spacing 0.16 um, five times
# the layer's) at the default width. Beside the spine's signal wires they had carried 2.7 times
# release 1.2's coupling. Double width (0.064 um) is not in the width table of M6 and M7, and the
# router writes such wire as taper without the rule's spacing. The next legal width, 0.16 um, is
# kept but raised every trunk net above release 1.2's capacitance per micron. One free track took
# about 10 ps less off the taps, and three added ground capacitance for no gain.
create_ndr -name clk_trunk -spacing {M6:M7 *5}
set trunk_nets {}
foreach net [$block getNets] {
  if {[regexp {^(clk|clk_trunk_.*_out)$} [$net getName]]} {
    assign_ndr -ndr clk_trunk -net [$net getName]
    lappend trunk_nets [$net getName]
  }
}
utl::info FLW 100 "clock trunk rule clk_trunk on [llength $trunk_nets] nets: [join $trunk_nets {, }]"

# TREES
# Synthesis gives each clock gate that it infers 4 to 16 registers of one group, spread over up
# to 190 um. Built by the tree builder as trees of their own, such gates' nets got one to five
# buffer levels each, and the registers below the taps spread over 43 ps at SS; hold repair then
# took 16,000 buffers and global routing overflowed. Driving its registers itself, even the
# largest ICG left edges of 27 to 128 ps. So each such gate drives leaf buffers, one for each
# cluster of its registers whose clock pins span at most ::leaf_span_um, and the gate stands at
# the centre of its leaves: every gated register is then one gate and one buffer below its tap.
# The tree builder balances a gate by the tree that stands behind it, and leaves a gated net
# that it is not given as it stands. Only a gate with more registers, the texture stage 2 gate
# with 256, gets a tree of its own, built first. The taps' trees are then built once, the gates
# and leaves are sized, the mean lead of the free registers over the gated ones in each tap is
# measured, and the flow builds the taps' trees again with that much latency asked of each tap's
# free registers and partition clock pins, which the tree builder builds as skew. Among a tap's
# sinks the texture gate drew the partitions' clock pins a level deeper into the tree, 17 ps late,
# so it waits on the trunk until post_cts.tcl gives it its own branch.
# A gate whose leaves lie further apart than ::gate_site_um is copied, one gate for each site of
# leaves, with the same enable, and every gate that moves to its leaves is clocked from the tap
# nearest its new place, unless it serves a mouth or the texture pipe. On one placement return
# FIFO gates chosen for tap 2 beside their partition drove leaves up to 300 um away at the west
# edge: tap 2's tree reached across two columns, and its registers stood 50 to 70 ps after
# those of the other taps.
set ::gate_slew_ps 30.0
set ::leaf_span_um 20.0
set ::gate_site_um 60.0
set split_gates {}
set clones 0
set retapped 0
# The registers of a gate in clusters whose clock pins span at most span database units (width
# plus height), each split at its median across its longer side.
proc leaf_clusters {pins span} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $pins] < 2} {
    return [list $pins]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  concat [leaf_clusters [lrange $sorted 0 [expr {$half - 1}]] $span] [leaf_clusters [lrange $sorted $half end] $span]
}

set leaf_masters [lmap name {BUFx4 BUFx6f BUFx8 BUFx12 BUFx16f BUFx24} {[ord::get_db] findMaster ${name}_ASAP7_75t_L}]
set gated_nets {}
set leaves {}
set index 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  set x 0
  set y 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    incr sinks
  }
  if {$sinks > 16} {
    lappend gated_nets [$net getName]
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
  set groups [leaf_clusters $pins [expr {$::leaf_span_um * [$block getDbUnitsPerMicron]}]]
  set centres {}
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / [llength $group]}]
    lappend centres [list $group $x $y]
  }
  set sites [leaf_clusters $centres [expr {$::gate_site_um * [$block getDbUnitsPerMicron]}]]
  set source [[$inst findITerm CLK] getNet]
  set keep_source [expr {[mouth_of $inst] ne "" || [$source getName] ni $tap_nets}]
  $output disconnect
  set site_index -1
  foreach site $sites {
    incr site_index
    set gate $inst
    if {$site_index > 0} {
      set gate [odb::dbInst_create $block [$inst getMaster] "[string map {$ _} [$inst getName]]_site_$site_index"]
      foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin_name ne "CLK" && [$iterm getNet] ne "NULL"} {
          [$gate findITerm $pin_name] connect [$iterm getNet]
        }
      }
      incr clones
    }
    set leaf_net [odb::dbNet_create $block clk_gate_leaf_${index}_in]
    $leaf_net setSigType CLOCK
    [$gate findITerm GCLK] connect $leaf_net
    set gate_x 0
    set gate_y 0
    foreach centre $site {
      lassign $centre group x y
      set leaf [odb::dbInst_create $block [lindex $leaf_masters 2] clk_gate_leaf_$index]
      [$leaf findITerm A] connect $leaf_net
      if {[llength $groups] == 1} {
        set leaf_output $net
      } else {
        set leaf_output [odb::dbNet_create $block clk_gate_leaf_${index}_out]
        $leaf_output setSigType CLOCK
        foreach pin $group {
          set iterm [lindex $pin 0]
          $iterm disconnect
          $iterm connect $leaf_output
        }
      }
      [$leaf findITerm Y] connect $leaf_output
      $leaf setLocation [expr {$x - [[$leaf getMaster] getWidth] / 2}] [expr {$y - [[$leaf getMaster] getHeight] / 2}]
      $leaf setPlacementStatus PLACED
      lappend leaves $leaf
      incr gate_x $x
      incr gate_y $y
      incr index
    }
    set gate_x [expr {$gate_x / [llength $site]}]
    set gate_y [expr {$gate_y / [llength $site]}]
    set clock_net $source
    if {!$keep_source} {
      set clock_net [$block findNet [lindex $tap_nets [nearest_column $gate_x $columns]]]
    }
    if {$clock_net ne $source} {
      incr retapped
    }
    if {$site_index > 0 || $clock_net ne $source} {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $clock_net
    }
    $gate setLocation [expr {$gate_x - [[$gate getMaster] getWidth]}] [expr {$gate_y - [[$gate getMaster] getHeight] / 2}]
    $gate setPlacementStatus PLACED
    if {[llength $site] > 1} {
      lappend split_gates $gate
    }
  }
  if {[llength $groups] > 1} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 101 "$clones copies of clock gates for leaves more than $::gate_site_um um apart, $retapped gates on another tap"
global_connect
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets
utl::info FLW 33 "[llength $gated_nets] gated trees built ahead of the taps"
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $tap_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Gate and leaf buffer sizes, with the taps' trees standing so that each gate sees a real edge.
# A gate with several leaf buffers takes the smallest ICG whose edge at them stays within
# ::gate_slew_ps.
set gate_masters [lmap name {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5} {[ord::get_db] findMaster ${name}_ASAP7_75t_L}]
set gate_sizes {}
foreach gate $split_gates {
  set pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  foreach master $gate_masters {
    $gate swapMaster $master
    set worst 0.0
    foreach pin $pins {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $::gate_slew_ps} break
  }
  dict incr gate_sizes [[$gate getMaster] getName]
}
set sizes {}
foreach leaf $leaves {
  set pins {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  foreach master $leaf_masters {
    $leaf swapMaster $master
    set worst 0.0
    foreach pin $pins {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $::gate_slew_ps} break
  }
  dict incr sizes [[$leaf getMaster] getName]
}

# Leaf delays. Sized for their edges alone, the leaves put their registers 15 to 40 ps after
# their gates' clock pins, and the mouth registers of one partition spread over 21 ps at SS,
# against 15 ps allowed each side of the partition's mean. Each leaf then takes the size, among
# those that keep its edges within ::gate_slew_ps, whose registers' mean arrival after the gate's
# clock pin comes nearest the median over all leaves.
proc leaf_delay {leaf pins} {
  set gate [[[$leaf findITerm A] getNet] getFirstOutput]
  set start [get_property [get_pins "[[$gate getInst] getName]/CLK"] arrival_max_rise]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins] - $start}
}
set leaf_pins {}
set delays {}
foreach leaf $leaves {
  set pins {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  dict set leaf_pins $leaf $pins
  lappend delays [leaf_delay $leaf $pins]
}
set delays [lsort -real $delays]
set median [lindex $delays [expr {[llength $delays] / 2}]]
set before [format "%.1f to %.1f ps" [lindex $delays 0] [lindex $delays end]]
set delays {}
set sizes {}
foreach leaf $leaves {
  set pins [dict get $leaf_pins $leaf]
  set best [$leaf getMaster]
  set best_error inf
  foreach master $leaf_masters {
    $leaf swapMaster $master
    set worst 0.0
    foreach pin $pins {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $::gate_slew_ps && $master ne [lindex $leaf_masters end]} continue
    set error [expr {abs([leaf_delay $leaf $pins] - $median)}]
    if {$error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  $leaf swapMaster $best
  lappend delays [leaf_delay $leaf $pins]
  dict incr sizes [$best getName]
}
set delays [lsort -real $delays]
utl::info FLW 40 [format "leaf delays after their gates %s, now %.1f to %.1f ps against a median of %.1f ps" \
  $before [lindex $delays 0] [lindex $delays end] $median]
utl::info FLW 35 "[llength $leaves] leaf buffers below the inferred clock gates: [join [lmap {master count} $sizes {list $count $master}] {, }]"
utl::info FLW 38 "[llength $split_gates] gates with more than one leaf buffer: [join [lmap {master count} $gate_sizes {list $count $master}] {, }]"

# The clock pins below each tap, free (flops and partitions) and behind a gate.
proc tap_sinks {tap_net} {
  set free {}
  set gated {}
  set queue [list [list [[ord::get_db_block] findNet $tap_net] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net behind
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [string match *DF* $master]} {
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$behind} {
          lappend gated $pin
        } elseif {[[$inst getMaster] isBlock]} {
          lappend free [list $pin partition]
        } else {
          lappend free [list $pin flop]
        }
      } elseif {[string match ICG* $master]} {
        lappend queue [list [[$inst findITerm GCLK] getNet] 1]
      } elseif {[$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"} {
        lappend queue [list [[$inst findITerm Y] getNet] $behind]
      }
    }
  }
  return [list $free $gated]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / max(1, [llength $pins])}
}

# A mouth's free registers are asked for the lead of that mouth's own gated registers, so that the
# mouth stands together, and the rest for the lead over the tap.
proc pin_mouth {pin} {
  register_mouth [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
}

foreach tap_net $tap_nets {
  lassign [tap_sinks $tap_net] free gated
  set free_flops [lmap entry $free {if {[lindex $entry 1] ne "flop"} continue; lindex $entry 0}]
  set lead [expr {[mean_arrival $gated] - [mean_arrival $free_flops]}]
  if {![llength $gated] || $lead < 0.0} {
    set lead 0.0
  }
  set mouth_gated {}
  foreach pin $gated {
    set mouth [pin_mouth $pin]
    if {$mouth ne ""} {
      dict lappend mouth_gated $mouth $pin
    }
  }
  set mouth_free {}
  foreach pin $free_flops {
    set mouth [pin_mouth $pin]
    if {$mouth ne ""} {
      dict lappend mouth_free $mouth $pin
    }
  }
  set mouth_leads {}
  dict for {mouth pins} $mouth_free {
    if {![dict exists $mouth_gated $mouth]} continue
    dict set mouth_leads $mouth [expr {max(0.0, [mean_arrival [dict get $mouth_gated $mouth]] - [mean_arrival $pins])}]
  }
  foreach entry $free {
    lassign $entry pin kind
    set latency $lead
    if {$kind eq "partition"} {
      set latency [expr {$latency + $::partition_pin_latency}]
    } else {
      set mouth [pin_mouth $pin]
      if {[dict exists $mouth_leads $mouth]} {
        set latency [dict get $mouth_leads $mouth]
      }
    }
    set_clock_latency $latency $pin
  }
  dict for {mouth mouth_lead} $mouth_leads {
    utl::info FLW 91 [format "%s: free registers of mouth %d asked for %.1f ps" $tap_net $mouth $mouth_lead]
  }
  utl::info FLW 34 [format "%s: %d free and %d gated sinks, free registers asked for %.1f ps" $tap_net \
    [llength $free] [llength $gated] $lead]
}
unset_propagated_clock [all_clocks]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tap_nets}"
