{
  "top": "leduc_mrx",
  "files": ["rtl/leduc_mrx_pkg.sv", "rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_fab", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "clk_cfg", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fab_n", "active": "low", "sync": false},
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "leduc_mrx_tb",
    "files": ["tb/leduc_mrx_ref.sv", "tb/leduc_mrx_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=sweep",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_cfg",
      "+test=segments",
      "+test=context",
      "+test=latency",
      "+test=lengths",
      "+test=fifo"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/leduc_mrx_ref.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
