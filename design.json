{
  "top": "tlr",
  "files": [
    "rtl/tlr_sync.sv",
    "rtl/tlr_clock_gate.sv",
    "rtl/tlr_route_ram.sv",
    "rtl/tlr_part_ram.sv",
    "rtl/tlr_counters.sv",
    "rtl/tlr_ahb.sv",
    "rtl/tlr_ingress.sv",
    "rtl/tlr_parser.sv",
    "rtl/tlr_lookup.sv",
    "rtl/tlr_rewrite.sv",
    "rtl/tlr_window.sv",
    "rtl/tlr_xbar.sv",
    "rtl/tlr_crc_part.sv",
    "rtl/tlr_crc_sum.sv",
    "rtl/tlr_crc.sv",
    "rtl/tlr_egress.sv",
    "rtl/tlr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.914,
      "target_ns": 0.914
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tlr_tb",
    "files": [
      "model/tlr_model.sv",
      "tb/tlr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=random +seed=2",
      "+test=credits",
      "+test=tables",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=packing_rate",
      "+test=deadline_wrap",
      "+test=deadline_stall"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tlr_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tlr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_flit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
