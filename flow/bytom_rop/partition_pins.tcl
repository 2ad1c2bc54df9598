# PARTITION CLOCK PINS
# cts_pre.tcl asks the tree for each partition's clock pin early, and a delay buffer at the pin
# (clk_delay_u_bankN) then brings the partition's mean register arrival to the middle of its
# port registers at the top. The buffer's size is chosen on the worst of the slow and the fast
# corner, because a trim chosen at SS alone left the mouth 5 ps off at FF. With both corners
# loaded, a late arrival is the slow corner's and an early arrival the fast corner's, and the
# partition's own mean register arrival comes from its views of those corners. Needs
# clock_taps.tcl. The flow sources these files inside procedures, so shared names are global.
set ::partition_delay_masters [concat $::delay_masters $::driver_masters]

proc read_clock_view {corner} {
  set file [open $::env(BANK_VIEWS)/rop_bank_${corner}_clock.txt]
  set values [read $file]
  close $file
  return $values
}
set ::bank_late_mean [dict get [read_clock_view slow] register_clock_late_mean_ps]
set fast_view [read_clock_view fast]
set ::bank_early_mean [expr {2.0 * [dict get $fast_view register_clock_mean_ps] \
  - [dict get $fast_view register_clock_late_mean_ps]}]

proc partitions {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }
}

# The clock pins of the top's flops on a partition's port paths, through any logic, as the skew
# rule takes them.
proc port_register_clocks {bank} {
  set name [$bank getName]
  if {[info exists ::port_register_cache($name)]} {
    return $::port_register_cache($name)
  }
  set found {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set port [get_property $pin lib_pin_name]
    if {$port in {clk scan_en} || [string match scan_* $port]} continue
    if {[get_property $pin direction] eq "output"} {
      set cells [get_fanout -from $pin -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $pin -startpoints_only -only_cells]
    }
    foreach cell $cells {
      if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
      if {![get_property $cell is_sequential]} continue
      dict set found [get_full_name $cell] [get_pins -of_objects $cell -filter "is_clock == 1"]
    }
  }
  if {![dict size $found]} {
    utl::error FLW 956 "no top register on the port paths of $name"
  }
  set ::port_register_cache($name) [dict values $found]
  return $::port_register_cache($name)
}

# The middle of a partition's port registers and half their spread, late at SS and early at FF.
proc port_register_window {bank} {
  set late [lmap pin [port_register_clocks $bank] {get_property $pin arrival_max_rise}]
  set early [lmap pin [port_register_clocks $bank] {get_property $pin arrival_min_rise}]
  set window {}
  foreach times [list $late $early] {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend window [expr {($low + $high) / 2.0}] [expr {($high - $low) / 2.0}]
  }
  return $window
}

# How far the partition's mean register arrival stands from the middle of its port registers, at
# SS and at FF: positive where the partition is early.
proc partition_offsets {bank {window {}}} {
  if {$window eq ""} {
    set window [port_register_window $bank]
  }
  lassign $window slow_middle - fast_middle -
  set pin [get_pins [$bank getName]/clk]
  list [expr {$slow_middle - [get_property $pin arrival_max_rise] - $::bank_late_mean}] \
    [expr {$fast_middle - [get_property $pin arrival_min_rise] - $::bank_early_mean}]
}

# The farthest port register from the partition's mean over both corners, the rule's quantity.
proc partition_cost {bank window} {
  lassign $window - slow_half - fast_half
  lassign [partition_offsets $bank $window] slow fast
  expr {max($slow_half + abs($slow), $fast_half + abs($fast))}
}

proc partition_line {bank} {
  set window [port_register_window $bank]
  lassign [partition_offsets $bank $window] slow fast
  set stage [[ord::get_db_block] findInst "clk_delay_[$bank getName]"]
  set cell [expr {$stage eq "NULL" ? "no delay buffer" : [[$stage getMaster] getName]}]
  format "%s boundary registers %+.1f ps (SS) and %+.1f ps (FF) from the middle of its %d port registers, which spread %.1f and %.1f ps; worst register %.1f ps from the mean; %s" \
    [$bank getName] [expr {-$slow}] [expr {-$fast}] [llength [port_register_clocks $bank]] \
    [expr {2 * [lindex $window 1]}] [expr {2 * [lindex $window 3]}] [partition_cost $bank $window] $cell
}

