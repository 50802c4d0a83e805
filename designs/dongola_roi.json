{
  "top": "dongola_roi",
  "files": [
    "rtl/roi_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/bank_array.sv",
    "rtl/bank_tracker.sv",
    "rtl/clock_gate.sv",
    "rtl/commit_control.sv",
    "rtl/dongola_roi.sv",
    "rtl/haul_pipe.sv",
    "rtl/packetizer.sv",
    "rtl/reorder_crossbar.sv",
    "rtl/reset_sync.sv",
    "rtl/roi_extractor.sv",
    "rtl/roi_quarter.sv",
    "rtl/roi_scheduler.sv",
    "rtl/roi_sorter.sv",
    "rtl/row_framing.sv",
    "rtl/row_writer.sv",
    "rtl/segment_issue.sv",
    "rtl/sram_256x128.sv",
    "rtl/station.sv",
    "rtl/stream_sequencer.sv",
    "rtl/sync_2ff.sv",
    "rtl/table_copies.sv",
    "rtl/table_crossing.sv",
    "rtl/task_source.sv",
    "rtl/window_builder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dongola_roi_tb",
    "files": [
      "model/roi_model.sv",
      "tb/dongola_roi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=overlap",
      "+test=stall",
      "+test=frames",
      "+test=throttle",
      "+test=errors",
      "+test=commits",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=reuse",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/roi_model.sv",
  "macros": [
    "fakeram_256x128",
    "roi_quarter"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/dongola_roi_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
