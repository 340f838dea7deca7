{
  "top": "pvm",
  "files": [
    "rtl/pvm_clock_gate.sv",
    "rtl/pvm_sync.sv",
    "rtl/pvm_reset_sync.sv",
    "rtl/pvm_sram_sp.sv",
    "rtl/pvm_rf_1r1w.sv",
    "rtl/pvm_stokes.sv",
    "rtl/pvm_bank.sv",
    "rtl/pvm_stats_queue.sv",
    "rtl/pvm_stats.sv",
    "rtl/pvm_corr_lane.sv",
    "rtl/pvm_corr.sv",
    "rtl/pvm_regs_apb.sv",
    "rtl/pvm_regs_core.sv",
    "rtl/pvm_regs.sv",
    "rtl/pvm.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "pvm_tb",
    "files": [
      "tb/pvm_tb_pkg.sv",
      "tb/pvm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=regs",
      "+test=stats_min",
      "+test=stats_long",
      "+test=corr_delay",
      "+test=corr_band",
      "+test=corr_stop",
      "+test=reset_core",
      "+test=reset_pclk",
      "+test=reset_both",
      "+test=reset_crossing",
      "+test=square",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pvm_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "sdc/pvm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 128
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
