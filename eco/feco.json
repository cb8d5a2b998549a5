{
  "patches": [
    {"file": "rtl/capture.sv", "patch": "eco/period_lower.patch"},
    {"file": "rtl/cfg.sv", "patch": "eco/align_period.patch"},
    {"file": "rtl/tds_sync.sv", "patch": "eco/align_period.patch"},
    {"file": "rtl/capture.sv", "patch": "eco/align_period.patch"}
  ],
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
}
