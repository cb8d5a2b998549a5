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

# both configurations at once, each with half the threads
half=$(( threads > 1 ? threads / 2 : 1 ))
step command signoff run signoff/tds_sync.toml -j $half --out build/signoff/tds_sync "${record[@]}" &
closed=$!
step command_eco signoff run signoff/tds_sync_eco.toml -j $half --out build/signoff/tds_sync_eco "${record[@]}" &
eco=$!
wait $closed || failed+=(command)
wait $eco || failed+=(command_eco)
tail -n 1 $logs/command.log $logs/command_eco.log

step scan_shift make scan-shift
step four_state make four-state
step clock_skew env STAGE=6_final openroad -no_init -no_splash -exit scripts/clock_skew.tcl
step sram_derate make sram-derate
step floorplan env PLACED_DB=build/tds_sync/6_final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
step kit_margin make kit-margin
step eco_check make eco-check

if [ ${#failed[@]} -gt 0 ]; then
  echo "signoff: ${#failed[@]} failed: $(printf '%s\n' "${failed[@]}" | sort -u | tr '\n' ' ')"
  exit 1
fi
echo "signoff: every step passed"
