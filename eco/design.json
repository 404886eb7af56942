{
  "top": "jtf",
  "files": [
    "build/jtf_eco/src/rtl/jtf_pkg.sv",
    "build/jtf_eco/src/rtl/jtf_sync.sv",
    "build/jtf_eco/src/rtl/jtf_clock_gate.sv",
    "build/jtf_eco/src/rtl/jtf_regs.sv",
    "build/jtf_eco/src/rtl/jtf_secded_encode.sv",
    "build/jtf_eco/src/rtl/jtf_west.sv",
    "build/jtf_eco/src/rtl/jtf_bank.sv",
    "build/jtf_eco/src/rtl/jtf_seq.sv",
    "build/jtf_eco/src/rtl/jtf_xbar.sv",
    "build/jtf_eco/src/rtl/jtf_secded_check.sv",
    "build/jtf_eco/src/rtl/jtf_secded_decode.sv",
    "build/jtf_eco/src/rtl/jtf_booth_encode.sv",
    "build/jtf_eco/src/rtl/jtf_booth_rows.sv",
    "build/jtf_eco/src/rtl/jtf_carry_save.sv",
    "build/jtf_eco/src/rtl/jtf_highpass.sv",
    "build/jtf_eco/src/rtl/jtf_lowpass.sv",
    "build/jtf_eco/src/rtl/jtf_lane.sv",
    "build/jtf_eco/src/rtl/jtf_isqrt.sv",
    "build/jtf_eco/src/rtl/jtf_reduce.sv",
    "build/jtf_eco/src/rtl/jtf_fifo.sv",
    "build/jtf_eco/src/rtl/jtf_east.sv",
    "build/jtf_eco/src/rtl/jtf.sv"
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
      "build/jtf_eco/src/tb/jtf_tb_log_pkg.sv",
      "build/jtf_eco/src/tb/jtf_tb_model_pkg.sv",
      "build/jtf_eco/src/tb/jtf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/jtf_eco/src/tests/cases"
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
      "+test=sweep_apb",
      "+test=saturation"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/jtf_eco/src/model/jtf_model.py",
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
