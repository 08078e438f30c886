{
  "top": "rtu",
  "files": [
    "rtl/rtu_pkg.sv",
    "rtl/rtu_clock_gate.sv",
    "rtl/rtu_fp24_sub.sv",
    "rtl/rtu_fp24_mul.sv",
    "rtl/rtu_plane_setup.sv",
    "rtl/rtu_plane.sv",
    "rtl/rtu_sort4.sv",
    "rtl/rtu_box_tester.sv",
    "rtl/rtu_tracker.sv",
    "rtl/rtu_scheduler.sv",
    "rtl/rtu_descent.sv",
    "rtl/rtu_out_queue.sv",
    "rtl/rtu_root_copy.sv",
    "rtl/rtu_tile.sv",
    "rtl/rtu_reset_sync.sv",
    "rtl/rtu_sram_256x64.sv",
    "rtl/rtu_sram_256x128.sv",
    "rtl/rtu_sram_64x256.sv",
    "rtl/rtu_fp24_convert.sv",
    "rtl/rtu_intake.sv",
    "rtl/rtu_ray_state.sv",
    "rtl/rtu_matcher.sv",
    "rtl/rtu_xbar.sv",
    "rtl/rtu_node_buffer.sv",
    "rtl/rtu_node_read.sv",
    "rtl/rtu_fill.sv",
    "rtl/rtu_root_loader.sv",
    "rtl/rtu_merge.sv",
    "rtl/rtu_regs.sv",
    "rtl/rtu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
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
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtu_tb",
    "files": [
      "tb/rtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=overflow",
      "+test=tmax",
      "+test=misses",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=regs",
      "+test=rebuild",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/traverse.py",
  "macros": [
    "rtu_tile",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtu/config.mk",
    "sdc": [
      "constraints/rtu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_nodes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}