tb/models/icg_cell.v
rtl/macros/fakeregfile_128x64.v
rtl/macros/fakeregfile_64x64.v
tb/rop_tb_pkg.sv
tests/power/rop_idle_tb.sv
