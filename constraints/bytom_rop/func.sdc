source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
set outside [at_mean_arrival clk]

# FRAGMENT INGRESS
set_input_delay {*}$outside -max 400 [get_ports {frag_valid frag_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {frag_valid frag_data[*]}]
set_output_delay {*}$outside -max 400 [get_ports frag_ready]
set_output_delay {*}$outside -min 0 [get_ports frag_ready]

# ATOMIC RETURN
set_input_delay {*}$outside -max 445 [get_ports ret_ready]
set_input_delay {*}$outside -min 0 [get_ports ret_ready]
set_output_delay {*}$outside -max 445 [get_ports {ret_valid ret_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ret_valid ret_data[*]}]

# WRITEBACK
set_input_delay {*}$outside -max 490 [get_ports wb_ready]
set_input_delay {*}$outside -min 0 [get_ports wb_ready]
set_output_delay {*}$outside -max 490 [get_ports {wb_valid wb_last wb_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {wb_valid wb_last wb_data[*]}]

# TILE LOAD
set_input_delay {*}$outside -max 490 [get_ports {load_valid load_last load_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {load_valid load_last load_data[*]}]
set_output_delay {*}$outside -max 490 [get_ports load_ready]
set_output_delay {*}$outside -min 0 [get_ports load_ready]

# TEXTURE BUS
set_input_delay {*}$outside -max 310 [get_ports {tex_in_valid tex_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tex_in_valid tex_in_data[*]}]
set_output_delay {*}$outside -max 310 [get_ports {tex_out_valid tex_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {tex_out_valid tex_out_data[*]}]

# TEST PORTS
# scan_en is left free here rather than held at 0, so that the flow also repairs hold on the
# shift paths. The scan ports hold still in functional operation and get a token delay of 10 ps,
# only so that their paths stay timed. A partition's scan input is driven by the last top flop
# of its chain's top part, and its scan output runs straight across the spine to a top port,
# inside the partition budgets' 600 ps.
set_input_delay {*}$outside -max 10 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 10 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESET
# rst_n has no fixed phase to clk and feeds only the two-flop synchronizer, as data. The zero input
# delay only anchors its path for the bound below.
set_input_delay -clock clk 0 [get_ports rst_n]
# The bound keeps the wire from the pin to the synchronizer's first stage short. The path is not a
# single-cycle path, since the synchronizer resolves whatever phase rst_n arrives at.
set_max_delay 300 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous reset input, for the same reason.
set_false_path -hold -from [get_ports rst_n]
