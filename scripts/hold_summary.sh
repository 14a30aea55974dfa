#!/bin/bash
# Hold summary by level, mode and corner

set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
checks=${CHECKS_OUT:-$repo/build/checks}
flat_out=${FLAT_OUT:-$checks/flat_timing}
lane_build=${LANE_BUILD:-$repo/build/vault_lane}
top_build=${TOP_BUILD:-$repo/build/elver_dre}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
time_limit=${HOLD_TIMEOUT:-2h}
summary=$checks/hold_summary.txt
mkdir -p "$checks/hold"

# Time one level in one mode at every corner, keeping its exit code
run_level() {
  local level=$1 build=$2 mode=$3
  local stem=$checks/hold/${level}_$mode
  rm -f "$stem.txt" "$stem.rc"
  echo "hold summary: $level $mode started"
  LEVEL=$level BUILD_DIR=$build NETLIST=$build/1_synth.v SDC_FILE=$repo/constraints/$level.$mode.sdc \
    NUM_CORES=2 MODE=$mode RESULT=$stem.txt \
    timeout "$time_limit" openroad -no_init -no_splash -exit "$repo/scripts/hold_summary.tcl" > "$stem.log" 2>&1
  local status=$?
  echo $status > "$stem.rc"
  echo "hold summary: $level $mode finished with exit code $status"
}

for level in vault_lane elver_dre; do
  build=$lane_build
  [ "$level" = elver_dre ] && build=$top_build
  for mode in func shift; do
    while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
      wait -n
    done
    run_level $level "$build" $mode &
  done
done
wait

# Print one row of the table, or count the section as missing
failures=0
row() {
  local level=$1 mode=$2 corner=$3 figures=$4 reason=$5
  if [ -z "$figures" ]; then
    printf '%-11s %-6s %-6s %10s %12s %8s  FAIL %s\n' "$level" "$mode" "$corner" - - - "$reason"
    failures=$((failures + 1))
    return
  fi
  set -- $figures
  if awk -v worst="$1" 'BEGIN { exit !(worst < 0) }'; then
    printf '%-11s %-6s %-6s %10.2f %12.2f %8d  FAIL negative hold slack\n' "$level" "$mode" "$corner" "$1" "$2" "$3"
    failures=$((failures + 1))
  else
    printf '%-11s %-6s %-6s %10.2f %12.2f %8d  PASS\n' "$level" "$mode" "$corner" "$1" "$2" "$3"
  fi
}

# Check that a flat result is newer than every netlist and SPEF it was timed on
flat_is_current() {
  local result=$1 input
  for input in "$lane_build/6_final.v" "$lane_build/6_final.spef" "$top_build/6_final.v" "$top_build/6_final.spef"; do
    [ -f "$input" ] && [ "$result" -nt "$input" ] || return 1
  done
}

{
  printf '%-11s %-6s %-6s %10s %12s %8s  %s\n' level mode corner "WNS (ps)" "TNS (ps)" failing verdict
  for level in vault_lane elver_dre; do
    for mode in func shift; do
      stem=$checks/hold/${level}_$mode
      reason="session failed with exit code $(cat "$stem.rc" 2>/dev/null || echo missing), see $stem.log"
      for corner in SS TT FF; do
        figures=""
        if [ "$(cat "$stem.rc" 2>/dev/null)" != 0 ]; then
          :
        elif awk '!(NF == 8 && $4 == "hold")' "$stem.txt" | grep -q .; then
          reason="unparsed line in $stem.txt"
        else
          figures=$(awk -v corner=$corner '$3 == corner && $4 == "hold" && $5 == "all" { print $6, $7, $8 }' "$stem.txt")
          reason="no $corner line in $stem.txt"
        fi
        row $level $mode $corner "$figures" "$reason"
      done
    done
  done

  # Add up the path groups of each flat session
  for mode in func shift; do
    for corner in SS TT FF; do
      result=$flat_out/${mode}_$corner.txt
      figures=""
      if [ ! -s "$result" ]; then
        reason="no flat result $result"
      elif ! flat_is_current "$result"; then
        reason="flat result $result is older than a netlist or SPEF, or they are missing"
      elif awk '!(NF == 8 && $1 == "flat" && ($4 == "setup" || $4 == "hold")) && !(NF == 6 && $4 == "note")' "$result" | grep -q .; then
        reason="unparsed line in $result"
      else
        figures=$(awk '$4 == "hold" { if (!seen || $6 < worst) worst = $6; seen = 1; total += $7; failing += $8 }
          END { if (seen) printf "%.2f %.2f %d\n", worst, total, failing }' "$result")
        reason="no hold line in $result"
      fi
      row flat $mode $corner "$figures" "$reason"
    done
  done
} > "$summary"

cat "$summary"
if [ "$failures" -gt 0 ]; then
  echo "hold summary: $failures of 18 rows failed, table in $summary"
  exit 1
fi
echo "hold summary: all 18 rows passed, table in $summary"
