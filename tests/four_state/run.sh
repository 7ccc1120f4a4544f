#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state reset simulation of the top ports
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)

# another RTL tree, with its own models/, may be given as the argument
rtl=$(cd "${1:-$root/rtl}" && pwd)
build=$root/build/checks/four_state
mkdir -p "$build"

for tool in iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "four_state: $tool not found"
    echo "FOUR_STATE FAIL"
    exit 2
  fi
done

# compile
if ! iverilog -g2012 -s four_state_tb -o "$build/sim.vvp" \
     "$root/tests/four_state/four_state_tb.sv" "$rtl"/*.v "$rtl"/models/*.v > "$build/compile.log" 2>&1; then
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
