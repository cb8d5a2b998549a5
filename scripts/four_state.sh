#!/bin/bash
# four-state run of one reset in Icarus Verilog, with the arguments passed on as plusargs
set -euo pipefail
cd "$(dirname "$0")/.."

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || { echo "four-state: $tool is not installed"; exit 1; }
done
: "${PDK_ROOT:?PDK_ROOT is not set}"
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in $kit/primitives.v $kit/sky130_fd_sc_hd.v; do
  [ -f $file ] || { echo "four-state: $file is missing"; exit 1; }
done

out=${FOUR_STATE_OUT:-build/four_state}
mkdir -p $out
rtl=$(python3 -c 'import json, os; print(" ".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["files"]))')

# the clock-gate cell comes from the kit's functional models
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -I . -s four_state_tb -o $out/sim \
    tb/four_state_tb.sv tb/sram_model.sv $kit/primitives.v $kit/sky130_fd_sc_hd.v $rtl > $out/compile.log 2>&1; then
  grep -v "sorry: constant selects" $out/compile.log | tail -n 20
  echo "four-state: compile failed, see $out/compile.log"
  exit 1
fi

status=0
vvp -n $out/sim "$@" > $out/run.log 2>&1 || status=$?
grep -E "^(four-state|FOUR-STATE)" $out/run.log || true
if [ $status -ne 0 ] || grep -q "^FOUR-STATE FAIL" $out/run.log || ! grep -qx "FOUR-STATE PASS" $out/run.log; then
  echo "four-state: failed (vvp exit $status), see $out/run.log"
  exit 1
fi
