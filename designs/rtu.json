{
  "top": "rtu",
  "files": ["rtl/rtu_pkg.sv", "rtl/rtu_clock_gate.sv", "rtl/rtu_reset_sync.sv", "rtl/rtu_sram_256x64.sv", "rtl/rtu_sram_256x128.sv", "rtl/rtu_sram_64x256.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "axi_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rtu_tb",
    "files": ["tb/rtu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/traverse.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/rtu/config.mk", "sdc": ["constraints/rtu.func.sdc"]},
  "goal": {"figure": "bench_nodes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
