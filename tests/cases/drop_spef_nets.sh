#!/usr/bin/env bash
# ============================================================================
# drop_spef_nets.sh    Parasitics with every fiftieth net left out
# ============================================================================
set -euo pipefail

# drop_spef_nets.sh SOURCE_FOLDER TARGET_FOLDER copies each CORNER.spef with
# every fiftieth *D_NET section removed. Pointed at by FLAT_PARASITICS_u_slice5,
# the copy must fail the annotation count of flat_timing.tcl and
# clock_insertion.tcl.
source_folder=$1
target_folder=$2
mkdir -p "$target_folder"

for spef in "$source_folder"/*.spef; do
  awk '
    /^\*D_NET/ { count++; dropping = (count % 50 == 0) }
    !dropping  { print }
    /^\*END/   { dropping = 0 }
  ' "$spef" > "$target_folder/$(basename "$spef")"
done
