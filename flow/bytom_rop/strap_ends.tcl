# M7 STRAP ENDS
# The kit asks for 11 nm of M7 around a V7 cut on two opposite sides. A narrow band strap is no
# wider than the cut, so only its length can give that, and the grid generator stops each strap
# at the far edge of the outermost M8 strap of its net, 4 nm beyond the last cut there. Every M7
# strap that is too narrow for the rule across it gets a piece of M7 on its net that carries it
# on to strap_end_reach beyond its last cut at each end that is short of the rule.

set strap_end_rule 11
set strap_end_reach 50

proc strap_ends_draw {rule reach} {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set drawn 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set cuts {}
    set straps {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          if {$via eq "NULL"} continue
          lassign [$sbox getViaXY] x y
          foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] eq "V7"} {
              lappend cuts [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
        } elseif {[[$sbox getTechLayer] getName] eq "M7"} {
          lappend straps [list $swire [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    foreach strap $straps {
      lassign $strap swire x0 y0 x1 y1
      set low {}
      set high {}
      foreach cut $cuts {
        lassign $cut a0 b0 a1 b1
        if {$a0 < $x0 || $a1 > $x1 || $b0 < $y0 || $b1 > $y1} continue
        # A cut with the rule's enclosure on both sides across the strap needs nothing more.
        if {$a0 - $x0 >= $rule && $x1 - $a1 >= $rule} continue
        if {$low eq "" || $b0 < $low} {
          set low $b0
        }
        if {$high eq "" || $b1 > $high} {
          set high $b1
        }
      }
      if {$low eq ""} continue
      if {$low - $y0 < $rule} {
        odb::dbSBox_create $swire $m7 $x0 [expr {$low - $reach}] $x1 $y0 STRIPE
        incr drawn
      }
      if {$y1 - $high < $rule} {
        odb::dbSBox_create $swire $m7 $x0 $y1 $x1 [expr {$high + $reach}] STRIPE
        incr drawn
      }
    }
  }
  utl::info FLW 963 "strap ends: $drawn ends of narrow M7 straps carried $reach nm beyond their last V7 cut"
  return $drawn
}

strap_ends_draw $strap_end_rule $strap_end_reach
