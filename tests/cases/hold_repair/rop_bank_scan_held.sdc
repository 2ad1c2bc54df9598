# scan_en held low, as in the functional sign-off mode. The scan enable pins then go untimed,
# and the repair must stop before its hold repair.
set_case_analysis 0 [get_ports scan_en]
