# LAYER RESERVES
# The spine's east-west wires take about three quarters of the M4 and M6 tracks at its west
# columns. M4 to M7 carry long wires with few pins on them, so they keep a smaller reserve
# than the platform's 0.25, which stays on M2 and M3 for pin access.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

# PORT BUFFERS
# Sign-off wants a buffer between each switching port and the logic. On the first layout with
# the trunk's routing rule the repair at global route removed 1,072 buffers, among them those of
# load_valid and wb_ready, so every buffer on a port's net is kept from here on.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
utl::info FLW 43 "$kept buffers on port nets kept through the repairs"
