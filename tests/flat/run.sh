#!/usr/bin/env bash
# ============================================================================
# run.sh : flat timing and clock tree report of all levels
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
logs=$root/build/flat
mkdir -p "$logs"
cd "$root"

# FLAT_INPUTS and FLAT_DEV pass through to the scripts. OpenSTA runs one
# thread, so at most four sessions share the machine.
jobs=4

steps=(
  "timing slow func"
  "timing slow shift"
  "timing fast func"
  "timing fast shift"
  "tree slow func"
  "tree fast func"
)

run_step() {
  local kind=$1 corner=$2 mode=$3
  local script=scripts/flat_timing.tcl
  local log=$logs/${kind}_${corner}_${mode}.log
  if [ "$kind" = tree ]; then
    script=scripts/clock_tree_report.tcl
    log=$logs/tree_${corner}.log
  fi
  FLAT_CORNER=$corner FLAT_MODE=$mode \
    sta -no_init -no_splash -threads 1 -exit "$script" > "$log" 2>&1
  echo $? > "$log.rc"
}

rm -f "$logs"/*.rc
for step in "${steps[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_step $step &
done
wait

# ============================================================================
# Summary
# ============================================================================
failed=0
printf '\n%-6s %-5s %-5s %-6s %s\n' step corner mode result figures
for step in "${steps[@]}"; do
  set -- $step
  if [ "$1" = tree ]; then
    log=$logs/tree_$2.log
    figures=$(grep -E '^TREE +[a-z]+ +(clk|ring_clk) ' "$log" | sed -E 's/^TREE +[a-z]+ +//' | paste -sd ';' | sed 's/;/; /g')
  else
    log=$logs/timing_$2_$3.log
    figures=$(grep -E '^FLAT ' "$log" | tail -n 1 | sed -E 's/^FLAT +[a-z]+ +[a-z]+ +//')
  fi
  rc=$(cat "$log.rc" 2>/dev/null || echo 1)

  # A tree log without its overall verdict fails, whatever the exit code.
  if [ "$1" = tree ] && ! grep -qE '^TREE +[a-z]+ +overall +(PASS|IDEAL)$' "$log"; then
    rc=1
  fi
  result=PASS
  if [ "$rc" != 0 ]; then
    result=FAIL
    failed=1
    if [ -z "$figures" ]; then
      figures=$(grep -m1 -E 'FLAT ERROR|Error' "$log" || echo "no result, see $log")
    fi
  fi
  printf '%-6s %-5s %-5s %-6s %s\n' "$1" "$2" "$3" "$result" "$figures"
done

echo
echo "logs in $logs"
if [ "$failed" != 0 ]; then
  echo "FLAT FAIL"
  exit 1
fi
echo "FLAT PASS"