# Gives a partition's clock pin the delay buffer, up to two in series, or none, whose worst port
# register over both corners comes nearest the partition's mean, on the pin's tree net. Moving a
# late pin one tree level up instead loaded that level with the partition's pin and slowed the
# registers below it by up to 96 ps, so cts_pre.tcl asks for every pin early enough. The buffers
# are built anew, so the result is 1 wherever a buffer stood before or stands now, and their nets
# need routing.
proc trim_partition_pin {bank} {
  set block [ord::get_db_block]
  set name [$bank getName]
  set window [port_register_window $bank]
  set iterm [$bank findITerm clk]
  set stage [$block findInst "clk_delay_$name"]
  set ahead [$block findInst "clk_delay_${name}_ahead"]
  set before [partition_cost $bank $window]
  set before_cells [lmap inst [list $ahead $stage] {
    if {$inst eq "NULL"} continue
    [$inst getMaster] getName
  }]

  # The tree net that feeds the partition's delay buffers, and the buffers taken out for the search.
  if {$stage eq "NULL"} {
    set source [$iterm getNet]
  } elseif {$ahead eq "NULL"} {
    set source [[$stage findITerm A] getNet]
  } else {
    set source [[$ahead findITerm A] getNet]
  }
  $iterm disconnect
  foreach inst [list $ahead $stage] {
    if {$inst eq "NULL"} continue
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set sources [list $source]
  set connected ""
  move_pin $iterm $source connected

  lassign [$iterm getAvgXY] found pin_x pin_y
  set delay_net [odb::dbNet_create $block "clk_delay_${name}_out"]
  $delay_net setSigType CLOCK
  set stage [odb::dbInst_create $block [lindex $::partition_delay_masters 0] "clk_delay_$name"]
  $stage setLocation $pin_x $pin_y
  $stage setPlacementStatus PLACED
  [$stage findITerm Y] connect $delay_net
  set ahead_net [odb::dbNet_create $block "clk_delay_${name}_ahead_out"]
  $ahead_net setSigType CLOCK
  set ahead [odb::dbInst_create $block [lindex $::partition_delay_masters 0] "clk_delay_${name}_ahead"]
  $ahead setLocation $pin_x $pin_y
  $ahead setPlacementStatus PLACED
  [$ahead findITerm Y] connect $ahead_net

  set best [list inf "" {}]
  foreach net $sources {
    # The pin alone on the net.
    [$stage findITerm A] disconnect
    [$ahead findITerm A] disconnect
    move_pin $iterm $net connected
    set cost [partition_cost $bank $window]
    if {$cost < [lindex $best 0] - 0.5} {
      set best [list $cost $net {}]
    }

    # One buffer.
    [$stage findITerm A] connect $net
    move_pin $iterm $delay_net connected
    set single inf
    foreach master $::partition_delay_masters {
      $stage swapMaster $master
      set cost [partition_cost $bank $window]
      if {$cost < $single} {
        set single $cost
        set single_master $master
      }
      if {$cost < [lindex $best 0] - 0.5} {
        set best [list $cost $net [list $master]]
      }
    }

    # Two buffers, only where the best single one still leaves the partition early.
    $stage swapMaster $single_master
    lassign [partition_offsets $bank $window] slow fast
    if {$slow > 2.0} {
      [$stage findITerm A] disconnect
      [$ahead findITerm A] connect $net
      [$stage findITerm A] connect $ahead_net
      foreach first $::partition_delay_masters {
        $ahead swapMaster $first
        foreach second $::partition_delay_masters {
          $stage swapMaster $second
          set cost [partition_cost $bank $window]
          if {$cost < [lindex $best 0] - 0.5} {
            set best [list $cost $net [list $first $second]]
          }
        }
      }
      [$stage findITerm A] disconnect
      [$ahead findITerm A] disconnect
    }
  }

  # The choice, with what it does not use taken out again.
  lassign $best cost net masters
  [$stage findITerm A] disconnect
  [$ahead findITerm A] disconnect
  if {[llength $masters] < 2} {
    odb::dbInst_destroy $ahead
    odb::dbNet_destroy $ahead_net
  }
  if {![llength $masters]} {
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $delay_net
    move_pin $iterm $net connected
  } elseif {[llength $masters] == 1} {
    $stage swapMaster [lindex $masters 0]
    [$stage findITerm A] connect $net
    move_pin $iterm $delay_net connected
  } else {
    $ahead swapMaster [lindex $masters 0]
    $stage swapMaster [lindex $masters 1]
    [$ahead findITerm A] connect $net
    [$stage findITerm A] connect $ahead_net
    move_pin $iterm $delay_net connected
  }
  if {[$source getWire] ne "NULL"} {
    odb::dbWire_destroy [$source getWire]
  }

  set after_cells [lmap master $masters {$master getName}]
  set from [expr {[llength $before_cells] ? [join $before_cells " > "] : "none"}]
  set to [expr {[llength $after_cells] ? [join $after_cells " > "] : "none"}]
  utl::info FLW 86 [format "%s clock pin: worst port register %.1f ps from the mean with %s, %.1f ps with %s" \
    $name $before $from $cost $to]
  expr {[llength $before_cells] || [llength $after_cells]}
}

proc move_pin {iterm net connected_name} {
  upvar $connected_name connected
  if {$connected eq $net} {
    return
  }
  if {$connected ne ""} {
    $iterm disconnect
  }
  $iterm connect $net
  set connected $net
}

# The partitions that stand more than 2 ps further from the middle of their port registers, at SS
# or at FF, than the difference between the two corners forces.
proc off_partitions {} {
  lmap bank [partitions] {
    lassign [partition_offsets $bank] slow fast
    if {max(abs($slow), abs($fast)) <= abs($slow - $fast) / 2.0 + 2.0} continue
    set bank
  }
}

# MOUTH GATES
# The tree builder balances a clock gate by the tree behind it only coarsely: after the tree the
# port registers of one mouth spread over 12 to 50 ps at SS, in clusters one tree level (about
# 24 ps) apart, and the skew rule leaves each side 15 ps. So each gate in front of a partition's
# port registers is sized again together with its leaf buffers, one size for all of its leaves,
# for the arrival of its port registers nearest the median of all of them, on the worse of SS
# (late) and FF (early), keeping the edges at the leaves and at their registers within
# ::gate_slew_ps at SS. Without the limit at the leaves an ICGx1 came to drive a BUFx24, whose
# slow edge made that gate's registers 15 ps early once routed. The flow balances the gates
# after the tree and again on the global routes.
proc gate_of_register {pin} {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return $cell
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

set ::gate_stage_masters [lmap name {BUFx4 BUFx6f BUFx8 BUFx12} {[ord::get_db] findMaster ${name}_ASAP7_75t_L}]
set ::gate_stages 0
set ::dropped_stages 0

proc mean_late {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# The sizes of a gate and of its leaves, one size for all of them, whose registers come nearest
# the targets with the edges at the leaves and at their registers within ::gate_slew_ps. Leaves
# the gate and leaves at that choice, and returns its cost and masters.
proc size_gate {gate leaves leaf_loads leaf_inputs gate_pins gate_masters leaf_masters slow_target fast_target cost_of} {
  set best [list inf [$gate getMaster] [[lindex $leaves 0] getMaster]]
  foreach gate_master $gate_masters {
    $gate swapMaster $gate_master
    foreach leaf_master $leaf_masters {
      foreach leaf $leaves {
        $leaf swapMaster $leaf_master
      }
      set worst 0.0
      foreach load [concat $leaf_loads $leaf_inputs] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
      }
      if {$worst > $::gate_slew_ps} continue
      set cost [{*}$cost_of $gate_pins $slow_target $fast_target]
      if {$cost < [lindex $best 0]} {
        set best [list $cost $gate_master $leaf_master]
      }
    }
  }
  lassign $best cost gate_master leaf_master
  $gate swapMaster $gate_master
  foreach leaf $leaves {
    $leaf swapMaster $leaf_master
  }
  return $best
}

proc gate_stage_name {gate} {
  return "[string map {$ _} [$gate getName]]_clock_stage"
}

proc add_gate_stage {gate} {
  set block [ord::get_db_block]
  set clock_pin [$gate findITerm CLK]
  set source [$clock_pin getNet]
  set name [gate_stage_name $gate]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  set stage [odb::dbInst_create $block [lindex $::gate_stage_masters end] $name]
  $stage setLocation {*}[$gate getLocation]
  $stage setPlacementStatus PLACED
  $clock_pin disconnect
  [$stage findITerm A] connect $source
  [$stage findITerm Y] connect $net
  $clock_pin connect $net
  if {[$source getWire] ne "NULL"} {
    odb::dbWire_destroy [$source getWire]
  }
  return $stage
}

proc remove_gate_stage {gate stage} {
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set source [[$stage findITerm A] getNet]
  $clock_pin disconnect
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
  $clock_pin connect $source
}

proc balance_mouth_gates {bank {drop_stages 0}} {
  set pins [port_register_clocks $bank]
  set slow_target [median [lmap pin $pins {get_property $pin arrival_max_rise}]]
  set fast_target [median [lmap pin $pins {get_property $pin arrival_min_rise}]]
  balance_gates $pins $slow_target $fast_target 0.0 "[$bank getName]: port registers" $drop_stages
}

# TOP PORT REGISTERS
# The registers on the top's own port paths must stay within 30 ps of the mean arrival of all of
# the top's flops. Once the mouths were balanced, one return FIFO register stood 31.7 ps early at
# SS, so each gate in front of a port register whose registers stand more than 15 ps from that
# mean is balanced toward it in the same way.
proc top_port_register_clocks {} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni {clk scan_en} && ![string match scan_in* $name]} {
      lappend inputs $port
    }
  }
  set found {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
      [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    if {![get_property $cell is_sequential]} continue
    dict set found [get_full_name $cell] [get_pins -of_objects $cell -filter "is_clock == 1"]
  }
  dict values $found
}

