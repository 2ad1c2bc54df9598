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

# INPUT BUFFERS
# Port buffering skipped four tex_in_data ports whose buffer from synthesis the timing-driven
# placement had removed, which left the stage 1 data selects on the ports. Such a port gets the
# buffer that port buffering gives the others.
set port_buffer [[ord::get_db] findMaster BUFx3_ASAP7_75t_SL]
set added 0
foreach bterm [$block getBTerms] {
  if {![string match tex_in_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_pass_through [[lindex $loads 0] getInst]]} continue
  set buffer [odb::dbInst_create $block $port_buffer tex_input_buffer_$added]
  set buffered [odb::dbNet_create $block tex_input_buffer_${added}_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set pin_box [$bterm getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  incr added
}
global_connect
utl::info FLW 29 "$added texture input ports given a buffer"

foreach bterm [$block getBTerms] {
  if {![string match tex_* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set pairs {}
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {[dict exists $registers [$buffer getName]] || ![is_pass_through $buffer]} continue
      set buffer_output [[lindex [signal_iterms $buffer OUTPUT] 0] getNet]
      if {[string match tex_in_data* [$bterm getName]]} {
        set register [lindex [registers_behind_cell $buffer_output $registers] 0]
      } else {
        set register [lindex [registers_after $buffer_output $registers] 0]
      }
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
