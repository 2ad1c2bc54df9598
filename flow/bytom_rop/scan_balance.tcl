source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Puts flops in order behind a net and returns the net of the last one's output.
proc stitch_flops {net flops} {
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
  }
  return $net
}

# Orders flops (entries of instance, x, y) into a path that ends next to the point x y. The path
# is built backwards, each step taking the nearest flop left.
proc path_to {x y entries} {
  set path {}
  while {[llength $entries]} {
    set best -1
    set best_distance -1
    set index 0
    foreach entry $entries {
      lassign $entry - flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $entries $best] flop x y
    set entries [lreplace $entries $best $best]
    set path [linsert $path 0 $flop]
  }
  return $path
}

# PARTITION CHAIN LENGTHS
# The partition is a black box at this level, so its chains are traced in its own final netlist,
# from each scan output back through buffers, inverters and scan flops to its scan input.
set netlist "[file rootname $::env(BANK_GDS)].v"
if {![file readable $netlist]} {
  utl::error FLW 922 "No partition netlist $netlist to trace the partition's scan chains in."
}
set handle [open $netlist]
set text [read $handle]
close $handle
regexp {module\s+(\w+)} $text -> partition_module

set drivers {}
foreach {- cell pins} [regexp -all -inline {\n\s*((?:SDFH|BUF|HB|INV)\w*)\s+\S+\s*\(([^;]*)\);} $text] {
  set is_flop [string match SDFH* $cell]
  set input [expr {$is_flop ? "SI" : "A"}]
  set output [expr {$is_flop ? "QN" : "Y"}]
  if {[regexp "\\.$input\\(\\s*(\\S+)\\s*\\)" $pins -> input_net]
      && [regexp "\\.$output\\(\\s*(\\S+)\\s*\\)" $pins -> output_net]} {
    dict set drivers $output_net [list $is_flop $input_net]
  }
}
foreach {- port net} [regexp -all -inline {assign\s+(\S+)\s*=\s*(\S+)\s*;} $text] {
  dict set drivers $port [list 0 $net]
}
unset text

set partition_lengths {}
for {set chain 0} {[dict exists $drivers "scan_out\[$chain\]"]} {incr chain} {
  set net "scan_out\[$chain\]"
  set length 0
  set steps 0
  while {$net ne "scan_in\[$chain\]"} {
    if {![dict exists $drivers $net] || [incr steps] > [dict size $drivers]} {
      utl::error FLW 923 "Partition chain $chain breaks at net $net of $netlist."
    }
    lassign [dict get $drivers $net] is_flop net
    incr length $is_flop
  }
  dict set partition_lengths $chain $length
}

# SCAN FLOPS AND PARTITION INPUTS
set flops {}
set heads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    lappend flops [list $inst {*}[$inst getLocation]]
  }
  if {![$master isBlock]} continue
  if {[$master getName] ne $partition_module} {
    utl::error FLW 924 "[$inst getName] is a [$master getName], but $netlist holds $partition_module."
  }
  set box [$inst getBBox]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain]} continue
    lassign [$iterm getAvgXY] - x y
    lappend heads [dict create iterm $iterm bank [$inst getName] chain $chain x $x y $y \
      facing [expr {$y < $middle_y ? -1 : 1}] length [dict get $partition_lengths $chain]]
  }
}

# BALANCE
# Every chain through a partition gets as many top flops in front of it as bring it to the mean
# length of all chains, and the top-only chains share the rest.
set own_chains $::env(SCAN_CHAINS)
set chain_count [expr {$own_chains + [llength $heads]}]
set scan_total [llength $flops]
foreach head $heads {
  incr scan_total [dict get $head length]
}
set target [expr {($scan_total + $chain_count - 1) / $chain_count}]

set wanted {}
set banks {}
foreach head $heads {
  set bank [dict get $head bank]
  dict incr wanted $bank [expr {max(0, $target - [dict get $head length])}]
  dict lappend banks $bank $head
}
set needed [tcl::mathop::+ {*}[dict values $wanted]]
if {$needed > [llength $flops]} {
  utl::error FLW 925 "The partition chains need $needed top flops in front of them, and the top has [llength $flops]."
}

