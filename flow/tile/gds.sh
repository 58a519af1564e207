#!/bin/bash
# Stream-out of a final DEF with the kit's cell layouts, by KLayout
set -euo pipefail
design=$1
def=$2
out=$3
shift 3
kit=$FLOW_HOME/platforms/asap7
work=$(dirname "$out")/gds
mkdir -p "$work"

# The technology's LEF paths count from the DEF's folder.
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$kit/KLayout/asap7.lyt" --output "$work/klayout.lyt" \
  --lef-files "$kit/lef/asap7_tech_1x_201209.lef" "$kit/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
              "$kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef" "$@" \
  --reference-dir "$(dirname "$def")"

# The fakerams have no layout, so they stay empty cells.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$design" -rd in_def="$def" \
  -rd in_files="$kit/gds/asap7sc7p5t_28_L_220121a.gds $kit/gds/asap7sc7p5t_28_SL_220121a.gds ${EXTRA_GDS:-}" \
  -rd seal_file="" -rd out_file="$out" -rd tech_file="$work/klayout.lyt" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
