{
  "top": "azc_top",
  "files": [
    "build/azc_top_eco/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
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
    "top": "azc_tb",
    "files": [
      "build/azc_top_eco/src/tb/azc_tb.sv"
    ],
    "inc": [
      "build/azc_top_eco/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=3",
      "+test=power",
      "+test=power_partial",
      "+test=resets",
      "+test=resets_min +seed=7 +presetn_handshake",
      "+test=tiles",
      "+test=uneven",
      "+test=registers",
      "+test=p1",
      "+test=p4",
      "+test=overflow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/azc.py",
  "macros": [
    "azc_part",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/azc_top_eco/config.mk",
    "sdc": [
      "flow/constraints/azc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "line_cycles_times_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Intermodular Configuration Scrubbing of On-detector FPGAs for the ARICH at Belle II"
    ]
  }
}
