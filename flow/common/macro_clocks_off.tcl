# MACRO CLOCK PINS
# The tree builder puts SRAMs on a macro tree of their own, which clocks them well ahead of
# the flops. Their clock pins, or the clock pins of the gates in front of them, are taken off
# the clock net for the build, and post_cts.tcl joins them to the register tree.
proc drives_macro {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}

set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set macro ""
      if {[[$inst getMaster] isBlock]} {
        set macro $inst
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        set macro [drives_macro [[$inst findITerm GCLK] getNet]]
      }
      if {$macro eq ""} continue
      lappend ::macro_clock_pins [list $macro $inst [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 930 "[llength $::macro_clock_pins] macro clock pins held off the tree"
