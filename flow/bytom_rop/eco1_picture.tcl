foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# VIEW
# The west end of the spine, where ECO 1's spares and nets lie. Supply nets, physical cells and
# every signal net but those that ECO 1 joined are hidden; the spare groups are highlighted and
# the spares that ECO 1 took in a second colour.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/Physical/*" visible false
select -type Inst -name "spare_*" -highlight 0
set block [ord::get_db_block]
foreach name $::env(ECO_CELLS) {
  select -type Inst -name $name -highlight 1
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match spare_* [$net getName]]} {
      select -type Net -name [$net getName] -highlight 1
    }
  }
}
gui::clear_selections

save_image -area $::env(AREA) -width 1600 $::env(IMAGE)
