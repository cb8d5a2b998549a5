#!/bin/bash
# the whole sign-off runs of the closed and kit-update databases, then the project's own checks; every failure is
# counted
cd "$(dirname "${BASH_SOURCE[0]}")/.."
threads=${THREADS:-8}
logs=build/signoff_logs
outputs=build/signoff_run
mkdir -p $logs $outputs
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

# A tool's version, the first line it prints. A query that fails, hangs or prints nothing fails the key, since a key
# without that version would let a level stand across a tool update.
version() {
  local text
  if ! text=$(timeout 60 "$@" 2>&1 < /dev/null); then
    echo "version query failed: $*" >&2
    [ -n "$text" ] && echo "$text" >&2
    return 1
  fi
  text=$(grep -m 1 . <<< "$text")
  if [ -z "$text" ]; then
    echo "version query printed nothing: $*" >&2
    return 1
  fi
  echo "version $1: $text"
}

# the lock, as signoff lock reads it
lock_inputs() (
  set -o pipefail
  local lock=../shared/lock
  if [ ! -e $lock ] && [ ! -L $lock ]; then
    echo "lock: none"
    return
  fi
  echo "lock:"
  cd $lock && find -L . ! -type d -print0 | LC_ALL=C sort -z | xargs -0 -r sha256sum
)

# kit version
pdk_inputs() {
  local info=$PDK_ROOT/sky130A/.config/nodeinfo.json
  if [ -z "$PDK_ROOT" ] || [ ! -f "$info" ]; then
    echo "no kit version file at $info" >&2
    return 1
  fi
  echo "pdk: $PDK_ROOT"
  sha256sum "$info"
}

# The flow's commit where it is a checkout. An installed flow has no version file, so its Makefile, scripts and
# sky130hd platform files stand for it.
flow_inputs() (
  set -o pipefail
  if [ -z "$FLOW_HOME" ] || [ ! -d "$FLOW_HOME/platforms/sky130hd" ]; then
    echo "no sky130hd platform under FLOW_HOME=$FLOW_HOME" >&2
    return 1
  fi
  echo "flow: $FLOW_HOME"
  cd "$FLOW_HOME" || return 1
  if git rev-parse --git-dir > /dev/null 2>&1; then
    git rev-parse HEAD && git diff HEAD -- . | sha256sum
  else
    find -L Makefile scripts platforms/sky130hd ! -type d -print0 | LC_ALL=C sort -z | xargs -0 -r sha256sum
  fi
)

# The content that a level's sign-off reads: every tracked file as the work tree holds it, the documents and run
# records aside (a run with RECORD=1 rewrites runs/signoff.csv), the build files that its configuration and design file
# name, the lock, the record option, and the versions of the command, the tools, the kit and the flow.
level_inputs() (
  set -o pipefail
  local config=$1
  local design=$(sed -n 's/^design = "\(.*\)"$/\1/p' $config)
  local sources=(. ':!runs' ':!doc' ':!README.md')
  for file in $config $design; do
    if [ ! -f "$file" ]; then
      echo "missing $file" >&2
      return 1
    fi
  done

  echo "tracked files:"
  git ls-files -z -- "${sources[@]}" | while IFS= read -r -d '' file; do
    if [ -e "$file" ] || [ -L "$file" ]; then
      sha256sum "$file" || exit 1
    else
      echo "deleted $file"
    fi
  done || return 1

  echo "build files:"
  for file in $(grep -ho '"build/[^"*]*"' $config $design | tr -d '"' | sort -u); do
    if [ -f $file ]; then
      sha256sum $file || return 1
    else
      echo "missing $file"
    fi
  done

  lock_inputs || return 1
  echo "record: ${record[*]:-none}"
  version signoff --version || return 1
  version yosys -V || return 1
  version openroad -version || return 1
  version sta -version || return 1
  version klayout -v || return 1
  version magic --version || return 1
  version netgen -batch quit || return 1
  version verilator --version || return 1
  version iverilog -V || return 1
  pdk_inputs || return 1
  flow_inputs || return 1
)

report_verdict() {
  python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$1" 2> /dev/null
}

