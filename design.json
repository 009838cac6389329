{
  "top": "ogp",
  "files": [
    "rtl/ogp_clock_gate.v",
    "rtl/ogp_sync_bit.v",
    "rtl/ogp_reset_sync.v",
    "rtl/ogp_hash.v",
    "rtl/ogp_sram_256x64.v",
    "rtl/ogp_sram_128x64.v",
    "rtl/ogp_node_in.v",
    "rtl/ogp_arbiter.v",
    "rtl/ogp_lane.v",
    "rtl/ogp_bank.v",
    "rtl/ogp_reorder.v",
    "rtl/ogp_context.v",
    "rtl/ogp_mc.v",
    "rtl/ogp_stage.v",
    "rtl/ogp_builder_queue.v",
    "rtl/ogp_builder_pipe.v",
    "rtl/ogp_builder.v",
    "rtl/ogp_tile_ctrl.v",
    "rtl/ogp_regs_bus.v",
    "rtl/ogp_regs_core.v",
    "rtl/ogp_regs.v",
    "rtl/ogp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.727,
      "target_ns": 0.727
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ogp_tb",
    "files": [
      "tb/ogp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=points",
      "+test=tiles",
      "+test=stalls",
      "+test=empty",
      "+test=overflow",
      "+test=config",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=registers",
      "+test=directed"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ogp_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ogp_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
