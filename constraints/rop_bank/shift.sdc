# Times in ps and loads in fF, the units of the ASAP7 libraries.

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST MODE
# Shift holds scan_en high so every flop loads from its scan input.
set_case_analysis 1 [get_ports scan_en]
# Reset stays released during shift so the chains are not cleared under the clock.
set_case_analysis 1 [get_ports rst_n]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their own delays get 10% each way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PORTS
# Every port that still switches in shift gets the 2 ns test budget. The scan ports get 3 ns:
# at the top a scan output runs straight to a top scan port, whose own 2 ns budget comes on top
# of the wire across the spine, and a scan input comes from a top flop beside the partition.
# The minimum delays carry the 15 ps by which a top register on a port path may be clocked from
# the partition's mean arrival and the 15 ps of clock variation below the trunk, as in the
# functional mode.
set shift_inputs [get_ports {op_valid op_data[*] ret_credit drain_credit}]
set_input_delay {*}$outside -max 2000 $shift_inputs
set_input_delay {*}$outside -min -30 $shift_inputs
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -30 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {op_credit ret_valid ret_data[*] drain_valid drain_data[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -30 [all_outputs]
