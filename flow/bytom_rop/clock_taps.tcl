# CLOCK TAPS
# The roots whose branches are balanced against each other: the four taps of the trunk and the
# texture gates' buffer. The flow sources this file inside a procedure, so its names are global.
set ::tap_roots {clk_tap_0 clk_tap_1 clk_tap_2 clk_tap_3 clk_texture_gates_buffer}
set ::stage_masters {}
foreach name {BUFx24 BUFx16f BUFx12f BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2} {
  lappend ::stage_masters [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
}

# The root of the branch that a clock net lies in, or nothing.
proc clock_root {net roots memo_name} {
  upvar $memo_name memo
  set path {}
  set root ""
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set key [$net getName]
    if {[info exists memo($key)]} {
      set root $memo($key)
      break
    }
    lappend path $key
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[$inst getName] in $roots} {
      set root [$inst getName]
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  foreach key $path {
    set memo($key) $root
  }
  return $root
}

# The flops' clock pins below each root, as a dictionary from root to pins.
proc branch_flop_pins {roots} {
  array set memo {}
  set branch_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *DF* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set root [clock_root [$clock_pin getNet] $roots memo]
    if {$root ne ""} {
      dict lappend branch_pins $root [get_pins [$inst getName]/CLK]
    }
  }
  foreach root $roots {
    if {![dict exists $branch_pins $root]} {
      utl::error FLW 36 "no flops below $root"
    }
  }
  return $branch_pins
}
