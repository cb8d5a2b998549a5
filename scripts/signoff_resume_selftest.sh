#!/bin/bash
# The resume rule of scripts/signoff.sh, run in a scratch project whose sign-off command and tools are stubs. The stub
# command writes a new report.json on every run and counts its runs, so each case shows whether the level was signed
# off again or stood on its stamp.
cd "$(dirname "$0")/.."
script=$PWD/scripts/signoff.sh
if [ ! -x /usr/bin/time ]; then
  echo "resume selftest: /usr/bin/time is missing"
  exit 1
fi

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
project=$scratch/project
stubs=$scratch/stubs
counter=$scratch/runs
lock=$scratch/shared/lock
export PDK_ROOT=$scratch/pdk
export FLOW_HOME=$scratch/flow

# scratch project
mkdir -p $project/scripts $project/signoff $project/tb $project/build/level $lock/tb $stubs
cp $script $project/scripts/
printf 'design = "design.json"\n[files]\nodb = "build/level/6_final.odb"\n' > $project/signoff/level.toml
echo '{"top": "level"}' > $project/design.json
echo 'module bench; endmodule' > $project/tb/bench.sv
cp $project/tb/bench.sv $lock/tb/
echo odb > $project/build/level/6_final.odb
git -C $project init -q
git -C $project add -A

# kit and flow
mkdir -p $PDK_ROOT/sky130A/.config $FLOW_HOME/platforms/sky130hd $FLOW_HOME/scripts
echo '{"node": "sky130A"}' > $PDK_ROOT/sky130A/.config/nodeinfo.json
echo 'export PLATFORM = sky130hd' > $FLOW_HOME/platforms/sky130hd/config.mk
echo 'all:' > $FLOW_HOME/Makefile
echo 'puts flow' > $FLOW_HOME/scripts/flow.tcl

# Stub tools print STUB_VERSION, and the one named by STUB_BROKEN fails.
for tool in yosys openroad sta klayout magic netgen verilator iverilog; do
  printf '#!/bin/bash\n[ "$STUB_BROKEN" = %s ] && exit 1\necho "%s ${STUB_VERSION:-1.0}"\n' $tool $tool > $stubs/$tool
done
cat > $stubs/signoff <<'EOF'
#!/bin/bash
if [ "$1" = --version ]; then
  echo "signoff ${STUB_VERSION:-1.0}"
  exit 0
fi
config=$2
out=build/signoff/$(basename $config .toml)
while [ $# -gt 0 ]; do
  [ "$1" = --out ] && out=$2
  shift
done
verdict=${STUB_VERDICT:-OPEN}
echo run >> $STUB_COUNTER
rm -rf $out
mkdir -p $out
echo "{\"verdict\": \"$verdict\", \"run\": $(wc -l < $STUB_COUNTER)}" > $out/report.json
echo "SIGNOFF $verdict level (stub run $(wc -l < $STUB_COUNTER))"
[ $verdict != FAIL ]
EOF
chmod +x $stubs/*
: > $counter

failures=0

# One session's level step with the given environment. The outcome is "ran" when the stub ran, "skipped" when the
# level stood and its line names the hash of the report.json now in place, and then the steps counted as failed.
run_case() {
  local title=$1
  local expected=$2
  shift 2
  local before=$(wc -l < $counter)
  local output=$(cd $project && env "$@" STUB_COUNTER=$counter PATH=$stubs:$PATH bash -c \
    'source scripts/signoff.sh; level level signoff/level.toml 1; echo "failed: ${failed[*]:-none}"' 2>&1)
  local report=$project/build/signoff_run/level/report.json
  local hash=none
  [ -f $report ] && hash=$(sha256sum < $report | cut -d' ' -f1)
  local outcome=neither
  if [ $(wc -l < $counter) -gt $before ]; then
    outcome=ran
  elif grep -q "unchanged since its last run (report.json sha256 $hash)" <<< "$output"; then
    outcome=skipped
  fi
  local result="$outcome; $(grep '^failed: ' <<< "$output")"
  if [ "$result" = "$expected" ]; then
    echo "pass  $title: $result"
  else
    echo "FAIL  $title: expected $expected, got $result"
    failures=$((failures + 1))
  fi
  grep -v '^failed: ' <<< "$output" | sed 's/^/      /'
}

run_case "first session" "ran; failed: none"
run_case "second session" "skipped; failed: none"

(cd $project && STUB_COUNTER=$counter PATH=$stubs:$PATH signoff run signoff/level.toml > /dev/null)
run_case "after a hand run into build/signoff/level" "skipped; failed: none"

sed -i 's/"run": [0-9]*/"run": 0/' $project/build/signoff_run/level/report.json
run_case "report.json altered, same verdict" "ran; failed: none"
sed -i 's/OPEN/PASS/' $project/build/signoff_run/level/report.json
run_case "report.json verdict altered" "ran; failed: none"
rm $project/build/signoff_run/level/report.json
run_case "report.json deleted" "ran; failed: none"

sed -i 's/^SIGNOFF OPEN/SIGNOFF PASS/' $project/build/signoff_run/level.stamp
run_case "stamped verdict differs from report.json" "ran; failed: none"

run_case "RECORD=1" "ran; failed: none" RECORD=1
run_case "RECORD=1 again" "skipped; failed: none" RECORD=1
run_case "RECORD unset" "ran; failed: none"

echo 'module bench(input clock); endmodule' > $lock/tb/bench.sv
run_case "locked file changed" "ran; failed: none"
mv $lock $scratch/lock_aside
run_case "no lock" "ran; failed: none"
run_case "no lock again" "skipped; failed: none"
mv $scratch/lock_aside $lock

echo '// comment' >> $project/design.json
run_case "tracked file changed in the work tree" "ran; failed: none"
run_case "tool versions changed" "ran; failed: none" STUB_VERSION=2.0
run_case "netgen version query fails" "ran; failed: inputs_level" STUB_BROKEN=netgen
run_case "after a failed key" "ran; failed: none"
run_case "kit version file missing" "ran; failed: inputs_level" PDK_ROOT=$scratch/no_kit
run_case "FAIL verdict" "ran; failed: command_level" STUB_VERDICT=FAIL
run_case "FAIL verdict stands" "skipped; failed: command_level"

if [ $failures -gt 0 ]; then
  echo "resume selftest: $failures cases failed"
  exit 1
fi
echo "resume selftest: every case passed"
