#!/bin/bash
# gds.sh LEVEL RESULTS [BLOCK_LEF BLOCK_GDS]...
set -euo pipefail
level=$1
results=$(realpath "$2")
shift 2
platform=$FLOW_HOME/platforms/asap7

lefs=("$platform/lef/asap7_tech_1x_201209.lef")
gds=()
for flavour in L R SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef")
  gds+=("$platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds")
done
for sram in fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46; do
  lefs+=("$platform/lef/$sram.lef")
done
while [ $# -gt 0 ]; do
  lefs+=("$(realpath "$1")")
  gds+=("$(realpath "$2")")
  shift 2
done

# The layer file finds its LEFs relative to the DEF's folder, and the reader
# also takes every LEF that lies beside the DEF, so the DEF gets a folder of its own.
stream=$results/stream
mkdir -p "$stream"
cp "$results/6_final.def" "$stream/6_final.def"
${PYTHON_EXE:-python3} "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$stream/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$stream"

# the kit's SRAM models have no layout, so their cells stay empty
GDS_ALLOW_EMPTY='fake(ram|regfile)_.*' klayout -zz -rd design_name="$level" -rd in_def="$stream/6_final.def" \
  -rd in_files="${gds[*]}" -rd seal_file="" -rd out_file="$results/6_final.gds" \
  -rd tech_file="$stream/klayout.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
${PYTHON_EXE:-python3} flow/gds_untimed.py "$results/6_final.gds"
