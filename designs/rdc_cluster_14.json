{
  "top": "rdc_cluster",
  "files": [
    "rtl/common/*.sv",
    "rtl/track/*.sv",
    "rtl/top/*.sv"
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
    "top": "rdc_cluster_tb",
    "files": [
      "tb/model/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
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
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "rdc_track"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rdc_cluster/config.mk",
    "sdc": [
      "flow/sdc/rdc_cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_track_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Computer Arithmetic, Part III: Multiplication"
    ]
  }
}
