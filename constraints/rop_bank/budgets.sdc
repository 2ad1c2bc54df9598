# Read after rop_bank.sdc in the functional sign-off mode and in flat timing.

# HOLD BUDGETS
# The mouth registers and the partition's boundary registers are balanced within 10 ps of each
# other, and the budgets carry those 10 ps: an external register may launch or capture 10 ps
# away from the mean arrival, so each port's external minimum delay is -10 ps. The flow's own
# SDC keeps 0, which the layout meets with room to spare; sign-off holds it to this.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget_inputs [get_ports {op_valid op_data[*] ret_credit drain_credit rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min -10 $budget_inputs
set_output_delay {*}$outside -min -10 [all_outputs]
