# M3 PADS OF THE RAIL VIA STACKS
# Where an M5 strap crosses an M2 rail, the grid drops a via stack with an M3 pad 34 nm high and
# about 90 nm wide. The design rule manual's M1 to M3 rules hold a short edge (36 nm or less) 25 nm
# from a long one (tip to side), and two long edges 18 nm apart, while the router keeps 18 nm
# from any shape. Each pad is drawn again 54 nm high on the stack's net, so that its west and east
# edges are long and a wire on the next track may pass 18 nm away. Its north and south edges are
# long as well, and a wire that ends below or above the pad faces them with its short end, so
# each pad also gets an M3 routing obstruction as wide as the pad and 7 nm taller at both ends,
# from which the router keeps its 18 nm.

proc stack_pads_draw {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m3 [$tech findLayer M3]
  set height 54
  set keepout 7
  set drawn 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set pads {}
    set wires {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {$via eq "NULL"} continue
        set layers {}
        foreach box [$via getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
        if {"V2" ni $layers && "V3" ni $layers} continue
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] ne "M3"} continue
          set key "$x $y"
          set shape [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                       [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          if {[dict exists $pads $key]} {
            lassign [dict get $pads $key] x0 y0 x1 y1
            lassign $shape a0 b0 a1 b1
            set shape [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] \
                         [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
          }
          dict set pads $key $shape
          dict set wires $key $swire
        }
      }
    }
    dict for {key shape} $pads {
      lassign $shape x0 y0 x1 y1
      if {$y1 - $y0 >= $height} continue
      lassign $key x y
      set width [expr {$x1 - $x0}]
      set yc [expr {($y0 + $y1) / 2}]
      odb::dbSBox_create [dict get $wires $key] $m3 $x0 [expr {$yc - $height / 2}] \
        $x1 [expr {$yc + $height / 2}] STRIPE
      odb::dbObstruction_create $block $m3 $x0 [expr {$yc - $height / 2 - $keepout}] \
        $x1 [expr {$yc + $height / 2 + $keepout}]
      incr drawn
    }
  }
  utl::info FLW 962 "stack pads: $drawn M3 pads of rail via stacks drawn $height nm high, with routing\
    obstructions $keepout nm beyond their north and south edges"
  return $drawn
}

stack_pads_draw
