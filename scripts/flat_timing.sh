#!/bin/bash
# Flat timing in both modes at every corner

set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
out=${FLAT_OUT:-$repo/build/checks/flat_timing}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
sdc_dir=${SDC_DIR:-$repo/constraints}
sessions=${FLAT_SESSIONS:-2}
time_limit=${FLAT_TIMEOUT:-4h}
mkdir -p "$out"

# One network for each net across a lane pin, joined from the top's and the lane's extractions
# (scripts/spef_boundary.py says why); every session reads it last
lane_build=${LANE_BUILD:-$repo/build/vault_lane}
top_build=${TOP_BUILD:-$repo/build/elver_dre}
export BOUNDARY_SPEF=$out/boundary.spef
rm -f "$BOUNDARY_SPEF"
if ! python3 "$repo/scripts/spef_boundary.py" "$top_build/6_final.spef" "$lane_build/6_final.spef" "$BOUNDARY_SPEF"; then
  echo "flat timing: the nets across the lane pins could not be joined"
  exit 1
fi

# Run one mode and corner, keeping its exit code
# Each session holds the whole flat design in memory, so at most two run at once, with two threads
# each. A session that stops before it writes any figures runs once more, because sta has stopped
# at random while reading the constraints ("unsupported object type"). Both logs are kept.
run_session() {
  local mode=$1 corner=$2
  local stem=$out/${mode}_$corner
  local attempt status
  rm -f "$stem.txt" "$stem.rc" "$stem.log" "$stem.first.log"
  for attempt in first second; do
    echo "flat timing: $mode $corner started ($attempt attempt)"
    MODE=$mode CORNER=$corner THREADS=2 RESULT=$stem.txt SDC_FILE=$sdc_dir/elver_dre.$mode.sdc \
      timeout "$time_limit" sta -no_init -no_splash -exit "$repo/scripts/flat_timing.tcl" > "$stem.log" 2>&1
    status=$?
    if [ "$status" = 0 ] || [ "$status" = 124 ] || [ -s "$stem.txt" ] || grep -q "missing inputs" "$stem.log"; then
      break
    fi
    [ "$attempt" = first ] && mv "$stem.log" "$stem.first.log"
  done
  echo $status > "$stem.rc"
  echo "flat timing: $mode $corner finished with exit code $status"
}

for mode in func shift; do
  for corner in SS TT FF; do
    while [ "$(jobs -rp | wc -l)" -ge "$sessions" ]; do
      wait -n
    done
    run_session $mode $corner &
  done
done
wait

# Summarize every session, and fail on any that did not finish cleanly
summary=$out/summary.txt
failures=0
{
  printf '%-6s %-7s %-6s %-20s %10s %14s %8s\n' mode corner check group "WNS (ps)" "TNS (ps)" failing
  for mode in func shift; do
    for corner in SS TT FF; do
      stem=$out/${mode}_$corner
      awk '$4 != "note" { printf "%-6s %-7s %-6s %-20s %10.2f %14.2f %8d\n", $2, $3, $4, $5, $6, $7, $8 }' \
        "$stem.txt" 2>/dev/null
    done
  done
  echo
  for mode in func shift; do
    for corner in SS TT FF; do
      stem=$out/${mode}_$corner
      status=$(cat "$stem.rc" 2>/dev/null || echo missing)
      boundary=$(awk '$5 == "boundary_nets" { print $6 }' "$stem.txt" 2>/dev/null)
      [ -f "$stem.first.log" ] && echo "NOTE  $mode $corner ran twice, the first attempt stopped: $(grep -m1 -E '^Error' "$stem.first.log")"
      if [ "$status" = 0 ] && [ -s "$stem.txt" ] && [ -n "$boundary" ]; then
        echo "PASS  $mode $corner, $boundary nets across the lane pins timed on joined wires"
      elif [ "$status" = 1 ] && grep -q "have negative slack" "$stem.log"; then
        echo "FAIL  $mode $corner: $(grep "have negative slack" "$stem.log")"
        failures=$((failures + 1))
      elif [ "$status" = 124 ]; then
        echo "FAIL  $mode $corner: timed out after $time_limit, see $stem.log"
        failures=$((failures + 1))
      else
        echo "FAIL  $mode $corner: exit code $status, $(grep -m1 -E '^Error' "$stem.log" || echo 'no result'), see $stem.log"
        failures=$((failures + 1))
      fi
    done
  done
} > "$summary"

cat "$summary"
if [ "$failures" -gt 0 ]; then
  echo "flat timing: $failures of 6 sessions failed, summary in $summary"
  exit 1
fi
echo "flat timing: all 6 sessions passed, summary in $summary"
