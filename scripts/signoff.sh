#!/bin/bash
# the whole sign-off runs of the closed, kit-update and functional ECO databases, then the project's own checks; every
# failure is counted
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

# The content that a level's sign-off reads: every tracked file with the work tree's changes, the documents and run
# records aside (a run with RECORD=1 rewrites runs/signoff.csv), the build files that its configuration and design file
# name, and the command's version.
level_inputs() {
  local config=$1
  local design=$(sed -n 's/^design = "\(.*\)"$/\1/p' $config)
  local sources=(. ':!runs' ':!doc' ':!README.md')
  {
    git ls-files -s -- "${sources[@]}"
    git diff HEAD -- "${sources[@]}"
    signoff --version
    for file in $(grep -ho '"build/[^"*]*"' $config $design | tr -d '"' | sort -u); do
      sha256sum $file 2>&1
    done
  } | sha256sum | cut -d' ' -f1
}

# A level's sign-off is not run again while the content of its inputs is unchanged, so that a run cut short resumes
# where it stopped. The earlier log then stands, and its verdict counts again.
level() {
  local name=$1
  local config=$2
  local jobs=$3
  local key=$(level_inputs $config)
  local stamp=build/signoff/$name.inputs
  if [ -f $stamp ] && [ "$(cat $stamp)" = "$key" ] && [ -f $logs/command_$name.log ] \
      && grep -q "^SIGNOFF \(PASS\|OPEN\|FAIL\)" $logs/command_$name.log; then
    echo "signoff: command_$name unchanged since its last run"
    grep -q "^SIGNOFF \(PASS\|OPEN\)" $logs/command_$name.log || failed+=(command_$name)
    return
  fi
  rm -f $stamp
  step command_$name /usr/bin/time -v signoff run $config -j $jobs --out build/signoff/$name "${record[@]}"
  grep -q "^SIGNOFF \(PASS\|OPEN\|FAIL\)" $logs/command_$name.log && echo "$key" > $stamp
}

# the command exits with 0 on PASS and on OPEN, where every miss stands in signoff/pending
# RECORD=1 renews runs/signoff.csv from this run, to be committed with the change that moved the figures
record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi

# Each ECO is built while the level before it is signed off, on the cores that the build leaves, and the functional
# ECO level afterwards with all threads. Each step's peak memory is logged.
cores=$(nproc)
spare=$(( cores > threads ? cores - threads : 1 ))
spare=$(( spare < threads ? spare : threads ))
step eco make eco THREADS=$threads &
build=$!
level tds_sync signoff/tds_sync.toml $spare
wait $build || failed+=(eco)

# Each ECO level's [frozen] exceptions follow its database. A configuration that differs from the committed one after
# they are written fails its step, because the commit would not carry the list that is signed off. The level is
# signed off with the new list all the same, so that the run shows whether that list passes.
if [[ " ${failed[*]} " != *" eco "* ]]; then
  step eco_frozen make eco-frozen
  step frozen_list git diff --exit-code HEAD -- signoff/tds_sync_eco.toml
  step feco make feco THREADS=$threads &
  build=$!
  level tds_sync_eco signoff/tds_sync_eco.toml $spare
  wait $build || failed+=(feco)
  if [[ " ${failed[*]} " != *" feco "* ]]; then
    step feco_frozen make feco-frozen
    step frozen_list_feco git diff --exit-code HEAD -- signoff/tds_sync_feco.toml
    level tds_sync_feco signoff/tds_sync_feco.toml $threads
  fi
fi
for log in command_tds_sync command_tds_sync_eco command_tds_sync_feco; do
  [ -f $logs/$log.log ] && grep -E "SIGNOFF|Maximum resident" $logs/$log.log | tail -n 2
done

# each level's own checks
closed=build/tds_sync
eco=build/tds_sync_eco
feco=build/tds_sync_feco
step scan_shift make scan-shift
step scan_shift_feco make scan-shift NETLIST=$feco/6_final.v
step four_state make four-state
step four_state_feco env DESIGN_JSON=$feco/design.json FOUR_STATE_OUT=$feco/four_state scripts/four_state.sh
step clock_skew env STAGE=6_final openroad -no_init -no_splash -exit scripts/clock_skew.tcl
step clock_skew_feco env STAGE=6_final KIT_OVERRIDE=flow/tds_sync/feco_setup.tcl ECO_DIR=$feco openroad -no_init -no_splash -exit scripts/clock_skew.tcl
step sram_derate make sram-derate
step sram_derate_feco env DB=$feco/6_final.odb REPORT=$feco/reports/sram_derate.txt make sram-derate
for which in closed eco feco; do
  suffix=$([ $which = closed ] || echo _$which)
  db=${!which}/6_final.odb
  step sram_slack$suffix env DB=$db REPORT=${!which}/reports/sram_slack.txt make sram-slack
  step reset_timing$suffix env DB=$db make reset-timing
  step reset_pulse$suffix env DB=$db make reset-pulse
done
step floorplan env PLACED_DB=$closed/6_final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
step floorplan_feco env PLACED_DB=$feco/6_final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
step kit_margin make kit-margin
step eco_check make eco-check
step feco_check make feco-check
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
