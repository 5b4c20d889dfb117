{
  "top": "azc_part",
  "files": [
    "rtl/azc_part*.sv",
    "rtl/azc_sram_512x64.sv",
    "rtl/azc_sram_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "azc_tb",
    "files": [
      "rtl/azc_cgate.sv",
      "rtl/azc_clamp.sv",
      "rtl/azc_outbuf.sv",
      "rtl/azc_pwrctl.sv",
      "rtl/azc_regfile.sv",
      "rtl/azc_rstgen.sv",
      "rtl/azc_seq.sv",
      "rtl/azc_snapshot.sv",
      "rtl/azc_sram_256x32.sv",
      "rtl/azc_sum.sv",
      "rtl/azc_sync.sv",
      "rtl/azc_table.sv",
      "rtl/azc_tmr_reg.sv",
      "rtl/azc_top.sv",
      "rtl/azc_solver*.sv",
      "rtl/azc_recip.sv",
      "rtl/azc_cmac.sv",
      "rtl/azc_kernel.sv",
      "tb/azc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_part0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=3",
      "+test=power",
      "+test=power_partial",
      "+test=resets",
      "+test=resets_min +seed=7",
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
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/azc_part/config.mk",
    "sdc": [
      "flow/constraints/azc_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}