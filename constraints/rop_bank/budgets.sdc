# Read after rop_bank.sdc in the functional sign-off mode and in flat timing.

# PORT BUDGETS
# Every partition port is registered right at its pin, and the partition's side of a crossing is
# its clock-to-output and the route to the pin, under 250 ps at SS. The top's side is the wire
# across the mouth to the mouth register, about 100 um with the hold buffers that the fast corner
# needs, so the top keeps 600 ps of each crossing path. The flow's own SDC holds the partition to
# 490 ps, which its layout meets with room to spare.
# The plan balanced the mouth registers and the partition's boundary registers within 10 ps. The
# top's clock taps hold them within 15 ps at SS (8.8 to 11.0 ps at FF), so the budgets carry 15 ps
# and each port's external minimum delay is -15 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget_inputs [get_ports {op_valid op_data[*] ret_credit drain_credit rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 600 $budget_inputs
set_input_delay {*}$outside -min -15 $budget_inputs
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min -15 [all_outputs]
