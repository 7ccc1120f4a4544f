#!/usr/bin/env bash
# ============================================================================
# run.sh : filter pass-through latency probe on every head
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${LATENCY_BUILD:-$root/build/checks/latency}
mkdir -p "$build"

# another RTL tree, with its own models/, may be given as the argument
rtl=$(cd "${1:-$root/rtl}" && pwd)

# Murrelet-HMU Interface, section 5
limit=${LATENCY_LIMIT:-12}
cases=16

for tool in iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "latency: $tool not found"
    echo "LATENCY FAIL"
    exit 2
  fi
done

# kit clock gate, as for the four-state run
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
icg=$root/tests/four_state/kit_icg.v
if [ -f "$kit" ] && grep -q '^module ICGx2_ASAP7_75t_L\b' "$kit"; then
  icg=$kit
fi

# compile
if ! iverilog -g2012 -s latency_tb -o "$build/sim.vvp" \
     "$root/tests/latency/latency_tb.sv" "$rtl"/*.v "$rtl"/models/*.v "$icg" > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  echo "latency: compile failed for $rtl"
  echo "LATENCY FAIL"
  exit 2
fi

# simulate
status=0
timeout 600 vvp -n "$build/sim.vvp" +limit="$limit" > "$build/sim.log" 2>&1 || status=$?
cat "$build/sim.log"

# The bench judges each case, and the count and limit are checked again here.
measured=$(grep -c 'latency_cycles [0-9]*$' "$build/sim.log" || true)
over=$(awk -v limit="$limit" '/latency_cycles [0-9]+$/ && $NF > limit' "$build/sim.log" | wc -l)

if [ $status -ne 0 ] || [ "$measured" -ne $cases ] || [ "$over" -ne 0 ] \
   || ! grep -q '^LATENCY PASS$' "$build/sim.log"; then
  echo "latency: failed (vvp exit $status, $measured of $cases cases measured, $over above $limit cycles)"
  exit 1
fi
