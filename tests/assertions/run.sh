#!/usr/bin/env bash
# ============================================================================
# run.sh : bench runs with bound assertions, as built and skewed
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${ASSERTIONS_BUILD:-$root/build/checks/assertions}
mkdir -p "$build"

# another RTL tree, with its own models/, may be given as the argument
rtl=$(cd "${1:-$root/rtl}" && pwd)
jobs=${ASSERTIONS_JOBS:-4}

tests="workload random filter quota backtoback report reset ringreset registers mixed idle carryreset"
skew_seeds="1 2"

# A bind whose target module is missing is dropped without a warning, so
# every run must report each checker: two in each of the six ring nodes,
# one in the ingress, one in each slice and one in the quota unit, and one
# in each clock gate. Each gate checks at the end that a bank check covers
# it, so the bank checks need no count of their own.
bound_expected=18

for tool in verilator timeout yosys python3; do
  if ! command -v $tool > /dev/null; then
    echo "assertions: $tool not found"
    echo "ASSERTIONS FAIL"
    exit 2
  fi
done

# kit clock gate, as for the four-state run
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
icg=$root/tests/four_state/kit_icg.v
if [ -f "$kit" ] && grep -q '^module ICGx2_ASAP7_75t_L\b' "$kit"; then
  icg=$kit
fi

# clock gates in the design
if ! gates_expected=$(python3 "$root/tests/assertions/gate_count.py" murrelet_hmu "$rtl"/*.v "$rtl"/models/*.v "$icg"); then
  echo "assertions: clock gates of $rtl not counted"
  echo "ASSERTIONS FAIL"
  exit 2
fi
echo "assertions: $gates_expected clock gates"

# compile
# The skewed bench takes the synchronizer model in place of rtl/hmu_sync.v.
compile() {
  local name=$1
  local sync=$2
  local sources
  sources=$(ls "$rtl"/*.v | grep -v '/hmu_sync\.v$')
  if ! (cd "$root" && verilator --binary --timing --assert --timescale 1ns/1ps \
          -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
          --x-initial unique --x-assign unique -j "$jobs" \
          --Mdir "$build/$name" --top-module murrelet_hmu_tb -o bench \
          tests/assertions/hmu_assertions.sv tests/assertions/hmu_gate_assertions.sv \
          "$sync" $sources "$rtl"/models/*.v "$icg" \
          tb/murrelet_hmu_tb.sv) > "$build/$name.compile.log" 2>&1; then
    tail -20 "$build/$name.compile.log"
    echo "assertions: $name bench did not compile for $rtl"
    echo "ASSERTIONS FAIL"
    exit 2
  fi
}

compile built "$rtl/hmu_sync.v"
compile skewed "$root/tests/assertions/hmu_sync_skew.v"

# simulate
# A run passes when it ends in BENCH PASS with no assertion message.
failures=0
runs=0

# A late synchronizer adds up to one ring_clk cycle to each register access,
# and a quiet window holds up to 20 accesses, so the skewed runs widen the
# bench's windows by 200 cycles.
simulate() {
  local name=$1
  local seed=$2
  local test=$3
  local slack=0
  local log="$build/$name.seed$seed.$test.log"
  local status=0
  [ "$name" = skewed ] && slack=200
  (cd "$root" && timeout 120 "$build/$name/bench" +verilator+seed+"$seed" +verilator+rand+reset+2 \
     +deadline_slack=$slack +test="$test" +period_ns=1) > "$log" 2>&1 || status=$?
  runs=$((runs + 1))
  bound=$(grep '^assertion bound: ' "$log" | grep -cv '\.u_clock_gate_check$\|\.u_bank_[a-z_]*$' || true)
  gates=$(grep -c '^assertion bound: .*\.u_clock_gate_check$' "$log" || true)
  if [ "$bound" -ne $bound_expected ] || [ "$gates" -ne "$gates_expected" ]; then
    failures=$((failures + 1))
    echo "assertions: $name seed $seed test=$test bound $bound checkers and $gates gate checkers," \
         "not $bound_expected and $gates_expected"
  elif [ $status -ne 0 ] || ! grep -q '^BENCH PASS$' "$log" || grep -q 'BENCH FAIL\|%Error' "$log"; then
    failures=$((failures + 1))
    echo "assertions: $name seed $seed test=$test failed (exit $status)"
    grep -m 1 '%Error' "$log" || grep -m 1 -B 1 'BENCH FAIL' "$log" | head -1 || tail -1 "$log"
  else
    echo "assertions: $name seed $seed test=$test passed"
  fi
}

for test in $tests; do
  simulate built 1 "$test"
done

for seed in $skew_seeds; do
  for test in $tests; do
    simulate skewed "$seed" "$test"
  done
done

echo "assertions: $runs runs, $failures failed"
if [ $failures -ne 0 ] || [ $runs -ne 36 ]; then
  echo "ASSERTIONS FAIL"
  exit 1
fi
echo "ASSERTIONS PASS"
