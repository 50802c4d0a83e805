{
  "top": "roi_quarter",
  "files": [
    "rtl/roi_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/row_writer.sv",
    "rtl/bank_array.sv",
    "rtl/roi_extractor.sv",
    "rtl/roi_quarter.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "roi_quarter_ports_tb",
    "files": ["tb/roi_quarter_ports_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=ports +seed=1", "+test=keep +seed=1", "+test=keep +seed=2"]
  },
  "spec": "doc/interface.rst",
  "model": "model/roi_model.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["flow/constraints/roi_quarter_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
