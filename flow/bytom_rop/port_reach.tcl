source [file join [file dirname [info script]] walk.tcl]

# DATA INPUT REGISTERS
# The first register of each west or east data input must lie within 40 um of its pin. The placer
# may leave one further out, towards its logic, and it is then moved to the nearest point within
# 20 um of its pin in each direction, for the detailed placer to legalize. The port's input
# buffer goes with it. Left where the placer had put it, beside the register's old place, the
# buffer of each load_data bit stood 50 to 70 um west of its pin and register, so that the bit
# crossed the spine's east end twice; those 170 nets were a third of the horizontal wires in the
# spine's lower half there, where global route ran at 113 to 115% of its tracks.
set reach [ord::microns_to_dbu 20.0]
set block [ord::get_db_block]
set die [$block getDieArea]
set registers [register_table]
# Buffers and inverters between a net and the register that it alone reaches.
proc pass_through_after {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[is_pass_through $inst]} {
        lappend found $inst
        lappend queue [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
      }
    }
  }
  return $found
}

set moved 0
set checked 0
set buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(tex_|scan_|clk$|rst_n$)} $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  if {[$bterm getIoType] ne "INPUT"} continue
  set inst [sole_register_after $net $registers]
  if {$inst eq ""} continue
  incr checked
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set new_x [expr {max($pin_x - $reach, min($pin_x + $reach, $x))}]
  set new_y [expr {max($pin_y - $reach, min($pin_y + $reach, $y))}]
  set new_x [expr {max([$die xMin], min([$die xMax] - [$box dx], $new_x - [$box dx] / 2))}]
  set new_y [expr {$new_y - [$box dy] / 2}]
  if {$new_x != [$box xMin] || $new_y != [$box yMin]} {
    $inst setLocation $new_x $new_y
    incr moved
  }
  foreach buffer [pass_through_after $net] {
    if {[$buffer getPlacementStatus] in {FIRM LOCKED COVER}} continue
    $buffer setLocation $new_x $new_y
    incr buffers
  }
}
utl::info FLW 26 "$moved of $checked data input registers moved within reach of their pins, with $buffers buffers"
