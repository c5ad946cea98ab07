{
  "top": "rast_top",
  "files": [
    "rtl/rast_clock_gate.sv",
    "rtl/rast_lane_input.sv",
    "rtl/rast_setup.sv",
    "rtl/rast_depth.sv",
    "rtl/rast_block_test.sv",
    "rtl/rast_quad_queue.sv",
    "rtl/rast_lane.sv",
    "rtl/rast_sync.sv",
    "rtl/rast_reset_sync.sv",
    "rtl/rast_sram_2p.sv",
    "rtl/rast_input.sv",
    "rtl/rast_dispatch.sv",
    "rtl/rast_merge.sv",
    "rtl/rast_output.sv",
    "rtl/rast_ring.sv",
    "rtl/rast_counters.sv",
    "rtl/rast_top.sv",
    "models/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rast_tb",
    "files": [
      "tb/rast_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=random",
      "+test=workload",
      "+test=quads",
      "+test=latency",
      "+test=scissor",
      "+test=masks",
      "+test=contract",
      "+test=core_reset",
      "+test=ring",
      "+test=backpressure",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rast_model.py",
  "macros": [
    "fakeregfile_128x64",
    "rast_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rast_top/config.mk",
    "sdc": [
      "constraints/rast_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_prims_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