proc balance_top_port_gates {} {
  set flops [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_clock == 1"]
  set flops [lmap pin $flops {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set pin
  }]
  set slow_target [mean_late $flops]
  set fast_sum 0.0
  foreach pin $flops {
    set fast_sum [expr {$fast_sum + [get_property $pin arrival_min_rise]}]
  }
  set fast_target [expr {$fast_sum / [llength $flops]}]
  balance_gates [top_port_register_clocks] $slow_target $fast_target 15.0 "top port registers"
}

# Sizes each gate in front of the given registers, and its leaves, toward the targets, for the
# gates whose registers stand more than skip ps from them. With drop_stages a gate's stage is
# also tried away.
proc balance_gates {pins slow_target fast_target skip label {drop_stages 0}} {
  set by_gate {}
  foreach pin $pins {
    set gate [gate_of_register $pin]
    if {$gate ne ""} {
      dict lappend by_gate $gate $pin
    }
  }
  set gate_masters [lmap name {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5} {[ord::get_db] findMaster ${name}_ASAP7_75t_L}]
  set leaf_masters [lmap name {BUFx4 BUFx6f BUFx8 BUFx12 BUFx16f BUFx24} {[ord::get_db] findMaster ${name}_ASAP7_75t_L}]
  set before {}
  set after {}
  dict for {gate gate_pins} $by_gate {
    set leaves {}
    set leaf_loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set leaf [$iterm getInst]
      if {[$leaf findITerm Y] eq "NULL"} continue
      lappend leaves $leaf
      foreach load [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend leaf_loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
      }
    }
    if {![llength $leaves]} continue
    set leaf_inputs [lmap leaf $leaves {get_pins "[$leaf getName]/A"}]
    set cost_of {apply {{pins slow_target fast_target} {
      set slow 0.0
      set fast 0.0
      foreach pin $pins {
        set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
        set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
      }
      set count [llength $pins]
      expr {max(abs($slow / $count - $slow_target), abs($fast / $count - $fast_target))}
    }}}
    if {[{*}$cost_of $gate_pins $slow_target $fast_target] <= $skip} continue
    lappend before [{*}$cost_of $gate_pins $slow_target $fast_target]
    set best [size_gate $gate $leaves $leaf_loads $leaf_inputs $gate_pins $gate_masters $leaf_masters \
      $slow_target $fast_target $cost_of]

    # A gate that its sizes leave more than 4 ps early gets a stage of the tree's own buffers ahead
    # of its clock pin, as one more tree level, where that comes nearer by 2 ps. A stage that
    # stands already is sized again with the gate.
    set stage [[ord::get_db_block] findInst [gate_stage_name $gate]]
    if {$stage ne "NULL"} {
      set staged [list inf]
      foreach stage_master $::gate_stage_masters {
        $stage swapMaster $stage_master
        set result [size_gate $gate $leaves $leaf_loads $leaf_inputs $gate_pins $gate_masters $leaf_masters \
          $slow_target $fast_target $cost_of]
        if {[lindex $result 0] < [lindex $staged 0]} {
          set staged [concat $result [list $stage_master]]
        }
      }
      set best [lrange $staged 0 2]
      $stage swapMaster [lindex $staged 3]

      # A stage added on the placement's estimates can leave the gate late once routed: one
      # mouth gate of u_bank0 clocked its registers 21 ps after the partition's other port
      # registers with its stage at the fastest size. Such a gate is tried without the stage.
      if {$drop_stages && [lindex $best 0] > 4.0 && [mean_late $gate_pins] > $slow_target} {
        set source [[$stage findITerm A] getNet]
        remove_gate_stage $gate $stage
        if {[$source getWire] ne "NULL"} {
          odb::dbWire_destroy [$source getWire]
        }
        set unstaged [size_gate $gate $leaves $leaf_loads $leaf_inputs $gate_pins $gate_masters $leaf_masters \
          $slow_target $fast_target $cost_of]
        if {[lindex $unstaged 0] < [lindex $best 0] - 1.0} {
          set best $unstaged
          incr ::dropped_stages
        } else {
          set stage [add_gate_stage $gate]
          $stage swapMaster [lindex $staged 3]
        }
      }
    } elseif {[lindex $best 0] > 4.0 && [mean_late $gate_pins] < $slow_target} {
      set stage [add_gate_stage $gate]
      set staged [list inf]
      foreach stage_master $::gate_stage_masters {
        $stage swapMaster $stage_master
        set result [size_gate $gate $leaves $leaf_loads $leaf_inputs $gate_pins $gate_masters $leaf_masters \
          $slow_target $fast_target $cost_of]
        if {[lindex $result 0] < [lindex $staged 0]} {
          set staged [concat $result [list $stage_master]]
        }
      }
      if {[lindex $staged 0] < [lindex $best 0] - 2.0} {
        set best [lrange $staged 0 2]
        $stage swapMaster [lindex $staged 3]
        incr ::gate_stages
      } else {
        remove_gate_stage $gate $stage
      }
    }
    lassign $best cost gate_master leaf_master
    $gate swapMaster $gate_master
    foreach leaf $leaves {
      $leaf swapMaster $leaf_master
    }
    lappend after [{*}$cost_of $gate_pins $slow_target $fast_target]
  }
  utl::info FLW 90 [format "%s: %d gates in front of them, %d balanced, worst %.1f ps from the target before, %.1f ps after; %d gate stages so far, %d taken away" \
    $label [dict size $by_gate] [llength $before] [tcl::mathfunc::max 0 {*}$before] [tcl::mathfunc::max 0 {*}$after] $::gate_stages $::dropped_stages]
}
