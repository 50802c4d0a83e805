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
    "top": "dongola_roi_tb",
    "instance": "dut.u_quarter0",
    "files": [
      "rtl/roi_pkg.sv",
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/haul_pipe.sv",
      "rtl/apb_regs.sv",
      "rtl/table_crossing.sv",
      "rtl/roi_sorter.sv",
      "rtl/table_copies.sv",
      "rtl/commit_control.sv",
      "rtl/row_framing.sv",
      "rtl/bank_tracker.sv",
      "rtl/window_builder.sv",
      "rtl/task_source.sv",
      "rtl/roi_scheduler.sv",
      "rtl/stream_sequencer.sv",
      "rtl/segment_issue.sv",
      "rtl/station.sv",
      "rtl/reorder_crossbar.sv",
      "rtl/packetizer.sv",
      "rtl/dongola_roi.sv",
      "model/roi_model.sv",
      "tb/dongola_roi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/roi_model.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["flow/constraints/roi_quarter_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
