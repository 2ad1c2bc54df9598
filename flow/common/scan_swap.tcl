set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  [$block findBTerm $::env(SCAN_ENABLE_PORT)] connect $scan_enable
}

# DFFHQN TO SDFH
# Each flop is rebuilt under its own name with the scan flop of the same drive and threshold,
# because swapMaster takes only masters with equal pin sets. Until the chains are stitched,
# each scan input reads its own flop's output.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

utl::info FLW 920 "$swapped flops swapped for scan flops"

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the gates that it infers. Each gate takes scan_en instead, so
# that every flop is clocked in shift, and a tie cell that drives nothing else goes.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} continue
  if {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 971 "[$inst getName]: test enable on [$net getName], neither tied low nor scan_en"
    }
    $test_enable disconnect
    dict set ties [$driver getInst] $net
  }
  $test_enable connect $scan_enable
  incr gates
}
dict for {tie net} $ties {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
utl::info FLW 970 "$gates clock gate test enables joined to $::env(SCAN_ENABLE_PORT), [dict size $ties] tie cells freed"
