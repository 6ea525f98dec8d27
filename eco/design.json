{
  "top": "brenta_smi",
  "files": [
    "build/eco/src/rtl/smi_sync.sv",
    "build/eco/src/rtl/smi_reset_sync.sv",
    "build/eco/src/rtl/smi_clock_gate.sv",
    "build/eco/src/rtl/smi_sram.sv",
    "build/eco/src/rtl/smi_apb_regs.sv",
    "build/eco/src/rtl/smi_cdc.sv",
    "build/eco/src/rtl/smi_agu.sv",
    "build/eco/src/rtl/smi_write_port.sv",
    "build/eco/src/rtl/smi_window.sv",
    "build/eco/src/rtl/smi_scheduler.sv",
    "build/eco/src/rtl/smi_bank.sv",
    "build/eco/src/rtl/smi_resp_xbar.sv",
    "build/eco/src/rtl/smi_rob.sv",
    "build/eco/src/rtl/smi_dma.sv",
    "build/eco/src/rtl/brenta_smi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "brenta_smi_tb",
    "files": [
      "build/eco/src/tb/brenta_smi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/port_trace.txt"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core +then=reset_status",
      "+test=reset_apb",
      "+test=dma",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=repeat",
      "+test=refusals",
      "+test=indirect",
      "+test=contention",
      "+test=collide",
      "+test=trace"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/smi_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_words_per_cycle_unit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
