#!/usr/bin/env bash
# Static drop of a routed unit with its own grid and with the channel cleared of M6
#
# usage: scripts/channel_drop.sh BUILD SCRATCH
#   BUILD    a build folder with fmu_top/results/asap7/fmu_top/base/6_final.odb, .sdc and .spef
#            and the partition views in fmu_top/views
#   SCRATCH  a scratch folder (emptied first)
set -euo pipefail

if [ $# -ne 2 ]; then
  sed -n 4,7p "$0" >&2
  exit 2
fi
project=$(cd "$(dirname "$0")/.." && pwd)
build=$(cd "$1" && pwd)
scratch=$2
flow_home=${FLOW_HOME:-/opt/orfs/flow}
base=fmu_top/results/asap7/fmu_top/base

# Copy the routed unit
rm -rf "$scratch" && mkdir -p "$scratch/$base"
scratch=$(cd "$scratch" && pwd)
for file in 6_final.odb 6_final.sdc 6_final.spef; do
  cp "$build/$base/$file" "$scratch/$base/"
done
cp -r "$build/fmu_top/views" "$scratch/fmu_top/"

# Run the flow's drop analysis before and after the channel step, 4 threads
for clear in 0 1; do
  label=$([ $clear -eq 0 ] && echo before || echo after)
  echo "== channel drop: $label"
  DROP_CLEAR_CHANNEL=$clear DROP_LABEL=$label DROP_SLICE_POWER=0.1015 \
    make --no-print-directory -j1 -C "$flow_home" DESIGN_CONFIG="$project/flow/fmu_top/config.mk" \
    PROJECT_DIR="$project" WORK_HOME="$scratch/fmu_top" TOP_VIEWS="$scratch/fmu_top/views" \
    SDC_FILE="$project/constraints/fmu_top.sdc" TOP_SDC_FILE="$project/constraints/fmu_top.sdc" NUM_CORES=4 \
    run RUN_SCRIPT="$project/flow/fmu_top/channel_drop.tcl" RUN_LOG_NAME_STEM="drop_$label" \
    > "$scratch/drop_$label.log" 2>&1 || { tail -n 20 "$scratch/drop_$label.log"; exit 1; }
  grep -E '^(Channel (grid|tracks|drop)|Percentage drop|Worstcase IR drop)' "$scratch/drop_$label.log"
done

# Compare the two runs pin by pin
python3 "$project/scripts/channel_drop.py" "$scratch/fmu_top/reports/asap7/fmu_top/base"
