# laypnr's hold repair keeps slack in hand at endpoints that already meet the hold margin, unless
# it is given -hold_missed_only. On the release 1.2 top its global route repair reached the
# margin with 1,313 buffers and went on to about 2,500, and its ECO repair reached it with 1,624
# and went on to 4,142. Every call of repair_timing takes the option here.
if {[info commands repair_timing_keeping_slack] eq ""} {
  rename repair_timing repair_timing_keeping_slack
  proc repair_timing {args} {
    uplevel 1 [list repair_timing_keeping_slack {*}$args -hold_missed_only]
  }
}
