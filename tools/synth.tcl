# ARGUMENTS
# Top module, file list, SDC and output folder, with paths from the repository root.
lassign $argv top file_list sdc out_dir
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM

set_thread_count 4

# LIBRARIES
# Slow corner, LVT ahead of SLVT. The macros come last, since the first file sets the units.
foreach vt {LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $libs/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# CELLS
# DFFHQx4 has no scan twin, flops stay LVT, scan flops come only from the scan swap, and the one
# clock gate is the LVT ICGx1.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFF*_ASAP7_75t_SL SDF* ICG* DFFASRHQN*}
unset_dont_use ICGx1_ASAP7_75t_L

# THRESHOLDS
# SLVT is capped at 32% of the cells. At the default price of 4% over LVT it takes about half,
# so each SLVT cell is priced a third above its LVT twin and goes only where time needs it.
set_layout_estimate -figures {leak_price 0.3}

# REGISTERS
# Registers keep their names, their count and their polarity, for the sign-off checks that pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# LVT gates for every group of four or more registers that share an enable, and at most sixteen
# behind one gate. Registers behind a gate of the RTL get no second one. Port data whose only
# enable is the port's valid, valid bits, counters, pointers and state stay on the free clock.
# Synthesis ties each gate's test enable low, and the floorplan step joins it to scan_en.
set ungated [dict create \
  rop_bank {u_input.port_op_q* u_input.read_pointer_q* u_input.write_pointer_q* u_window.match_valid_q
    u_window.acc_pending_q* u_window.slot_valid_q* u_window.pointer_q* u_log.head_valid_q
    u_log.head_complete_q u_log.stage_valid_q u_log.stage_cas_q u_drain.index_q* u_drain.done_q}]
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4 -max_bits 16 -not_behind_gates \
  -except [dict get $ungated $top]

# DESIGN
set sources {}
foreach line [split [string trim [read [open $file_list]]] \n] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 4 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_hints $out_dir/hints
write_netlist $out_dir/$top.v
