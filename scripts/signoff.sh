#!/bin/bash
# the whole sign-off runs of the closed and the ECO database, then the project's own checks; every failure is counted
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
logs=build/signoff_logs
mkdir -p $logs
failed=()

step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > $logs/$name.log 2>&1; then
    echo "signoff: $name passed in $(( $(date +%s) - start )) s"
  else
    failed+=($name)
    echo "signoff: $name FAILED in $(( $(date +%s) - start )) s"
    tail -n 30 $logs/$name.log
    return 1
  fi
}

# the command exits with 0 on PASS and on OPEN, where every miss stands in signoff/pending
# RECORD=1 renews runs/signoff.csv from this run, to be committed with the change that moved the figures
record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi

# The closed level is signed off while the ECO is built from it, on the cores that the ECO leaves, and the ECO level
# afterwards with all threads. Each step's peak memory is logged.
cores=$(nproc)
spare=$(( cores > threads ? cores - threads : 1 ))
spare=$(( spare < threads ? spare : threads ))
step eco make eco THREADS=$threads &
eco=$!
step command /usr/bin/time -v signoff run signoff/tds_sync.toml -j $spare --out build/signoff/tds_sync "${record[@]}"
wait $eco || failed+=(eco)
# the ECO level's [frozen] exceptions follow its database, so a change shows in the work tree after the run
if [[ " ${failed[*]} " != *" eco "* ]]; then
  step eco_frozen make eco-frozen
  git diff --quiet signoff/tds_sync_eco.toml || echo "signoff: the [frozen] exceptions changed in signoff/tds_sync_eco.toml"
  step command_eco /usr/bin/time -v signoff run signoff/tds_sync_eco.toml -j $threads --out build/signoff/tds_sync_eco "${record[@]}"
fi
for log in command command_eco; do
  [ -f $logs/$log.log ] && grep -E "SIGNOFF|Maximum resident" $logs/$log.log | tail -n 2
done

step scan_shift make scan-shift
step four_state make four-state
step clock_skew env STAGE=6_final openroad -no_init -no_splash -exit scripts/clock_skew.tcl
step sram_derate make sram-derate
step sram_slack make sram-slack
step sram_slack_eco env DB=build/tds_sync_eco/6_final.odb REPORT=build/tds_sync_eco/reports/sram_slack.txt make sram-slack
step reset_timing make reset-timing
step reset_timing_eco env DB=build/tds_sync_eco/6_final.odb make reset-timing
step floorplan env PLACED_DB=build/tds_sync/6_final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
step kit_margin make kit-margin
step eco_check make eco-check
step bench_misses make bench-misses

# an own check that fails under its row in signoff/pending is open, as the command's OPEN
open=()
missed=()
for name in $(printf '%s\n' "${failed[@]}" | sort -u); do
  if grep -q "^$name " signoff/pending; then
    open+=($name)
  else
    missed+=($name)
  fi
done
if [ ${#missed[@]} -gt 0 ]; then
  echo "signoff: ${#missed[@]} failed: ${missed[*]}; open under signoff/pending: ${open[*]:-none}"
  exit 1
fi
if [ ${#open[@]} -gt 0 ]; then
  echo "signoff: open under signoff/pending: ${open[*]}"
  exit 0
fi
echo "signoff: every step passed"
