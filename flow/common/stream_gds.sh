#!/usr/bin/env bash
# ============================================================================
# stream_gds.sh    Stream a final DEF to GDS with KLayout
# ============================================================================

set -euo pipefail

level=$1
build=$2
lefs=$3
gds_files=$4

flow_home=${FLOW_HOME:-/opt/orfs/flow}
python=${PYTHON_EXE:-python3}

# The technology file names its LEFs relative to the DEF's folder, so it is
# written beside the DEF. Streamed from elsewhere, the GDS would lose its vias.
$python "$flow_home/util/generate_klayout_tech.py" \
  --template "$flow_home/platforms/asap7/KLayout/asap7.lyt" \
  --output "$build/6_final.lyt" \
  --lef-files $lefs \
  --reference-dir "$build"

# The SRAM models ship a LEF and no layout, so their cells stay empty.
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
  -rd design_name="$level" \
  -rd in_def="$build/6_final.def" \
  -rd in_files="$gds_files" \
  -rd seal_file="" \
  -rd out_file="$build/6_final.gds" \
  -rd tech_file="$build/6_final.lyt" \
  -rd layer_map="" \
  -r "$flow_home/util/def2stream.py"

test -s "$build/6_final.gds"
