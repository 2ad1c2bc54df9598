rtl/common/rop_pkg.sv
rtl/common/rop_sram_128x64.sv
rtl/common/rop_sram_64x64.sv
rtl/common/rop_clock_gate.sv
rtl/common/rop_reset_sync.sv
rtl/macros/fakeregfile_128x64.v
rtl/macros/fakeregfile_64x64.v
tb/models/icg_cell.v
rtl/bank/rop_int_alu.sv
rtl/bank/rop_over_channel.sv
rtl/bank/rop_blend_alu.sv
rtl/bank/rop_combine_alu.sv
rtl/bank/rop_bank_input.sv
rtl/bank/rop_merge_window.sv
rtl/bank/rop_op_log.sv
rtl/bank/rop_rmw.sv
rtl/bank/rop_return_queue.sv
rtl/bank/rop_bank_drain.sv
rtl/bank/rop_bank.sv
rtl/top/rop_reset_fanout.sv
rtl/top/rop_ingress.sv
rtl/top/rop_decode.sv
rtl/top/rop_tile.sv
rtl/top/rop_issue.sv
rtl/top/rop_return_fifo.sv
rtl/top/rop_xbar.sv
rtl/top/rop_resolver.sv
rtl/top/rop_mouth.sv
rtl/top/rop_load.sv
rtl/top/rop_writeback.sv
rtl/top/rop_texture_pipe.sv
rtl/top/bytom_rop.sv
tb/rop_tb_pkg.sv
tb/bytom_rop_tb.sv
tb/rop_bank_monitor.sv
