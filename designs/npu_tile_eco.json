{
  "top": "npu_tile",
  "files": [
    "build/eco/reg_reset_load/src/rtl/common/*.sv",
    "build/eco/reg_reset_load/src/rtl/cluster/*.sv",
    "build/eco/reg_reset_load/src/rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.874,
      "target_ns": 1.874
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "npu_tile_tb",
    "files": [
      "build/eco/reg_reset_load/src/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=workload +seed=2",
      "+test=chained",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=backpressure",
      "+test=axi",
      "+test=contention",
      "+test=outliers",
      "+test=list_overflow",
      "+test=phases",
      "+test=formats"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/npu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x28",
    "pe_cluster"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/npu_tile/config.mk",
    "sdc": [
      "constraints/npu_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A CNN Accelerator with Embedded RISC-V Controllers (Zhang, Zhou and Guo)",
      "Custom Convolutional Neural Network Processor Based on RISC-V (Liu, Peng, Gao, Bai and Fan, Journal of Wuhan University, Natural Science Edition, 2023, 69(2))"
    ]
  }
}
