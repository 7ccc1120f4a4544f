#!/usr/bin/env bash
# ============================================================================
# run.sh : flat timing, clock tree and scan_en reports
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
logs=$root/build/flat
mkdir -p "$logs"
cd "$root"

# FLAT_INPUTS and FLAT_DEV pass through to the scripts. Each session runs one
# thread, so at most four sessions share the machine.
jobs=4

steps=(
  "timing slow func"
  "timing slow shift"
  "timing fast func"
  "timing fast shift"
  "tree slow func"
  "tree fast func"
  "scan slow shift"
  "trunks - -"
)

log_of() {
  case $1 in
    timing) echo "$logs/timing_$2_$3.log" ;;
    tree)   echo "$logs/tree_$2.log" ;;
    scan)   echo "$logs/scan_en_$2.log" ;;
    trunks) echo "$logs/tree_trunks.log" ;;
  esac
}

run_step() {
  local kind=$1 corner=$2 mode=$3
  local log
  log=$(log_of "$@")
  case $kind in
    # Shift leaves scan_en free, timed as the tester drives it: held at 1 by
    # case analysis, it stops every rising clock edge at a clock gate.
    timing)
      SDC_SCAN_FREE=$([ "$mode" = shift ] && echo 1 || echo 0) FLAT_CORNER=$corner FLAT_MODE=$mode \
        sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$log" 2>&1 ;;
    tree)
      FLAT_CORNER=$corner FLAT_MODE=$mode \
        sta -no_init -no_splash -threads 1 -exit scripts/clock_tree_report.tcl > "$log" 2>&1 ;;
    # scan_en is timed in shift against the edges of both clocks.
    scan)
      SDC_SCAN_FREE=1 FLAT_CORNER=$corner FLAT_MODE=$mode \
        sta -no_init -no_splash -threads 1 -exit scripts/scan_enable_report.tcl > "$log" 2>&1 ;;
    trunks)
      openroad -python -exit -threads 1 scripts/clock_trunk_layers.py > "$log" 2>&1 ;;
  esac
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

# One summary row; a log without its summary line fails, whatever the exit code.
row() {
  local step=$1 corner=$2 mode=$3 log=$4 pattern=$5 figures=$6
  local rc result=PASS
  rc=$(cat "$log.rc" 2>/dev/null || echo 1)
  if ! grep -qE "$pattern" "$log" 2>/dev/null; then
    rc=1
  fi
  if [ "$rc" != 0 ]; then
    result=FAIL
    failed=1
    if [ -z "$figures" ]; then
      figures=$(grep -m1 -E 'FLAT ERROR|TRUNKS FAIL:|Error' "$log" 2>/dev/null || echo "no result, see $log")
    fi
  fi
  printf '%-9s %-6s %-5s %-6s %s\n' "$step" "$corner" "$mode" "$result" "$figures"
}

printf '\n%-9s %-6s %-5s %-6s %s\n' step corner mode result figures
for step in "${steps[@]}"; do
  set -- $step
  log=$(log_of "$@")
  case $1 in
    timing)
      figures=$(grep -E '^FLAT ' "$log" | tail -n 1 | sed -E 's/^FLAT +[a-z]+ +[a-z]+ +//')
      row timing "$2" "$3" "$log" '^FLAT .* PASS$' "$figures"
      figures=$(grep -E '^SRAM ' "$log" | sed -E 's/^SRAM +[a-z]+ +[a-z]+ +//')
      row sram "$2" "$3" "$log" '^SRAM .* PASS$' "$figures"
      if [ "$2" = fast ]; then
        figures=$(grep -E '^BOUNDARY ' "$log" | sed -E 's/^BOUNDARY +[a-z]+ +[a-z]+ +//')
        row boundary "$2" "$3" "$log" '^BOUNDARY .* PASS$' "$figures"
      fi ;;
    tree)
      figures=$(grep -E '^TREE +[a-z]+ +(clk|ring_clk) ' "$log" | sed -E 's/^TREE +[a-z]+ +//' | paste -sd ';' | sed 's/;/; /g')
      row tree "$2" "$3" "$log" '^TREE +[a-z]+ +overall +(PASS|IDEAL)$' "$figures" ;;
    scan)
      figures=$(grep -E '^SCAN_EN ' "$log" | sed -E 's/^SCAN_EN +[a-z]+ +//')
      row scan_en "$2" "$3" "$log" '^SCAN_EN .* PASS$' "$figures" ;;
    trunks)
      figures=$(grep -E '^TRUNKS nets' "$log" | sed -E 's/^TRUNKS +//')
      row trunks route -- "$log" '^TRUNKS nets .* PASS$' "$figures" ;;
  esac
done

echo
echo "logs in $logs"
if [ "$failed" != 0 ]; then
  echo "FLAT FAIL"
  exit 1
fi
echo "FLAT PASS"
