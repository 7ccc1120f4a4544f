#!/usr/bin/env bash
# ============================================================================
# run.sh : hand-off views timed alone and against the flow's SDC
# ============================================================================

# tests/handoff/run.sh [VIEWS [LOGS]]
# VIEWS is the hand-off folder, build/handoff by default. LOGS is emptied
# of earlier logs and written, build/handoff_check by default. It must lie
# outside VIEWS, so that the MANIFEST does not cover it.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
if ! views=$(realpath -e "${1:-build/handoff}" 2> /dev/null) || [ ! -d "$views" ]; then
  echo "run.sh: no hand-off views in ${1:-build/handoff}"
  echo "HANDOFF CHECK FAIL"
  exit 1
fi
logs=$(realpath -m "${2:-build/handoff_check}")
case "$logs/" in
  "$views"/*)
    echo "run.sh: the logs in $logs would lie inside the views"
    echo "HANDOFF CHECK FAIL"
    exit 1
    ;;
esac
mkdir -p "$logs"

# One OpenSTA thread a session, THREADS sessions at a time. A session that
# hangs fails after half an hour.
jobs=${THREADS:-4}
limit=1800

levels=(hmu_slice hmu_ingress murrelet_hmu)
modes=(func shift)
corners=(slow typical fast)

# The hand-off sessions run with both flow switches set, so a constraint
# that still reads them shows up as a difference. The flow's sessions run
# without them, as sign-off does.
run_session() {
  local level=$1 mode=$2 corner=$3 role=$4
  local stem=$logs/${level}_${mode}_${corner}_$role
  local log=$stem.log
  local switches=(SDC_SCAN_FREE=1 SDC_NO_DRIVER=1)
  if [ "$role" = flow ]; then
    switches=(-u SDC_SCAN_FREE -u SDC_NO_DRIVER)
  fi
  env "${switches[@]}" LEVEL=$level MODE=$mode CORNER=$corner ROLE=$role VIEWS="$views" WRITTEN_SDC="$stem.sdc" \
    FLOW_SDC="$root/flow/sdc/${level}_$mode.sdc" HANDOFF_SDC="$views/$level/${level}_${mode}_$corner.sdc" \
    timeout $limit sta -no_init -no_splash -threads 1 -exit tests/handoff/timing.tcl > "$log" 2>&1
  echo $? > "$log.rc"
}

rm -f "$logs"/*.log "$logs"/*.rc "$logs"/*.sdc "$logs"/summary.txt
sessions=()
started=$(date +%s)
for level in "${levels[@]}"; do
  for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
      sessions+=("$level:$mode:$corner")
      for role in handoff flow; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
          wait -n
        done
        run_session "$level" "$mode" "$corner" "$role" &
      done
    done
  done
done
wait

echo "hand-off check of $views: ${#sessions[@]} session pairs in $(( $(date +%s) - started )) s, logs in $logs"
python3 tests/handoff/compare.py "$logs" "${sessions[@]}" | tee "$logs/summary.txt"
