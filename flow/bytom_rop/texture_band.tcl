# TEXTURE BAND
# The texture bus crosses u_bank5 and u_bank1 on M7 in a band where the wide M7 straps are left
# out, but for one pair in the middle that keeps the grid joined across the band. The band holds
# 129 pins a side on every third track, 0.6 um clear of that pair and about 1 um clear of its
# edges. The other two tracks of each three are free for narrow straps.
set ::texture_strap_width 0.544
set ::texture_strap_gap 0.544
set ::texture_strap_clearance 0.6

proc texture_band {} {
  set box [[[ord::get_db_block] findInst u_bank5] getBBox]
  set center [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set half_width 27.2
  set pair_half [expr {$::texture_strap_width + $::texture_strap_gap / 2.0}]
  set keepout [expr {$pair_half + $::texture_strap_clearance}]
  return [dict create center $center \
    x0 [expr {$center - $half_width}] x1 [expr {$center + $half_width}] \
    pair_x0 [expr {$center - $pair_half}] pair_x1 [expr {$center + $pair_half}] \
    keepout_x0 [expr {$center - $keepout}] keepout_x1 [expr {$center + $keepout}]]
}
