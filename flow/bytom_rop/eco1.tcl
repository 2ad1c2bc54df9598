source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set block [ord::get_db_block]
set base_dir [file normalize $::env(RESULTS_DIR)/../base]

# TIMING SETUP
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
proc read_extraction {spef} {
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
}
if {[file exists $base_dir/6_final.spef]} {
  read_extraction $base_dir/6_final.spef
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco1_base.spef
  read_extraction $::env(RESULTS_DIR)/eco1_base.spef
}

# REGISTERS BY NAME
# Synthesis appends the flop kind to a register's name ($_DFFE_PP_ and the like), and the
# database escapes its brackets, so the table gives plain names without the suffix.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z_]+$} [string map {\\ {}} [$inst getName]] -> name]} {
    dict set registers $name $inst
  }
}
proc register_pin {name pin} {
  global registers
  if {![dict exists $registers $name]} {
    utl::error FLW 1001 "No register $name in the base."
  }
  set iterm [[dict get $registers $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 1002 "Register $name has no net on $pin."
  }
  return $iterm
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# GATE TABLE
set base_nets [dict create]
set gates {}
set gate_spec [dict create]
# A net taken "ahead" of a register is read before the hold buffers in front of its D pin, all of
# them or the given number counted from the pin, so that new logic does not wait for delay that
# was laid in only for the register's own hold check. A net taken "after" the given number of
# hold buffers, counted from the port along the chain and through the port's input buffer,
# keeps that much of the delay for a new path that is short. A hold buffer passed over by a
# taken-over D pin is left without a load.
proc hold_buffer {iterm} {
  expr {$iterm ne "" && [regexp {^(eco_|repair_)?hold[0-9]+$} [[$iterm getInst] getName]]}
}
proc input_buffer {iterm} {
  expr {$iterm ne "" && [regexp {^input[0-9]+$} [[$iterm getInst] getName]]}
}
proc base_net {name register pin {where at} {count 1000}} {
  global base_nets
  set net [[register_pin $register $pin] getNet]
  if {$where eq "ahead"} {
    set driver [driver_of $net]
    while {$count > 0 && [hold_buffer $driver]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [driver_of $net]
      incr count -1
    }
  } elseif {$where eq "after"} {
    set nets [list $net]
    set holds {}
    set driver [driver_of $net]
    while {[hold_buffer $driver] || [input_buffer $driver]} {
      lappend holds [hold_buffer $driver]
      lappend nets [[[$driver getInst] findITerm A] getNet]
      set driver [driver_of [lindex $nets end]]
    }
    set passed 0
    for {set stage [expr {[llength $holds] - 1}]} {$stage >= 0 && $passed < $count} {incr stage -1} {
      incr passed [lindex $holds $stage]
      set net [lindex $nets $stage]
    }
    if {$passed < $count} {
      utl::error FLW 1006 "$register has $passed hold buffers in front of $pin, fewer than $count."
    }
  }
  dict set base_nets $name $net
}
proc shared_net {name register_pair master_pattern} {
  global base_nets
  set driver_inputs {}
  foreach register $register_pair {
    set net [[register_pin $register D] getNet]
    set driver [driver_of $net]
    while {[hold_buffer $driver]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [driver_of $net]
    }
    if {$driver eq "" || ![string match $master_pattern [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 1003 "The D driver of $register is not a $master_pattern cell."
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend driver_inputs $inputs
  }
  set common {}
  foreach net_name [lindex $driver_inputs 0] {
    if {[lsearch -exact [lindex $driver_inputs 1] $net_name] >= 0} {
      lappend common $net_name
    }
  }
  if {[llength $common] != 1} {
    utl::error FLW 1004 \
      "Expected one net shared by the D drivers of $register_pair, found [llength $common]."
  }
  dict set base_nets $name [[ord::get_db_block] findNet [lindex $common 0]]
}
proc gate {name function inputs {takeover {}}} {
  global gates gate_spec
  lappend gates $name
  dict set gate_spec $name [dict create function $function inputs $inputs takeover $takeover]
}
set gate_table eco/eco1_gates.tcl
if {[info exists ::env(ECO1_GATES)]} {
  set gate_table $::env(ECO1_GATES)
}
source $::env(PROJECT_ROOT)/$gate_table
foreach name $gates {
  foreach input [dict get $gate_spec $name inputs] {
    if {![dict exists $base_nets $input] && [lsearch -exact $gates $input] < 0} {
      utl::error FLW 1005 "Gate $name reads $input, which is neither a base net nor a gate."
    }
  }
}

# SPARE CELLS
# A spare can stand for a function directly, or through a wider cell whose other inputs already
# sit on the tie that the function needs: AO22 as AND2 with B1 and B2 low, OAI22 as NAND2 with
# A2 and B2 low. Those inputs stay on their tie.
set forms {
  INV   {{INVx* {A} {}}}
  BUF   {{BUFx* {A} {}}}
  BUF4  {{BUFx4* {A} {}}}
  AND2  {{AND2x* {A B} {}} {AO22x* {A1 A2} {B1 0 B2 0}}}
  OR2   {{OR2x* {A B} {}}}
  NAND2 {{NAND2x* {A B} {}} {OAI22x* {A1 B1} {A2 0 B2 0}}}
  NOR2  {{NOR2x* {A B} {}}}
  AO22  {{AO22x* {A1 A2 B1 B2} {}}}
}
proc tie_level {iterm} {
  set net [$iterm getNet]
  set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
  if {$driver eq ""} {
    return ""
  }
  switch -glob [[[$driver getInst] getMaster] getName] {
    TIEHI* { return 1 }
    TIELO* { return 0 }
  }
  return ""
}
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set output ""
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[$iterm isInputSignal] && [tie_level $iterm] eq ""} {
      set tied 0
    }
  }
  if {$output eq "" || !$tied} continue
  if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} continue
  lappend spares $inst
}
utl::info FLW 1010 "[llength $spares] free spare cells with tied inputs."

# PLACES
# Each gate is drawn toward the pins it joins: base nets at their drivers, taken-over registers
# at their D pins, other gates at their own places, found by relaxation.
set fixed [dict create]
set links [dict create]
foreach name $gates {
  dict set fixed $name {}
  dict set links $name {}
}
foreach name $gates {
  foreach input [dict get $gate_spec $name inputs] {
    if {[dict exists $base_nets $input]} {
      set driver [driver_of [dict get $base_nets $input]]
      if {$driver ne ""} {
        dict lappend fixed $name [center_of [$driver getInst]]
      }
    } else {
      dict lappend links $name $input
      dict lappend links $input $name
    }
  }
  foreach {register pin} [dict get $gate_spec $name takeover] {
    dict lappend fixed $name [center_of [[register_pin $register $pin] getInst]]
  }
}
set place [dict create]
foreach name $gates {
  set points [dict get $fixed $name]
  if {[llength $points] == 0} {
    set points [list [center_of [dict get $registers {u_issue.op_opcode[0]}]]]
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  dict set place $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach name $gates {
    set points [dict get $fixed $name]
    foreach other [dict get $links $name] {
      lappend points [dict get $place $other]
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set place $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# CHOICE OF SPARES
# The decode gates go first, since the load term passes through them to every taken-over
# register, then the gates that take over a register, on the places of their neighbours.
# A wider cell is slower and counts 10 um farther than a plain one.
set first {}
set later {}
foreach name $gates {
  if {[llength [dict get $gate_spec $name takeover]]} {
    lappend first $name
  } else {
    lappend later $name
  }
}
set order [concat $later $first]
set chosen [dict create]
set used [dict create]
set penalty [expr {10 * [$block getDbUnitsPerMicron]}]
foreach name $order {
  set points [dict get $fixed $name]
  foreach other [dict get $links $name] {
    if {[dict exists $chosen $other]} {
      lappend points [center_of [lindex [dict get $chosen $other] 0]]
    } else {
      lappend points [dict get $place $other]
    }
  }
  set best ""
  set best_cost 0
  set function_forms [dict get $forms [dict get $gate_spec $name function]]
  foreach form $function_forms {
    lassign $form pattern pins constants
    set extra [expr {$form eq [lindex $function_forms 0] ? 0 : $penalty}]
    foreach inst $spares {
      if {[dict exists $used [$inst getName]]} continue
      if {![string match $pattern [[$inst getMaster] getName]]} continue
      set fits 1
      foreach {pin level} $constants {
        if {[tie_level [$inst findITerm $pin]] ne $level} {
          set fits 0
        }
      }
      if {!$fits} continue
      lassign [center_of $inst] x y
      set cost $extra
      foreach point $points {
        set cost [expr {$cost + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      }
      if {$best eq "" || $cost < $best_cost} {
        set best [list $inst $pins]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 1011 "No free spare for gate $name ([dict get $gate_spec $name function])."
  }
  dict set chosen $name $best
  dict set used [[lindex $best 0] getName] $name
}

# WIRE BEFORE
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  return [$wire getLength]
}
set length_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set length_before [$net getName] [wire_length $net]
}

# TIMING BEFORE
set endpoints {}
foreach name $gates {
  foreach {register pin} [dict get $gate_spec $name takeover] {
    lappend endpoints "[[[register_pin $register $pin] getInst] getName]/$pin"
  }
}
proc endpoint_slack {pin corner side} {
  set paths [find_timing_paths -to [get_pins $pin] -corner $corner -path_delay $side]
  if {[llength $paths] == 0} {
    return NA
  }
  format %.1f [get_property [lindex $paths 0] slack]
}
set timing_before [dict create]
foreach pin $endpoints {
  dict set timing_before $pin [list [endpoint_slack $pin slow max] [endpoint_slack $pin fast min]]
}

# Loads and wires added to base nets slow other paths too, so every endpoint near its limit is
# compared: setup at SS within 100 ps, hold at FF within 60 ps.
proc near_endpoints {corner side limit} {
  set result [dict create]
  foreach path [find_timing_paths -path_delay $side -corner $corner -slack_max $limit \
      -group_path_count 20000 -endpoint_path_count 1] {
    dict set result [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $result
}
set near_before [dict create setup [near_endpoints slow max 100] hold [near_endpoints fast min 60]]
set worst_before [list [sta::worst_slack -max] [sta::worst_slack -min]]

# EDIT
# The router records the nets whose pins change from here on. A spare and its tie nets keep
# dont_touch, which is lifted only while their pins are joined.
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PROJECT_ROOT)/flow/bytom_rop/global_route_pre.tcl
global_route -start_incremental

set touched [dict create]
set gate_nets [dict create]
set held {}
foreach name $gates {
  lassign [dict get $chosen $name] inst pins
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
      }
      set net [odb::dbNet_create $block eco1_$name]
      $iterm connect $net
      dict set gate_nets $name $net
    }
  }
}
foreach name $gates {
  lassign [dict get $chosen $name] inst pins
  foreach input [dict get $gate_spec $name inputs] pin $pins {
    set iterm [$inst findITerm $pin]
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
    if {[dict exists $base_nets $input]} {
      set net [dict get $base_nets $input]
      dict set touched [$net getName] 1
    } else {
      set net [dict get $gate_nets $input]
    }
    $iterm connect $net
  }
  foreach {register pin} [dict get $gate_spec $name takeover] {
    set iterm [register_pin $register $pin]
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect [dict get $gate_nets $name]
  }
  $inst setDoNotTouch 1
}
foreach net [lsort -unique $held] {
  $net setDoNotTouch 1
}
foreach net_name [dict keys $touched] {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1012 \
  "[llength $gates] spares joined, [dict size $touched] base nets touched, [dict size $gate_nets] new nets."

# ROUTE
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
set route_options {
  OR_SEED -or_seed
  VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
  VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
}
foreach {variable option} $route_options {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $option $::env($variable)
  }
}
detailed_route {*}$route_args
set violations [exec sh -c "grep -c 'violation type' $::env(REPORTS_DIR)/eco1_drc.rpt || true"]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log]
global_connect

# TIMING AFTER
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco1_after.spef
read_extraction $::env(RESULTS_DIR)/eco1_after.spef

# BASE PATHS SHORT OF SETUP
# The new gates load base nets, and a base path with little setup to spare can miss: a live bit
# read from the OR4 that also drives the hold chain of port_class[2] left that path 0.5 ps short
# at SS in sign-off, with 61 ps of hold at FF behind five hold buffers. An endpoint that the edit
# leaves under ::eco_setup_margin at SS, with at least ::eco_hold_floor of hold at FF (a hold
# buffer takes about 15 ps there), has the last hold buffer of its worst path taken out: the
# buffer's load moves to its input net and the buffer is left without a load, so that no cell is
# added, removed, moved or resized. The changed nets are routed and extracted again. The margin
# covers the 3.0 ps by which this flow read that path better than sign-off.
set ::eco_setup_margin 5.0
set ::eco_hold_floor 30.0
set bypassed {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $::eco_setup_margin \
    -group_path_count 100 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set hold [endpoint_slack $endpoint fast min]
  if {$hold eq "NA" || $hold < $::eco_hold_floor} continue
  set last ""
  foreach point [get_property $path points] {
    set cell [get_cells -of_objects [get_property $point pin]]
    if {[regexp {^(eco_|repair_)?hold[0-9]+$} [get_full_name $cell]]} {
      set last [get_full_name $cell]
    }
  }
  if {$last eq "" || [dict exists $bypassed $last]} continue
  if {![llength $bypassed]} {
    global_route -start_incremental
  }
  set buffer [$block findInst $last]
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  foreach net [list $input_net $output_net] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  dict set bypassed $last $endpoint
  utl::info FLW 1014 [format "%s: setup %.1f ps at SS, hold %s ps at FF; %s taken out of its path" \
    $endpoint [get_property $path slack] $hold $last]
}
if {[llength $bypassed]} {
  global_route -end_incremental
  detailed_route {*}$route_args
  set violations [exec sh -c "grep -c 'violation type' $::env(REPORTS_DIR)/eco1_drc.rpt || true"]
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log]
  global_connect
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco1_after.spef
  read_extraction $::env(RESULTS_DIR)/eco1_after.spef
}

# WIRE AFTER
set added 0
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set after [wire_length $net]
  set before [expr {[dict exists $length_before $name] ? [dict get $length_before $name] : 0}]
  if {$after != $before} {
    lappend rerouted $name
  }
  set added [expr {$added + $after - $before}]
}
set others 0
foreach name $rerouted {
  if {![dict exists $touched $name] && ![string match eco1_* $name]} {
    incr others
  }
}

# SUMMARY
set report [open $::env(REPORTS_DIR)/eco1_summary.txt w]
puts $report "gates [llength $gates]"
set masters [dict create]
foreach name $gates {
  dict incr masters [[[lindex [dict get $chosen $name] 0] getMaster] getName]
}
dict for {master count} $masters {
  puts $report "spares_used $master $count"
}
puts $report "nets_touched [dict size $touched]"
puts $report "nets_new [dict size $gate_nets]"
puts $report "nets_rerouted_other $others"
puts $report "wire_added_um [format %.1f [expr {double($added) / [$block getDbUnitsPerMicron]}]]"
puts $report "route_violations $violations"
puts $report "antenna_violations $antennas"
puts $report "hold_buffers_taken_out [dict size $bypassed]"
puts $report "endpoint setup_ss_before setup_ss_after hold_ff_before hold_ff_after"
foreach pin $endpoints {
  lassign [dict get $timing_before $pin] setup hold
  puts $report "$pin $setup [endpoint_slack $pin slow max] $hold [endpoint_slack $pin fast min]"
}
set near_after [dict create setup [near_endpoints slow max 100] hold [near_endpoints fast min 60]]
puts $report "worst setup_before setup_after hold_before hold_after"
puts $report "design [format %.1f [lindex $worst_before 0]] [format %.1f [sta::worst_slack -max]]\
  [format %.1f [lindex $worst_before 1]] [format %.1f [sta::worst_slack -min]]"
puts $report "check endpoint slack_before slack_after"
foreach {check limit} {setup 100 hold 60} {
  dict for {pin after} [dict get $near_after $check] {
    set before $limit
    if {[dict exists $near_before $check $pin]} {
      set before [dict get $near_before $check $pin]
    }
    if {$after < $before - 2.0} {
      puts $report "$check $pin [format %.1f $before] [format %.1f $after]"
    }
  }
}
foreach name $gates {
  set spare [lindex [dict get $chosen $name] 0]
  puts $report "gate $name [dict get $gate_spec $name function] [$spare getName]"
}
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $base_dir/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
if {$violations > 0} {
  utl::error FLW 1013 "The router left $violations violations ($::env(REPORTS_DIR)/eco1_drc.rpt)."
}
