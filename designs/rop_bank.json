{
  "top": "rop_bank",
  "files": [
    "rtl/common/rop_pkg.sv",
    "rtl/common/rop_sram_128x64.sv",
    "rtl/common/rop_sram_64x64.sv",
    "rtl/common/rop_clock_gate.sv",
    "rtl/bank/rop_int_alu.sv",
    "rtl/bank/rop_over_channel.sv",
    "rtl/bank/rop_blend_alu.sv",
    "rtl/bank/rop_combine_alu.sv",
    "rtl/bank/rop_bank_input.sv",
    "rtl/bank/rop_merge_window.sv",
    "rtl/bank/rop_op_log.sv",
    "rtl/bank/rop_rmw.sv",
    "rtl/bank/rop_return_queue.sv",
    "rtl/bank/rop_bank_drain.sv",
    "rtl/bank/rop_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bytom_rop_tb",
    "files": [
      "rtl/common/rop_reset_sync.sv",
      "rtl/top/rop_reset_fanout.sv",
      "rtl/top/rop_ingress.sv",
      "rtl/top/rop_decode.sv",
      "rtl/top/rop_tile.sv",
      "rtl/top/rop_issue.sv",
      "rtl/top/rop_return_fifo.sv",
      "rtl/top/rop_xbar.sv",
      "rtl/top/rop_resolver.sv",
      "rtl/top/rop_mouth.sv",
      "rtl/top/rop_load.sv",
      "rtl/top/rop_writeback.sv",
      "rtl/top/rop_texture_pipe.sv",
      "rtl/top/bytom_rop.sv",
      "tb/rop_tb_pkg.sv",
      "tb/bytom_rop_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=atomics",
      "+test=texture",
      "+test=hazards",
      "+test=held_read",
      "+test=tiles",
      "+test=backpressure",
      "+test=malformed",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.u_bank0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rop_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rop_bank/config.mk",
    "sdc": [
      "constraints/rop_bank/func.sdc",
      "constraints/rop_bank/rop_bank.sdc"
    ]
  },
  "goal": {
    "figure": "bench_footprint_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