# PARTITION PREFIXES
# Each partition takes the top flops nearest its scan inputs. Pairs of flop and partition are
# taken nearest first over all partitions at once, so that no partition's order decides.
set pairs {}
set centres {}
dict for {bank bank_heads} $banks {
  set pin_x [tcl::mathop::+ {*}[lmap head $bank_heads {dict get $head x}]]
  set pin_y [tcl::mathop::+ {*}[lmap head $bank_heads {dict get $head y}]]
  set pin_x [expr {$pin_x / [llength $bank_heads]}]
  set pin_y [expr {$pin_y / [llength $bank_heads]}]
  dict set centres $bank [list $pin_x $pin_y]
  set index 0
  foreach entry $flops {
    lassign $entry - x y
    lappend pairs [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $index $bank]
    incr index
  }
}
set taken {}
set chosen {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair - index bank
  if {[dict get $wanted $bank] == 0 || [dict exists $taken $index]} continue
  dict set taken $index 1
  dict lappend chosen $bank [lindex $flops $index]
  dict incr wanted $bank -1
}
unset pairs

# Each chain of a partition takes one sector of its prefix flops, seen from the scan inputs and
# counted from west to east, and runs through it to its own scan input.
set lengths {}
dict for {bank bank_heads} $banks {
  lassign [dict get $centres $bank] pin_x pin_y
  set facing [dict get [lindex $bank_heads 0] facing]
  set sectors [lsort -real -index 0 [lmap entry [dict get $chosen $bank] {
    lassign $entry - x y
    list [expr {atan2($x - $pin_x, $facing * ($y - $pin_y))}] {*}$entry
  }]]
  set start 0
  foreach head [lsort -integer -index 0 [lmap head $bank_heads {list [dict get $head chain] $head}]] {
    set head [lindex $head 1]
    set partition_length [dict get $head length]
    set prefix [expr {max(0, $target - $partition_length)}]
    set sector [lmap entry [lrange $sectors $start [expr {$start + $prefix - 1}]] {lrange $entry 1 end}]
    incr start $prefix
    set iterm [dict get $head iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 926 "$bank/[[$iterm getMTerm] getName] has no net to its scan port."
    }
    if {$prefix > 0} {
      $iterm disconnect
      $iterm connect [stitch_flops $net [path_to [dict get $head x] [dict get $head y] $sector]]
    }
    lappend lengths [expr {$prefix + $partition_length}]
    utl::info FLW 927 "scan chain into $bank/[[$iterm getMTerm] getName]: $prefix top flops and $partition_length in the partition, [expr {$prefix + $partition_length}] in all"
  }
}

# TOP-ONLY CHAINS
# The flops left over keep the vertical bands of the common stitch: each chain runs north through
# the west half of its band and back south through the east half.
set rest {}
set index 0
foreach entry $flops {
  if {![dict exists $taken $index]} {
    lappend rest $entry
  }
  incr index
}
set rest [lsort -integer -index 1 $rest]
set count [llength $rest]
for {set chain 0} {$chain < $own_chains} {incr chain} {
  set band [lrange $rest [expr {$chain * $count / $own_chains}] [expr {($chain + 1) * $count / $own_chains - 1}]]
  set half [expr {[llength $band] / 2}]
  set north [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $band $half end]]
  set net [stitch_flops [scan_input_net $block $buffer_master $chain] [lmap entry [concat $north $south] {lindex $entry 0}]]
  drive_scan_output $block $buffer_master $chain $net
  lappend lengths [llength $band]
  utl::info FLW 928 "scan chain $chain: [llength $band] top flops"
}

set longest [tcl::mathfunc::max {*}$lengths]
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
utl::info FLW 929 [format "%d scan chains, longest %d flops, mean %.1f, %.1f%% over the mean" \
  [llength $lengths] $longest $mean [expr {100.0 * ($longest / $mean - 1)}]]
