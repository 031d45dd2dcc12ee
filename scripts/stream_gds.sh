#!/usr/bin/env bash
# Streams build/LEVEL/final.def to GDS with the kit's cells and any GDS given as arguments.
set -euo pipefail

level=$LEVEL
out=build/$level
kit=$FLOW_HOME/platforms/asap7
python=${PYTHON_EXE:-python3}

# TECHNOLOGY
# The LEF paths in the generated .lyt are absolute, so the DEF may be read from anywhere.
lefs=("$kit/lef/asap7_tech_1x_201209.lef" "$kit"/lef/asap7sc7p5t_28_*_1x_220121a.lef)
for master in fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64; do
  lefs+=("$kit/lef/$master.lef")
done
if [ "$level" = ltm_top ]; then
  lefs+=(build/ltm_lane/views/ltm_lane.lef build/ltm_grid/views/ltm_grid.lef)
fi
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$kit/KLayout/asap7.lyt" \
  --output "$out/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$(realpath "$out")"

# MERGE
# The kit's RAMs have no layout and stay empty cells, which sign-off reads as black boxes.
rm -f "$out/final.gds"
GDS_ALLOW_EMPTY='fake(ram|regfile).*' klayout -zz -rd design_name="$level" -rd in_def="$out/final.def" \
  -rd in_files="$(echo "$kit"/gds/asap7sc7p5t_28_*_220121a.gds "$@")" -rd seal_file= \
  -rd out_file="$out/final.gds" -rd tech_file="$out/klayout.lyt" -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$out/logs/gds.log"
if grep -q "^\[ERROR\]" "$out/logs/gds.log" || [ ! -s "$out/final.gds" ]; then
  echo "stream_gds: $level failed, see $out/logs/gds.log"
  exit 1
fi
