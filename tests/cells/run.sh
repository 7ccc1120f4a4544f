#!/usr/bin/env bash
# ============================================================================
# run.sh : cell-share check on good and spoiled databases
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/cellshare
level=hmu_slice
placed=${1:-$root/build/$level/3_place.odb}
clocked=${2:-$root/build/$level/4_cts.odb}
openroad=${OPENROAD:-openroad}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$build"

for odb in "$placed" "$clocked" "$(dirname "$clocked")/cts.log"; do
  if [ ! -f "$odb" ]; then
    echo "cells: $odb does not exist"
    echo "CELLS FAIL"
    exit 2
  fi
done

errors=0

# expect pass|fail LABEL ODB [LINE]
# A failure must come with the named FAIL line, so that a crash or a
# failure of another item does not count.
expect() {
  local outcome=$1 label=$2 odb=$3 line=${4:-}
  local log=$build/$label.log status=0
  "$openroad" -python -exit "$root/scripts/check_cells.py" $level "$odb" > "$log" 2>&1 || status=$?
  grep -E '^(ok|FAIL|info)  ' "$log" | sed "s/^/  $label: /"
  if [ "$outcome" = pass ] && [ $status -eq 0 ] && grep -q "passed$" "$log"; then
    echo "as expected  $label passes"
  elif [ "$outcome" = fail ] && [ $status -eq 1 ] && grep -q "^FAIL  $line" "$log"; then
    echo "as expected  $label fails"
  else
    echo "WRONG        $label should $outcome (exit $status)"
    errors=$((errors + 1))
  fi
}

# ----------------------------------------------------------------------------
# Good and missing input
# ----------------------------------------------------------------------------
expect pass placed "$placed"
expect fail missing "$build/absent.odb" ".*does not exist"

# ----------------------------------------------------------------------------
# SLVT at the limit and beyond
# ----------------------------------------------------------------------------
for target in 28 30; do
  PLACED_ODB=$placed SLVT_TARGET=$target SWAPPED_ODB=$build/slvt$target.odb \
    "$openroad" -exit "$root/tests/cells/swap_slvt.tcl" > "$build/swap_slvt$target.log" 2>&1
  grep '^SLVT' "$build/swap_slvt$target.log"
done
expect pass slvt28 "$build/slvt28.odb"
expect fail slvt30 "$build/slvt30.odb" "SLVT"

# ----------------------------------------------------------------------------
# Hold buffers beyond the limit
# ----------------------------------------------------------------------------
# The buffers come from repair_timing itself, so the names it gives are
# put to the test as well: every instance it adds must be counted.
mkdir -p "$build/hold"
cp "$placed" "$build/hold/3_place.odb"
rm -f "$build/hold/hold.odb"
LEVEL=$level BUILD_DIR=$build/hold "$openroad" -exit -threads 4 \
  -log "$build/hold/add_hold.log" "$root/tests/cells/add_hold.tcl" > /dev/null 2>&1
repair=$(grep -m1 '^hold repair added' "$build/hold/add_hold.log")
echo "$repair"
added=$(echo "$repair" | awk '{print $4}')
named=$(echo "$repair" | awk '{print $6}')
expect fail hold "$build/hold/hold.odb" "hold buffers"
counted=$(awk '/^info  hold buffers/ {print $4}' "$build/hold.log")
if [ -z "$added" ] || [ "$added" -eq 0 ] || [ "$added" != "$named" ] || [ "$added" != "$counted" ]; then
  echo "WRONG        hold repair added ${added:-?} instances, ${named:-?} named hold<n>, check counted ${counted:-?}"
  errors=$((errors + 1))
else
  echo "as expected  every one of the $added instances added by hold repair is counted"
fi

# ----------------------------------------------------------------------------
# Hold buffers under another name
# ----------------------------------------------------------------------------
# After clock tree synthesis, with its stage log beside it
mkdir -p "$build/renamed"
cp "$(dirname "$clocked")/cts.log" "$build/renamed/cts.log"
SOURCE_ODB=$clocked RENAMED_ODB=$build/renamed/4_cts.odb \
  "$openroad" -exit "$root/tests/cells/rename_hold.tcl" 2>&1 | grep '^renamed'
expect fail renamed "$build/renamed/4_cts.odb" "hold buffers found by name"

# ----------------------------------------------------------------------------
# Hold buffers of the eco stage
# ----------------------------------------------------------------------------
# The repair's buffers renamed as the eco stage names its own, with the eco
# log that reports them beside the database: the share is over the limit
# only when the eco stage's buffers are counted.
mkdir -p "$build/eco"
FROM=hold TO=hold_eco_ ECO_LOG=$build/eco/eco.log SOURCE_ODB=$build/hold/hold.odb RENAMED_ODB=$build/eco/hold.odb \
  "$openroad" -exit "$root/tests/cells/rename_hold.tcl" 2>&1 | grep '^renamed'
expect fail eco "$build/eco/hold.odb" "hold buffers [0-9.]*% of standard-cell area"

# The eco stage's buffers under another name, with its log beside them
mkdir -p "$build/eco_renamed"
cp "$build/eco/eco.log" "$build/eco_renamed/eco.log"
FROM=hold_eco_ TO=buffer_ SOURCE_ODB=$build/eco/hold.odb RENAMED_ODB=$build/eco_renamed/hold.odb \
  "$openroad" -exit "$root/tests/cells/rename_hold.tcl" 2>&1 | grep '^renamed'
expect fail eco_renamed "$build/eco_renamed/hold.odb" "eco hold buffers found by name"

if [ $errors -ne 0 ]; then
  echo "CELLS FAIL, $errors case(s) wrong"
  exit 1
fi
echo "CELLS PASS"
