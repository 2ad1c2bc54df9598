source [file dirname [info script]]/load_layout.tcl

set design $::env(DESIGN)
set out $::env(HANDOFF)
set block [ord::get_db_block]

# PARASITICS
# The kit's extraction rules hold a single model, so every corner's file carries the same values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(SPEF_CORNERS) {
  write_spef $out/${design}_$corner.spef
}

# NETLISTS
# Fill, tap and decap cells have supply pins only. The physical netlist keeps them, with the
# supply connections that are all they have.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      $mterm getName
    }]
    if {![llength $signals]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_physical.v

# SUPPLY PINS
# Where SUPPLY_LAYERS names layers, each supply terminal's pins become the straps on those
# layers, in place of the stubs that the grid left at the die edge.
set supply_layers $::env(SUPPLY_LAYERS)
foreach net [$block getNets] {
  if {![llength $supply_layers] || [$net getSigType] ni {POWER GROUND}} continue
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set straps 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ni $supply_layers} continue
      odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      incr straps
    }
  }
  if {!$straps} {
    error "no $supply_layers straps on [$net getName]"
  }
  $bpin setPlacementStatus FIRM
  puts "[$net getName]: $straps straps on $supply_layers as pins"
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# PIN PLAN
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set plan [open $out/${design}_pins.txt w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side inside
      if {[$box xMin] <= [$die xMin]} { set side west }
      if {[$box xMax] >= [$die xMax]} { set side east }
      if {[$box yMin] <= [$die yMin]} { set side south }
      if {[$box yMax] >= [$die yMax]} { set side north }
      puts $plan [format "%s %s %s %.3f %.3f" [$bterm getName] $side [[$box getTechLayer] getName] \
        [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    }
  }
}
close $plan
