# Read after rop_bank.sdc by the flow, the functional sign-off mode and flat timing, so that
# the layout is built to exactly the budgets that sign-off holds it to.

# PORT BUDGETS
# Every partition port is registered right at its pin, and the partition's side of a crossing is
# its clock-to-output and the route to the pin, under 250 ps at SS. The top's side is the wire
# across the mouth to the mouth register, about 100 um with the hold buffers that the fast corner
# needs, so the top keeps 600 ps of each crossing path.
# A top register on a port path may be clocked up to 15 ps from the partition's mean register
# arrival (the skew). Below the trunk the top's clock and the partition's reach a crossing's two
# registers through different buffers, whose 5% derates the partition alone cannot see. In the
# top's flat timing at SS they cost the return ports of u_bank0 and u_bank4 up to 31 ps of hold
# beyond the skew, so the minimum delays carry another 15 ps for them (the variation). The flow
# keeps a hold margin on top of that (HOLD_SLACK_MARGIN).
set budget_skew 15
set budget_variation 15
set budget_min [expr {-($budget_skew + $budget_variation)}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget_inputs [get_ports {op_valid op_data[*] ret_credit drain_credit rst_n scan_in[*]}]
set_input_delay {*}$outside -max 600 $budget_inputs
set_input_delay {*}$outside -min $budget_min $budget_inputs
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min $budget_min [all_outputs]

# TEST ENABLE
# scan_en has no budget, since both sign-off modes hold it by case analysis. The flow leaves it
# free, so that the shift paths get hold repair, and times it against the functional clock,
# which the top's flow does too. The top brings it to the partitions' pins about 250 ps after its
# port, so the top takes 490 ps here and the tree to the 5,322 scan flops keeps 372 ps. With the
# 600 ps of the data ports the tree kept 262 ps, and the flow's routed setup slack fell from
# +17.3 ps to +2.5 ps.
set_input_delay {*}$outside -max 490 [get_ports scan_en]
set_input_delay {*}$outside -min $budget_min [get_ports scan_en]
