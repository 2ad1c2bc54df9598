# Read after rop_bank.sdc by the flow, the functional sign-off mode and flat timing, so that
# the layout is built to exactly the budgets that sign-off holds it to.

# PORT BUDGETS
# Every partition port is registered right at its pin, and the partition's side of a crossing is
# its clock-to-output and the route to the pin, under 250 ps at SS. The top's side is the wire
# across the mouth to the mouth register, about 100 um with the hold buffers that the fast corner
# needs, so the top keeps 600 ps of each crossing path.
# A mouth register may be clocked up to 15 ps from the partition's mean register arrival, so
# each port's external minimum delay is -15 ps. The flow keeps a hold margin on top of that
# (HOLD_SLACK_MARGIN) for what the partition loses in its placed contexts.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget_inputs [get_ports {op_valid op_data[*] ret_credit drain_credit rst_n scan_in[*]}]
set_input_delay {*}$outside -max 600 $budget_inputs
set_input_delay {*}$outside -min -15 $budget_inputs
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min -15 [all_outputs]

# TEST ENABLE
# scan_en has no budget, since both sign-off modes hold it by case analysis. The flow leaves it
# free, so that the shift paths get hold repair, and times it against the functional clock,
# which the top's flow does too. The top brings it to the partitions' pins about 250 ps after its
# port, so the top takes 490 ps here and the tree to the 5,322 scan flops keeps 372 ps. With the
# 600 ps of the data ports the tree kept 262 ps, and the flow's routed setup slack fell from
# +17.3 ps to +2.5 ps.
set_input_delay {*}$outside -max 490 [get_ports scan_en]
set_input_delay {*}$outside -min -15 [get_ports scan_en]
