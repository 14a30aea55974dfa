#!/bin/sh
# GDS of one level

set -eu

# Take the build folder, the design, the macro LEFs and the macro GDS files
build=$1
design=$2
macro_lefs=$3
macro_gds=$4
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
flow_home=${FLOW_HOME:-/opt/orfs/flow}

# Write the layer technology beside the DEF, because klayout finds its LEFs relative to the DEF
cp "$platform/lef/asap7_tech_1x_201209.lef" "$build/klayout_tech.lef"
python3 "$flow_home/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" \
  --lef-files "$build/klayout_tech.lef" "$platform"/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    "$platform"/lef/asap7sc7p5t_28_R_1x_220121a.lef "$platform"/lef/asap7sc7p5t_28_SL_1x_220121a.lef $macro_lefs \
  --reference-dir "$build" \
  --map-files $(ls "$platform"/*map 2>/dev/null || true)

# Merge the cells' layouts into the routed DEF
# The kit's register files and RAM ship no layout, so their cells stay empty.
cells="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $macro_gds"
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name="$design" \
  -rd in_def="$build/6_final.def" \
  -rd in_files="$cells" \
  -rd seal_file="" \
  -rd out_file="$build/6_final.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rd layer_map="" \
  -r "$flow_home/util/def2stream.py" 2>&1 | tee "$build/logs/6_gds.log"

# Stop on any error that klayout printed
if grep -q '^\[ERROR\]' "$build/logs/6_gds.log"; then
  echo "gds: klayout reported errors for $design" >&2
  exit 1
fi
test -s "$build/6_final.gds"
