#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# gds.sh
# Stream a routed block's DEF to GDS with the kit's cell layouts
# ----------------------------------------------------------------------------

# Usage: flow/lib/gds.sh BLOCK OUTPUT_DIR [BLOCK_GDS ...]
# BLOCK_LEFS names the abstracts of the hardened blocks.
set -euo pipefail

block=$1
out_dir=$2
shift 2
platform=$FLOW_HOME/platforms/asap7
work=$out_dir/gds_tech
mkdir -p "$work"

lefs=("$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"
      "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef"
      "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
      "$platform/lef/fakeram_256x128.lef")
gds=("$platform/gds/asap7sc7p5t_28_L_220121a.gds"
     "$platform/gds/asap7sc7p5t_28_R_220121a.gds"
     "$platform/gds/asap7sc7p5t_28_SL_220121a.gds")
for block_gds in "$@"; do
    [ -f "$block_gds" ] || { echo "gds: $block_gds is missing" >&2; exit 1; }
    gds+=("$block_gds")
done
[ -f "$out_dir/final.def" ] || { echo "gds: $out_dir/final.def is missing" >&2; exit 1; }

# The technology's LEF paths count from the DEF's folder, so the run-time
# copy is made for this block's folder.
cp "$platform/lef/asap7_tech_1x_201209.lef" "$work/klayout_tech.lef"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$work/klayout.lyt" \
    --lef-files "$work/klayout_tech.lef" "${lefs[@]}" ${BLOCK_LEFS:-} \
    --reference-dir "$out_dir"

# The SRAM model has no layout; its cell stays empty, as in a stock block.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
    -rd design_name="$block" \
    -rd in_def="$out_dir/final.def" \
    -rd in_files="${gds[*]}" \
    -rd seal_file="" \
    -rd out_file="$out_dir/final.tmp.gds" \
    -rd tech_file="$work/klayout.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"
mv "$out_dir/final.tmp.gds" "$out_dir/final.gds"
