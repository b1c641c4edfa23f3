{
  "top": "yellowfin_gemv",
  "files": [
    "rtl/common/*.sv",
    "rtl/partition/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "ingress_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ingress_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yellowfin_gemv_tb",
    "files": [
      "model/yellowfin_model_pkg.sv",
      "tb/yellowfin_gemv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=back_to_back",
      "+test=bits2",
      "+test=forwarding,word_collision",
      "+test=rotation",
      "+test=ingress_reset,ingress_reset_queue,ingress_reset_cut,ingress_reset_edge",
      "+test=core_reset,short_reset",
      "+test=stalls +seed=1",
      "+test=errors,busy_outstanding",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/yellowfin_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "gemv_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/yellowfin_gemv/config.mk",
    "sdc": [
      "constraints/yellowfin_gemv.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_weights_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
