source [file join [file dirname [info script]] walk.tcl]

# TEXTURE PORT BUFFERS
# The placer leaves the texture ports' buffers in the spine's first rows beside the partitions,
# where the mouths' pins crowd every horizontal layer, and the global router then finds no room
# for the jog from a pin's M7 track to its register. Each buffer goes under its pin's track, in
# its register's row, and the register moves to its east side.
set block [ord::get_db_block]
set registers [register_table]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match tex_* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set pairs {}
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {[dict exists $registers [$buffer getName]] || ![is_pass_through $buffer]} continue
      set register [lindex [registers_after [[lindex [signal_iterms $buffer OUTPUT] 0] getNet] $registers] 0]
      lappend pairs $buffer $register
    }
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_pass_through [$driver getInst]]} {
      lappend pairs [$driver getInst] [register_before $net $registers]
    }
  }
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  foreach {buffer register} $pairs {
    if {$register eq ""} continue
    set box [$register getBBox]
    set site [expr {[$box xMin] % $site_width}]
    set x [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}]
    set x [expr {$x - ($x - $site) % $site_width}]
    $buffer setOrient [$register getOrient]
    $buffer setLocation $x [$box yMin]
    $buffer setPlacementStatus PLACED
    $register setLocation [expr {$x + [[$buffer getMaster] getWidth]}] [$box yMin]
    incr moved
  }
}
utl::info FLW 28 "$moved texture port buffers moved under their pins, with their registers beside them"
