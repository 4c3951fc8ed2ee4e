{
  "top": "rdc_track",
  "files": [
    "rtl/common/*.sv",
    "rtl/track/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rdc_cluster_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/model/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_track0",
    "plusargs": [
      "+test=registers",
      "+test=workload +seed=1",
      "+test=idle",
      "+test=defects +part=main +seed=2",
      "+test=defects +part=main +seed=7",
      "+test=defects +part=drift +seed=3",
      "+test=enable +seed=4",
      "+test=resets +seed=5",
      "+test=capture +seed=6",
      "+test=workload +seed=4",
      "+test=resets +seed=11",
      "+test=acquisition +seed=57 +offset=0.0012 +read_level=0.75 +dc_offset=-6 +read_level_3=1.025 +dc_offset_3=6"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/model",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rdc_track/config.mk",
    "sdc": [
      "flow/sdc/rdc_track_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Computer Arithmetic, Part III: Multiplication"
    ]
  }
}
