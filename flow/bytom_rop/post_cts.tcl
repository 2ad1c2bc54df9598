# TEXTURE CLOCK GATE
# The tree builder balances the texture stage 2 clock gate as if it were a register, which put
# its 256 registers about 150 ps after the others at SS. The gate takes a copy of the buffer
# that drives the partitions' clock pins in its tap. That branch is early by the partition's
# insertion delay, which the gate and its own tree take up to within about 10 ps, and the copy
# keeps the gate's load off the partitions' pins.
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_texture_pipe.* [$inst getName]]} {
    lappend gates $inst
  }
}
set gate_x [expr {[tcl::mathop::+ {*}[lmap gate $gates {lindex [$gate getLocation] 0}]] / [llength $gates]}]
set nearest ""
foreach bank [$block getInsts] {
  if {![[$bank getMaster] isBlock]} continue
  set box [$bank getBBox]
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2 - $gate_x)}]
  if {$nearest eq "" || $offset < $distance} {
    set nearest $bank
    set distance $offset
  }
}
set driver [[[$nearest findITerm clk] getNet] getFirstOutput]
set driver_inst [$driver getInst]
set copy [odb::dbInst_create $block [$driver_inst getMaster] clk_texture_gates_buffer]
$copy setLocation {*}[$driver_inst getLocation]
$copy setOrient [$driver_inst getOrient]
$copy setPlacementStatus PLACED
set gate_net [odb::dbNet_create $block clk_texture_gates]
$gate_net setSigType CLOCK
foreach iterm [$driver_inst getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
}
[$copy findITerm [[$driver getMTerm] getName]] connect $gate_net
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $gate_net
}
utl::info FLW 32 "[llength $gates] texture clock gates clocked from a copy of [$driver_inst getName], beside [$nearest getName]"

# CONSTRAINTS
# The port budgets take their reference register from the built tree, so the SDC is read again.
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TAP BALANCE
# The tree builder builds each tap's tree on its own, with no common latency. One rebuild left
# the taps' mean flop arrivals 25 ps apart at SS (518 to 543 ps), and each partition's pins
# follow their tap, so a mouth register on another tap stood that far from its partition's mean.
# Each tap, and the texture gates' branch, gets a driver below its root, and the latest of the
# four taps with a BUFx12 there sets the target. Each branch's driver is then sized within its
# edge limit, and a branch left more than 4 ps early gets delay stages ahead of its driver, one
# at a time up to ::delay_stages (clock_taps.tcl). The branches' edges at SS are reported.
source [file join [file dirname [info script]] clock_taps.tcl]
set roots $::tap_roots

proc branch_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  expr {$sum / [llength $pins]}
}

proc add_driver {root master} {
  set block [ord::get_db_block]
  set output [$root findITerm Y]
  set net [$output getNet]
  set name "[$root getName]_stage_1"
  set stage_net [odb::dbNet_create $block ${name}_in]
  $stage_net setSigType CLOCK
  $output disconnect
  $output connect $stage_net
  set stage [odb::dbInst_create $block $master $name]
  [$stage findITerm A] connect $stage_net
  [$stage findITerm Y] connect $net
  $stage setLocation {*}[$root getLocation]
  $stage setPlacementStatus PLACED
  return $stage
}

set branch_pins [branch_flop_pins $roots]
set nominal [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach root $roots {
  dict set before $root [branch_mean [dict get $branch_pins $root]]
  add_driver [$block findInst $root] $nominal
}
global_connect
estimate_parasitics -placement

set target 0.0
foreach root [lrange $roots 0 3] {
  set target [expr {max($target, [branch_mean [dict get $branch_pins $root]])}]
}
set report [open $::env(REPORTS_DIR)/4_tap_branches.txt w]
foreach root $roots {
  set pins [dict get $branch_pins $root]
  set error [size_branch $root $pins $target branch_mean]
  for {set index 1} {$index <= $::delay_stages} {incr index} {
    if {$error > -4.0} break
    add_delay $root $index
    global_connect
    estimate_parasitics -placement
    set error [size_branch $root $pins $target branch_mean]
  }
  set line [branch_line $root $pins branch_mean $target]
  utl::info FLW 37 "[format %.1f [dict get $before $root]] ps before: $line"
  puts $report $line
}
close $report

# PARTITION CLOCK PINS
# Each partition's pin gets the delay buffers that bring its registers nearest the middle of its
# port registers over SS and FF (partition_pins.tcl), ahead of repair so that hold is repaired on
# the clocks that stay.
source [file join [file dirname [info script]] partition_pins.tcl]
foreach round {1 2} {
  foreach bank [partitions] {
    balance_mouth_gates $bank
  }
}
balance_top_port_gates
foreach bank [partitions] {
  trim_partition_pin $bank
}
global_connect
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/4_partition_pins.txt w]
foreach bank [partitions] {
  set line [partition_line $bank]
  utl::info FLW 87 $line
  puts $report $line
}
close $report

# SCAN ORDER
source $::env(PROJECT_ROOT)/flow/common/scan_reorder.tcl
order_scan_chains $::tap_roots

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
detailed_placement
