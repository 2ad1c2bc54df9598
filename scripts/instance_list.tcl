# Run in a session with RESULTS and ODB naming one database, REPORT the table written: every
# instance with its cell.
read_db $::env(RESULTS)/$::env(ODB)
set report [open $::env(REPORT) w]
set count 0
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  puts $report "[$inst getName]\t[[$inst getMaster] getName]"
  if {[string match spare_* [$inst getName]]} {
    incr spares
  } else {
    incr count
  }
}
close $report
if {$count == 0} {
  puts stderr "no instances in $::env(ODB)"
  exit 1
}
puts "$count instances and $spares spare cells written to $::env(REPORT)"
