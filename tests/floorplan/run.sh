#!/usr/bin/env bash
# ============================================================================
# run.sh : floorplan check on a good and a spoiled outline
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/floorplan_check
level=${LEVEL:-hmu_slice}
placed=${1:-$root/build/$level/3_1_gpl.odb}
openroad=${OPENROAD:-openroad}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$build/good" "$build/spoiled"

for odb in "$placed" "$(dirname "$placed")/2_floorplan.odb"; do
  if [ ! -f "$odb" ]; then
    echo "floorplan: $odb does not exist"
    echo "FLOORPLAN CHECK FAIL"
    exit 2
  fi
done

errors=0

# expect pass|fail LABEL ODB LINE
# The named line must be there as ok or FAIL, so that a crash or another
# item's failure does not count.
expect() {
  local outcome=$1 label=$2 odb=$3 line=$4
  local log=$build/$label.log status=0
  "$openroad" -python -exit "$root/scripts/check_floorplan.py" $level "$odb" > "$log" 2>&1 || status=$?
  grep -E '^(ok  |FAIL|info)  (die|core|utilization)' "$log" | sed "s/^/  $label: /"
  if [ "$outcome" = pass ] && grep -q "^ok    $line" "$log" && ! grep -q "^FAIL  $line" "$log"; then
    echo "as expected  $label: $line passes"
  elif [ "$outcome" = fail ] && [ $status -ne 0 ] && grep -q "^FAIL  $line" "$log"; then
    echo "as expected  $label: $line fails"
  else
    echo "WRONG        $label: $line should $outcome (exit $status)"
    errors=$((errors + 1))
  fi
}

cp "$placed" "$build/good/placed.odb"
cp "$(dirname "$placed")/2_floorplan.odb" "$build/good/2_floorplan.odb"
expect pass good "$build/good/placed.odb" "die"

# The die 2.16 um narrower, as a smaller netlist left it under a floorplan
# that worked the outline out from the cell area
"$openroad" -python -exit "$root/tests/floorplan/spoil_outline.py" \
  "$build/good/placed.odb" "$build/spoiled/placed.odb" -2.16 2>&1 | grep '^die'
cp "$build/good/2_floorplan.odb" "$build/spoiled/2_floorplan.odb"
expect fail spoiled "$build/spoiled/placed.odb" "die"

if [ $errors -ne 0 ]; then
  echo "FLOORPLAN CHECK FAIL, $errors case(s) wrong"
  exit 1
fi
echo "FLOORPLAN CHECK PASS"
