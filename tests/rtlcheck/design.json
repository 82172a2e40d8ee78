{
  "top": "leduc_mrx_length_parser",
  "files": ["rtl/leduc_mrx_pkg.sv", "rtl/leduc_mrx_length_parser.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": null,
  "spec": null,
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
