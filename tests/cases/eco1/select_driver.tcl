# A broadcast select looked for between two operand bits, whose D drivers are not NOR2 cells. The
# ECO must stop with FLW-1003 rather than take some other shared net for the select.
shared_net broadcast {{u_issue.op_operand[0]} {u_issue.op_operand[1]}} NOR2*
gate keep INV {broadcast}
