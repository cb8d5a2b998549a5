#!/bin/bash
# one bench case on the RTL, built by Verilator as the sign-off command builds its bench
set -euo pipefail
cd "$(dirname "$0")/.."
name=${1:?usage: bench_case.sh CASE}

for tool in verilator python3; do
  command -v $tool > /dev/null || { echo "bench case: $tool is not installed"; exit 1; }
done
[ -d tests/cases/$name ] || { echo "bench case: no case folder tests/cases/$name"; exit 1; }

out=${BENCH_OUT:-build/bench_case}
mkdir -p $out
rtl=$(python3 -c 'import json, os; print(" ".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["files"]))')
period=$(python3 -c 'import json, os; print(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["clocks"][0]["period_ns"])')

if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    -Wno-ZERODLY -DFUNCTIONAL --Mdir $out/obj --cc --main --exe --build -j ${THREADS:-4} --prefix Vbench \
    --top-module tds_sync_tb -o bench --x-initial unique --x-assign unique -Itb -Irtl -I. \
    tb/sram_model.sv tb/cell_models.sv $rtl tb/tds_sync_tb.sv > $out/build.log 2>&1; then
  tail -n 20 $out/build.log
  echo "bench case: build failed, see $out/build.log"
  exit 1
fi

status=0
timeout 600 $out/obj/bench +verilator+seed+1 +case=$name +period_ns=$period > $out/$name.log 2>&1 || status=$?
grep -E "BENCH|Error|error" $out/$name.log | tail -n 5 || true
# Verilator's own report lines start with "- "
last=$(grep -v "^- " $out/$name.log | tail -n 1)
if [ $status -ne 0 ] || grep -q "BENCH FAIL" $out/$name.log || [ "$last" != "BENCH PASS" ]; then
  echo "bench case: $name FAIL, see $out/$name.log"
  exit 1
fi
echo "bench case: $name PASS"
