{
  "top": "monteria_eq",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "monteria_eq_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rst_core",
      "+test=rst_apb",
      "+test=rst_min +seed=1",
      "+test=errors",
      "+test=backpressure +seed=3",
      "+test=fullscale",
      "+test=noise20db",
      "+test=phasecorr",
      "+test=reuse",
      "+test=regs,irq_set_counters,status_handover",
      "+test=stress +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/eq_block_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/monteria_eq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A series-regulated mixed swing QuadRail 16x16+36-bit MAC",
      "Energy-efficient 32x32-bit multiplier in tunable near-zero threshold CMOS"
    ]
  }
}