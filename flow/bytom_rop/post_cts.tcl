# TEXTURE CLOCK GATES
# The tree builder balances the texture stages' clock gates as if they were registers, which put
# the gated registers about 150 ps after the others at SS. The gates take a copy of the buffer
# that drives the partitions' clock pins in their tap. That branch is early by the partition's
# insertion delay, which the gate and its own tree take up to within about 10 ps, and the copy
# keeps the gates' load off the partitions' pins.
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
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
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
