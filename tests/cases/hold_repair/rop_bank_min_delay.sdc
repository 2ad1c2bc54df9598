# A minimum delay on the drain credit's input register that no three delay cells can meet. The repair
# must report the register as a constraint fault and stop.
set_min_delay 150 -to [get_pins {u_drain.credit_in_q$_SDFF_PP0_/D}]
