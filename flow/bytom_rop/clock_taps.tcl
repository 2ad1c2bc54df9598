# CLOCK TAPS
# The roots whose branches are balanced against each other: the four taps of the trunk and the
# texture gates' buffer. The flow sources this file inside a procedure, so its names are global.
set ::tap_roots {clk_tap_0 clk_tap_1 clk_tap_2 clk_tap_3 clk_texture_gates_buffer}
# Each branch is driven by a buffer sized for its load, the driver: a size from ::driver_masters
# whose edge at the branch's first net stays within ::driver_slew_ps at SS. A branch that must be
# later than the driver alone makes it gets up to ::delay_stages delay stages ahead of the driver,
# each driving only the next stage's input. Release 1.1 slowed one branch by starving its driver
# (BUFx2 on a whole tap), which made that branch's edge the most sensitive to variation. The
# texture gates' branch has no partition below it, and once the partition's insertion delay had
# grown to 244 ps it stood 70 ps early after two stages.
set ::driver_masters {}
foreach name {BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} {
  lappend ::driver_masters [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
}
set ::delay_masters {}
foreach name {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f} {
  lappend ::delay_masters [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
}
set ::driver_slew_ps 30.0
set ::delay_stages 6

# The driver of a root's branch and its delay stages, from the root out.
proc branch_stages {root} {
  set block [ord::get_db_block]
  set driver [$block findInst ${root}_stage_1]
  set delays {}
  for {set index 1} {$index <= $::delay_stages} {incr index} {
    set stage [$block findInst ${root}_delay_$index]
    if {$stage ne "NULL"} {
      lappend delays $stage
    }
  }
  return [list $driver $delays]
}

# The edge at the driver's output and the worst at the branch's flops. With the slow and fast
# corners loaded, the slowest edge is the slow corner's.
proc branch_slews {root pins} {
  set driver [lindex [branch_stages $root] 0]
  set driver_slew [get_property [get_pins [$driver getName]/Y] slew_max]
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  list $driver_slew $worst
}

# The root of the branch that a clock net lies in, or nothing.
proc clock_root {net roots memo_name} {
  upvar $memo_name memo
  set path {}
  set root ""
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set key [$net getName]
    if {[info exists memo($key)]} {
      set root $memo($key)
      break
    }
    lappend path $key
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
  foreach key $path {
    set memo($key) $root
  }
  return $root
}

# The flops' clock pins below each root, as a dictionary from root to pins.
proc branch_flop_pins {roots} {
  array set memo {}
  set branch_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *DF* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set root [clock_root [$clock_pin getNet] $roots memo]
    if {$root ne ""} {
      dict lappend branch_pins $root [get_pins [$inst getName]/CLK]
    }
  }
  foreach root $roots {
    if {![dict exists $branch_pins $root]} {
      utl::error FLW 36 "no flops below $root"
    }
  }
  return $branch_pins
}

# A delay stage ahead of a branch's driver, named by its index from the root out.
proc add_delay {root index} {
  set block [ord::get_db_block]
  set driver [lindex [branch_stages $root] 0]
  set input [$driver findITerm A]
  set net [$input getNet]
  set name "${root}_delay_$index"
  set delay_net [odb::dbNet_create $block ${name}_out]
  $delay_net setSigType CLOCK
  $input disconnect
  $input connect $delay_net
  set stage [odb::dbInst_create $block [lindex $::delay_masters 0] $name]
  [$stage findITerm A] connect $net
  [$stage findITerm Y] connect $delay_net
  $stage setLocation {*}[$driver getLocation]
  $stage setPlacementStatus PLACED
  return $stage
}

# Sizes a branch's driver and delay stages together so that the mean arrival of its flops, as
# the command prefix mean_command gives it, comes nearest the target. A driver size whose edge
# passes ::driver_slew_ps is not taken. Returns the error left, in ps.
proc size_branch {root pins target mean_command} {
  lassign [branch_stages $root] driver delays
  set ::size_best ""
  foreach master $::driver_masters {
    $driver swapMaster $master
    if {[get_property [get_pins [$driver getName]/Y] slew_max] > $::driver_slew_ps} continue
    size_delays $delays $driver $pins $target $mean_command
  }
  if {$::size_best eq ""} {
    utl::warn FLW 39 "$root: no driver size keeps its edge within $::driver_slew_ps ps, the largest taken"
    $driver swapMaster [lindex $::driver_masters end]
    set ::size_best [list [expr {[{*}$mean_command $pins] - $target}] [lindex $::driver_masters end] \
      [lmap stage $delays {$stage getMaster}]]
  }
  lassign $::size_best error driver_master delay_masters
  $driver swapMaster $driver_master
  foreach stage $delays master $delay_masters {
    $stage swapMaster $master
  }
  return $error
}

# Every size of up to two stages is tried. Longer chains are sized one stage at a time, from
# their present sizes, in two passes.
proc size_delays {delays driver pins target mean_command {chosen {}}} {
  if {[llength $delays] > 2} {
    foreach pass {1 2} {
      foreach stage $delays {
        set best_master [$stage getMaster]
        set best_error inf
        foreach master $::delay_masters {
          $stage swapMaster $master
          set error [expr {[{*}$mean_command $pins] - $target}]
          if {abs($error) < abs($best_error)} {
            set best_master $master
            set best_error $error
          }
        }
        $stage swapMaster $best_master
      }
    }
    set error [expr {[{*}$mean_command $pins] - $target}]
    if {$::size_best eq "" || abs($error) < abs([lindex $::size_best 0])} {
      set ::size_best [list $error [$driver getMaster] [lmap stage $delays {$stage getMaster}]]
    }
    return
  }
  if {[llength $chosen] == [llength $delays]} {
    set error [expr {[{*}$mean_command $pins] - $target}]
    if {$::size_best eq "" || abs($error) < abs([lindex $::size_best 0])} {
      set ::size_best [list $error [$driver getMaster] $chosen]
    }
    return
  }
  set stage [lindex $delays [llength $chosen]]
  foreach master $::delay_masters {
    $stage swapMaster $master
    size_delays $delays $driver $pins $target $mean_command [concat $chosen [list $master]]
  }
}

# One line a branch: its flops, mean arrival, stages and edges.
proc branch_line {root pins mean_command target} {
  lassign [branch_stages $root] driver delays
  lassign [branch_slews $root $pins] driver_slew flop_slew
  set names [lmap stage [concat $delays [list $driver]] {[$stage getMaster] getName}]
  format "%-26s %5d flops  mean %.1f ps (target %.1f)  %s  driver edge %.1f ps  worst flop edge %.1f ps" \
    $root [llength $pins] [{*}$mean_command $pins] $target [join $names " > "] $driver_slew $flop_slew
}
