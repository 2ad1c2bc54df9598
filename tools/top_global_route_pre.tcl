# The router's repair cures nets into and over the partitions against crosstalk, which no limit
# of the design asks for. At the top these cures added 18,587 buffers at global route and filled
# the spine, so they are turned off. The database keeps the setting for the later steps.
set_signoff_parts -noise_cures 0

source $::env(PROJECT_ROOT)/flow/bytom_rop/global_route_pre.tcl

# CLOCK TRUNK
# The trunk from the clock port to the four taps is balanced by its placement estimate, with
# equal wire from the middle to each tap. Left to the global router, the trunk's east half wound
# through the busy middle of the spine on M4 to M7, and once routed it reached taps 2 and 3 15 ps
# after taps 0 and 1. Its nets keep to M6 and M7, go first, and run no more than a fifth over
# their pins' span, and the two halves are matched in length within 5 um.
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^(clk|clk_trunk_.*_out)$} [$net getName]]} {
    lappend trunk_nets [$net getName]
  }
}
if {[llength $trunk_nets] < 4} {
  utl::error FLW 41 "Expected the clock trunk's nets, found [llength $trunk_nets]."
}
foreach name $trunk_nets {
  set box [[[ord::get_db_block] findNet $name] getTermBBox]
  set span [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
  set_net_routing -layers M6-M7 -max_length [format %.1f [expr {1.2 * $span + 5.0}]] [get_nets $name]
}
set_net_routing -match_length 5 [get_nets {clk_trunk_half_0_out clk_trunk_half_1_out}]
utl::info FLW 42 "[llength $trunk_nets] clock trunk nets kept to M6 and M7: [join $trunk_nets {, }]"
