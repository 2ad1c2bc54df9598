# Run in a timing session of the slow corner on a routed top: RESULTS and ODB name the layout,
# SDC the functional constraints, RCX_RULES the extraction rules and OUT a folder of its own.
# RULE_WIDTH and RULE_SPACING give a non-default rule for the clock trunk's nets as create_ndr
# takes them (empty: the trunk is routed again under the default rule). The trunk is measured,
# rerouted under the rule and measured again. With ROUTE=all the layout is one before global
# routing, and the whole design is routed with the rule given first, as the flow does, after the
# script named by GLOBAL_ROUTE_SETUP.
source [file dirname [info script]]/../flow/common/load_layout.tcl
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set out $::env(OUT)
file mkdir $out
set block [ord::get_db_block]

set trunk_nets {}
foreach net [$block getNets] {
  if {[regexp {^(clk|clk_trunk_.*_out)$} [$net getName]]} {
    lappend trunk_nets $net
  }
}
if {[llength $trunk_nets] != 7} {
  utl::error FLW 120 "Expected seven clock trunk nets, found [llength $trunk_nets]."
}

# MEASUREMENT
# Arrival at each tap buffer's input (the end of the trunk) and output, and the latest clock pin
# of a top register, late and rising at SS, on the layout as extracted now.
proc late_rise {name} {
  get_property [get_pins $name] arrival_max_rise
}

proc measure {tag} {
  set spef $::out/$tag.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  set report [open $::out/$tag.txt w]
  puts $report "point\tlate_ps"
  foreach tap {0 1 2 3} {
    foreach pin {A Y} {
      puts $report [format "clk_tap_%d/%s\t%.1f" $tap $pin [late_rise clk_tap_$tap/$pin]]
    }
  }
  set latest 0.0
  set latest_pin ""
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e6 && $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
  puts $report [format "latest register\t%.1f\t%s" $latest $latest_pin]
  close $report
  utl::info FLW 121 "$tag: [string map {\n {; }} [string trim [read [open $::out/$tag.txt]]]]"
}

set whole [expr {[info exists ::env(ROUTE)] && $::env(ROUTE) eq "all"}]
if {!$whole} {
  measure before
}

# RULE
# The rule is given inside the incremental session, so that the global router reserves its
# room before the detailed router takes the nets.
if {!$whole} {
  global_route -start_incremental
}
if {$::env(RULE_WIDTH) ne "" || $::env(RULE_SPACING) ne ""} {
  set arguments {}
  if {$::env(RULE_WIDTH) ne ""} {
    lappend arguments -width $::env(RULE_WIDTH)
  }
  if {$::env(RULE_SPACING) ne ""} {
    lappend arguments -spacing $::env(RULE_SPACING)
  }
  create_ndr -name clk_trunk {*}$arguments
  foreach net $trunk_nets {
    assign_ndr -ndr clk_trunk -net [$net getName]
  }
}
if {$whole} {
  if {[info exists ::env(GLOBAL_ROUTE_SETUP)]} {
    source $::env(GLOBAL_ROUTE_SETUP)
  }
  global_route -congestion_iterations 30
} else {
  foreach net $trunk_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}
write_guides $out/guides.txt
detailed_route -output_drc $out/drc.rpt -verbose 1
utl::info FLW 122 "wiring faults after the reroute: [check_wiring]"

write_def $out/after.def
measure after
