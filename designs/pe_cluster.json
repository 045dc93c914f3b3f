{
  "top": "pe_cluster",
  "files": [
    "rtl/common/*.sv",
    "rtl/cluster/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "npu_tile_tb",
    "files": [
      "rtl/tile/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_cluster0",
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
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pe_cluster/config.mk",
    "sdc": [
      "constraints/pe_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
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
