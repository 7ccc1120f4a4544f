#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state reset simulation of the top ports
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)

# another RTL tree, with its own models/, may be given as the argument
rtl=$(cd "${1:-$root/rtl}" && pwd)
build=${FOUR_STATE_BUILD:-$root/build/checks/four_state}
mkdir -p "$build"

for tool in iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "four_state: $tool not found"
    echo "FOUR_STATE FAIL"
    exit 2
  fi
done

# kit clock gate
# The platform's Verilog is taken when it holds the LVT gate, else the
# project's model of it.
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
icg=$root/tests/four_state/kit_icg.v
if [ -f "$kit" ] && grep -q '^module ICGx2_ASAP7_75t_L\b' "$kit"; then
  icg=$kit
fi

# compile
if ! iverilog -g2012 -s four_state_tb -o "$build/sim.vvp" \
     "$root/tests/four_state/four_state_tb.sv" "$rtl"/*.v "$rtl"/models/*.v "$icg" > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  echo "four_state: compile failed for $rtl"
  echo "FOUR_STATE FAIL"
  exit 2
fi

# simulate
status=0
timeout 600 vvp -n "$build/sim.vvp" > "$build/sim.log" 2>&1 || status=$?
cat "$build/sim.log"

if [ $status -ne 0 ] || ! grep -q '^FOUR_STATE PASS$' "$build/sim.log" || grep -q 'FAIL' "$build/sim.log"; then
  echo "four_state: failed (vvp exit $status), log in $build/sim.log"
  exit 1
fi
