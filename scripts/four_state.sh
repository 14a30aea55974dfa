#!/usr/bin/env bash
# Four-state reset simulation
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
out="${OUT:-$root/build/checks/four_state}"
levels="${LEVELS:-vault_lane elver_dre}"
views="${VIEWS:-rtl synth}"
plusargs=("$@")

fail() {
  echo "four-state: FAIL, $*"
  exit 1
}

# Check the tools
command -v iverilog >/dev/null || fail "iverilog is not installed"
command -v vvp >/dev/null || fail "vvp is not installed"
command -v python3 >/dev/null || fail "python3 is not installed"
echo "four-state: $(iverilog -V 2>&1 | head -n 1)"

rm -rf "$out"
mkdir -p "$out"

# Model the kit clock gate of the RTL as a latch and an AND
cat > "$out/ICGx1_ASAP7_75t_R.v" <<'EOF'
// Clock gate model for the four-state simulation, written by scripts/four_state.sh
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

failed=()
for level in $levels; do
  case "$level" in
    vault_lane) bench=four_state_lane_tb ;;
    elver_dre) bench=four_state_tb ;;
    *) fail "unknown level $level" ;;
  esac
  for view in $views; do
    run="$out/$level.$view"
    sources=()
    case "$view" in
      rtl)
        # Take the file list of the level
        echo "four-state: $level: compiling the RTL of designs/$level.json"
        mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
          "$root/designs/$level.json")
        [ "${#files[@]}" -gt 0 ] || fail "designs/$level.json lists no files"
        for file in "${files[@]}"; do
          sources+=("$root/$file")
        done
        sources+=("$out/ICGx1_ASAP7_75t_R.v")
        ;;
      synth)
        # Take the synthesized netlists, the top's with the lane's, and model their cells
        netlists=("$root/build/$level/1_synth.v")
        if [ "$level" = elver_dre ]; then
          netlists+=("$root/build/vault_lane/1_synth.v")
        fi
        echo "four-state: $level: compiling ${netlists[*]}"
        lane_option=()
        if [ "${#netlists[@]}" -gt 1 ]; then
          lane_option=(--lane-netlist "${netlists[1]}")
        fi
        if ! python3 "$root/scripts/scan_shift.py" "$level" --netlist "${netlists[0]}" "${lane_option[@]}" \
            --cell-models "$run.cells.v"; then
          echo "four-state: $level $view: no cell models"
          failed+=("$level/$view")
          continue
        fi
        sources+=("$run.cells.v" "${netlists[@]}")
        ;;
      *) fail "unknown view $view" ;;
    esac

    # Icarus has no concurrent assertions, so they are left out and only the immediate ones run
    if ! iverilog -g2012 -gsupported-assertions -s "$bench" -o "$run.vvp" \
        "${sources[@]}" "$root"/macros/*.sv "$root/tb/four_state_tb.sv" > "$run.compile.log" 2>&1; then
      grep -E ": (error|sorry):" "$run.compile.log" | grep -v "constant selects" | sort -u | head -n 20 || true
      echo "four-state: $level $view: iverilog failed, see $run.compile.log"
      failed+=("$level/$view")
      continue
    fi

    # Run from power-up with every register unknown
    echo "four-state: $level $view: simulating"
    set +e
    vvp -n "$run.vvp" "${plusargs[@]}" 2>&1 | tee "$run.log"
    status=${PIPESTATUS[0]}
    set -e
    if [ "$status" -ne 0 ] || ! grep -q "^four-state: PASS" "$run.log"; then
      echo "four-state: $level $view: failed (vvp exit $status)"
      failed+=("$level/$view")
    fi
  done
done

if [ "${#failed[@]}" -gt 0 ]; then
  fail "${failed[*]}, see $out"
fi
echo "four-state: PASS, $levels, $views"
