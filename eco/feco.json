{
  "patches": [
    {"file": "rtl/capture.sv", "patch": "eco/period_lower.patch"}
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
    "+case=align",
    "+case=commit_period"
  ]
}
