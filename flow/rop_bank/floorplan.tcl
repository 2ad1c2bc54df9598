set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]

# NETLIST AREA
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# DIE
# The die is held at the size that the top is floorplanned against, so that a change of the
# netlist area moves no pin. Four rows of margin hold the end caps and the pins' access.
set die 105.84
set margin [expr {4 * $row_height}]
set side [expr {$die - 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die $die]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]

# UTILIZATION
# The netlist must not fill the fixed core beyond two points over the planned start. Clock gates
# took the enable multiplexers out of the netlist, so it now starts well below.
set utilization [expr {$cell_area / ($side * $side)}]
utl::info FLW 901 [format "cell and macro area %.1f um2, core %.3f um square, die %.3f um square, utilization %.1f%%" \
  $cell_area $side $die [expr {100.0 * $utilization}]]
if {$utilization > $::env(BANK_UTILIZATION) + 0.02} {
  utl::error FLW 908 [format "starting utilization %.1f%% is over %.0f%%, so the die no longer fits the netlist" \
    [expr {100.0 * $utilization}] [expr {100.0 * $::env(BANK_UTILIZATION) + 2}]]
}
