{
  "top": "jaslo_cfr",
  "files": [
    "rtl/common/*.sv",
    "rtl/partition/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941176,
      "target_ns": 0.941176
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
    "top": "jaslo_cfr_tb",
    "files": [
      "tb/cfr_tb_common_pkg.sv",
      "tb/cfr_model_pkg.sv",
      "tb/cfr_channel_pkg.sv",
      "tb/cfr_tb_partition_pkg.sv",
      "tb/cfr_tb_monitor_pkg.sv",
      "tb/cfr_tb_apb.sv",
      "tb/jaslo_cfr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=tracking +seed=2",
      "+test=context +seed=3",
      "+test=conflicts +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_pclk +seed=6",
      "+test=reset_min +seed=7",
      "+test=backpressure +seed=8",
      "+test=schedule +seed=9",
      "+test=registers +seed=10",
      "+test=workload +seed=11",
      "+test=stop_guard +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cfr_model_pkg.sv",
  "macros": [
    "cfr_subcarrier",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/jaslo_cfr/config.mk",
    "sdc": [
      "constraints/jaslo_cfr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
