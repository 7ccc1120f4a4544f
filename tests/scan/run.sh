#!/usr/bin/env bash
# ============================================================================
# run.sh : scan flush of the placed netlists
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SCAN_FLUSH_BUILD:-$root/build/scan/flush}
levels_build=${SCAN_LEVELS_BUILD:-$root/build}
levels="hmu_ingress hmu_slice murrelet_hmu"
mkdir -p "$build"

# another folder holding hmu_ingress.v, hmu_slice.v and murrelet_hmu.v may be
# given as the argument; by default they are written from 3_place.odb
netlists=${1:-}

fail() {
  echo "scan_flush: $*"
  echo "SCAN_FLUSH FAIL"
  exit 1
}

for tool in python3 verilator; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
if [ -z "$netlists" ]; then
  command -v openroad > /dev/null || fail "openroad not found"
  netlists=$build/netlist
  mkdir -p "$netlists"
  for level in $levels; do
    database=$levels_build/$level/3_place.odb
    [ -f "$database" ] || fail "no $database"
    rm -f "$netlists/$level.v"
    echo "read_db $database; write_verilog $netlists/$level.v" > "$netlists/write.tcl"
    openroad -exit -no_init "$netlists/write.tcl" > "$netlists/$level.log" 2>&1 \
      || fail "write_verilog of $level failed, see $netlists/$level.log"
  done
fi
[ -d "$netlists" ] || fail "no folder $netlists"
netlists=$(cd "$netlists" && pwd)
for level in $levels; do
  [ -s "$netlists/$level.v" ] || fail "no $netlists/$level.v"
done

# ----------------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------------
# Top pins: 0-3 the top's own chains, 4-11 the ingress, 12+4s to 15+4s slice s.
# Each chain file must cover every scan flop of its netlist.
table=$build/chains.hex
rm -f "$table"
for level in $levels; do
  chains=$levels_build/$level/scan_chains.txt
  [ -f "$chains" ] || fail "no $chains"
  listed=$(awk '$1 == "chain" { sum += $4 } END { print sum + 0 }' "$chains")
  flops=$(grep -cE '^ *SDFH' "$netlists/$level.v" || true)
  [ "$listed" -eq "$flops" ] || fail "$level: $listed flops in chains, $flops scan flops in the netlist"
done
for pin in $(seq 0 27); do
  if [ $pin -lt 4 ]; then
    level=murrelet_hmu; chain=$pin
  elif [ $pin -lt 12 ]; then
    level=hmu_ingress;  chain=$((pin - 4))
  else
    level=hmu_slice;    chain=$(((pin - 12) % 4))
  fi
  awk -v chain=$chain '$1 == "chain" && $2 == chain { printf "%08x\n%08x\n", $4, $5; found = 1 }
                       END { exit !found }' "$levels_build/$level/scan_chains.txt" >> "$table" \
    || fail "$level has no chain $chain"
done

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Zero-delay models from the slow Liberty, rewritten when the script changes.
# Clock gates are modelled from their Liberty roles. Taps have no function
# and get empty modules.
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
if [ ! -s "$build/cells.v" ] || [ "$root/tests/scan/cell_models.py" -nt "$build/cells.v" ]; then
  python3 "$root/tests/scan/cell_models.py" "$build/cells.v" \
    "$lib"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_nldm_*.lib* \
    || fail "cell models not written"
fi
for tap in $(cat "$netlists"/*.v | grep -oE '^ *TAPCELL_ASAP7_75t_[A-Z]+' | sort -u); do
  printf 'module %s;\nendmodule\n' "$tap"
done > "$build/taps.v"

# ----------------------------------------------------------------------------
# Scan fan-in
# ----------------------------------------------------------------------------
# The whole design took Verilator three to six minutes to build, the fan-in
# of scan_out under a minute. SCAN_FLUSH_FULL=1 simulates every cell.
models=$build/cells.v,$root/rtl/models/fakeram_256x64.v,$root/rtl/models/fakeregfile_128x64.v
if [ "${SCAN_FLUSH_FULL:-0}" = 1 ]; then
  simulated=$netlists
else
  simulated=$build/cone
  mkdir -p "$simulated"
  rm -f "$simulated"/*.v
  python3 "$root/tests/scan/scan_cone.py" "$models" murrelet_hmu "$simulated" \
    "$netlists/hmu_ingress.v,$netlists/hmu_slice.v,$netlists/murrelet_hmu.v" \
    || fail "scan fan-in not written"
fi

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
rm -rf "$build/obj"
if ! verilator --binary --timing -j 4 -fno-dfg --top-module scan_flush_tb \
     -Wno-fatal -Wno-lint -Wno-style -Mdir "$build/obj" \
     -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     "$root/tests/scan/scan_flush_tb.sv" "$build/cells.v" "$build/taps.v" "$root"/rtl/models/*.v \
     "$simulated/hmu_ingress.v" "$simulated/hmu_slice.v" "$simulated/murrelet_hmu.v" \
     > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  fail "Verilator build failed, see $build/build.log"
fi

status=0
"$build/obj/Vscan_flush_tb" +chains="$table" > "$build/sim.log" 2>&1 || status=$?
cat "$build/sim.log"
if [ $status -ne 0 ] || ! grep -q '^SCAN_FLUSH PASS$' "$build/sim.log"; then
  fail "simulation failed (exit $status), log in $build/sim.log"
fi
