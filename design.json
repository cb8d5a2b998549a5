{
  "top": "tds_sync",
  "files": [
    "rtl/sram_512x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/multiplier.sv",
    "rtl/squarer.sv",
    "rtl/fe_rx.sv",
    "rtl/sample_fifo.sv",
    "rtl/interp.sv",
    "rtl/capture.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_array.sv",
    "rtl/corr_ring.sv",
    "rtl/corr_bcast.sv",
    "rtl/corr_ctrl.sv",
    "rtl/est_mem.sv",
    "rtl/profile.sv",
    "rtl/tf_unit.sv",
    "rtl/pkt_parser.sv",
    "rtl/pkt_response.sv",
    "rtl/cfg.sv",
    "rtl/jd_reader.sv",
    "rtl/sym_pipe.sv",
    "rtl/tds_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.207,
      "target_ns": 12.207
    },
    {
      "port": "clk_fe",
      "period_ns": 97.656,
      "target_ns": 97.656
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tds_sync_tb",
    "files": [
      "tb/tds_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+case=workload",
      "+case=freq",
      "+case=rst_fe",
      "+case=rst_core",
      "+case=packets",
      "+case=backpressure",
      "+case=silent",
      "+case=early",
      "+case=phase",
      "+case=code_rewrite",
      "+case=align_commit",
      "+case=commit_period"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tds_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/tds_sync/setup.tcl",
    "sdc": [
      "constraints/tds_sync_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_loop_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
