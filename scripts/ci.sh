#!/bin/bash
# the checks of every landing, in order; each failure is counted and the run fails at the end
cd "$(dirname "$0")/.."
passed=0
failed=0
logs=build/ci
mkdir -p $logs

step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > $logs/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED in $(( $(date +%s) - start )) s"
    tail -n 40 $logs/$name.log
  fi
}

# the committed cases are what the generator writes
cases_current() {
  make cases && git diff --exit-code --stat -- tests/cases && test -z "$(git status --porcelain -- tests/cases)"
}

# The committed power source points are what the generator writes from this grid. The points of release 1.0.1 lay
# 3 um beyond the 1.1 die's east edge, which only the IR check of the release run found.
power_sources_current() {
  openroad -no_init -no_splash -exit scripts/power_sources.tcl && \
    git diff --exit-code --stat -- signoff/tds_sync.toml signoff/tds_sync_eco.toml
}

step model cases_current
step function make function
step resume make signoff-resume-selftest
step four_state make four-state
step place make place
step power_sources power_sources_current
step floorplan make check-floorplan
step early make early
step early_eco make early-eco

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
