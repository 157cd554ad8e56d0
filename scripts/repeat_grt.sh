#!/usr/bin/env bash
# Run the partition's global-route stage again from a build's clock tree database, into a
# scratch folder, and print the SHA-256 of the database it writes and the wire length of the
# placement before its first legalization. Used by run 27 to find what makes the stage repeat
# or differ between runs on the same inputs.
#
# usage: scripts/repeat_grt.sh BUILD SCRATCH [THREADS] [aslr-off]
#   BUILD    a build folder with rule_slice/results/asap7/rule_slice/base/4_cts.odb and .sdc
#   SCRATCH  an empty or scratch folder (emptied first)
#   THREADS  threads of the stage (7, as the Makefile's NUM_CORES, if left out)
#   aslr-off run the stage with address-space layout randomization off (setarch -R)
set -euo pipefail

if [ $# -lt 2 ]; then
  sed -n 8,12p "$0" >&2
  exit 2
fi
build=$(cd "$1" && pwd)
scratch=$2
threads=${3:-7}
prefix=()
if [ "${4:-}" = aslr-off ]; then
  prefix=(setarch "$(uname -m)" -R)
elif [ -n "${4:-}" ]; then
  echo "repeat_grt: unknown option '$4'" >&2
  exit 2
fi

project=$(cd "$(dirname "$0")/.." && pwd)
source_dir=$build/rule_slice/results/asap7/rule_slice/base
for file in 4_cts.odb 4_cts.sdc; do
  if [ ! -s "$source_dir/$file" ]; then
    echo "repeat_grt: $source_dir/$file is missing or empty" >&2
    exit 1
  fi
done

mkdir -p "$scratch"
scratch=$(cd "$scratch" && pwd)
rm -rf "${scratch:?}"/*
results=$scratch/results/asap7/rule_slice/base
mkdir -p "$results"
cp "$source_dir/4_cts.odb" "$source_dir/4_cts.sdc" "$results/"

# The same settings as the Makefile's partition stages from the clock tree on
"${prefix[@]}" make --no-print-directory -j1 -C "${FLOW_HOME:-/opt/orfs/flow}" \
  DESIGN_CONFIG="$project/flow/rule_slice/backend.mk" PROJECT_DIR="$project" \
  FLOW_LIB="$project/flow/lib" WORK_HOME="$scratch" \
  SDC_FILE="$project/constraints/rule_slice.sdc" SLICE_CONSTRAINTS="$project/constraints/rule_slice.sdc" \
  NUM_CORES="$threads" DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
  do-5_1_grt > "$scratch/make.log" 2>&1 || { echo "repeat_grt: the stage failed, see $scratch/make.log" >&2; exit 1; }

log=$scratch/logs/asap7/rule_slice/base/5_1_grt.log
hpwl=$(grep -m1 'original HPWL' "$log" | awk '{print $3}')
if [ -z "$hpwl" ]; then
  echo "repeat_grt: no legalization report in $log" >&2
  exit 1
fi
echo "threads $threads ${4:-aslr-on} 5_1_grt.odb $(sha256sum "$results/5_1_grt.odb" | cut -c1-16) first-legalization HPWL $hpwl um"
