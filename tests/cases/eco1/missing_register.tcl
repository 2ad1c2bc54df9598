# A gate table that names an opcode bit the issue register does not have. The ECO must stop with
# FLW-1001 before it edits anything.
base_net head_op4 {u_issue.op_opcode[4]} D
gate opcode4_next AND2 {head_op4 head_op4} {{u_issue.op_opcode[4]} D}
