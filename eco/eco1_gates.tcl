# BASE NETS
# Each is the net on a register pin of the base, read before any edit. A gate that takes over a
# register's D pin keeps that pin's old net as its input. The scan flops have only QN, so a
# register's output net carries the inverted bit.
base_net code0 {u_ingress.port_data[72]} D after 4
base_net code1 {u_ingress.port_data[73]} D after 4
base_net code2 {u_ingress.port_data[74]} D after 4
base_net code3 {u_ingress.port_data[75]} D after 4
base_net live0 {u_ingress.port_class[12]} D ahead
base_net live1 {u_ingress.port_class[13]} D ahead
base_net live2 {u_ingress.port_class[14]} D ahead
base_net live3 {u_ingress.port_class[15]} D ahead
base_net fragment {u_ingress.port_class[24]} D ahead 3
base_net atomic {u_ingress.port_class[16]} D
base_net usable {u_ingress.port_class[19]} D ahead 2

foreach {source first} {port 72 slot0 72 slot1 168} {
  set register [expr {$source eq "port" ? "u_ingress.port_data" : "u_ingress.entry"}]
  for {set bit 0} {$bit < 4} {incr bit} {
    base_net ${source}_code${bit}_inverse $register\[[expr {$first + $bit}]\] QN
  }
}
base_net read_slot_inverse u_ingress.read_slot QN
base_net buffer_select_inverse u_ingress.buffer_select QN

base_net head_op1 {u_issue.op_opcode[1]} D
base_net head_op2 {u_issue.op_opcode[2]} D
base_net head_op3 {u_issue.op_opcode[3]} D
for {set bit 0} {$bit < 32} {incr bit} {
  base_net operand$bit u_issue.op_operand\[$bit\] D
}

# The issue register takes the tile sequencer's fields while broadcast_select is high. It has no
# register of its own, so it is found as the one input that the D drivers of two tag bits share,
# each a NOR2 of the select and the inverted tag.
shared_net broadcast {{u_issue.op_tag[0]} {u_issue.op_tag[1]}} NOR2*

# ARRIVAL CLASS
# Opcode 12 joins the atomic range ahead of the port register, so it also counts as usable. Both
# terms are decoded once from the packet bits partway along their hold buffers, since the usable
# term's path is long. The opcode bits are read after the first four hold buffers, because the
# path into the atomic bit has only three gates and read ahead of every buffer it missed hold by
# about 25 ps at SS and FF. The fragment bit is read three buffers ahead of its register, the
# live bits ahead of every buffer, and the usable bit's old value two hold buffers early.
gate code_high_set AND2 {code3 code2}
gate code_low_clear NOR2 {code1 code0}
gate arrival_load AND2 {code_high_set code_low_clear}
gate live_low_clear NOR2 {live0 live1}
gate live_high_clear NOR2 {live2 live3}
gate live_any NAND2 {live_low_clear live_high_clear}
gate live_load AND2 {live_any arrival_load}
gate load_usable AND2 {fragment live_load}
gate atomic_next OR2 {atomic arrival_load} {{u_ingress.port_class[16]} D}
gate usable_next OR2 {usable load_usable} {{u_ingress.port_class[19]} D}

# HEAD LOAD
# The head packet is the port register's or, while the skid buffer holds it, the entry at the
# read slot. Opcode 12 is decoded from each register's own bits.
foreach source {port slot0 slot1} {
  gate ${source}_high_set NOR2 [list ${source}_code3_inverse ${source}_code2_inverse]
  gate ${source}_low_clear AND2 [list ${source}_code1_inverse ${source}_code0_inverse]
  gate ${source}_load AND2 [list ${source}_high_set ${source}_low_clear]
}
gate read_slot INV {read_slot_inverse}
gate buffer_load AO22 {slot0_load read_slot_inverse slot1_load read_slot}
gate buffer_select INV {buffer_select_inverse}
gate head_load AO22 {port_load buffer_select_inverse buffer_load buffer_select}
gate head_not_load INV {head_load}

# HEAD REMAP
# A fragment's opcode 12 reaches the issue register as ADD (2) with operand 0. The broadcast
# fields keep their own opcode 12, the banks' pixel write. The keep term reaches 34 AND gates
# spread over several spare groups, through two BUFx4 of 17 loads each: one BUFx2 for all 34
# left a 380 ps edge at SS, over the 320 ps limit.
gate keep OR2 {head_not_load broadcast}
gate keep_low BUF4 {keep}
gate keep_high BUF4 {keep}
gate load NOR2 {head_not_load broadcast}
gate opcode3_next AND2 {head_op3 keep_low} {{u_issue.op_opcode[3]} D}
gate opcode2_next AND2 {head_op2 keep_low} {{u_issue.op_opcode[2]} D}
gate opcode1_next OR2 {head_op1 load} {{u_issue.op_opcode[1]} D}
for {set bit 0} {$bit < 32} {incr bit} {
  set keep [expr {$bit < 16 ? "keep_low" : "keep_high"}]
  gate operand${bit}_next AND2 [list operand$bit $keep] [list u_issue.op_operand\[$bit\] D]
}