# A level's sign-off is not run again while its inputs are unchanged, so that a run cut short resumes where it stopped.
# It signs off into a folder of its own, since a hand run of the command empties build/signoff/NAME. The stamp holds
# the key, the hash of the report.json written under it and the verdict line, and the level stands only while all
# three still agree with that folder. Its verdict then counts again.
level() {
  local name=$1
  local config=$2
  local jobs=$3
  local out=$outputs/$name
  local report=$out/report.json
  local stamp=$outputs/$name.stamp
  local key=""
  if level_inputs $config > $outputs/$name.inputs 2> $logs/inputs_$name.log; then
    key=$(sha256sum < $outputs/$name.inputs | cut -d' ' -f1)
  else
    failed+=(inputs_$name)
    echo "signoff: inputs_$name FAILED, so command_$name runs again and leaves no stamp"
    tail -n 30 $logs/inputs_$name.log
  fi

  if [ -n "$key" ] && [ -f $stamp ] && [ -f $report ]; then
    local stamped_key=$(sed -n 's/^key //p' $stamp)
    local stamped_hash=$(sed -n 's/^report.json //p' $stamp)
    local stamped_line=$(grep -m 1 "^SIGNOFF " $stamp)
    local hash=$(sha256sum < $report | cut -d' ' -f1)
    local verdict=$(report_verdict $report)
    if [ "$stamped_key" = "$key" ] && [ "$stamped_hash" = "$hash" ] && [ -n "$verdict" ] \
        && [ "$(cut -d' ' -f2 <<< "$stamped_line")" = "$verdict" ]; then
      echo "signoff: command_$name unchanged since its last run (report.json sha256 $hash): $stamped_line"
      if [ "$verdict" = FAIL ]; then
        failed+=(command_$name)
      fi
      return
    fi
  fi

  rm -f $stamp
  step command_$name /usr/bin/time -v signoff run $config -j $jobs --out $out "${record[@]}"
  local line=$(grep "^SIGNOFF \(PASS\|OPEN\|FAIL\)\b" $logs/command_$name.log | tail -n 1)
  if [ -n "$key" ] && [ -n "$line" ] && [ -f $report ] \
      && [ "$(report_verdict $report)" = "$(cut -d' ' -f2 <<< "$line")" ]; then
    printf 'key %s\nreport.json %s\n%s\n' $key $(sha256sum < $report | cut -d' ' -f1) "$line" > $stamp
  fi
}

# the command exits with 0 on PASS and on OPEN, where every miss stands in signoff/pending
# RECORD=1 renews runs/signoff.csv from this run, to be committed with the change that moved the figures
record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi

# the resume self-test sources this file for its functions alone
if [ "${BASH_SOURCE[0]}" != "$0" ]; then
  return 0
fi

# The power source points follow the grid. A configuration that differs from the committed one after they are written
# fails its step, and the levels are signed off with the points written all the same.
step power_sources openroad -no_init -no_splash -exit scripts/power_sources.tcl
step power_sources_list git diff --exit-code HEAD -- signoff/tds_sync.toml signoff/tds_sync_eco.toml

# The ECO is built while the closed level is signed off, on the cores that the build leaves, and the ECO level is
# signed off afterwards with all threads. Each step's peak memory is logged.
cores=$(nproc)
spare=$(( cores > threads ? cores - threads : 1 ))
spare=$(( spare < threads ? spare : threads ))
step eco make eco THREADS=$threads &
build=$!
level tds_sync signoff/tds_sync.toml $spare
wait $build || failed+=(eco)

# The ECO level's [frozen] exceptions follow its database. A configuration that differs from the committed one after
# they are written fails its step, because the commit would not carry the list that is signed off. The level is
# signed off with the new list all the same, so that the run shows whether that list passes.
if [[ " ${failed[*]} " != *" eco "* ]]; then
  step eco_frozen make eco-frozen
  step frozen_list git diff --exit-code HEAD -- signoff/tds_sync_eco.toml
  level tds_sync_eco signoff/tds_sync_eco.toml $threads
fi
for log in command_tds_sync command_tds_sync_eco; do
  [ -f $logs/$log.log ] && grep -E "SIGNOFF|Maximum resident" $logs/$log.log | tail -n 2
done

# each level's own checks
closed=build/tds_sync
eco=build/tds_sync_eco
step scan_shift make scan-shift
step four_state make four-state
step clock_skew env STAGE=6_final openroad -no_init -no_splash -exit scripts/clock_skew.tcl
step sram_derate make sram-derate
for which in closed eco; do
  suffix=$([ $which = closed ] || echo _$which)
  db=${!which}/6_final.odb
  step sram_slack$suffix env DB=$db REPORT=${!which}/reports/sram_slack.txt make sram-slack
  step reset_timing$suffix env DB=$db make reset-timing
  step reset_pulse$suffix env DB=$db make reset-pulse
done
step floorplan env PLACED_DB=$closed/6_final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
step kit_margin make kit-margin
step eco_check make eco-check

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
