{
  "top": "jtf",
  "files": [
    "rtl/jtf_pkg.sv",
    "rtl/jtf_sync.sv",
    "rtl/jtf_clock_gate.sv",
    "rtl/jtf_regs.sv",
    "rtl/jtf_secded_encode.sv",
    "rtl/jtf_west.sv",
    "rtl/jtf_bank.sv",
    "rtl/jtf_seq.sv",
    "rtl/jtf_xbar.sv",
    "rtl/jtf_secded_check.sv",
    "rtl/jtf_secded_decode.sv",
    "rtl/jtf_booth_encode.sv",
    "rtl/jtf_booth_rows.sv",
    "rtl/jtf_carry_save.sv",
    "rtl/jtf_highpass.sv",
    "rtl/jtf_lowpass.sv",
    "rtl/jtf_lane.sv",
    "rtl/jtf_isqrt.sv",
    "rtl/jtf_reduce.sv",
    "rtl/jtf_fifo.sv",
    "rtl/jtf_east.sv",
    "rtl/jtf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jtf_tb",
    "files": [
      "tb/jtf_tb_log_pkg.sv",
      "tb/jtf_tb_model_pkg.sv",
      "tb/jtf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=warmup",
      "+test=offset",
      "+test=errors",
      "+test=backpressure",
      "+test=coefficients",
      "+test=main_reset",
      "+test=apb_reset",
      "+test=sweep_start",
      "+test=sweep_done",
      "+test=sweep_apb"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/jtf_model.py",
  "macros": [
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/jtf_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}